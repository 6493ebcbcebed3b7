# Wezen-LL

Wezen-LL is the 4x InfiniBand link layer of one port of a 36-port switch, on the ASAP7 PDK. Its
core clock runs at 1.25 GHz in the fast grade and 1.0625 GHz in the base grade, and one die serves
both. It receives four byte-striped 32-bit lanes from the SerDes and PCS macro on its south edge,
checks and buffers the packets in eight register-file macros and delivers them to the switch
crossbar on its north edge, and sends the crossbar's packets back out over four lanes under
InfiniBand credit flow control and VL arbitration from two table macros. The design is one flat
level, `wezen_ll`, of about 43,300 synthesized cells, 55,100 after layout (378 of them spare
cells), and ten macros, with every flop on one of eight scan chains.

![Routed layout of wezen_ll, 293.8 x 73.4 um, with the receive buffer and table macros outlined](doc/layout.png)

The picture is the routed layout of release 3.1 from run r36, drawn by `make signoff`. Its
placement by unit is in [runs/r36-units.png](runs/r36-units.png).

**Status: release 3.1 is signed off (f769aea).**
Release 3.1 is a new layout of release 3.0's RTL with two corrections that its testbench's cases
at the full MTU found (design review rows 62 and 63). A frame refused at its start whose LRH
understates its length is counted once, in `VCRC_ERRORS`, and the table walk chooses its row in
the cycle the eligibility changes, so that a VL freed by a flow-control packet is granted through
a walk three core cycles earlier than in release 3.0. The layout stands behind release 3.0's
abstract (outline, ports, pins, pin order and supply pins frozen in both sign-off configurations,
LEF equal by `make lef-compare`), and the same layout serves the fast grade (`core_clk` at 800 ps)
and the base grade (941 ps).

One `make signoff SIGNOFF_ARGS=--record` from a clean clone of 9d85013 with an empty build folder
(run r36, 1 h 50 min) built the layout and gave SIGNOFF PASS at the fast grade (30 checks) and
the base grade (29 checks), with every own check passing and each bad input refused. The commits
from there to f769aea add the record and change documents only. The release
runs (`--release`) on a clean checkout of f769aea with that build gave SIGNOFF PASS at both grades
with nothing open (31 and 30 checks, run r37). CI (`make test`) passed from a clean clone with an empty
HOME in 11 min 1 s at 085c911, while other runs shared the machine, and in 7 min 43 s at 6590388
alone. Release 3.0 stays at c2541f1.
Before this layout, release 3.1 was attempted as a functional ECO on release 3.0's database
(c41bbfb, runs r31 to r34). Its walk fix could not be an ECO (run r32), so that attempt was not
released, and its record stays on the Functional ECO page.

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | ec580a4 | r10 | SIGNOFF PASS (27 checks), release run SIGNOFF PASS (29 checks) |
| 1.1 | 7f72353 | r11 | SIGNOFF PASS for 1.0 (28 checks) and 1.1 (30 checks), release run of 1.1 SIGNOFF PASS (31 checks) |
| 2.0 | f5e8319 | r20 | SIGNOFF PASS (30 checks), release run SIGNOFF PASS (31 checks, nothing open) |
| 3.0 | c2541f1 | r27, r28 | SIGNOFF PASS at the fast grade (30 checks) and the base grade (29 checks), release runs SIGNOFF PASS at the fast grade (31 checks) and the base grade (30 checks), nothing open |
| 3.1, ECO attempt (not released) | c41bbfb | r33 | SIGNOFF OPEN at the fast grade (26 checks) and the base grade (25 checks), open only on the config case and what it stops; release runs SIGNOFF FAIL on those items (27 and 26 checks passed) |
| 3.1 | f769aea | r36, r37 | SIGNOFF PASS at the fast grade (30 checks) and the base grade (29 checks), release runs SIGNOFF PASS at the fast grade (31 checks) and the base grade (30 checks), nothing open |

A release is named by its commit. Tags are not used. Earlier releases stay buildable, each in a
checkout of its own commit, where `make signoff` judges it by that commit's own configuration and
limits file. The lock of the specification held the testbench of release 1.1 from release 1.1 to
release 3.0, so the lock item of a run at 1.0 fails beside that lock (run r12 shows it at 7f72353).
It now holds the limits alone, so that the testbench can grow with the cases at the full MTU;
every other item is judged as it was.

