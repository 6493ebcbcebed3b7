# Wezen-LL

Wezen-LL is the 4x InfiniBand link layer of one port of a 36-port switch, on the ASAP7 PDK at
1.0625 GHz. It receives four byte-striped 32-bit lanes from the SerDes and PCS macro on its south
edge, checks and buffers the packets in eight register-file macros and delivers them to the switch
crossbar on its north edge, and sends the crossbar's packets back out over four lanes under
InfiniBand credit flow control and VL arbitration from two table macros. The design is one flat
level, `wezen_ll`, of about 44,900 synthesized cells, 56,000 after layout (378 of them spare cells), and ten macros, with
every flop on one of eight scan chains.

![Routed layout of wezen_ll, 293.8 x 73.4 um, with the receive buffer and table macros outlined](doc/layout.png)

The picture is the routed layout of release 2.0 from run r20, drawn by `make signoff`. The
placement by unit is in [runs/r20-units.png](runs/r20-units.png).

**Status: signed off, release 2.0.** Release 2.0 is a new layout of release 1.1's function behind
the same abstract (outline, pins, pin order and supply pins), so that the chip can swap it in. It
recovers hold-fix area, insertion delay, leakage and power against 1.1 at the causes found in run
r12: the scan chains are stitched again along the built clock trees, the trees are redesigned, the
stages after the floorplan may use the kit's smallest logic cells, a scripted stage after routing
swaps cells from LVT to RVT by slack, and spare gates stand in the layout for the next ECO. Run
r20, one `make signoff` from an empty build folder on a clean checkout of ff04665, gave SIGNOFF
PASS (30 checks passed), with the frozen check of 1.1's abstract among them, and every own check
passed with its bad input failing as it must. The release run of the sign-off command
(`signoff run --release`) on a clean checkout of 40c7c66 (r20's record) with r20's build then gave
SIGNOFF PASS with 31 checks passed and nothing open, the lock, the frozen abstract and the record
included.

The committed RTL, testbench, model and cases hold release 1.1's change (the walker's prefetch
register loads its row data only on a fetch that no table write cancels,
[doc/eco.rst](doc/eco.rst)), and `signoff/wezen_ll.toml` judges the design built from them. Its
fault takes the change back out and must fail the bench.

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | ec580a4 | r10 | SIGNOFF PASS (27 checks), release run SIGNOFF PASS (29 checks) |
| 1.1 | 7f72353 | r11 | SIGNOFF PASS for 1.0 (28 checks) and 1.1 (30 checks), release run of 1.1 SIGNOFF PASS (31 checks) |
| 2.0 | f5e8319 | r20 | SIGNOFF PASS (30 checks), release run SIGNOFF PASS (31 checks, nothing open) |

A release is named by its commit. Tags are not used. Releases 1.0 and 1.1 stay buildable, each in
a checkout of its own commit, where `make signoff` judges it by that commit's own configuration
and limits file. The lock of the specification now also holds the testbench of release 1.1, so
the lock item of a run at either of those commits fails beside today's lock (run r12 shows it at
7f72353); every other item is judged as it was.

Figures that rest on the macros' typical-only views (paths through them, power, IR drop) are
estimates. The RTL of release 1.0 was frozen at 8797f40, with two later changes, each for a failing
case named in its commit: the parity of table entries (1439d93) and received flow-control packets
with an op above 1 (aac8618). Release 1.1's change was made as an ECO and is now in the sources.

## Targets and results

