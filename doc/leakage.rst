=================
Leakage recovery
=================

After the hold ECO, the routed database ``7_eco`` is given slower cells wherever its timing
allows. Every cell of the ASAP7 library comes in three thresholds of the same footprint, whose
names end in ``_ASAP7_75t_SL`` (SLVT), ``_ASAP7_75t_L`` (LVT) and ``_ASAP7_75t_R`` (RVT). Their
LEFs differ only in the threshold implant layers, so a swap changes neither placement, pins nor
wires. LVT cells may take their RVT twin, and SLVT cells their LVT twin or, where the slack
allows, their RVT twin. With every standard cell in RVT,
the block's standard cells would leak about a sixth of what they leak in LVT at SS, and its worst
``core_clk`` path would be about 300 ps (30%) longer. Most paths keep hundreds of ps of setup
slack, so most cells can take the slower twin.

The stage is ``flow/vt_swap.tcl``, run by ``flow/leakage.mk`` on ``7_eco.odb`` with its
parasitics and the hold ECO's timing of both modes at SS, TT and FF. It writes ``8_vt.odb``,
``.def``, ``.v``, ``.spef`` and ``.gds``.

Swap
====

A cell is a candidate when its master is LVT or SLVT, has a slower twin and a timing view, and the cell is
neither on a clock network, nor marked dont-touch, nor of a kind that stays LVT (see below). A
cell is on a clock network when one of its outputs carries a clock in either mode, or when it reads
a clock without being a register or a macro. This takes in the clock buffers and inverters, the
clock gates, the clock muxes, the shift-mode delay lines ``test_clock_delay_*`` and the macro
clock buffers ``clkbuf_macro_*``, which are also excluded by name. The dont-touch cells are the
port buffers (``input*``, ``output*``).

The swap is made in a session of the functional mode at SS, in rounds. Each round moves every
candidate whose worst setup slack at SS is at least the round's threshold in both modes one
threshold voltage up (SLVT to LVT, LVT to RVT), from 400 ps down to the margin of 60 ps. An SLVT
cell therefore reaches RVT only in a later round that it still passes as LVT. The slack of the shift mode is taken once, before
the first round. After each round every endpoint is checked. An endpoint under what it may keep
(next section) takes back the swapped cells that can explain it: the cells on its worst path, the
swapped loads of that path's nets, whose input capacitance sets the drivers' delays, the swapped
registers on the clock nets of its start and end registers, and, for a path launched by a lockup
latch, the cells on the worst path into the latch. A cell taken back returns to the threshold it
had before the round and is not tried again.

Both modes are then timed at SS, TT and FF, one mode and corner to a fresh session as for the
hold ECO, the functional mode at SS included, and the same check is made in each. The swap's own
session keeps the crossbar ports' reference register that the constraints picked when they were
read, and a fresh session of the swapped database can pick another whose clock path shares less
with the port registers' (run r23, ``scan_out[3]``). Cells that explain an endpoint under its
margin go back to their master of ``7_eco`` and every session is timed again, up to four times.

Margins
=======

Setup
    Every endpoint keeps at least 60 ps of setup slack at every corner, or what it had before
    the swap if that was less, each less 1.5 ps of drift. The functional ECO of release 1.1 took
    49 ps from ``core_clk`` (its worst register path went from +124.9 ps in release 1.0 to
    +76.2 ps), and a hold ECO that follows a functional ECO keeps 10 ps of setup for its
    rerouted wire. 60 ps lets one more functional ECO of that size be made on the swapped
    database without new swaps back. At 800 ps endpoints stand near or under the margin, and
    they lost 0.02 to 1.2 ps in a round with no swapped cell on their path or among its loads
    (runs r21 to r23), because the crossbar ports are timed from the port register whose clock
    arrives nearest the mean, which swapped flops move. Without the drift the stage took back
    11 of 15 rounds whole and swapped 4,030 cells (run r22).
Hold
    Every endpoint keeps at least 5 ps of hold slack in both modes at every corner, or what it
    had if that was less. This is the hold ECO's own margin. An RVT cell only delays a data
    path, so hold is lost only where a cell's input capacitance changes, and that is measured.
Latches
    The lockup latch ``scan_lockup_0_1`` borrows time by design. Its setup slack is 0 before and
    after and may not fall, and the paths that it launches are checked like any other.

Kinds that are swapped
======================

Logic cells, buffers and inverters off the clock networks, hold cells and flops are swapped. The
twelve lockup latches stay LVT.

A flop's clock pin loads the clock tree with 3% less capacitance in RVT (0.448 against 0.461 fF
for ``SDFHx1`` at SS, 0.519 against 0.538 fF at FF). The clock report of the own checks gives the
same insertion delay and skew on the result, with 13,606 flops swapped, as on ``7_eco``, within
0.2 ps in every domain and mode at SS and FF. That is small against the 5 ps hold margin, and the
check times the clock trees as they are after the swap. The flops hold 47% of the standard-cell leakage at SS. Without them
(``VT_KINDS="logic buffer hold"``) the stage cut that leakage by 33.6% only, and the
standard-cell power at TT by 4.1%. The specification (Clock trees and scan)
still has the flops LVT, which this stage no longer keeps.

