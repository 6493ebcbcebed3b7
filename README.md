# Wezen-LL

Wezen-LL is the 4x InfiniBand link layer of one port of a 36-port switch, on the ASAP7 PDK. Its
core clock runs at 1.25 GHz in the fast grade and 1.0625 GHz in the base grade, and one die serves
both. It receives four byte-striped 32-bit lanes from the SerDes and PCS macro on its south edge,
checks and buffers the packets in eight register-file macros and delivers them to the switch
crossbar on its north edge, and sends the crossbar's packets back out over four lanes under
InfiniBand credit flow control and VL arbitration from two table macros. The design is one flat
level, `wezen_ll`, of about 42,800 synthesized cells, 54,900 after layout (378 of them spare
cells), and ten macros, with every flop on one of eight scan chains.

![Routed layout of wezen_ll, 293.8 x 73.4 um, with the receive buffer and table macros outlined](doc/layout.png)

The picture is the routed layout of release 3.2 from run r43, drawn by `make signoff`. Its
placement by unit is in [runs/r43-units.png](runs/r43-units.png).

**Status: release 3.2 is signed off (a5a8838).**
Release 3.2 is a new layout of release 3.1's RTL with three corrections at the crossbar transmit
port and in the receive credit accounting (design review rows 66 to 68): a request seen while
`xbar_tx_abort` is high is dropped where it is registered; a word belongs to a grant only if it is
accepted after the grant cycle, so a word of no grant in the grant cycle or the one before is
discarded; and ABR adds nothing for an admitted frame whose length differs from its LRH. Each has
a directed check in the bench that fails on release 3.1 and a planted fault that takes it back
out. The layout stands behind release 3.0's abstract (outline, ports, pins, pin order and supply
pins frozen in both sign-off configurations, LEF equal by `make lef-compare`), and the same layout
serves the fast grade (`core_clk` at 800 ps) and the base grade (941 ps). No ECO was made: the
flow builds the whole layout from the RTL in about 15 minutes.

One `make signoff SIGNOFF_ARGS=--record` from a clean clone of c88bd51 with an empty build folder
(run r43) built the layout and gave SIGNOFF PASS at the fast grade (30 checks) and the base grade
(29 checks), with every own check passing and each bad input refused; `signoff/pending` is empty.
The commits from there to a5a8838 add the record and the layout pictures, and those after it
change documents only. The release runs (`--release`) on a clean checkout of a5a8838 with that
build gave SIGNOFF PASS at both grades with nothing open (31 and 30 checks, run r44). CI (`make
test`) passed from a clean clone of c3be6ce with an empty HOME in 6 min 16 s, with the machine
otherwise idle (run r44).

Release 3.2's first layout (c97944e, runs r40 and r41) is not signed off: it passed the sign-off
command at both grades, but its floorplan read 55.46% under the kept outline, beyond the own
check's window of 54% within one point (design review row 69). Release 3.1 stays
at f769aea and release 3.0 at c2541f1. Release 3.1 was first attempted as a functional ECO on
release 3.0's database (c41bbfb, runs r31 to r34); that attempt was not released, its ECO patch
and configurations run at c41bbfb, and its record stays on the Functional ECO page.

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | ec580a4 | r10 | SIGNOFF PASS (27 checks), release run SIGNOFF PASS (29 checks) |
| 1.1 | 7f72353 | r11 | SIGNOFF PASS for 1.0 (28 checks) and 1.1 (30 checks), release run of 1.1 SIGNOFF PASS (31 checks) |
| 2.0 | f5e8319 | r20 | SIGNOFF PASS (30 checks), release run SIGNOFF PASS (31 checks, nothing open) |
| 3.0 | c2541f1 | r27, r28 | SIGNOFF PASS at the fast grade (30 checks) and the base grade (29 checks), release runs SIGNOFF PASS at the fast grade (31 checks) and the base grade (30 checks), nothing open |
| 3.1, ECO attempt (not released) | c41bbfb | r33 | SIGNOFF OPEN at the fast grade (26 checks) and the base grade (25 checks), open only on the config case and what it stops; release runs SIGNOFF FAIL on those items (27 and 26 checks passed) |
| 3.1 | f769aea | r36, r37 | SIGNOFF PASS at the fast grade (30 checks) and the base grade (29 checks), release runs SIGNOFF PASS at the fast grade (31 checks) and the base grade (30 checks), nothing open |
| 3.2, first layout (not signed off) | c97944e | r40, r41 | SIGNOFF PASS at the fast grade (30 checks) and the base grade (29 checks), release runs SIGNOFF PASS at the fast grade (31 checks) and the base grade (30 checks); not signed off, because the own floorplan check missed its utilization window (55.46%, pending) |
| 3.2 | a5a8838 | r43, r44 | SIGNOFF PASS at the fast grade (30 checks) and the base grade (29 checks), release runs SIGNOFF PASS at the fast grade (31 checks) and the base grade (30 checks), nothing open; every own check passes |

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
(90eab23), for the two failing cases of run r30, and release 3.2's request masked while
`xbar_tx_abort` is high (d17913e), word ownership decided at the transmit port stage (be7c77b) and
ABR's exception for a length mismatch (1549c73).