Figures that rest on the macros' typical-only views (paths through them, power, IR drop) are
estimates. The RTL of release 1.0 was frozen at 8797f40. Later changes each name their reason in
their commit: the parity of table entries (1439d93), received flow-control packets with an op
above 1 (aac8618), release 1.1's walker change, made as an ECO and now in the sources, release
3.0's crossbar port stages (043b4d6, 5abc520, b3ebc94), each for a path of run r21 or r22, and
release 3.1's single count of a refused frame (d309a71) and same-cycle row choice of the walk
(90eab23), for the two failing cases of run r30.

## Targets and results

All figures are those of release 3.1 from run r36: one `make signoff SIGNOFF_ARGS=--record` from
an empty build folder on a clean clone of commit 9d85013
([runs/r36-release-3-1.rst](runs/r36-release-3-1.rst)). Own figures come from the project's
scripts that `make signoff` runs on the final database.

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| setup at 800 ps and at 941 ps, SS, TT and FF, 5% OCV, both modes | slack >= 0 | met in both grades, TNS 0 (sign-off, both configurations) | r36, 9d85013 |
| setup margin by clock at SS, fast grade | slack >= 0; 60 ps kept for a later ECO | core_clk registers +60.5 ps, from inputs +60.9, to outputs +63.5; tx_clk +271.4, rx_clk0-3 +252.4 to +399.9, test_clk +2,108.2 ps; the lockup latches borrow by design | r36 (`make records`), 9d85013 |
| hold at SS, TT, FF in both modes | slack >= 0 | +10.2 ps worst (sign-off, both grades); +35.4/+20.6/+11.0 ps at SS/TT/FF (`make records`) | r36, 9d85013 |
| the two fixed latencies in core cycles (grant 1, flow control within 8) | both grades | bench passes at 0.8 and 0.941 ns; flow control in 5 cycles, 6 behind another packet, and a grant through a row read in the fifth cycle after the eligibility register holds the VL (specification, section Table walk) | r36 (sign-off bench) |
| clock skew, every domain and mode | 80 ps | 33.7 ps worst (own script, core_clk func SS and test_clk shift SS) | r36, 9d85013 |
| clock insertion delay, every domain, mode and corner | 315 ps | 298.6 ps worst (own script, func core_clk SS), 298.4 ps test_clk shift SS | r36, 9d85013 |
| hold-fix cells, all modes and corners | at most 3.5% of cell area | 2.07% | r36 (own script), 9d85013 |
| scan hops | at most 0.28 hold cells per flop | 0.088 (1,234 on 13,975 flops) | r36 (own script), 9d85013 |
| SLVT share | at most 35% of cells, within the budget of the leakage bar before routing | 3.43% after the Vt stage (RVT 80.85%, LVT 15.72%); 1,986 of 53,445 cells (3.72%) after the tree's repair, budget 4,332 cells | r36 (own scripts), 9d85013 |
| standard-cell leakage at SS, macros apart | at most 542.78 uW (release 2.0's bar) | 337.51 uW | r36 (own script), 9d85013 |
| standard-cell power on the workload at TT, base grade, macros apart, `test_clk` held low | at most 27.489 mW (release 2.0's bar) | 26.919 mW; 29.951 mW at the fast grade (no bar) | r36 (own script), 9d85013 |
| standard-cell area in all | at most 10,006.28 um2 | 9,453.70 um2 (9,230.04 without hold and spare cells) | r36 (own script), 9d85013 |
| outline and abstract | release 3.0's; die at most 21,700 um2 (goal) | 293.76 x 73.44 um, 21,574 um2; ports, pins, pin order and outline frozen against 3.0 (sign-off, both grades); LEF equal to 3.0's (`make lef-compare`) | r36, 9d85013 |
| utilization at the floorplan | 54% within one point | 54.96%; 57.35% after routing | r36 (own scripts), 9d85013 |
| routing layers | M1 to M7 | M2 to M7 used, nothing above | r36 (sign-off routing) |
| static IR drop per rail | 3% (block's share 1.5%) | 1.40% worst rail at the fast grade's activity, 1.22% at the base grade's (estimate, typical-only macro views) | r36 (sign-off), 9d85013 |
| throughput of the workload (`bench_gbps`) | at least 95 Gb/s | 95.1 Gb/s at the fast grade, 95.2 at the base grade | r36 (sign-off bench), 9d85013 |
| throughput at MTU 4096 (`bench_gbps_mtu4096`) | no limit; the specification expects about 50 to 67 Gb/s | 65.4 Gb/s at the fast grade, 59.1 at the base grade | r36 (sign-off bench), 9d85013 |
| scan | every flop on a chain | 13,975 of 13,975 on 8 chains, traced on the final database and shifted through every chain | r36, 9d85013 |
| cells (planned about 50,000) | 1.5 x 100,000 at most | 43,250 synthesized (sign-off count) | r36, 9d85013 |
| coverage, lines and branches | 90% | 98.7%, 98.8% at both grades | r36 (sign-off) |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30 and 19 of 20 at the fast grade, 28 of 30 and 19 of 20 at the base grade; a second draw (seed 2) 29 of 30 and 16 of 20 at both | r36 (sign-off), r37 (seed 2) |
| gate-level runs, equivalence, RTL match, crossings | pass | pass in both grades, every run on the synthesized and final netlists | r36 (sign-off) |
| DRC, LVS, router violations | none | none (ASAP7: no rule beyond a stock block's) | r36 (sign-off) |
| power on the workload, sign-off's figure | (no limit) | 106.33 mW at the fast grade, 94.31 mW at the base grade, at TT, of which 68 mW of macro charges at the spec's powers for 1.0625 GHz (estimate) | r36 (sign-off) |

The design has one level, so flat timing across a hierarchy does not apply.

## Release 3.1 against release 3.0

| figure | release 3.0 (r27, r33) | release 3.1 (r36) |
|---|---|---|
| setup at SS, core_clk registers, inputs, outputs, 800 ps | +60.6, +52.1, +65.0 ps | +60.5, +60.9, +63.5 ps |
| setup at SS, tx_clk and rx_clk0-3 | +321.2; +291.8 to +409.9 ps | +271.4; +252.4 to +399.9 ps |
| endpoints under +60 ps after routing, before the Vt stage | 5 | none (worst +74.4 ps) |
| table walk's worst endpoint at SS, before the Vt stage | +95.1 ps | +82.4 ps |
| hold at SS, TT, FF (`make records`); sign-off's worst | +33.7, +20.1, +10.7 ps; +10.5 ps | +35.4, +20.6, +11.0 ps; +10.2 ps |
| hold-fix cells, scan hops | 2.13%, 0.067 per flop | 2.07%, 0.088 per flop |
| insertion, skew | 308.5, 39.1 ps | 298.6, 33.7 ps |
| Vt mix | LVT 19.51%, RVT 78.79%, SLVT 1.70% | LVT 15.72%, RVT 80.85%, SLVT 3.43% |
| standard-cell leakage at SS, TT | 307.85, 31.29 uW | 337.51, 37.41 uW |
| standard-cell power at TT, base grade, `test_clk` held low | 27.265 mW | 26.919 mW |
| standard-cell power at TT, fast grade, `test_clk` held low | 30.338 mW | 29.951 mW |
| area: logic, registers, clock tree | 3,527.5, 5,179.5, 358.7 um2 | 3,462.7, 5,150.3, 352.2 um2 |
| area: hold, repair buffers, port buffers, spare cells | 203.0, 193.2, 50.6, 27.6 um2 | 196.1, 214.0, 50.9, 27.6 um2 |
| area without hold and spare cells, in all | 9,309.6, 9,540.1 um2 | 9,230.0, 9,453.7 um2 |
| cells synthesized, after layout | 44,425; 56,037 | 43,250; 55,117 |
| IR drop, worst rail | 1.40% (fast grade), 1.22% (base grade) | 1.40% (fast grade), 1.22% (base grade) |
| `bench_gbps`, fast and base grade | 95.1, 95.2 Gb/s | 95.1, 95.2 Gb/s |
| `bench_gbps_mtu4096`, fast and base grade | 65.4, 59.1 Gb/s (release 3.0's RTL, r30) | 65.4, 59.1 Gb/s |
| mutants, fast grade, base grade | 27 of 30 and 19 of 20; 28 of 30 and 19 of 20 | 27 of 30 and 19 of 20; 28 of 30 and 19 of 20 |
| mutants, seed 2 | 28 of 30 and 16 of 20 (fast grade, r29) | 29 of 30 and 16 of 20 at both grades (r37) |
| coverage, lines and branches | 98.7%, 98.9% | 98.7%, 98.8% |

Release 3.0's power figures with `test_clk` held low are those of run r33, on its rebuilt layout.
Release 3.1 has 76 registers fewer, the three stages that the walk's row choice no longer takes.
Its repairs aim for 60 ps of setup slack from the floorplan on (design review row 65), so no
endpoint ends under that margin before the Vt stage. The Vt stage then has less slack to trade, so
leakage is 30 uW higher at SS, while the dynamic power at TT is lower. The constant trees of
`scan_en` and `test_mode` are repaired for slew after global routing (design review row 64).

## Release 3.0 against release 2.0

| figure | release 2.0 (r20) | release 3.0 (r27) |
|---|---|---|
| core_clk | 941 ps | 800 ps (fast grade) and 941 ps (base grade) |
| setup at SS, core_clk registers, inputs, outputs | +60.6, +61.4, +120.4 ps at 941 ps | +60.6, +52.1, +65.0 ps at 800 ps |
| setup at SS, tx_clk and rx_clk0-3 | +257.8; +296.4 to +408.8 ps | +321.2; +291.8 to +409.9 ps |
| endpoints under +60 ps after routing, before the Vt stage | none at 941 ps; 141 with 2.0's RTL at 800 ps (r21) | 5 (r23, r27) |
| failing classes fixed | none failed at 941 ps | crossbar input buffer (xbar_tx_valid), crossbar output fields (xbar_rx_ready) |
| hold-fix cells, scan hops | 2.04%, 0.085 per flop | 2.13%, 0.067 per flop |
| insertion, skew | 305.2, 45.7 ps | 308.5, 39.1 ps |
| Vt mix | LVT 11.05%, RVT 87.49%, SLVT 1.46% | LVT 19.51%, RVT 78.79%, SLVT 1.70% |
| standard-cell leakage at SS, TT | 258.10, 25.53 uW | 307.85, 31.29 uW |
| standard-cell power at TT, base grade | 26.529 mW | 27.264 mW |
| standard-cell power at TT, fast grade | (none) | 30.332 mW |
| area: logic, registers, clock tree | 3,608.9, 5,081.9, 353.9 um2 | 3,527.5, 5,179.5, 358.7 um2 |
| area: hold, repair buffers, port buffers, spare cells | 192.9, 153.4, 49.4, 27.6 um2 | 203.0, 193.2, 50.6, 27.6 um2 |
| area without hold and spare cells, in all | 9,247.5, 9,468.0 um2 | 9,309.6, 9,540.1 um2 |
| IR drop, worst rail | 1.22% | 1.40% (fast grade), 1.22% (base grade) |

The registers grew by the 267 pipeline flops of the crossbar ports (+97.6 um2), the repair buffers
by 39.9 um2 and the hold cells by 10.0 um2, and the logic fell by 81.4 um2. Leakage rose by 50
uW at SS, because the Vt stage kept more cells LVT on the paths that 800 ps leaves near the margin.

## Open items and known weaknesses

`signoff/pending` is empty. Every sign-off item of release 3.1 passes at both grades, and the
floorplan's utilization (54.96%) is inside the own check's window, which release 3.0's netlist
missed by 0.50 points. What the checks leave, and weaknesses found by the bench, by probes or by
reading, are listed in full on the verification page and in the design review; the main ones are:

- Four mutants of the configuration's draw survive at the fast grade (27 of 30 and 19 of 20
  caught, two more proved equivalent) and three at the base grade, the same as on release 3.0,
  with the reasons on the verification page. The fast grade's own survivor, a stuck bit of a
  transmit lane FIFO's read pointer, is caught at both grades by the FIFO's own testbench (`make
  lane-fifo`). The second draw (seed 2) leaves one survivor of all and four of control at both
  grades: two are equivalent, and the own testbenches of the lane FIFO, the lane aligner and the
  configuration decoder catch the other three (run r37). The destriper's survivor of release
  3.0's second draw is now caught by the cases at the full MTU.
- Frames of 1,057 dwords reach the receive buffer on one data VL at a time, because at an MTU of
  4096 only one data partition fits beside VL15, so arbitration among VLs at that MTU is tested
  only through the transmit side (HIGH_LIMIT cases with the far end's credit open). The run ppm
  has no case at the full MTU.
- The config case's bound with a table in use adds two core cycles to the flow-control path of
  the design (13.903 ns at 800 ps, 15.806 ns at 941 ps). It equals the figure that the
  specification's cycles give, so the bench leaves 0.07 ns at 941 ps, and a grant one cycle later
  would fail it. A walk whose current entry belongs to a VL just granted can delay a grant by up
  to three cycles more, which no armed check of the bench meets (specification, section Table
  walk).
- The walk's worst endpoint keeps 82.4 ps before the Vt stage, and the Vt stage then brings it and
  every other core endpoint down to the 60 ps margin that the specification keeps for a later
  ECO; the Vt stage lets an endpoint near or under that margin lose 1.5 ps, because the crossbar
  ports' reference register moves with the swaps.
- Port hold cells are half of the hold-fix area, and the gap that they cover comes from the
  derates on clock paths without common-path credit.
- The chip's share of the IR drop at the fast grade's current needs a closer bump pitch than the
  one release 2.0 asked for (integration notes, section Power).
- The flow's own timing does not see the slew of nets held constant in both modes (`scan_en`,
  `test_mode`). A repair after global routing lifts their case analysis (design review row 64),
  and the sign-off electrical check judges them; nothing after that repair looks at them again
  before sign-off.
- The walker sequence of the tables run reaches the cancelled prefetch once, in the low-priority
  walker only, and only the probe runs (`make probes`) show that it is still reached.
- The sign-off DRC deck runs on 48 of the die's 240 windows in a run. The draws of other windows
  for release 3.0 (seeds 2 to 5, run r29) were not repeated on release 3.1's layout. The RTL match
  leaves 36 of its 43,447 compare points (in the receive CRC checker) on 20,000 random cycles,
  unproved.
- No ATPG was run, so the chains' stuck-at coverage is not measured.
- ASAP7 has one set of RC rules, so the slow and fast SPEF of the hand-off are one file.
- Power and IR drop are estimates on the macros' typical-only views; the sign-off analysis adds
  each macro's Liberty power to the specification's macro powers, which are stated for 1.0625 GHz.
- `make walk-segments` measures only release 3.0's layout, whose walk has the registers that it
  times.

## Building and testing

The test command, which CI runs, is:

    make test

It runs three groups side by side: the sign-off command's checks of the RTL and the testbench at
the fast grade (lock, design, bench, coverage, mutants), on the sources as committed; the
four-state check and its bad input,
the reference model's case check, the probe runs at both grades, and the own testbenches of the
transmit lane FIFO, the destriper, the receive lane aligner and the configuration decoder, each
with its bad inputs; and
the flow through global placement with its checks (floorplan and scan targets, each chain traced
through the placed netlist), the equivalence proof of the placed netlist and the early sign-off
run. It needs
the sign-off command `signoff`, OpenROAD-flow-scripts with its ASAP7 platform, KLayout, and the
tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step of
synthesis, the simulator, the router and the equivalence check.

| target | what it does |
|---|---|
| `make test` | the checks that CI runs (about 11 minutes from a clean clone on 15 cores) |
| `make gds` | the layout from the RTL to the routed GDS |
| `make eco` | the hold ECO on the routed database, with its own timing of both modes at SS, TT and FF; `make eco-bad` shows its check failing |
| `make slvt-budget` | the SLVT cells of the clock tree's repaired database against the budget that the leakage bar leaves, checked before routing; `make slvt-budget-bad` shows it failing |
| `make vt` | leakage recovery on the hold ECO's database: cells off the clock networks take a slower twin (LVT to RVT, SLVT to LVT or RVT) where setup slack allows, with timing of both modes at SS, TT and FF and power per corner ([doc/leakage.rst](doc/leakage.rst)); `make vt-bad` shows its check failing |
| `make scan-trace scan-shift` | the final scan chains traced through the final database against the report of the stitching after the clock trees, and shifted through in the simulator; `make scan-trace-bad scan-shift-bad` show both failing |
| `make eco-layout` | a functional ECO: the patches of `eco/` applied to a copy, its synthesis, the difference against the signed-off netlist, the change made on the signed-off database, hold repair, timing of both modes at SS, TT and FF and the equivalence proof; `eco/` holds no patch since release 3.1, so it stops before copying the sources; `make eco-layout-bad`, which shows the stage refusing a patch written for another database, stops there too |
| `make eco-spare-trial` | the functional ECO on a scratch patch (`tests/cases/eco_spare_trial.patch`) in `build/eco_spare_trial`, which must take its new gates from the spare cells and add none; `make eco-spare-trial-bad` shows the check failing when no spare can be found, and `make eco-empty-bad` shows the stage stopping on a patch that changes no function |
| `make spare-list` | the spare cells of the final database by kind and region, with every cluster checked whole; `make spare-list-bad` shows it failing on a damaged database |
| `make lane-fifo` | the transmit lane FIFO's own testbench at both grades' core clocks; `make lane-fifo-bad` shows it failing on a stuck bit of the Gray read pointer |
| `make destriper lane-aligner config-decoder` | the destriper's, the receive lane aligner's and the configuration decoder's own testbenches; `make destriper-bad lane-aligner-bad config-decoder-bad lane-fifo-sync-bad` show them and the lane FIFO's failing on the survivors of the second mutant draw |
| `make walk-segments` | the walk's row choice on release 3.0's layout (`FLOW_BUILD` set to a build of release 3.0): the three register segments that a same-cycle choice joins, timed at SS, and their joined length; on release 3.1's layout it stops at the first missing register |
| `make probes` | the testbench runs with probes bound into the design (walker prefetch, flow-control path); `make probes-bad` shows them failing on their bad inputs |
| `make views` | the hand-off folder `build/flow/handoff/` (GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC per mode and corner for each grade); `make views-check` compares the models with the block |
| `make records` | setup slack per clock, latch borrowing, hold per mode and corner and the worst core paths, for the run records |
| `make slack-classes` | setup by clock, class of path and unit with the worst paths' stages and the crossbar ports' budgets, on any stage's database (`SLACK_ODB`, `SLACK_SPEF`, `SLACK_CORNERS`) |
| `make workload-activity` | the switching activity of the routed netlist over the testbench's workload run (SAIF, about 8 minutes) |
| `make power-groups` | standard-cell power at TT on that activity at the base grade by group (clock tree, registers, combinational logic, hold and spare cells) and leakage at TT and SS, with the macros apart; limits from `POWER_TT_MAX_MW`, `LEAKAGE_TT_MAX_UW` and `LEAKAGE_SS_MAX_UW`; `make power-fast` gives the fast grade's power; `make power-groups-bad` shows it refusing an all-SLVT copy and activity read at the wrong scope |
| `make area-classes` | cell area by class, and the standard-cell area with and without hold and spare cells; limits from `AREA_BASE_MAX_UM2` and `AREA_TOTAL_MAX_UM2`; `make area-classes-bad` shows it refusing a copy padded with buffers |
| `make picture unit-picture` | the routed layout and the placement by unit |
| `make signoff` | release 3.1 from the RTL: its layout through the hold ECO and the Vt stage, its views with `make lef-compare` against release 3.0's LEF, the sign-off runs of both grades side by side (`signoff/wezen_ll.toml` and `signoff/wezen_ll_base.toml`, whose design file `make grade-design` writes) and the own checks on the final database (skew and insertion, hold-fix area, Vt mix, scan trace and shift, spare cells, power and area, four-state), each with its bad input; the functional ECO stage is not run |
| `make own-checks ODB=... SPEF=...` | the own checks on a given layout |
| `make model` | the Murphi models of the credit protocol (outside CI, about 4 minutes) |
| `make cases` | regenerates the reference model's expected streams in `tests/cases/` |

Results go to `build/`, which may be a link to a cache folder. A stage of the layout is redone when
the content of its inputs changes: the settings of each stage stand in a file of their own under
`flow/`, and the timing repairs' margins, which the floorplan uses too, in `flow/config.mk`.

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
- [doc/eco.rst](doc/eco.rst): the functional ECO of release 1.1, the ECO attempt of release 3.1 and the stage's sign-off configurations
- [runs/](runs/README.rst): the table of runs and a record of each run that decided something