Hold cells are swapped like logic. Their RVT twins are slower, so every hold path through them
gains slack, and the setup check covers the port paths that run through them. A later hold ECO
still pads with LVT delay cells, whose delays it measures for itself.

Views
=====

The database is written after the last session. The DEF, the netlist and the parasitics must
differ from those of ``7_eco`` by the masters' threshold suffix alone, and only towards a slower
threshold (SLVT to LVT or RVT, LVT to RVT). ``make vt`` compares each pair of files with the
suffixes blanked, then pairs their suffixes in order and fails on any other change, such as LVT
to SLVT. ``8_vt.spef`` is ``7_eco.spef`` with the master names of its pin connections (``*I ...
*D``) brought up to date, because the wires and pin shapes are unchanged and a new extraction
would differ only by its numerical noise. The GDS is streamed from the DEF as for ``7_eco``, with
the RVT cells' GDS (``asap7sc7p5t_28_R_220121a.gds``) in the merge and a copy of the flow's
technology file that names the RVT LEF and every LEF by its full path.

Every list of Liberty and LEF files in the flow, the own checks, the run records, the hand-off
views, the scan shift run's cell models and the equivalence job holds the RVT libraries, so that
the swapped database is read with its cells' own views. Synthesis and the stock flow up to
``6_final`` still use LVT and SLVT only.

Check
=====

``8_vt`` is timed in both modes at SS, TT and FF by the hold ECO's timing script, and its power
in the functional mode at each corner, one corner to a session (default activity, which is
enough for leakage). ``flow/vt_check.tcl`` compares it with ``7_eco``. It fails on any endpoint
under its margin as above, on a change in the number of endpoints or of standard cells, on
standard-cell leakage at SS above the specification's 542.78 uW (``LEAKAGE_SS_MAX_UW``) or not
below that of ``7_eco``, and on SLVT above 35% of the standard cells (``SLVT_MAX_PCT``). Release
2.0 asked for a 30% cut against ``7_eco``, which says nothing at 800 ps, where ``7_eco`` holds
more LVT and SLVT cells. Macro leakage does not depend on the swap and is left out of that figure. Its
report gives the swaps by kind and by threshold, the mix of LVT, RVT and SLVT cells before and
after, and the SLVT cells by unit. The unit of a cell is the first two levels of its name (for
example ``u_tx_core.u_vl_arbiter``). Synthesis leaves most logic cells without a hierarchical
name, and such a cell takes the commonest unit among the nearest named cells on its nets of at
most 16 pins.

``make vt-bad`` shows the check failing three times: on a copy of ``8_vt`` in which the LVT and
SLVT cells on the worst setup path into a flop take RVT (``tests/cases/vt_slow_path.tcl``), on ``7_eco``
itself, which saves no leakage, and on ``8_vt`` with ``SLVT_MAX_PCT`` set 0.01% under the
measured share.

SLVT budget
===========

``make slvt-budget`` counts the standard cells of the clock tree's repaired database
(``4_1_cts.odb``) by threshold, leaving out taps, fillers and decaps, and fails when the SLVT
cells exceed a budget derived from the leakage bar. The cells other than SLVT are taken to leak
what release 2.0's did at SS, and every SLVT cell 81 nW at SS, as runs r12 and r20 measured.

.. list-table:: SLVT budget
   :header-rows: 1

   * - figure
     - value
   * - standard-cell leakage bar at SS
     - 542.78 uW
   * - release 2.0 standard-cell leakage at SS (r20)
     - 258.10 uW
   * - release 2.0 SLVT cells (``8_vt`` of r20)
     - 818 of 56,006 (1.46%)
   * - leakage without SLVT, 258.10 - 818 x 0.081
     - 191.842 uW
   * - budget, floor((542.78 - 191.842) / 0.081)
     - 4,332 cells

The figures are make variables of ``flow/leakage.mk`` (``SLVT_LEAK_NW``,
``RELEASE_LEAKAGE_SS_UW``, ``RELEASE_SLVT_CELLS``), and the bar is taken from
``RECOVERY_LIMITS``. The report is ``4_slvt_budget.rpt`` among the flow's reports. A database
that is missing or cannot be read fails the check. ``make slvt-budget-bad`` shows it failing with
the budget forced one cell under the measured count (``SLVT_BUDGET``) and on a missing database.
``SLVT_BUDGET_ODB`` names another database to count.

Results
=======

The figures of this section come from the development build of the stage, a ``make eco`` and
``make vt`` of the sources before the chains were stitched along the trees and before the tree's
redesign, which is not a recorded run. Section Release 2.0 gives those of run r20. The swap takes
about 75 s on three threads, and ``make vt`` with the views, timing, power and check about 3.5
minutes.