All figures are those of release 2.0 from run r20: one `make signoff` from an empty build folder on
a clean checkout of commit ff04665 ([runs/r20-release-2-0.rst](runs/r20-release-2-0.rst)). Own
figures come from the project's scripts that `make signoff` runs on the final database.

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, every mode | slack >= 0 | met at SS, TT, FF in both modes, TNS 0 (sign-off) | r20, ff04665 |
| setup margin by clock at SS, register paths | slack >= 0 | core_clk +60.6 ps (inputs +61.4), tx_clk +257.8, rx_clk0-3 +296.4 to +408.8, test_clk +2,113 ps; the Vt swap keeps 60 ps; the lockup latch `scan_lockup_0_1` borrows by design | r20 (`make records`), ff04665 |
| hold at SS, TT, FF in both modes | slack >= 0 | +10.0 ps worst (sign-off); +32.4/+19.6/+10.1 ps in both modes at SS/TT/FF (`make records`) | r20, ff04665 |
| clock skew, every domain and mode | 80 ps | 45.7 ps worst (own script, shift SS); macros within 45.7 ps of the registers | r20, ff04665 |
| clock insertion delay, every domain, mode and corner | 315 ps (10% under the 350 ps limit) | 305.2 ps worst (own script, shift SS), 301.0 ps func `core_clk` SS | r20, ff04665 |
| hold-fix cells, all modes and corners | at most 3.5% of cell area | 2.04% (ports 55%, scan 37%, other 5%, cross-domain 2%) | r20 (own script), ff04665 |
| scan hops | at most 0.28 hold cells per flop | 0.085 (1,174 on 13,784 flops) | r20 (own script), ff04665 |
| standard-cell leakage at SS, macros apart | at most 542.78 uW (30% under 1.1) | 258.10 uW (66.7% under 1.1) | r20 (own script), ff04665 |
| standard-cell power on the workload at TT, macros apart | at most 27.489 mW (5% under 1.1) | 26.53 mW (8.3% under 1.1) | r20 (own script), ff04665 |
| standard-cell area without hold and spare cells | at most 9,361.28 um2 | 9,247.48 um2 | r20 (own script), ff04665 |
| standard-cell area in all | under 10,006.28 um2 | 9,467.96 um2 | r20 (own script), ff04665 |
| SLVT share | at most 35% of cells | 1.46% (RVT 87.5%, LVT 11.1%) | r20 (own script), ff04665 |
| outline and abstract | release 1.1's; die at most 21,700 um2 (goal) | 293.76 x 73.44 um, 21,574 um2; ports, pins, pin order and outline frozen against 1.1 (sign-off), LEF equal but for the RVT implant obstructions | r20, ff04665 |
| utilization at the floorplan | 54% within one point | 55.40% under the kept outline (pending, see below); 57.4% after routing | r20 (own scripts), ff04665 |
| routing layers | M1 to M7 | M2 to M7 used, nothing above | r20 (sign-off routing) |
| static IR drop per rail | 3% (block's share 1.5%) | 1.22% (8.5 mV) worst rail (estimate, typical-only macro views) | r20 (sign-off), ff04665 |
| throughput of the workload (`bench_gbps`) | at least 95 Gb/s | 95.2 Gb/s | r20 (sign-off bench), ff04665 |
| scan | every flop on a chain | 13,784 of 13,784 on 8 chains of 1,722 to 1,724, traced on the final database and shifted through every chain | r20, ff04665 |
| cells (planned about 50,000) | 1.5 x 100,000 at most | 44,916 synthesized | r20, ff04665 |
| coverage, lines and branches | 90% | 98.7%, 98.8% | r20 (sign-off) |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | r20 (sign-off) |
| gate-level runs, equivalence, RTL match, crossings | pass | pass | r20 (sign-off) |
| DRC, LVS, router violations | none | none (ASAP7: no rule beyond a stock block's) | r20 (sign-off) |
| power on the workload, sign-off's figure | (no limit) | 93.9 mW at TT, of which about 68 mW of macro charges (estimate) | r20 (sign-off) |

The design has one level, so flat timing across a hierarchy does not apply.

## Recovery against release 1.1

Release 1.1's figures are those of run r12, which measured the 1.1 database with the same own
scripts. Power uses each release's own gate-level run of the workload, with the macros apart.

| figure | release 1.1 (r12) | release 2.0 (r20) |
|---|---|---|
| hold-fix cells, all causes | 645.0 um2, 6.45% of cell area, 8,737 cells | 192.9 um2, 2.04%, 2,598 cells |
| of which scan hops | 484.3 um2 (6,799 cells) | 71.3 um2 (1,178 cells) |
| of which ports | 114.8 um2 (1,350 cells) | 107.1 um2 (1,206 cells) |
| of which other and cross-domain | 45.9 um2 (588 cells) | 14.6 um2 (214 cells) |
| scan hops, hold cells per flop | 0.494 | 0.085 |
| scan hops on unrelated leaves | 6,148 | 235 |
| insertion delay, worst | 348.8 ps (shift SS) | 305.2 ps (shift SS) |
| skew, worst (own script) | 46.0 ps | 45.7 ps |
| standard-cell leakage at SS | 775.40 uW | 258.10 uW |
| standard-cell leakage at TT | 79.06 uW | 25.53 uW |
| standard-cell power on the workload at TT | 28.936 mW | 26.529 mW |
| of which clock tree, registers, combinational, hold | 7.473, 14.557, 6.302, 0.603 mW | 6.631, 14.067, 5.497, 0.334 mW (spare cells 0.0003) |
| area: logic, registers, clock tree | 3,687.3, 5,081.8, 372.3 um2 | 3,608.9, 5,081.9, 353.9 um2 |
| area: hold, repair buffers, port buffers, spare cells | 645.0, 170.0, 49.8, 0 um2 | 192.9, 153.4, 49.4, 27.6 um2 |
| area without hold and spare cells, and in all | 9,361.3 and 10,006.3 um2 | 9,247.5 and 9,468.0 um2 |
| Vt mix of the cells | LVT 99.87%, SLVT 0.13% | LVT 11.05%, RVT 87.49%, SLVT 1.46% |

Port hold barely moved: the port registers' arrival spreads only 1 to 4 ps about their domain's
mean, and the hold cells cover the gap between a register's late clock and the early clock of the
reference pin that the port delays count from (52.8 ps at SS on the crossbar inputs in 2.0, 48.0
ps in 1.1), which the shorter tree did not narrow. The gap is set by the derates on clock paths
without common-path credit, not by the insertion delay alone (design review, row 33).

## Open items and known weaknesses

One own item is open and stands in `signoff/pending`: under the kept outline of release 1.1, the
netlist of the folded-in RTL reads 55.40% at the floorplan, 0.40 points beyond the floorplan check's
window of 54 plus or minus 1 (54.44% planned with scan twins; the floorplan's tie and repair cells
add about one point). Synthesis keeps its settings and nothing is padded or cut to hold it, so the
floorplan and cell-mix checks print the item as pending. The sign-off command's items are all
closed. What the checks leave, and weaknesses found by the bench, by probes or by reading, are
listed in full on the verification page and in the design review; the main ones are:

- Four mutants survive (27 of 30 and 19 of 20 are caught), as in release 1.1, with the reasons on
  the verification page.
- Port hold cells (107 um2) are now most of the hold-fix area, and the tree did not reduce them.
- The Vt swap spends setup slack down to 60 ps at SS, so the blocks' own minimum periods rise
  (integration notes), and a later ECO has that margin. The ECO trial of run r19 left 54.6 ps.
- The functional ECO stage's timing check compares against the hold ECO's timing, not the Vt
  swap's, and its difference search is by simulation, made sure only by the equivalence proof.
- The flow's own timing does not see the slew of nets held constant in both modes (`scan_en`,
  `test_mode`); the sign-off electrical check does, and the swap keeps those trees' threshold.
- The testbench keeps `test_clk` toggling during the workload, so the shift-mode delay lines count
  toward the functional power of both releases.
- The walker sequence of the tables run reaches the cancelled prefetch once, in the low-priority
  walker only, and only the probe runs (`make probes`) show that it is still reached.
- No ATPG was run, so the chains' stuck-at coverage is not measured.
- ASAP7 has one set of RC rules, so the slow and fast SPEF of the hand-off are one file.
- Power and IR drop are estimates on the macros' typical-only views, and the sign-off analysis
  adds each macro's Liberty power to the specification's macro powers.

## Building and testing

The test command, which CI runs, is:

    make test

It runs the sign-off command's checks of the RTL and the testbench (lock, design, bench, coverage,
mutants), the four-state check and its bad input, the reference model's case check, the probe runs
and their bad inputs, and the flow through global placement with its checks (floorplan and scan targets, each
chain traced through the placed netlist), the equivalence proof of the placed netlist and the early
sign-off run. It needs
the sign-off command `signoff`, OpenROAD-flow-scripts with its ASAP7 platform, KLayout, and the
tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step of
synthesis, the simulator, the router and the equivalence check.

