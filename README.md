# Wezen-LL

Wezen-LL is the 4x InfiniBand link layer of one port of a 36-port switch, on the ASAP7 PDK at
1.0625 GHz. It receives four byte-striped 32-bit lanes from the SerDes and PCS macro on its south
edge, checks and buffers the packets in eight register-file macros and delivers them to the switch
crossbar on its north edge, and sends the crossbar's packets back out over four lanes under
InfiniBand credit flow control and VL arbitration from two table macros. The design is one flat
level, `wezen_ll`, of about 44,500 synthesized cells, 61,000 after layout, and ten macros, with
every flop on one of eight scan chains.

![Routed layout of wezen_ll, 293.8 x 73.4 um, with the receive buffer and table macros outlined](doc/layout.png)

The picture is the routed layout of release 1.1 from run r11, drawn by `make signoff`. The
placement by unit is in [runs/r11-units.png](runs/r11-units.png).

**Status: release 1.1 is signed off; release 2.0, a new layout of the same function and abstract
with less hold-fix area, insertion delay, leakage and power, is in progress.** The committed RTL,
testbench, model and cases now hold release 1.1's change (the walker's prefetch register loads its
row data only on a fetch that no table write cancels, [doc/eco.rst](doc/eco.rst)), so that `make`
builds the design of 1.1 from the RTL. `signoff/wezen_ll.toml` judges it, and its fault takes the
change back out and must fail the bench.

Releases 1.0 and 1.1 stay buildable, each in a checkout of its own commit, where `make signoff`
judges it by that commit's own configuration. The lock of the specification now also holds the
testbench of release 1.1, so the lock item of a run at one of those commits fails beside today's
lock; every other item is judged as it was.

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | ec580a4 | r10 | SIGNOFF PASS (27 checks), release run SIGNOFF PASS (29 checks) |
| 1.1 | 7f72353 | r11 | SIGNOFF PASS for 1.0 (28 checks) and 1.1 (30 checks), release run of 1.1 SIGNOFF PASS (31 checks) |

A release is named by its commit. Tags are not used.

Figures that rest on the macros' typical-only views (paths through them, power, IR drop) are
estimates. The RTL of release 1.0 was frozen at 8797f40, with two later changes, each for a failing
case named in its commit: the parity of table entries (1439d93) and received flow-control packets
with an op above 1 (aac8618). Release 1.1's change was made as an ECO and is now in the sources.

## Targets and results

