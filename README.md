# Wezen-LL

Wezen-LL is the 4x InfiniBand link layer of one port of a 36-port switch, on the ASAP7 PDK at
1.0625 GHz. It receives four byte-striped 32-bit lanes from the SerDes and PCS macro on its south
edge, checks and buffers the packets in eight register-file macros and delivers them to the switch
crossbar on its north edge, and sends the crossbar's packets back out over four lanes under
InfiniBand credit flow control and VL arbitration from two table macros. The design is one flat
level, `wezen_ll`, of about 43,500 cells and ten macros.

![Routed layout of wezen_ll, 288 x 72 um](doc/layout.png)

The picture is the routed layout of run r06 (commit db83d1c), drawn by `make picture`.

**Status: signed off.** The whole sign-off run r07 gave SIGNOFF PASS (28 checks passed, none
open), and the own checks pass, on the layout that `make` built from the committed files (run r06,
whose layout files commit f4583cb leaves unchanged) with the scripted hold ECO of f4583cb (see
[runs/r07-eco-signoff.rst](runs/r07-eco-signoff.rst)).
Figures that rest on the macros' typical-only views (paths through them, power, IR drop) are
estimates.

The RTL is frozen at commit 8797f40. A later change to `rtl/` needs a reason from a report, a
review or a failing test, named in its commit message.

## Targets and results

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, every mode | slack >= 0 | met in both modes at SS, TT, FF, TNS 0 | r07 (sign-off), f4583cb |
| hold at SS, TT, FF in both modes | slack >= 0 | +0.65 ps worst (shift, SS), +6.8 ps worst in func; -5.4 ps on 1 endpoint before the ECO (r06) | r07 (sign-off), f4583cb |
| clock skew, every domain and mode | 80 ps | 50 ps (sign-off), 52 ps worst (own script, shift SS) | r07, f4583cb |
| clock insertion delay, every domain and mode | 350 ps | 287 ps (sign-off), 336 ps worst (own script, shift SS) | r07, f4583cb |
| hold-fix cells, all modes and corners | under 8% of cell area | 5.10% (scan 73%, ports 21%, cross-domain 5%, macro 0) | r06 and r07, [doc/hold_fix.rst](doc/hold_fix.rst) |
| SLVT share | at most 35% of cells | 0.26% | r07 (own script), f4583cb |
| outline and utilization at the floorplan | 4:1, 54% | 4.00:1, 54.0% (58.2% after routing) | r07, f4583cb |
| routing layers | M1 to M7 | M2 to M7 used, nothing above | r07 (sign-off routing) |
| static IR drop per rail | 3% | 2.62% worst rail (estimate, typical-only macro views) | r07 (sign-off) |
| throughput of the workload (`bench_gbps`) | at least 95 Gb/s | 95.2 Gb/s | r07 (sign-off bench), RTL 8797f40 |
| cells (planned about 50,000) | 1.5 x 100,000 at most | 43,550 synthesized at DESKEW_DEPTH 32 | r07 |
| coverage, lines and branches | 90% | 98.3%, 98.2% | r07 (sign-off) |
| mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | r07 (sign-off) |
| gate-level runs, equivalence, RTL match, crossings | pass | pass | r07 (sign-off) |
| DRC, LVS, router violations | none | none (ASAP7: no rule beyond a stock block's) | r07 (sign-off) |

The design has one level, so flat timing across a hierarchy does not apply.

## Building and testing

The test command, which CI runs, is:

    make test

It runs the sign-off command's checks of the RTL and the testbench (lock, design, bench, mutants),
the four-state check and its bad input, the reference model's case check, and the flow through
global placement with its checks, the equivalence proof of the placed netlist and the early
sign-off run. It needs the sign-off command `signoff`, OpenROAD-flow-scripts with its ASAP7
platform, and the tools listed in [tools/README.rst](tools/README.rst), which also says which tool
runs each step of synthesis, the simulator, the router and the equivalence check.

| target | what it does |
|---|---|
| `make test` | the checks that CI runs (about 20 minutes from a clean clone) |
| `make gds views picture` | the layout from the RTL to GDS, LEF, Liberty per corner and the picture |
| `make signoff` | everything above, the hold ECO on the routed database, the whole sign-off run and the own checks (skew and insertion, hold-fix area, Vt mix, scan shift, four-state) |
| `make own-checks ODB=... SPEF=...` | the own checks on a given layout |
| `make model` | the Murphi models of the credit protocol (outside CI, about 4 minutes) |
| `make cases` | regenerates the reference model's expected streams in `tests/cases/` |

Results go to `build/`, which may be a link to a cache folder.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, formats and contention
- [doc/integration.rst](doc/integration.rst): views and what the chip must provide
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/hold_fix.rst](doc/hold_fix.rst): hold-fix area by cause
- [runs/](runs/README.rst): the table of runs and a record of each run that decided something