| target | what it does |
|---|---|
| `make test` | the checks that CI runs (about 20 minutes from a clean clone) |
| `make gds` | the layout from the RTL to the routed GDS |
| `make eco` | the hold ECO on the routed database, with its own timing of both modes at SS, TT and FF; `make eco-bad` shows its check failing |
| `make vt` | leakage recovery on the hold ECO's database: cells off the clock networks take their RVT twin where setup slack allows, with timing of both modes at SS, TT and FF and power per corner ([doc/leakage.rst](doc/leakage.rst)); `make vt-bad` shows its check failing |
| `make scan-trace scan-shift` | the final scan chains traced through the final database against the report of the stitching after the clock trees, and shifted through in the simulator; `make scan-trace-bad scan-shift-bad` show both failing |
| `make eco-layout` | a functional ECO: the patches of `eco/` applied to a copy, its synthesis, the difference against the signed-off netlist, the change made on the signed-off database, hold repair, timing of both modes at SS, TT and FF and the equivalence proof; it stops when `eco/` holds no patch; `make eco-layout-bad` shows the stage refusing a patch written for another database |
| `make eco-spare-trial` | the functional ECO on a scratch patch (`tests/cases/eco_spare_trial.patch`) in `build/eco_spare_trial`, which must take its new gates from the spare cells and add none; `make eco-spare-trial-bad` shows the check failing when no spare can be found, and `make eco-empty-bad` shows the stage stopping on a patch that changes no function |
| `make spare-list` | the spare cells of the final database by kind and region, with every cluster checked whole; `make spare-list-bad` shows it failing on a damaged database |
| `make probes` | the testbench runs with probes bound into the design (walker prefetch, flow-control path); `make probes-bad` shows them failing on their bad inputs |
| `make views` | the hand-off folder `build/flow/handoff/` (GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC per mode and corner); `make views-check` compares the models with the block |
| `make records` | setup slack per clock, latch borrowing, hold per mode and corner and the worst core paths, for the run records |
| `make workload-activity` | the switching activity of the routed netlist over the testbench's workload run (SAIF, about 8 minutes) |
| `make power-groups` | standard-cell power at TT on that activity by group (clock tree, registers, combinational logic, hold and spare cells) and leakage at TT and SS, with the macros apart; limits from `POWER_TT_MAX_MW`, `LEAKAGE_TT_MAX_UW` and `LEAKAGE_SS_MAX_UW`; `make power-groups-bad` shows it refusing an all-SLVT copy and activity read at the wrong scope |
| `make area-classes` | cell area by class, and the standard-cell area with and without hold and spare cells; limits from `AREA_BASE_MAX_UM2` and `AREA_TOTAL_MAX_UM2`; `make area-classes-bad` shows it refusing a copy padded with buffers |
| `make picture unit-picture` | the routed layout and the placement by unit |
| `make signoff` | everything above from the RTL, the sign-off run and the own checks on the final database (skew and insertion, hold-fix area, Vt mix, scan shift, four-state), each with its bad input |
| `make own-checks ODB=... SPEF=...` | the own checks on a given layout |
| `make model` | the Murphi models of the credit protocol (outside CI, about 4 minutes) |
| `make cases` | regenerates the reference model's expected streams in `tests/cases/` |

Results go to `build/`, which may be a link to a cache folder. A stage of the layout is redone when
the content of its inputs changes: the settings of each stage stand in a file of their own under
`flow/`.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan, clocking, scan and the IR-drop budget
- [doc/interface.rst](doc/interface.rst): ports, registers, formats and contention
- [doc/integration.rst](doc/integration.rst): hand-off views and what the chip must provide
- [doc/verification.rst](doc/verification.rst): testbench, link partner, grant checker, mutants and known weaknesses
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/hold_fix.rst](doc/hold_fix.rst): hold-fix area by cause, scan hop and port group
- [doc/clock_insertion.rst](doc/clock_insertion.rst): insertion delay and skew, and the stages of the latest sink's path
- [doc/power_area.rst](doc/power_area.rst): standard-cell power, leakage and cell area by class, and release 1.1's figures
- [doc/leakage.rst](doc/leakage.rst): the Vt swap after the hold ECO, its margins and results
- [doc/eco.rst](doc/eco.rst): the functional ECO of release 1.1 and its sign-off configuration
- [runs/](runs/README.rst): the table of runs and a record of each run that decided something
