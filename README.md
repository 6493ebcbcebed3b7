# Wezen-LL

Wezen-LL is the 4x InfiniBand link layer of one port of a 36-port switch, on the ASAP7 PDK at
1.0625 GHz. It receives four byte-striped 32-bit lanes from the SerDes and PCS macro on its south
edge, checks and buffers the packets in eight register-file macros and delivers them to the switch
crossbar on its north edge, and sends the crossbar's packets back out over four lanes under
InfiniBand credit flow control and VL arbitration from two table macros. The design is one flat
level, `wezen_ll`, of about 44,500 synthesized cells, 61,000 after layout, and ten macros, with
every flop on one of eight scan chains.

![Routed layout of wezen_ll, 293.8 x 73.4 um, with the receive buffer and table macros outlined](doc/layout.png)

The picture is the routed layout of run r10 (commit f507c95), drawn by `make picture`. The
placement by unit is in [runs/r10-units.png](runs/r10-units.png).

**Status: signed off, release 1.0.** Run r10, one `make signoff` from an empty build folder on a
clean checkout, gave SIGNOFF PASS (27 checks passed, none open), and every own check passed with
its bad input failing as it must. The release run of the sign-off command (`signoff run
--release`) on the same build, with the record of r10, then gave SIGNOFF PASS with 29 checks passed
and nothing open, the lock of the specification's limits included. The release is tagged v1.0.

Figures that rest on the macros' typical-only views (paths through them, power, IR drop) are
estimates. The RTL was frozen at 8797f40. Two changes came after it, each for a failing case named
in its commit: the parity of table entries (1439d93) and received flow-control packets with an op
above 1 (aac8618).

## Targets and results

All figures come from run r10: one `make signoff` from an empty build folder on a clean checkout
of commit f507c95 ([runs/r10-clean-signoff.rst](runs/r10-clean-signoff.rst)).

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, every mode | slack >= 0 | met at SS, TT, FF in both modes, TNS 0 (sign-off) | r10, f507c95 |
| setup margin by clock at SS, register paths | slack >= 0 | core_clk +124.9 ps (inputs +58.4), tx_clk +455.8, rx_clk0-3 +535.9 to +583.2, test_clk +2,114 ps; the lockup latch `scan_lockup_0_1` borrows 114 ps by design | r10 (`make records`), f507c95 |
| hold at SS, TT, FF in both modes | slack >= 0 | +9.5 ps worst (shift FF, sign-off); +30.4/+18.6/+11.3 func, +20.6/+16.2/+11.3 shift at SS/TT/FF (`make records`) | r10, f507c95 |
| clock skew, every domain and mode | 80 ps | 62 ps (sign-off), 46 ps worst (own script) | r10, f507c95 |
| clock insertion delay, every domain and mode | 350 ps | 299 ps (sign-off), 349 ps worst (own script, shift SS) | r10, f507c95 |
| hold-fix cells, all modes and corners | under 8% of cell area | 6.45% (scan 75%, ports 20%, cross-domain 3%, macro 0), no ECO cell needed | r10, [doc/hold_fix.rst](doc/hold_fix.rst) |
| SLVT share | at most 35% of cells | 0.13% | r10 (own script), f507c95 |
| outline and utilization at the floorplan | 4:1, 54%; die at most 21,700 um2 (goal) | 293.8 x 73.4 um, 21,574 um2, 54.96% (60.0% after routing) | r10 (sign-off goals, own script), f507c95 |
| routing layers | M1 to M7 | M2 to M7 used, nothing above | r10 (sign-off routing) |
| static IR drop per rail | 3% (block's share 1.5%) | 1.11% VDD, 1.22% VSS (estimate, typical-only macro views) | r10 (sign-off), f507c95 |
| throughput of the workload (`bench_gbps`) | at least 95 Gb/s | 95.2 Gb/s | r10 (sign-off bench), f507c95 |
| scan | every flop on a chain | 13,784 of 13,784 on 8 chains of 1,722 to 1,724, shift run passes through every chain | r10, f507c95 |
| cells (planned about 50,000) | 1.5 x 100,000 at most | 44,044 synthesized, 61,096 after layout | r10, f507c95 |
| coverage, lines and branches | 90% | 98.7%, 98.8% | r10 (sign-off) |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | r10 (sign-off) |
| gate-level runs, equivalence, RTL match, crossings | pass | pass | r10 (sign-off) |
| DRC, LVS, router violations | none | none (ASAP7: no rule beyond a stock block's, 48 of 240 windows) | r10 (sign-off) |
| power on the workload | (no limit) | 96.5 mW at TT (estimate) | r10 (sign-off) |

The design has one level, so flat timing across a hierarchy does not apply.

## Open items and known weaknesses

Nothing is open at sign-off. What the checks leave, and weaknesses found by the bench, by probes
or by reading, are listed in full on the verification page; the main ones are:

- Four mutants survive (27 of 30 and 19 of 20 are caught). Two are shown equivalent on the
  verification page, the clock gate's inverted clock captures the same data half a cycle apart and
  no port can show it, and the counter's saturation constant needs about 65,000 events.
- The own script reads 349 ps of insertion delay for `test_clk` in shift mode at SS, 1.2 ps inside
  the specification's 350 ps.
- The walker's prefetch register loads even on a fetch that a table write cancels, which could mix
  two rows for one walk step; no run shows it and the RTL is unchanged.
- The specification gives the flow-control path as 6 cycles where the design takes 5 (the bench
  holds it to the 8-cycle bound), and the reference model applies a limit of high priority of 0.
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
mutants), the four-state check and its bad input, the reference model's case check, and the flow
through global placement with its checks (floorplan and scan targets, each chain traced through the
placed netlist), the equivalence proof of the placed netlist and the early sign-off run. It needs
the sign-off command `signoff`, OpenROAD-flow-scripts with its ASAP7 platform, KLayout, and the
tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step of
synthesis, the simulator, the router and the equivalence check.

| target | what it does |
|---|---|
| `make test` | the checks that CI runs (about 21 minutes from a clean clone) |
| `make gds` | the layout from the RTL to the routed GDS |
| `make eco` | the hold ECO on the routed database, with its own timing of both modes at SS, TT and FF; `make eco-bad` shows its check failing |
| `make views` | the hand-off folder `build/flow/handoff/` (GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC per mode and corner); `make views-check` compares the models with the block |
| `make records` | setup slack per clock, latch borrowing, hold per mode and corner and the worst core paths, for the run records |
| `make picture unit-picture` | the routed layout and the placement by unit |
| `make signoff` | everything above from the RTL, the whole sign-off run and the own checks (skew and insertion, hold-fix area, Vt mix, scan shift, four-state), each with its bad input |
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
- [doc/hold_fix.rst](doc/hold_fix.rst): hold-fix area by cause
- [runs/](runs/README.rst): the table of runs and a record of each run that decided something