## Targets and results

All figures are those of release 3.2 from run r43: one `make signoff SIGNOFF_ARGS=--record` from
an empty build folder on a clean clone of commit c88bd51
([runs/r43-release-3-2-goal.rst](runs/r43-release-3-2-goal.rst)). Own figures come from the project's
scripts that `make signoff` runs on the final database.

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| setup at 800 ps and at 941 ps, SS, TT and FF, 5% OCV, both modes | slack >= 0 | met in both grades, TNS 0 (sign-off, both configurations) | r43, c88bd51 |
| setup margin by clock at SS, fast grade | slack >= 0; 60 ps kept for a later ECO | core_clk registers +60.5 ps, from inputs +60.6, to outputs +61.2; tx_clk +318.9, rx_clk0-3 +289.9 to +434.4, test_clk +2,041.4 ps; the lockup latches borrow by design | r43 (`make records`), c88bd51 |
| hold at SS, TT, FF in both modes | slack >= 0 | +10.8 ps worst (sign-off, both grades); +32.2/+21.6/+11.3 ps at SS/TT/FF (`make records`) | r43, c88bd51 |
| the two fixed latencies in core cycles (grant 1, flow control within 8) | both grades | bench passes at 0.8 and 0.941 ns; flow control in 5 cycles, 6 behind another packet, a grant through a row read in the fifth cycle after the eligibility register holds the VL (specification, section Table walk), and a request's grant in the third cycle after it is first seen (interface, section Requests and grants) | r43 (sign-off bench) |
| clock skew, every domain and mode | 80 ps | 48.4 ps worst (own script, test_clk shift SS), 41.5 ps core_clk func SS | r43, c88bd51 |
| clock insertion delay, every domain, mode and corner | 315 ps | 310.4 ps worst (own script, test_clk shift SS), 303.4 ps func core_clk SS | r43, c88bd51 |
| hold-fix cells, all modes and corners | at most 3.5% of cell area | 2.46% | r43 (own script), c88bd51 |
| scan hops | at most 0.28 hold cells per flop | 0.087 (1,220 on 13,983 flops) | r43 (own script), c88bd51 |
| SLVT share | at most 35% of cells, within the budget of the leakage bar before routing | 4.62% after the Vt stage (RVT 77.64%, LVT 17.74%); 2,799 cells (5.29%) after the tree's repair, budget 4,332 cells | r43 (own scripts), c88bd51 |
| standard-cell leakage at SS, macros apart | at most 542.78 uW (release 2.0's bar) | 380.29 uW | r43 (own script), c88bd51 |
| standard-cell power on the workload at TT, base grade, macros apart, `test_clk` held low | at most 27.489 mW (release 2.0's bar) | 27.302 mW; 30.328 mW at the fast grade (no bar) | r43 (own script), c88bd51 |
| standard-cell area in all | at most 10,006.28 um2 | 9,469.45 um2 (9,208.50 without hold and spare cells) | r43 (own script), c88bd51 |
| outline and abstract | release 3.0's; die at most 21,700 um2 (goal) | 293.76 x 73.44 um, 21,574 um2; ports, pins, pin order and outline frozen against 3.0 (sign-off, both grades); LEF equal to 3.0's (`make lef-compare`) | r43, c88bd51 |
| utilization at the floorplan | 54% within one point | 54.69% under the kept outline; 57.43% after routing | r43 (own scripts), c88bd51 |
| routing layers | M1 to M7 | M2 to M7 used, nothing above | r43 (sign-off routing) |
| static IR drop per rail | 3% (block's share 1.5%) | 1.40% worst rail at the fast grade's activity, 1.22% at the base grade's (estimate, typical-only macro views) | r43 (sign-off), c88bd51 |
| throughput of the workload (`bench_gbps`) | at least 95 Gb/s | 95.1 Gb/s at the fast grade, 95.2 at the base grade | r43 (sign-off bench), c88bd51 |
| throughput at MTU 4096 (`bench_gbps_mtu4096`) | no limit; the specification expects about 50 to 67 Gb/s | 65.4 Gb/s at the fast grade, 59.1 at the base grade | r43 (sign-off bench), c88bd51 |
| scan | every flop on a chain | 13,983 of 13,983 on 8 chains, traced on the final database and shifted through every chain | r43, c88bd51 |
| cells (planned about 50,000) | 1.5 x 100,000 at most | 42,772 synthesized (sign-off count), 54,891 after layout | r43, c88bd51 |
| coverage, lines and branches | 90% | 98.7%, 98.9% at both grades | r43 (sign-off) |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30 and 19 of 20 at the fast grade, 28 of 30 and 19 of 20 at the base grade; a second draw (seed 2) 29 of 30 and 17 of 20 (one more proved equivalent) at the fast grade, 29 of 30 and 16 of 20 at the base grade | r43 (sign-off), r41 (seed 2, on the same RTL and testbench at c6bc787) |
| gate-level runs, equivalence, RTL match, crossings | pass | pass in both grades, every run on the synthesized and final netlists | r43 (sign-off) |
| DRC, LVS, router violations | none | none (ASAP7: no rule beyond a stock block's) | r43 (sign-off) |
| power on the workload, sign-off's figure | (no limit) | 106.71 mW at the fast grade, 94.69 mW at the base grade, at TT, of which 68 mW of macro charges at the spec's powers for 1.0625 GHz (estimate) | r43 (sign-off) |

The design has one level, so flat timing across a hierarchy does not apply.

## Release 3.2 against release 3.1

| figure | release 3.1 (r36) | release 3.2, first layout (r40) | release 3.2 (r43) |
|---|---|---|---|
| registers, cells synthesized, after layout | 13,975; 43,250; 55,117 | 13,983; 44,602; 55,465 | 13,983; 42,772; 54,891 |
| utilization at the floorplan, after routing | 54.96%, 57.35% | 55.46%, 57.48% | 54.69%, 57.43% |
| setup at SS, core_clk registers, inputs, outputs, 800 ps | +60.5, +60.9, +63.5 ps | +60.6, +61.7, +61.3 ps | +60.5, +60.6, +61.2 ps |
| setup at SS, tx_clk and rx_clk0-3 | +271.4; +252.4 to +399.9 ps | +278.0; +262.8 to +374.7 ps | +318.9; +289.9 to +434.4 ps |
| hold at SS, TT, FF (`make records`); sign-off's worst | +35.4, +20.6, +11.0 ps; +10.2 ps | +35.1, +21.5, +11.0 ps; +10.5 ps | +32.2, +21.6, +11.3 ps; +10.8 ps |
| hold-fix cells, scan hops | 2.07%, 0.088 per flop | 1.65%, 0.041 per flop | 2.46%, 0.087 per flop |
| insertion, skew (own script, worst) | 298.6, 33.7 ps | 304.6, 38.2 ps | 310.4, 48.4 ps |
| Vt mix | LVT 15.72%, RVT 80.85%, SLVT 3.43% | LVT 15.16%, RVT 81.44%, SLVT 3.40% | LVT 17.74%, RVT 77.64%, SLVT 4.62% |
| standard-cell leakage at SS, TT | 337.51, 37.41 uW | 325.45, 35.60 uW | 380.29, 43.96 uW |
| standard-cell power at TT, base grade and fast grade, `test_clk` held low | 26.919, 29.951 mW | 27.203, 30.289 mW | 27.302, 30.328 mW |
| area: logic, registers, clock tree | 3,462.7, 5,150.3, 352.2 um2 | 3,546.7, 5,153.2, 361.2 um2 | 3,451.3, 5,153.4, 351.6 um2 |
| area: hold, repair buffers, port buffers, spare cells | 196.1, 214.0, 50.9, 27.6 um2 | 156.9, 183.1, 50.9, 27.6 um2 | 233.4, 201.0, 51.3, 27.6 um2 |
| area without hold and spare cells, in all | 9,230.0, 9,453.7 um2 | 9,295.1, 9,479.5 um2 | 9,208.5, 9,469.4 um2 |
| IR drop, worst rail, fast and base grade | 1.40%, 1.22% | 1.40%, 1.22% | 1.40%, 1.22% |
| `bench_gbps`, `bench_gbps_mtu4096`, fast and base grade | 95.1, 95.2; 65.4, 59.1 Gb/s | 95.1, 95.2; 65.4, 59.1 Gb/s | 95.1, 95.2; 65.4, 59.1 Gb/s |
| mutants, fast grade, base grade | 27 of 30 and 19 of 20; 28 of 30 and 19 of 20 | 27 of 30 and 19 of 20; 28 of 30 and 19 of 20 | 27 of 30 and 19 of 20; 28 of 30 and 19 of 20 |
| mutants, seed 2 | 29 of 30 and 16 of 20 at both grades (r37) | 29 of 30 and 17 of 20 (one more proved equivalent) at the fast grade, 29 of 30 and 16 of 20 at the base grade (r41) | the same RTL and testbench as the first layout (not run again) |
| planted faults, fast grade | 15 of 15 | 18 of 18 | 18 of 18 |

The two layouts of release 3.2 share the RTL and differ in synthesis alone. At its default goal
synthesis maps the logic to 95 um2 less of logic cells than the speed goal did, which brings the
floorplan back inside its window. The repairs then spend more SLVT and LVT cells and 18 um2 more
buffers on the same 60 ps margin, so the leakage at SS rises by 17% and the power at TT by 0.4%.
Hold cells grew by 77 um2, mostly at the crossbar inputs and on scan hops within one clock leaf,
for a cause that was not analysed (run r43). The cell area in all is 10 um2 smaller.

The comparisons of earlier releases stand in their run records: release 3.1 against 3.0 in
[runs/r36-release-3-1.rst](runs/r36-release-3-1.rst) and the README at f769aea, release 3.0
against 2.0 in the README at c2541f1.

## Open items and known weaknesses

Every sign-off item and every own check of release 3.2 passes at both grades, and
`signoff/pending` is empty.

What the checks leave, and weaknesses found by the bench, by probes or by reading, are listed in
full on the verification page and in the design review; the main ones are:

- Four mutants of the configuration's draw survive at the fast grade (27 of 30 and 19 of 20
  caught, two more proved equivalent) and three at the base grade, the same as on releases 3.0
  and 3.1, with the reasons on the verification page. The fast grade's own survivor, a stuck bit
  of a transmit lane FIFO's read pointer, is caught at both grades by the FIFO's own testbench
  (`make lane-fifo`). The second draw (seed 2) leaves one survivor of all at both
  grades and four of control at the base grade, three at the fast grade, where the sign-off command
  proved the framer's mutant equivalent: two are equivalent, and the own testbenches of the lane
  FIFO, the lane aligner and the configuration decoder catch the other three (run r41).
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
- The Vt stage brings every core endpoint down to the 60 ps margin that the specification keeps
  for a later ECO (worst +60.5 ps), and lets an endpoint near or under that margin lose 1.5 ps,
  because the crossbar ports' reference register moves with the swaps.
- The directed checks of the crossbar transmit port (abort and xbar_gap runs) drive the port with
  the crossbar model set aside, at one phase of the core reset's release and with VL0 alone; the
  stray-word check sends one word of no grant before each of two grants, not a stray packet of
  several words. The ABR check covers a frame longer than its LRH on VL0. A frame shorter than its
  LRH goes through the same gate, but no check compares the FCCL that follows it before the far
  end's next flow-control packet resynchronizes ABR.
- The flow's repairs may swap the pins of a scan multiplexer's AND pair (three of 3,665 in release
  3.2's layout, run r43). The own scan trace and hold breakdown follow the pin beside the scan
  enable (run r38), but the chain stitching after the clock tree still takes the chain input as
  B1. The chains of runs r40 and r43 trace and shift, but nothing makes the stitching follow a
  swap made before it.
- Port hold cells are 61% of the hold-fix area, and the gap that they cover comes from the
  derates on clock paths without common-path credit. Against the first layout of release 3.2 the
  hold cells grew from 156.9 to 233.4 um2, at the crossbar inputs (959 to 1,369 cells) and on scan
  hops within one clock leaf (226 to 965), most of it in the repair after global routing (637
  hold buffers against 317); why the hops came out tighter there was not analysed (run r43).
- The margins left by the new layout are small in two places: the standard-cell power at TT is
  0.19 mW under its bar (27.302 against 27.489 mW), and the worst insertion delay is 4.6 ps under
  the specification's 315 ps (test_clk in shift mode at SS).
- The chip's share of the IR drop at the fast grade's current needs a closer bump pitch than the
  one release 2.0 asked for (integration notes, section Power).
- The flow's own timing does not see the slew of nets held constant in both modes (`scan_en`,
  `test_mode`). A repair after global routing lifts their case analysis (design review row 64),
  and the sign-off electrical check judges them; nothing after that repair looks at them again
  before sign-off.
- The walker sequence of the tables run reaches the cancelled prefetch once, in the low-priority
  walker only, and only the probe runs (`make probes`) show that it is still reached.
- The sign-off DRC deck runs on 48 of the die's 240 windows in a run. The draws of other windows
  passed on release 3.2's layout (seeds 2 and 3, run r44) as on its first layout and on release
  3.0's (seeds 2 to 5, runs r41 and r29); they overlap, so the deck has not been shown clean on
  the whole die. The RTL match
  leaves 36 of its 43,469 compare points (in the receive CRC checker) on 20,000 random cycles,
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
| `make test` | the checks that CI runs (about 7 minutes from a clean clone on 15 cores, run r44) |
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
| `make walk-segments` | the walk's row choice on release 3.0's layout (`FLOW_BUILD` set to a build of release 3.0): the three register segments that a same-cycle choice joins, timed at SS, and their joined length; on the layouts of releases 3.1 and 3.2 it stops at the first missing register |
| `make probes` | the testbench runs with probes bound into the design (walker prefetch, flow-control path); `make probes-bad` shows them failing on their bad inputs |
| `make views` | the hand-off folder `build/flow/handoff/` (GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC per mode and corner for each grade); `make views-check` compares the models with the block |
| `make records` | setup slack per clock, latch borrowing, hold per mode and corner and the worst core paths, for the run records |
| `make slack-classes` | setup by clock, class of path and unit with the worst paths' stages and the crossbar ports' budgets, on any stage's database (`SLACK_ODB`, `SLACK_SPEF`, `SLACK_CORNERS`) |
| `make workload-activity` | the switching activity of the routed netlist over the testbench's workload run (SAIF, about 8 minutes) |
| `make power-groups` | standard-cell power at TT on that activity at the base grade by group (clock tree, registers, combinational logic, hold and spare cells) and leakage at TT and SS, with the macros apart; limits from `POWER_TT_MAX_MW`, `LEAKAGE_TT_MAX_UW` and `LEAKAGE_SS_MAX_UW`; `make power-fast` gives the fast grade's power; `make power-groups-bad` shows it refusing an all-SLVT copy and activity read at the wrong scope |
| `make area-classes` | cell area by class, and the standard-cell area with and without hold and spare cells; limits from `AREA_BASE_MAX_UM2` and `AREA_TOTAL_MAX_UM2`; `make area-classes-bad` shows it refusing a copy padded with buffers |
| `make picture unit-picture` | the routed layout and the placement by unit |
| `make signoff` | release 3.2 from the RTL: its layout through the hold ECO and the Vt stage, its views with `make lef-compare` against release 3.0's LEF, the sign-off runs of both grades side by side (`signoff/wezen_ll.toml` and `signoff/wezen_ll_base.toml`, whose design file `make grade-design` writes) and the own checks on the final database (skew and insertion, hold-fix area, Vt mix, scan trace and shift, spare cells, power and area, four-state), each with its bad input; the functional ECO stage is not run |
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
