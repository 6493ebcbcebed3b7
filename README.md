# Wezen-LL

Wezen-LL is the 4x InfiniBand link layer of one port of a 36-port switch, on the ASAP7 PDK. Its
core clock runs at 1.25 GHz in the fast grade and 1.0625 GHz in the base grade, and one die serves
both. It receives four byte-striped 32-bit lanes from the SerDes and PCS macro on its south edge,
checks and buffers the packets in eight register-file macros and delivers them to the switch
crossbar on its north edge, and sends the crossbar's packets back out over four lanes under
InfiniBand credit flow control and VL arbitration from two table macros. The design is one flat
level, `wezen_ll`, of about 44,400 synthesized cells, 56,000 after layout (378 of them spare
cells), and ten macros, with every flop on one of eight scan chains.

![Routed layout of wezen_ll, 293.8 x 73.4 um, with the receive buffer and table macros outlined](doc/layout.png)

The picture is the routed layout of release 3.1's ECO database from run r31, drawn by `make
signoff`: release 3.0's layout with one spare gate reconnected in the metal layers. The placement
by unit of release 3.0 is in [runs/r27-units.png](runs/r27-units.png).

**Status: release 3.0 is signed off (c2541f1); release 3.1 is built and judged but not signed off, because its walk fix needs a new layout.**
Release 3.0 closes the block with `core_clk` at 800 ps in every mode and corner, behind release
2.0's abstract (outline, pins, pin order and supply pins), and the same layout is signed off at
941 ps for the base grade (runs r27 and r28, SIGNOFF PASS for both grades, release runs with
nothing open). Its testbench sent no frame longer than 161 dwords. Release 3.1's testbench adds
cases at MTUs of 1024, 2048 and 4096 bytes to ten of its twelve runs, a second workload at MTU 4096
with its own figure (`bench_gbps_mtu4096`), and holds `test_clk` low in every functional run
(verification page, section Cases at the full MTU). On release 3.0's RTL two cases fail at both
grades (run r30):

- crc_errors: a frame whose LRH understates its length is refused at its start and counted in
  `OVERFLOW_DROPS` as well as in `VCRC_ERRORS`. Release 3.1 corrects this by a functional ECO on
  release 3.0's final database (`eco/release_3_1.patch`): one spare AO22 gate and one gate input
  moved in the metal layers, no cell added, removed, resized or moved. Its sign-off
  configurations (`signoff/wezen_ll_eco.toml` at the fast grade, `signoff/wezen_ll_eco_base.toml`
  at the base grade) keep release 3.0's layout frozen and pass every check but those that the
  next case holds open, among them setup and hold at SS, TT and FF in both modes, the frozen
  layout, the goals on the patch's size and the fault that takes the change back out (run r31).
- config: a VL freed by a flow-control packet while it asks alone is granted through the table
  walk about 2.3 core cycles past the testbench's bound, because the walk chooses its row three
  register stages after the eligibility changes, where the specification says the same cycle. The
  drafted fix removes those register stages. On release 3.0's layout the logic that they would join
  is one path of 1,688 ps at SS against periods of 800 and 941 ps (run r32), so no ECO on that
  database can carry it, while the same RTL laid out anew met 800 ps (run r30). The case stays in,
  and `signoff/pending` lists it with the gate-level runs, the coverage and the mutant draws that a
  failing run stops, so both configurations of release 3.1 read SIGNOFF OPEN. Coverage and mutants
  were measured on a scratch copy with the drafted fix (run r30).

One `make signoff SIGNOFF_ARGS=--record` from a clean clone of c41bbfb with an empty build folder
(run r33, 2 h 7 min) rebuilt release 3.0's layout byte for byte, made the ECO and gave SIGNOFF
OPEN for both configurations (26 and 25 checks passed), open only on the config case and the
checks that it stops, with every own check passing on the ECO's database. The release
runs (`--release`) on that build gave SIGNOFF FAIL at both grades on the same four items, because a
release run allows nothing open. Every other check passed, the record included (27 and 26 passed).
Release 3.1 is therefore not signed off. Its walk fix needs a new layout. The trial layout of both
changes passed 29 checks of release 3.0's configuration, the config case among them, and failed
only three slew pins and the record of another netlist (run r34). CI (`make test`) passed from a
clean clone with an empty HOME in 9 min 16 s at 4bb5f59.

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | ec580a4 | r10 | SIGNOFF PASS (27 checks), release run SIGNOFF PASS (29 checks) |
| 1.1 | 7f72353 | r11 | SIGNOFF PASS for 1.0 (28 checks) and 1.1 (30 checks), release run of 1.1 SIGNOFF PASS (31 checks) |
| 2.0 | f5e8319 | r20 | SIGNOFF PASS (30 checks), release run SIGNOFF PASS (31 checks, nothing open) |
| 3.0 | c2541f1 | r27, r28 | SIGNOFF PASS at the fast grade (30 checks) and the base grade (29 checks), release runs SIGNOFF PASS at the fast grade (31 checks) and the base grade (30 checks), nothing open |
| 3.1 (not released) | c41bbfb | r33 | SIGNOFF OPEN at the fast grade (26 checks) and the base grade (25 checks), open only the config case and what it stops; release runs SIGNOFF FAIL on those items (27 and 26 checks passed) |

A release is named by its commit. Tags are not used. Earlier releases stay buildable, each in a
checkout of its own commit, where `make signoff` judges it by that commit's own configuration and
limits file. The lock of the specification held the testbench of release 1.1 from release 1.1 to
release 3.0, so the lock item of a run at 1.0 fails beside that lock (run r12 shows it at 7f72353).
It now holds the limits alone, so that the testbench can grow with the cases at the full MTU;
every other item is judged as it was.

Figures that rest on the macros' typical-only views (paths through them, power, IR drop) are
estimates. The RTL of release 1.0 was frozen at 8797f40. Later changes each name their reason in
their commit: the parity of table entries (1439d93), received flow-control packets with an op
above 1 (aac8618), release 1.1's walker change, made as an ECO and now in the sources, and release
3.0's crossbar port stages (043b4d6, 5abc520, b3ebc94), each for a path of run r21 or r22.

## Targets and results

All figures are those of release 3.0 from run r27: one `make signoff SIGNOFF_ARGS=--record` from
an empty build folder on a clean checkout of commit 3491481
([runs/r27-release-3-0.rst](runs/r27-release-3-0.rst)). Own figures come from the project's
scripts that `make signoff` runs on the final database.

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| setup at 800 ps and at 941 ps, SS, TT and FF, 5% OCV, both modes | slack >= 0 | met in both grades, TNS 0 (sign-off, both configurations) | r27, 3491481 |
| setup margin by clock at SS, fast grade | slack >= 0 | core_clk registers +60.6 ps, from inputs +52.1, to outputs +65.0; tx_clk +321.2, rx_clk0-3 +291.8 to +409.9, test_clk +2,117.3 ps; the lockup latch `scan_lockup_0_1` borrows by design | r27 (`make records`), 3491481 |
| hold at SS, TT, FF in both modes | slack >= 0 | +10.5 ps worst (sign-off); +33.7/+20.1/+10.7 ps at SS/TT/FF (`make records`) | r27, 3491481 |
| the two fixed latencies in core cycles (grant 1, flow control within 8) | both grades | bench passes at 0.8 and 0.941 ns; probes: 5 cycles, 6 behind another packet, at both | r27 (sign-off bench), probes |
| clock skew, every domain and mode | 80 ps | 39.1 ps worst (own script, core_clk func SS and test_clk shift SS) | r27, 3491481 |
| clock insertion delay, every domain, mode and corner | 315 ps | 308.5 ps worst (own script, func core_clk SS), 307.7 ps test_clk shift SS | r27, 3491481 |
| hold-fix cells, all modes and corners | at most 3.5% of cell area | 2.13% | r27 (own script), 3491481 |
| scan hops | at most 0.28 hold cells per flop | 0.067 (937 on 14,051 flops) | r27 (own script), 3491481 |
| SLVT share | at most 35% of cells, within the budget of the leakage bar before routing | 1.70% after the Vt stage (RVT 78.8%, LVT 19.5%); 848 of 54,666 cells (1.55%) after the tree's repair, budget 4,332 cells | r27 (own scripts), 3491481 |
| standard-cell leakage at SS, macros apart | at most 542.78 uW (release 2.0's bar) | 307.85 uW | r27 (own script), 3491481 |
| standard-cell power on the workload at TT, base grade, macros apart | at most 27.489 mW (release 2.0's bar) | 27.264 mW; 30.332 mW at the fast grade (no bar) | r27 (own script), 3491481 |
| standard-cell area in all | at most 10,006.28 um2 | 9,540.07 um2 (9,309.56 without hold and spare cells) | r27 (own script), 3491481 |
| outline and abstract | release 2.0's; die at most 21,700 um2 (goal) | 293.76 x 73.44 um, 21,574 um2; ports, pins, pin order and outline frozen against 2.0 (sign-off, both grades); LEF equal to 2.0's | r27, 3491481 |
| utilization at the floorplan | 54% within one point | 55.50% under the kept outline (pending, see below); 57.8% after routing | r27 (own scripts), 3491481 |
| routing layers | M1 to M7 | M2 to M7 used, nothing above | r27 (sign-off routing) |
| static IR drop per rail | 3% (block's share 1.5%) | 1.40% (9.8 mV) worst rail at the fast grade's activity, 1.22% at the base grade's (estimate, typical-only macro views) | r27 (sign-off), 3491481 |
| throughput of the workload (`bench_gbps`) | at least 95 Gb/s | 95.1 Gb/s at the fast grade, 95.2 at the base grade | r27 (sign-off bench), 3491481 |
| scan | every flop on a chain | 14,051 of 14,051 on 8 chains, traced on the final database and shifted through every chain | r27, 3491481 |
| cells (planned about 50,000) | 1.5 x 100,000 at most | 44,425 synthesized (sign-off count) | r27, 3491481 |
| coverage, lines and branches | 90% | 98.7%, 98.9% | r27 (sign-off) |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30 and 19 of 20 at the fast grade, 28 of 30 and 19 of 20 at the base grade; a second draw (seed 2, fast grade) 28 of 30 and 16 of 20 | r27 (sign-off), r29 (seed 2) |
| gate-level runs, equivalence, RTL match, crossings | pass | pass in both grades | r27 (sign-off) |
| DRC, LVS, router violations | none | none (ASAP7: no rule beyond a stock block's) | r27 (sign-off) |
| power on the workload, sign-off's figure | (no limit) | 106.75 mW at the fast grade, 94.68 mW at the base grade, at TT, of which 68 mW of macro charges at the spec's powers for 1.0625 GHz (estimate) | r27 (sign-off) |

The design has one level, so flat timing across a hierarchy does not apply.

## Release 3.1 so far

Release 3.1 is release 3.0's layout with the functional ECO of `eco/release_3_1.patch`. Its
figures below come from one `make signoff SIGNOFF_ARGS=--record` from a clean clone of c41bbfb
(run r33), which gave the same figures as run r31 on this machine's build folder at 5da16be, and
from the scratch copy of run r30 where a failing run stops the sign-off command's own count. Every
figure of the table above that is not listed here is unchanged.

| figure | limit | measured | run, commit |
|---|---|---|---|
| ECO: cells added, removed, resized, moved; nets rerouted | 0, 0, 0, 0; at most 10 (goals) | 0, 0, 0, 0; 5 (one spare AO22 used, one gate input moved) | r33 (sign-off, both grades), c41bbfb |
| setup at SS, fast grade, worst core path | slack >= 0 | +13.8 ps, through the ECO's spare; +52.1 ps before the ECO | r33 (`make eco-layout`), c41bbfb |
| hold at SS, TT, FF in both modes | slack >= 0 | +10.5 ps worst (sign-off) | r33, c41bbfb |
| throughput at MTU 4096 (`bench_gbps_mtu4096`) | no limit; the specification expects about 50 to 67 Gb/s | 65.4 Gb/s at the fast grade, 59.1 at the base grade | r33 (sign-off bench), c41bbfb |
| throughput of the workload (`bench_gbps`) | at least 95 Gb/s | 95.1 and 95.2 Gb/s, unchanged | r33 (sign-off bench), c41bbfb |
| standard-cell power on the workload at TT with `test_clk` held low | at most 27.489 mW at the base grade | 27.265 mW at the base grade, 30.338 mW at the fast grade (release 3.0: 27.264 and 30.332 with `test_clk` running) | r33 (own script), c41bbfb |
| power on the workload, sign-off's figure | (no limit) | 106.75 mW at the fast grade, 94.68 mW at the base grade | r33 (sign-off), c41bbfb |
| coverage, lines and branches | 90% | 98.7%, 98.8% (scratch copy) | r30 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30 and 19 of 20 at the fast grade, 28 of 30 and 19 of 20 at the base grade; seed 2: 29 of 30 and 16 of 20 at both (scratch copy) | r30 |
| the testbench's runs on the RTL | under 40 s in all | 38.4 s at the fast grade, 33.3 s at the base grade, on a loaded machine | r31 (sign-off) |
| CI (`make test`) from a clean clone with an empty HOME | 20 minutes | 9 min 16 s at 4bb5f59 (9 min 10 s at 5da16be), with the mutant check stopped early by the failing run; the same function group with mutants took 10 min 16 s on the scratch copy | r30 |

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

Two items stand in `signoff/pending`. The config run's case mtu1024 fails on release 3.0 and on
release 3.1's ECO (next list), with the gate-level runs, coverage and mutants that a failing run
stops, so release 3.1's configurations read SIGNOFF OPEN. The own item: under the kept outline of
releases 1.1 and 2.0, the netlist of release 3.0 reads 55.50% at the floorplan, 0.50 points
beyond the floorplan check's window of 54 plus or minus 1. Synthesis keeps its settings and
nothing is padded or cut to hold it, so the floorplan and cell-mix checks print the item as
pending. Release 3.0's own sign-off items are all closed in both grades with its own testbench.
What the checks leave, and weaknesses found by the bench, by probes or by reading, are listed in
full on the verification page and in the design review; the main ones are:

- Four mutants survive at the fast grade (27 of 30 and 19 of 20 caught) and three at the base
  grade, with the cases at the full MTU as with release 3.0's testbench; the survivors' reasons
  are on the verification page. The fast grade's own survivor, a stuck bit of a transmit lane
  FIFO's read pointer, is caught at both grades by the FIFO's own testbench (`make lane-fifo`).
  The second draw (seed 2) now leaves five survivors at both grades: the cases at the full MTU
  catch the destriper's, two are equivalent, and the own testbenches of the lane FIFO, the lane
  aligner and the configuration decoder catch the other three. These draws ran on a scratch copy
  with the drafted walk fix (run r30).
- The functional ECO's path through its spare gate has +13.8 ps of setup at SS at the fast grade,
  against the 60 ps that the specification keeps for a later ECO.
- Frames of 1,057 dwords reach the receive buffer on one data VL at a time, because at an MTU of
  4096 only one data partition fits beside VL15, so arbitration among VLs at that MTU is tested
  only through the transmit side (HIGH_LIMIT cases with the far end's credit open). The run ppm
  has no case at the full MTU.
- A VL freed by a flow-control packet while it asks alone is granted through the table walk about
  2.3 core cycles past the testbench's bound (case mtu1024 of the config run, design review row
  63). The walk chooses its row three register stages after the eligibility changes, where the
  specification says the same cycle. The fix, drafted as an RTL patch in run r30, removes register
  stages. Joined, their logic on release 3.0's layout is a 1,688 ps path at SS (run r32), about
  twice the period, so no ECO can carry the fix. It waits for a new layout, and the case stands in
  `signoff/pending`.
- Port hold cells are most of the hold-fix area, and the gap that they cover comes from the
  derates on clock paths without common-path credit.
- The Vt stage lets an endpoint near or under its 60 ps margin lose 1.5 ps, because the crossbar
  ports' reference register moves with the swaps; a later ECO has that margin less 1.5 ps.
- The chip's share of the IR drop at the fast grade's current needs a closer bump pitch than the
  one release 2.0 asked for (integration notes, section Power).
- The flow's own timing does not see the slew of nets held constant in both modes (`scan_en`,
  `test_mode`); the sign-off electrical check does, and the swap keeps those trees' threshold.
- The walker sequence of the tables run reaches the cancelled prefetch once, in the low-priority
  walker only, and only the probe runs (`make probes`) show that it is still reached.
- The sign-off DRC deck runs on 48 of the die's 240 windows in a run. Four further draws (seeds 2
  to 5, run r29) passed too, but the draws overlap and the windows that they cover together were
  not counted. The RTL match leaves 36 of its 43,674 compare points (in the receive CRC checker)
  on 20,000 random cycles, unproved (run r28's notes).
- No ATPG was run, so the chains' stuck-at coverage is not measured.
- ASAP7 has one set of RC rules, so the slow and fast SPEF of the hand-off are one file.
- Power and IR drop are estimates on the macros' typical-only views; the sign-off analysis adds
  each macro's Liberty power to the specification's macro powers, which are stated for 1.0625 GHz.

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
- [doc/eco.rst](doc/eco.rst): the functional ECOs of releases 1.1 and 3.1 and their sign-off configurations
- [runs/](runs/README.rst): the table of runs and a record of each run that decided something