.. list-table:: Cells by kind
   :header-rows: 1

   * - kind
     - LVT cells
     - candidates
     - swapped
     - taken back
   * - logic
     - 26,758
     - 26,578
     - 25,318
     - 1,260
   * - buffers and inverters
     - 12,391
     - 10,417
     - 10,177
     - 240
   * - flops
     - 13,784
     - 13,784
     - 13,606
     - 177
   * - hold cells
     - 8,584
     - 8,584
     - 8,486
     - 98
   * - lockup latches
     - 12
     - 0
     - 0
     - 0

Of the 61,529 LVT cells, 1,522 are on clock networks and 632 are dont-touch port buffers. After
the swap 93.5% of the cells (93.3% of the area) are RVT, 6.4% LVT and 0.12% SLVT, and every clock
tree cell is LVT.

.. list-table:: Standard-cell power, functional mode, default activity (mW)
   :header-rows: 1

   * - corner
     - leakage 7_eco
     - leakage 8_vt
     - change
     - total 7_eco
     - total 8_vt
     - change
   * - SS
     - 0.784
     - 0.216
     - -72.5%
     - 35.64
     - 31.89
     - -10.5%
   * - TT
     - 0.080
     - 0.019
     - -76.4%
     - 42.43
     - 40.11
     - -5.5%
   * - FF
     - 0.043
     - 0.011
     - -74.0%
     - 55.97
     - 52.24
     - -6.7%

The macros' typical-only views add 1.289 mW of leakage at every corner. With them, leakage at SS
falls from 2.073 to 1.505 mW (-27.4%). Even with every cell but the clock trees swapped it could
not fall by 30%.

.. list-table:: Worst register setup slack by clock at SS (ps, ``make records``)
   :header-rows: 1

   * - clock
     - 7_eco
     - 8_vt
   * - core_clk, registers
     - 128.5
     - 60.7
   * - core_clk, inputs
     - 85.2
     - 60.8
   * - tx_clk
     - 523.2
     - 283.5
   * - rx_clk0
     - 580.2
     - 360.0
   * - rx_clk1
     - 605.7
     - 400.3
   * - rx_clk2
     - 610.7
     - 404.0
   * - rx_clk3
     - 560.4
     - 350.0
   * - test_clk (shift)
     - 2,087.3
     - 1,975.3

.. list-table:: Worst hold slack by mode and corner (ps)
   :header-rows: 1

   * - mode
     - corner
     - 7_eco
     - 8_vt
   * - func
     - SS
     - 32.3
     - 37.2
   * - func
     - TT
     - 19.0
     - 22.0
   * - func
     - FF
     - 11.5
     - 11.7
   * - shift
     - SS
     - 14.6
     - 25.0
   * - shift
     - TT
     - 9.8
     - 16.8
   * - shift
     - FF
     - 10.5
     - 11.7

Release 2.0
===========

Run r20 gives the stage's figures on release 2.0's database. The buffers of the ``scan_en`` and
``test_mode`` trees keep their threshold, because both modes hold those nets constant and no
session times their slew (design review, row 47).

.. list-table:: Vt swap of run r20
   :header-rows: 1

   * - kind
     - LVT cells
     - candidates
     - swapped
     - taken back
   * - logic
     - 26,662
     - 26,272
     - 23,845
     - 2,427
   * - buffers
     - 12,132
     - 9,813
     - 9,260
     - 553
   * - flops
     - 13,784
     - 13,784
     - 13,333
     - 450
   * - hold cells
     - 2,598
     - 2,598
     - 2,562
     - 36
   * - lockup latches
     - 12
     - 0
     - 0
     - 0

Kept LVT besides: 1,326 cells of the clock networks, 1,007 dont_touch cells (port buffers and
spare cells) and 376 cells of the ``scan_en`` and ``test_mode`` trees. Standard-cell leakage at
default activity fell 65.4% at SS (0.746 to 0.258 mW) and 67.3% at TT, the worst setup slack of
the functional mode at SS from +96.8 to +60.6 ps, and hold stayed at or above +10.1 ps in every
mode and corner. The stage took 57 s. The project's power check, on the workload's activity, gives
the figures of the README's recovery table.

Running
=======

::

    make vt                # 8_vt.odb, .def, .v, .spef, .gds, its timing and check
    make vt-bad            # the check refusing its three bad inputs
    make slvt-budget       # SLVT cells of 4_1_cts against the budget
    make slvt-budget-bad   # the budget check refusing its bad inputs

``VT_KINDS`` (default ``logic buffer hold flop``) names the kinds that may be swapped. The
swap's listing is ``8_vt_swaps.rpt``, with a ``move`` line for each pair of thresholds and the check's report ``8_vt_check.rpt``, both among the
flow's reports.
