====
Runs
====

Every run that decided something has a record beside this table. ``signoff.csv`` holds the main
figures of the last whole sign-off run of the configuration, written by ``signoff run --record``
(run r43, release 3.2, one block of rows for each grade's configuration; release 3.2's first layout's rows of run r40 stand at its commit c97944e, release 3.1's rows of run r36 stand at its commit f769aea, release 3.0's rows of runs r27 and r28 at its commit, and those of release 3.1's ECO configurations of runs r31 and r33 at c41bbfb, as release 1.1's ECO configuration and its rows stand at the 1.1 commit). Slack figures are at the slow
corner (0.63 V, 100 C) with 5% OCV and the specification's uncertainties. Placement figures use
ideal clocks and estimated wires. Area is the standard-cell area without taps and fill. From r08 on
the WNS column gives the worst register setup slack of each clock from ``make records``, apart from
the lockup latches, which borrow by design and make the sign-off command's setup figure 0.0.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - r01 synthesis, DESKEW_DEPTH 16
     - working tree before 1e1376b
     - synthesis
     - -175 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 36,518
     - 8,550 with macros
     - `cell count and depth <r01-r03-depth.rst>`_
   * - r02 placement, DESKEW_DEPTH 16
     - working tree before 1e1376b
     - global placement
     - core -32, lanes and tx positive
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
     - `cell count and depth <r01-r03-depth.rst>`_
   * - r03 synthesis, DESKEW_DEPTH 32
     - working tree before dc11d74
     - synthesis
     - -40 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 42,758
     - 9,796 with macros
     - `cell count and depth <r01-r03-depth.rst>`_
   * - r04 CI flow
     - RTL 09a2501, flow 0097108
     - global placement
     - core +100.7, tx 0.0, rx +454.7
     - 0
     - not run
     - not run
     - not run
     - 45,921 placed (42,891 synthesized)
     - 8,388
     - `first placement <r04-first-placement.rst>`_
   * - r05 routed layout, whole sign-off
     - RTL of about 06:45, layout scripts bbfbfab
     - routed, GDS, SIGNOFF FAIL (23 passed, 6 failed)
     - 0.0 (lockup latch), every mode and corner
     - 0
     - +5.6
     - 0
     - 0
     - 53,915 placed (43,701 synthesized)
     - 9,096
     - `first sign-off <r05-first-signoff.rst>`_
   * - r06 layout from make, whole sign-off
     - db83d1c (RTL 8797f40)
     - routed, GDS, SIGNOFF FAIL (27 passed, slack and record failed)
     - 0.0 (lockup latch), every mode and corner
     - 0
     - -5.4 (1 endpoint, shift SS)
     - 0
     - 0
     - 53,758 placed (43,550 synthesized)
     - 9,113
     - `layout from make <r06-make-signoff.rst>`_
   * - r07 hold ECO on r06, whole sign-off
     - f4583cb (RTL 8797f40)
     - routed, ECO, GDS, SIGNOFF PASS (28 passed)
     - 0.0 (lockup latch), every mode and corner
     - 0
     - +0.65 (shift SS)
     - 0
     - 0
     - 53,759 placed (43,550 synthesized)
     - 9,113
     - `hold ECO and sign-off pass <r07-eco-signoff.rst>`_
   * - r08 every flop on a chain
     - 610e179 with the RTL of 1439d93
     - routed, ECO (nothing to pad), GDS
     - registers at SS: core +146.3, tx +609.7, rx +531.5 to +611.1, test +2080.7
     - 0
     - +10.3 (shift FF)
     - 0
     - 0
     - 60,280 placed (43,804 synthesized)
     - 9,884
     - `full scan <r08-full-scan.rst>`_
   * - r09 power grid, whole sign-off
     - 300fd8c without the grid's M5 change
     - routed, ECO, GDS, SIGNOFF FAIL (27 passed; electrical, record)
     - as r08 within 10 ps, TNS 0
     - 0
     - +10.7 (sign-off)
     - 0
     - 0
     - about 60,300 placed (44,010 synthesized)
     - 9,904
     - `power grid and port buffers <r09-power-grid.rst>`_
   * - r10 clean make signoff, whole sign-off
     - f507c95
     - routed, ECO (nothing to pad), GDS, views, SIGNOFF PASS (27 passed); release run SIGNOFF PASS (29 passed)
     - registers at SS: core +124.9 (inputs +58.4), tx +455.8, rx +535.9 to +583.2, test +2114.4; TNS 0
     - 0
     - +9.5 (shift FF, sign-off)
     - 0
     - 0
     - 61,096 placed (44,044 synthesized)
     - 10,006
     - `clean make signoff and the release <r10-clean-signoff.rst>`_
   * - r11 walker ECO, release 1.1, both configurations
     - 01ec4ee
     - 1.0 rebuilt, functional ECO in the metal layers (89 inputs moved, 0 cells), GDS, views, SIGNOFF PASS for 1.0 (28 passed) and 1.1 (30 passed); release run of 1.1 SIGNOFF PASS (31 passed)
     - registers at SS: core +76.2 (inputs +58.4), tx +455.8, rx +535.9 to +583.2, test +2114.3; TNS 0
     - 0
     - +10.0 (shift FF, sign-off)
     - 0
     - 0
     - 61,096 placed (44,916 synthesized from the patched RTL)
     - 10,006
     - `walker ECO and release 1.1 <r11-walker-eco.rst>`_
   * - r12 release 1.1 measured (own scripts of 25dfa90 on r11's ECO database)
     - 25dfa90 (database of 01ec4ee)
     - measurement only: power by group, leakage, area by class, hold-fix cells by cause and scan hop, insertion by stage
     - as r11
     - as r11
     - as r11
     - as r11
     - as r11
     - 61,096 placed
     - 10,006 (9,361 without hold cells)
     - `release 1.1 measured <r12-baseline.rst>`_
   * - r13 scan chains stitched again after the clock tree (two builds, before and after)
     - working tree after cc6ead2 (flow of 1.1 with the outline sized by utilization)
     - routed, hold ECO; no sign-off run
     - not recorded
     - not recorded
     - hold ECO padded nothing in both builds
     - 0
     - 0
     - about 62,000 placed
     - hold-fix cells 6.34% before, 1.66% after
     - `scan chains along the clock trees <r13-scan-restitch.rst>`_
   * - r14 clock trees for 315 ps, before and after
     - working tree on ec990e8
     - routed, ECO, twice (committed tree, new tree)
     - registers at SS after: core +135.0 (inputs +72.2), tx +494.2, rx +580.4 to +641.4, test +2085.0; TNS 0
     - 0
     - +11.1 (FF, ``make records``)
     - not recorded
     - 0 router violations
     - 61,466 placed (44,926 synthesized)
     - 10,053
     - `clock trees for 315 ps <r14-clock-tree.rst>`_
   * - r15 spare cells and the ECO trial
     - ec990e8 with the spare cells' files
     - routed, hold ECO, floorplan and placement checks, equivalence, spare list; functional ECO of
       a scratch patch on one spare (0 cells added), timed and proved equal
     - worst endpoint at func SS +93.9 (without spares +85.2) from the hold ECO's timing, records
       not run
     - 0
     - +6.6 (shift FF)
     - not recorded
     - not run
     - 61,621 placed, 378 of them spares
     - 10,056
     - `spare cells and the ECO trial <r15-spare-cells.rst>`_
   * - r16 clean make signoff of release 2.0, first run
     - cb71360
     - routed, hold ECO; stopped at the Vt swap's check (one endpoint 0.04 ps under the 60 ps margin)
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0
     - not recorded
     - not recorded
     - `first runs of release 2.0 <r16-r17-first-release-runs.rst>`_
   * - r17 r16 continued after the Vt swap's guard
     - 3379a42 (r16's build folder)
     - Vt swap, views, records, sign-off run: SIGNOFF FAIL (29 passed, electrical failed on 18 slew pins of the scan_en tree); own clock report missed 315 ps (332.7 and 378.1 ps)
     - registers at SS: core +60.7, tx +185.3, rx +171.3 to +513.9, test +2094.5; TNS 0
     - 0
     - +10.9 (FF, ``make records``)
     - 0
     - 0
     - 9,426.7 um2 of standard cells
     - 9,426.7 (9,245.0 without hold and spare cells)
     - `first runs of release 2.0 <r16-r17-first-release-runs.rst>`_
   * - r19 ECO trial with a spare on release 2.0's database
     - 3bf8cc7 (working build folder)
     - functional ECO of a scratch patch: 1 spare, 0 cells added, 4 nets rerouted, timing met, equivalence exit 0
     - func SS worst +54.6 after the ECO
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - as r18
     - as r18
     - `ECO trial on release 2.0's database <r19-spare-trial.rst>`_
   * - r18 clean make signoff of 3bf8cc7
     - 3bf8cc7
     - routed, hold ECO, Vt swap, views, records, sign-off run: SIGNOFF FAIL (29 passed, crossings failed on a lockup latch behind a synchronizer's first stage); own checks stopped
     - not recorded
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 9,471.5 um2 of standard cells (sign-off)
     - not recorded
     - `a clean run stopped by crossings <r18-crossings.rst>`_
   * - r20 release 2.0, clean make signoff
     - ff04665
     - routed, hold ECO, Vt swap, views, records, SIGNOFF PASS (30 passed), own checks; release run SIGNOFF PASS (31 passed)
     - registers at SS: core +60.6 (inputs +61.4), tx +257.8, rx +296.4 to +408.8, test +2113.0; TNS 0
     - 0
     - +10.0 (sign-off), +10.1 (FF, ``make records``)
     - 0
     - 0
     - 44,916 synthesized
     - 9,468.0 (sign-off cell area)
     - `release 2.0 <r20-release-2-0.rst>`_
   * - r21 release 2.0's RTL at 800 ps (r21n: SLVT kept out of the repairs)
     - 4e093c2
     - routed, hold ECO, Vt swap (check failed: 141 endpoints under margin, leakage 5.1% less)
     - core_clk +7.0 after the tree's repair (r21n -4.5), +42.7 routed; TNS 0
     - 0
     - +10.8 (FF, hold ECO's sessions)
     - 0
     - 0
     - 43,152 synthesized
     - not recorded
     - `release 2.0 at the fast grade <r21-fast-grade-measure.rst>`_
   * - r22 crossbar input stage and output data
     - working tree of 96b7a83
     - routed, hold ECO, Vt swap (check failed: 24 endpoints under margin, leakage 3.5% less)
     - core_clk +14.0 after the tree's repair, +38.0 routed; TNS 0
     - 0
     - +10.7 (FF)
     - 0
     - 0
     - 44,440 synthesized
     - not recorded
     - `crossbar port stages <r22-r23-crossbar-ports.rst>`_
   * - r23 and the output's control fields
     - working tree of b3ebc94, Vt stage of c20611d
     - routed, hold ECO, Vt swap passed (44,338 cells slower, 307.85 uW at SS), own checks
     - core_clk +50.4 routed, +52.1 after the swap; TNS 0
     - 0
     - +10.7 (FF)
     - 0
     - 0
     - 44,435 synthesized
     - 9,540.1 (own script)
     - `crossbar port stages <r22-r23-crossbar-ports.rst>`_
   * - r25 clean make signoff of 258a0c0, called again at c583e73
     - 258a0c0, c583e73
     - routed, hold ECO, Vt stage, SIGNOFF PASS for both grades (30 and 29 passed); make signoff failed first at the Vt check's bad input, then at the base grade's hand-off constraints of the shift mode
     - core_clk registers +60.6, inputs +52.1, outputs +65.0; TNS 0
     - 0
     - +10.5 (sign-off), +10.7 (FF, ``make records``)
     - 0
     - 0
     - 44,425 (sign-off count)
     - 9,540.1 (sign-off cell area)
     - `first clean runs of release 3.0 <r27-release-3-0.rst>`_
   * - r26 ECO trial with a spare on release 3.0's database
     - c583e73 (r25's build)
     - functional ECO of the scratch patch: 1 spare, 0 cells added, 4 nets rerouted, timing against the Vt stage met, equivalence exit 0
     - func SS worst +26.1 after the ECO
     - 0
     - +10.7 (FF)
     - 0
     - 0
     - as r25
     - as r25
     - `ECO trial on release 3.0's database <r26-spare-trial.rst>`_
   * - r27 release 3.0, clean make signoff
     - 3491481
     - routed, hold ECO, Vt stage, views, records, SIGNOFF PASS for the fast grade (30 passed) and the base grade (29 passed), own checks
     - registers at SS: core +60.6 (inputs +52.1, outputs +65.0), tx +321.2, rx +291.8 to +409.9, test +2117.3; TNS 0
     - 0
     - +10.5 (sign-off), +10.7 (FF, ``make records``)
     - 0
     - 0
     - 44,425 (sign-off count)
     - 9,540.1 (sign-off cell area)
     - `release 3.0 <r27-release-3-0.rst>`_
   * - r28 release 3.0 rebuilt on a new machine
     - 2971a60
     - as r27, SIGNOFF PASS for both grades (30 and 29 passed); release runs SIGNOFF PASS with nothing open (31 and 30 passed)
     - as r27
     - 0
     - as r27
     - 0
     - 0
     - as r27
     - as r27
     - `rebuild of release 3.0 <r28-rebuild.rst>`_
   * - r29 second draw of mutants (seed 2) and of DRC windows (seeds 2 to 5)
     - 6f73b1b
     - mutants and DRC only, on r28's build
     - as r27
     - 0
     - as r27
     - 0
     - 0 (four further draws of 48 windows)
     - as r27
     - as r27
     - `second draw of mutants and DRC windows <r29-second-draw.rst>`_
   * - r30 cases at the full MTU on release 3.0, planted faults, walk latency diagnosed
     - 01cbe52 and b816490 (layout), 1c9bcf0 (bench), 4a59c09 (faults)
     - layout of release 3.0 rebuilt twice to the same files; bench on release 3.0's RTL fails crc_errors and config at both grades; 13 planted faults each fail their run
     - as r27
     - 0
     - as r27
     - 0
     - as r27
     - as r27
     - as r27
     - `cases at the full MTU on release 3.0 <r30-full-mtu-bench.rst>`_
   * - r31 release 3.1's functional ECO on release 3.0
     - f85c974 (patch)
     - ECO on 8_vt: 1 spare gate, 1 input moved, 5 nets rerouted; both ECO configurations pass all but the config case and what follows from it
     - core_clk +13.8 at SS, fast grade (``make eco-layout``)
     - 0
     - +10.5 (sign-off)
     - 0
     - 0
     - 43,340 (synthesis of the patched copy), 56,037 placed
     - 9,540.1 (sign-off cell area)
     - `functional ECO of release 3.1 <r31-length-drop-eco.rst>`_
   * - r32 the walk's row choice as an ECO, timed first
     - c41bbfb (layout of r31's build)
     - timing only: the three register segments of the row choice joined make a 1,688 ps path at SS, so no ECO on release 3.0's layout can meet the period
     - as r31
     - as r31
     - as r31
     - 0
     - as r31
     - as r31
     - as r31
     - `the walk's row choice as an ECO <r32-walk-eco-timing.rst>`_
   * - r33 release 3.1 from a clean checkout, make signoff
     - c41bbfb
     - release 3.0's layout rebuilt byte for byte, the ECO made again; SIGNOFF OPEN at both grades (26 and 25 checks passed), open only the config case and the checks that it stops; every own check passes; release runs SIGNOFF FAIL on the same four items (27 and 26 passed)
     - core_clk +13.8 at SS, fast grade (``make eco-layout``)
     - 0
     - +10.5 (sign-off)
     - 0
     - 0
     - 43,340 (synthesis of the patched copy), 56,037 placed
     - 9,540.1 (sign-off cell area)
     - `release 3.1 from a clean checkout <r33-clean-signoff-3-1.rst>`_
   * - r34 sign-off of the trial layout with the walk fix, fast grade
     - 1c7ce32 with both patches in ``rtl/`` (scratch checkout, not committed)
     - release 3.0's configuration on the trial layout of r30: 29 checks passed; 3 pins over the slew limit at SS; the record item fails on a different netlist by design
     - core_clk +22.5 at SS after the Vt stage (r30); `make records` not run
     - 0
     - +10.2 (sign-off)
     - 0
     - 0
     - 43,250 (synthesis)
     - 9,437.3 (sign-off cell area)
     - `trial layout with the walk fix <r34-walk-fix-layout-trial.rst>`_
   * - r35 layout of release 3.1, two attempts
     - 90eab23 and 27f2d4c with the constant trees' repair (build folders of their own)
     - ``make vt``; attempt 1: electrical and slack pass (``--only slack,electrical``), 84 endpoints under +60 ps before the Vt stage; attempt 2 (repairs aimed at 60 ps): none
     - core_clk +22.3 (attempt 1) and +60.6 (attempt 2) at SS after the Vt stage
     - 0
     - +31.4 and +23.9 at SS (flow)
     - 0
     - not run
     - 43,250 (synthesis)
     - not recorded
     - `layout of release 3.1 <r35-release-3-1-layout.rst>`_
   * - r36 release 3.1 from a clean checkout, make signoff
     - 9d85013
     - SIGNOFF PASS at the fast grade (30 checks) and the base grade (29 checks); every own check passes, each bad input refused
     - core_clk +60.5 at SS, fast grade (``make records``)
     - 0
     - +10.2 (sign-off)
     - 0
     - 0
     - 43,250 (synthesis), 55,117 placed
     - 9,453.7 (sign-off cell area)
     - `release 3.1, new layout, from a clean checkout <r36-release-3-1.rst>`_
   * - r37 release runs of release 3.1, mutants of seed 2, CI
     - f769aea (release runs), f45e432 (seed 2), 085c911 (CI)
     - release runs SIGNOFF PASS at the fast grade (31 checks) and the base grade (30 checks), nothing open; seed 2: 29 of 30 and 16 of 20 at both grades; CI passed in 11 min 1 s (7 min 43 s alone at 6590388)
     - as r36
     - 0
     - as r36
     - 0
     - 0
     - as r36
     - as r36
     - `release runs of release 3.1 <r37-release-runs-3-1.rst>`_
   * - r38 release 3.2 from a clean checkout, two attempts
     - 4da6576, then 129c880
     - attempt 1: stopped at the floorplan check (utilization 55.46%); attempt 2: SIGNOFF PASS at the fast grade (30 checks) and the base grade (29 checks), own scan trace and hold breakdown failed on a scan multiplexer's swapped pins
     - core_clk +60.6 at SS, fast grade (``make records``)
     - 0
     - +10.5 (sign-off)
     - 0
     - 0
     - 44,602 (synthesis), 55,465 placed
     - 9,479.5 (sign-off cell area)
     - `first clean builds of release 3.2 <r38-release-3-2-first.rst>`_
   * - r39 release 3.2 from a clean checkout, scan trace with the pair rule
     - b7d9fbc
     - stopped at the floorplan check: chains broken at placement behind the scan enable's inverter pairs
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - as r38
     - not reached
     - `first clean builds of release 3.2 <r38-release-3-2-first.rst>`_
   * - r40 release 3.2 from a clean checkout, make signoff
     - c6bc787
     - SIGNOFF PASS at the fast grade (30 checks) and the base grade (29 checks); every own check passes but the floorplan utilization (pending), each bad input refused
     - core_clk +60.6 at SS, fast grade (``make records``)
     - 0
     - +10.5 (sign-off)
     - 0
     - 0
     - 44,602 (synthesis), 55,465 placed
     - 9,479.5 (sign-off cell area)
     - `release 3.2, new layout, from a clean checkout <r40-release-3-2.rst>`_
   * - r41 release runs of release 3.2, mutants of seed 2, DRC windows of seeds 2 to 5, CI
     - c97944e (release runs, CI), c6bc787 (seed 2), r38's build (DRC draws)
     - release runs SIGNOFF PASS at the fast grade (31 checks) and the base grade (30 checks), nothing open; seed 2: 29 of 30 and 17 of 20 (fast), 29 of 30 and 16 of 20 (base); DRC draws pass; CI passed in 6 min 27 s at c97944e
     - as r40
     - 0
     - as r40
     - 0
     - 0
     - as r40
     - as r40
     - `release runs of release 3.2 <r41-release-runs-3-2.rst>`_
   * - r42 synthesis at its default goal, two scratch layouts to the Vt stage
     - 7d83033 with the synthesis goal changed
     - floorplan 54.72% and 54.69%; layout A (60 ps margin at synthesis) missed the placement check on scan_out[7] (-52.4 ps against -47); layout B passed the checks run, the hold ECO and the Vt stage
     - core_clk +60.5 at SS, layout B (``make records``)
     - 0
     - hold ECO passes
     - not read
     - not read
     - 42,782 (synthesis), layout B
     - 9,469.5, layout B (area groups)
     - `synthesis goal and the floorplan utilization <r42-synthesis-goal.rst>`_
   * - r43 release 3.2 at the default synthesis goal, from a clean checkout, make signoff
     - c88bd51
     - SIGNOFF PASS at the fast grade (30 checks) and the base grade (29 checks); every own check passes, the floorplan at 54.69%, each bad input refused
     - core_clk +60.5 at SS, fast grade (``make records``)
     - 0
     - +10.8 (sign-off)
     - 0
     - 0
     - 42,772 (synthesis), 54,891 placed
     - 9,469.4 (sign-off cell area)
     - `release 3.2 at the default synthesis goal <r43-release-3-2-goal.rst>`_
   * - r44 release runs of release 3.2, DRC windows of seeds 2 and 3, CI
     - a5a8838 (release runs), r43's build (DRC draws), c3be6ce (CI)
     - release runs SIGNOFF PASS at the fast grade (31 checks) and the base grade (30 checks), nothing open; DRC draws pass; CI passed in 6 min 16 s
     - as r43
     - 0
     - as r43
     - 0
     - 0
     - as r43
     - as r43
     - `release runs of release 3.2 at a5a8838 <r44-release-runs-3-2.rst>`_