All figures are those of release 1.1 from run r11: one `make signoff` from an empty build folder on
a clean checkout of commit 01ec4ee ([runs/r11-walker-eco.rst](runs/r11-walker-eco.rst)), judged by
the ECO's configuration. Where release 1.0 (run r10) differs, its figure is given too.

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, every mode | slack >= 0 | met at SS, TT, FF in both modes, TNS 0 (sign-off) | r11, 01ec4ee |
| setup margin by clock at SS, register paths | slack >= 0 | core_clk +76.2 ps (r10: +124.9; inputs +58.4), tx_clk +455.8, rx_clk0-3 +535.9 to +583.2, test_clk +2,114 ps; the lockup latch `scan_lockup_0_1` borrows 114 ps by design | r11 (`make records`), 01ec4ee |
| hold at SS, TT, FF in both modes | slack >= 0 | +10.0 ps worst (shift FF, sign-off; r10: +9.5); +30.4/+18.6/+11.3 func, +20.6/+16.2/+11.3 shift at SS/TT/FF (`make records`) | r11, 01ec4ee |
| clock skew, every domain and mode | 80 ps | 62 ps (sign-off), 46 ps worst (own script) | r11, 01ec4ee |
| clock insertion delay, every domain and mode | 350 ps | 299 ps (sign-off), 348.8 ps worst (own script, shift SS), the tree of 1.0 unchanged | r11, 01ec4ee |
| hold-fix cells, all modes and corners | under 8% of cell area | 6.45% (scan 75%, ports 20%, cross-domain 3%, macro 0); the functional ECO added none | r11, [doc/hold_fix.rst](doc/hold_fix.rst) |
| SLVT share | at most 35% of cells | 0.13% | r11 (own script), 01ec4ee |
| outline and utilization at the floorplan | 4:1, 54%; die at most 21,700 um2 (goal) | 293.8 x 73.4 um, 21,574 um2, 54.96% (60.0% after routing) | r11 (sign-off goals, own script), 01ec4ee |
| routing layers | M1 to M7 | M2 to M7 used, nothing above | r11 (sign-off routing) |
| static IR drop per rail | 3% (block's share 1.5%) | 1.11% VDD, 1.22% VSS (estimate, typical-only macro views) | r11 (sign-off), 01ec4ee |
| throughput of the workload (`bench_gbps`) | at least 95 Gb/s | 95.2 Gb/s | r11 (sign-off bench), 01ec4ee |
| scan | every flop on a chain | 13,784 of 13,784 on 8 chains of 1,722 to 1,724, shift run passes through every chain of the ECO's netlist | r11, 01ec4ee |
| cells (planned about 50,000) | 1.5 x 100,000 at most | 44,044 synthesized in 1.0 (44,916 for the patched RTL, used only to find the change), 61,096 after layout | r11, 01ec4ee |
| coverage, lines and branches | 90% | 98.7%, 98.8% | r11 (sign-off) |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | r11 (sign-off) |
| gate-level runs, equivalence, RTL match, crossings | pass | pass | r11 (sign-off) |
| DRC, LVS, router violations | none | none (ASAP7: no rule beyond a stock block's, 48 of 240 windows) | r11 (sign-off) |
| power on the workload | (no limit) | 96.5 mW at TT (estimate) | r11 (sign-off) |
| ECO: cells added, removed, resized, moved | 0 each (the ECO's goals) | 0, 0, 0, 0; 89 gate inputs moved, one inverter left as a spare | r11 (sign-off frozen) |
| ECO: nets rerouted | at most 20 (the ECO's goal) | 12 (the 9 nets whose inputs moved and 3 neighbours) | r11 (sign-off frozen) |

The design has one level, so flat timing across a hierarchy does not apply.

## Open items and known weaknesses

Nothing is open at sign-off. What the checks leave, and weaknesses found by the bench, by probes
or by reading, are listed in full on the verification page; the main ones are:

- Four mutants survive (27 of 30 and 19 of 20 are caught). Two are shown equivalent on the
  verification page, the clock gate's inverted clock captures the same data half a cycle apart and
  no port can show it, and the counter's saturation constant needs about 65,000 events.
- The own script reads 348.8 ps of insertion delay for `test_clk` in shift mode at SS, 1.2 ps
  inside the specification's 350 ps. The ECO leaves the trees as they were.
- The walker sequence of the tables run reaches the cancelled prefetch once, in the low-priority
  walker only, and only the probe runs (`make probes`), which stand outside the sign-off bench,
  show that it is still reached. The flow-control path's exact length is checked by those runs
  alone too.
- The layout that the flow builds now carries 42 clusters of spare gates (378 cells, 0.27% of the cell area), and the
  ECO stage takes a patch's new gates from them ([doc/eco.rst](doc/eco.rst), sections Metal only
  and Spare cells). That path has been run on a scratch patch only. The difference search
  proposes the change by simulation and can miss a change that shows under a rare condition
  alone, and only the equivalence proofs that follow make it sure.
- The ECO's patched path is now the longest register path of `core_clk` (+76.2 ps at SS), because
  the two `load` nets drive 31 and 30 pins from cells sized for 9 and 8. Resizing them would have
  changed the base layers.
- No ATPG was run, so the chains' stuck-at coverage is not measured.
- The sign-off analysis charges each macro its Liberty power on top of the specification's
  macro powers (7.6 mW per buffer macro instead of 1.8), so power and IR drop are pessimistic
  estimates.
- ASAP7 has one set of RC rules, so the slow and fast SPEF of the hand-off are one file, and the
  abstract's M7 obstruction covers the supply pins, which a top landing M8 on them has not tried.
- DRC ran on 48 of the die's 240 windows, as the command does at this size.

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
