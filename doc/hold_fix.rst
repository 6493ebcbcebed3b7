=============
Hold-fix area
=============

Hold in ``wezen_ll`` is closed by the flow's hold repair, which inserts buffers and delay cells on
short paths after the clock tree and after routing, aiming 10 ps above zero in both modes at the
slow and fast corners, and by a hold ECO on the routed database. Release 1.1 kept these cells,
over all modes and corners together, under 8% of the standard-cell area. Releases 2.0 to 3.1
must keep them at or below 3.5%, with at most 0.28 hold cells per flop on the scan chain hops.
``scripts/hold_breakdown.tcl`` measures both on a layout and attributes every hold cell to a
cause, a scan hop and a port group::

    make -f scripts/checks.mk hold-breakdown ODB=<database> SPEF=<parasitics>

.. list-table:: Limits
   :header-rows: 1
   :widths: 34 14 52

   * - variable
     - default
     - limit
   * - ``HOLD_FIX_MAX_PCT``
     - 3.5
     - hold cells as a share of the standard-cell area (%), at most
   * - ``SCAN_BUFFERS_PER_FLOP_MAX``
     - 0.28
     - hold cells on the scan hops divided by the flops on the chains, at most

Each limit is printed as met or missed, and the check fails on any miss. It also fails when a
chain cannot be traced from ``scan_in`` to ``scan_out``, when a flop lies on no chain, and when
the port registers' arrival cannot be measured at any of the three corners.

Hold cells
==========

A hold cell is an instance named ``hold<n>`` (the name that hold repair gives its cells) or
``eco_hold_<n>`` (the ECO's) whose master is a buffer, or any instance of a delay cell (``HB*``),
which nothing else uses. An instance named ``hold<n>`` with another master stops the script, because the rule would
no longer hold. The standard-cell area is that of every cell with signal pins, hold cells
included, and leaves out macros, taps and fillers.

Causes
======

Each hold cell is attributed through the timing graph. The startpoints of its fan-in cone and the
endpoints of its fan-out cone (all delay arcs, whatever the mode's case analysis) give the paths
that run through it, and the cell goes to the first cause in the table that one of those paths
shows. A register's clock domain is the functional clock at its clock pin in mode ``func``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - cause
     - a path through the cell
   * - cross-domain
     - starts and ends at registers of different clock domains (lockup latches, synchronizer
       inputs, deskew and transmit FIFO entries read across), which only the shift mode times
   * - macro
     - ends at a macro input
   * - scan
     - ends at a scan input (``SI``, or ``B1`` of a scan multiplexer) or at ``scan_out``, or starts at
       ``scan_in``
   * - ports
     - starts at a data input or ends at an output, whose minimum delay is 0
   * - other
     - none of the above, mostly logic-free paths within a domain

The data inputs are the inputs with an input delay (``rx_data*``, ``rx_valid*`` and the
crossbar inputs). ``test_mode`` and ``scan_en`` are constant in both modes, ``test_clk`` clocks
only the shift mode and the resets are asynchronous, so a path from them is never the reason for
a hold cell.

Scan hops
=========

The chains are traced in the netlist itself. Every chain element has a scan input: ``SI`` of a
scan flop, ``B1`` of the ``AO22x1`` scan multiplexer ahead of a flop with a reset, or ``D`` of a
lockup latch. From each scan input the script walks back through buffers, delay cells and
inverters to the element or ``scan_in`` port that drives it, and then follows the chains from
``scan_in[i]`` to ``scan_out[i]``. The order found is compared with the chain report of the
stitching (``SCAN_REPORT``, by default ``scan_chains.rpt`` in the reports folder beside the
floorplan database), and every disagreement is printed.

A hop is the path into the scan input of one flop, from the flop before it. A hop through a
lockup latch holds both segments. Each hop is classed by the clock nets of its two flops.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - clock relation
     - the two flops
   * - same leaf
     - have their clock pins on one clock net
   * - neighbouring leaves
     - sit on leaf nets whose drivers (tree buffers, clock gates or inverters) hang on one parent
       net
   * - other leaves
     - are in one domain otherwise, below the same test clock mux
   * - other domain
     - meet through a lockup latch or below different test clock muxes
   * - chain input, chain output
     - the hop from ``scan_in[i]`` to the first flop, and the path from the last flop to
       ``scan_out[i]``

For each class the script gives the hops, those with a hold cell, the hold cells and their area,
hold cells per hop, and the other buffers and inverters of the repairs on the hops. The hold
cells on all hops, the chain input and output included, divided by the flops on the chains give
the figure that ``SCAN_BUFFERS_PER_FLOP_MAX`` limits. Hold cells between a scan multiplexer's
output and its flop's ``D`` carry the chain in shift mode as well as the functional path. They
are printed apart and are not counted on the hops.

Port groups
===========

Hold cells of the ports cause, and scan cells that start at ``scan_in`` or end at ``scan_out``,
go to the first port group that one of their paths touches. The scan ports' cells stay counted
under scan in the table of causes.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - group
     - direction
     - ports
   * - ``rx_data*``, ``rx_valid*``
     - input
     - the lanes' data and valid inputs
   * - ``tx_data*``, ``tx_valid*``
     - output
     - the lanes' data and valid outputs
   * - ``xbar_*`` inputs, ``xbar_*`` outputs
     - input, output
     - the crossbar ports
   * - scan ports
     - both
     - ``scan_in*``, ``scan_out*``, ``scan_en``
   * - other
     - both
     - the resets and ``test_mode``

The port registers of a group are the registers in the fan-out of its inputs and the fan-in of
its outputs. Their clock arrival is measured in mode ``func`` at SS, TT and FF, each corner in a
session of its own with the given parasitics. A register's arrival is the midpoint of its early
and late arrival. Its offset is taken from the mean arrival of its clock, computed as the
sign-off command's SDC procedure ``at_mean_arrival`` computes it: the midpoint over the
rising-edge registers of that clock, macros and clock gates left out.

The port delays of ``constraints/wezen_ll_func.sdc`` count from the clock arrival at a reference
pin, the register nearest that mean. An input's hold check therefore sets the late clock at its
register against the early clock at the reference pin, and an output's the late clock at the
reference pin against the early clock at its register. The script gives this gap for each group
as well as the spread of the offsets, because the gap, and not the spread, is what the hold cells
of a port must cover beyond the hold time and the 10 ps of hold uncertainty. The timer gives no
reconvergence credit between the reference pin's clock path and the register's, so the derate of
every stage that the two paths share stays in the gap.

Release 1.1
===========

Run r12 measured the database of release 1.1 (``build/eco/results/final.odb`` of run r11,
with its extracted parasitics). It holds 10,006 um2 of standard cells and 13,784 flops, every one
on one of eight chains, with 12 lockup latches. The hold ECO of run r10 padded no endpoint, and
the functional ECO of release 1.1 added no hold cell, so every hold cell is the flow's.

.. list-table:: Hold cells by cause, all modes and corners together
   :header-rows: 1

   * - cause
     - cells
     - area (um2)
     - share of standard-cell area (%)
     - share of hold-fix area (%)
   * - cross-domain
     - 196
     - 17.95
     - 0.18
     - 2.8
   * - macro
     - 0
     - 0.00
     - 0.00
     - 0.0
   * - scan
     - 6,799
     - 484.26
     - 4.84
     - 75.1
   * - ports
     - 1,350
     - 114.83
     - 1.15
     - 17.8
   * - other
     - 392
     - 27.96
     - 0.28
     - 4.3
   * - total
     - 8,737
     - 645.00
     - 6.45 (2.0 limit 3.5)
     - 100.0

Before ``scan_en`` and ``test_mode`` were taken out of the data inputs, 195 cells behind scan
multiplexers, whose fan-in reaches ``scan_en``, were counted as ports (1,545 cells, 128.25 um2),
and other held 197 cells.

.. list-table:: Scan hops by clock relation
   :header-rows: 1

   * - clock relation
     - hops
     - with a hold cell
     - hold cells
     - area (um2)
     - hold cells per hop
   * - same leaf
     - 5,551
     - 22
     - 22
     - 1.28
     - 0.004
   * - neighbouring leaves
     - 2,065
     - 604
     - 605
     - 39.77
     - 0.293
   * - other leaves
     - 6,148
     - 5,353
     - 6,148
     - 441.13
     - 1.000
   * - other domain
     - 12
     - 7
     - 9
     - 0.58
     - 0.750
   * - chain input
     - 8
     - 7
     - 21
     - 1.82
     - 2.625
   * - chain output
     - 8
     - 0
     - 0
     - 0.00
     - 0.000
   * - total
     - 13,792
     - 5,993
     - 6,805
     - 484.60
     - 0.494 per flop (2.0 limit 0.28)

The chain order traced in the netlist agrees with the stitching report on every chain. Of the
6,805 hold cells on the hops, 6,796 are counted under scan and 9 under other. A further 240 cells
(17.12 um2) stand between scan multiplexers and their flops. Hops between flops on leaves that
share no parent take 91% of the scan hops' hold area, with one hold cell per hop on average,
while hops within one leaf need almost none. The share rose from 5.10% (6,250 cells, 465 um2,
run r07) with the 3,733 flops with a reset that joined the chains and with the repairs' margin of
10 ps instead of 2, which were not measured apart.

.. list-table:: Hold cells by port group
   :header-rows: 1

   * - group
     - ports
     - hold cells
     - area (um2)
     - port registers
     - registers behind hold cells
   * - ``rx_data*``
     - 128
     - 350
     - 26.62
     - 128
     - 105
   * - ``rx_valid*``
     - 4
     - 5
     - 0.35
     - 4
     - 3
   * - ``tx_data*``, ``tx_valid*``
     - 132
     - 0
     - 0.00
     - 132
     - 0
   * - ``xbar_*`` inputs
     - 218
     - 995
     - 87.86
     - 480
     - 341
   * - ``xbar_*`` outputs
     - 146
     - 0
     - 0.00
     - 146
     - 0
   * - scan ports
     - 17
     - 24
     - 2.07
     - 16
     - 8
   * - other
     - 8
     - 0
     - 0.00
     - 0
     - 0

.. list-table:: Clock arrival of the port registers in mode func (ps)
   :header-rows: 1

   * - group
     - offset from the mean at SS, min to max
     - standard deviation SS, TT, FF
     - mean gap to the reference pin SS, TT, FF
   * - ``rx_data*``
     - -1.2 to +6.7
     - 1.5, 0.9, 0.7
     - 38.2, 28.1, 21.6
   * - ``rx_valid*``
     - -0.2 to +3.3
     - 1.3, 1.0, 1.1
     - 37.2, 27.0, 20.5
   * - ``tx_data*``
     - -2.2 to +4.0
     - 2.1, 1.4, 1.2
     - 31.5, 23.5, 18.6
   * - ``tx_valid*``
     - -0.1 to +3.8
     - 1.6, 0.8, 0.3
     - 28.9, 21.7, 17.4
   * - ``xbar_*`` inputs
     - -5.5 to +13.2
     - 4.0, 2.8, 2.2
     - 48.0, 36.0, 28.4
   * - ``xbar_*`` outputs
     - -5.3 to +13.2
     - 5.5, 3.9, 3.1
     - 42.4, 31.8, 24.8
   * - scan ports
     - -6.8 to +5.2
     - 2.9, 2.1, 1.8
     - 42.1, 30.7, 23.8

The registers behind hold cells lie no further from the mean than the others (a mean gap of 37.6
against 38.2 ps for ``rx_data*`` at SS, 47.3 against 48.0 ps for the crossbar inputs). The spread
about the mean is a few picoseconds, and the gap is the derate over the clock path, about a sixth
of the clock's mean arrival at every corner (46.6 ps of 277.5 ps at the core clock's reference pin
at SS).
For the crossbar input ``xbar_tx_data[5]`` at SS, 33.3 ps of its 47.7 ps gap lie on the six
stages that the reference pin's clock path shares with its register's. Outputs need no hold cell,
because the launching register's clock-to-output delay covers the gap.

Scan chains along the clock trees
=================================

The figures above come from chains stitched by location before the clock trees existed, so most
hops joined flops on unrelated leaves and took the derate on the whole non-common part of their
clock paths. The chains are now stitched again along the built trees (specification, section
Clock trees and scan). Run r13 measured the change on its own, with the flow of release 1.1
otherwise: the scan hold cells after the hold ECO fell from 6,885 (0.50 per flop) to 400
(0.029 per flop), and all hold cells from 6.34% to 1.66% of the standard-cell area (`run r13
<../runs/r13-scan-restitch.rst>`_).

Release 2.0
===========

Run r20 gives release 2.0's figures on the final database (after the hold ECO and the Vt swap).
Hold repair after the tree pads with buffers, because the stages after the floorplan keep the
delay cells out (specification, section Cell choice and threshold voltage).

.. list-table:: Hold-fix cells by cause, release 2.0 (run r20)
   :header-rows: 1

   * - cause
     - cells
     - area (um2)
     - share of cell area
   * - ports
     - 1,206
     - 107.05
     - 1.13%
   * - scan
     - 1,178
     - 71.25
     - 0.75%
   * - other
     - 158
     - 10.29
     - 0.11%
   * - cross-domain
     - 56
     - 4.33
     - 0.05%
   * - macro
     - 0
     - 0
     - 0
   * - total
     - 2,598
     - 192.92
     - 2.04%

.. list-table:: Scan hops by clock relation, release 2.0 (run r20)
   :header-rows: 1

   * - relation
     - hops
     - hold cells
     - area (um2)
   * - same leaf
     - 12,934
     - 877
     - 51.34
   * - neighbouring leaves
     - 595
     - 106
     - 6.33
   * - other leaves
     - 235
     - 177
     - 12.15
   * - other domain
     - 12
     - 0
     - 0
   * - chain input
     - 8
     - 14
     - 1.11

The scan hops carry 0.085 hold cells per flop (1,174 on 13,784 flops), and all hold cells take
2.04% of the standard-cell area, within both limits. The ports now hold more than half of it: 919
cells on the crossbar inputs (83.7 um2) and 287 on the lane inputs (23.4 um2). Their registers'
arrival spreads 2.6 ps (crossbar inputs) and 3.7 ps (lane data) about the mean at SS, and the gap
that the hold cells cover is 52.8 and 38.4 ps, against 48.0 and 38.2 ps in release 1.1. The
shorter tree did not narrow it, because the gap comes from the derates on the two clock paths
without common-path credit, not from the insertion delay alone.

Release 3.0
===========

Run r27 gives release 3.0's figures on the final database at the fast grade. The hold cells take
2.13% of the standard-cell area and the scan hops 0.067 per flop (937 on 14,051 flops), within
both limits.

.. list-table:: Hold-fix cells by cause, release 3.0 (run r27)
   :header-rows: 1

   * - cause
     - cells
     - area (um2)
     - share of cell area
   * - ports
     - 1,457
     - 124.47
     - 1.30%
   * - scan
     - 940
     - 57.49
     - 0.60%
   * - other
     - 227
     - 15.86
     - 0.17%
   * - cross-domain
     - 67
     - 5.13
     - 0.05%
   * - macro
     - 0
     - 0
     - 0
   * - total
     - 2,691
     - 202.95
     - 2.13%

The crossbar inputs carry 1,191 of the port hold cells (102.45 um2, against 83.7 um2 in release
2.0), because the input port stage registers every input in its own flops (344 registers behind
the crossbar inputs, against 480 endpoints of the write-enabled buffer before). Those registers
arrive 5.4 ps after their domain's mean at SS on average and up to 16.4 ps after, and the gap that
the hold cells cover is 51.4 ps at SS, 38.1 ps at TT and 30.8 ps at FF. The lane inputs hold 266
cells (22.0 um2), with a gap of 37.4 ps at SS.

Release 3.1
===========

Run r36 gives release 3.1's figures on its own final database at the fast grade. The hold cells
take 2.07% of the standard-cell area and the scan hops 0.088 per flop (1,234 on 13,975 flops),
within both limits. Release 3.1's repairs aim for 60 ps of setup slack from the floorplan on, and
hold repair then keeps its buffers off paths inside that margin (design review row 65). The hold
cells moved from the ports to the scan hops: the crossbar inputs need 1,000 cells where release
3.0 had 1,191, and the hops, whose short paths a setup margin does not touch, need more.

.. list-table:: Hold-fix cells by cause, release 3.1 (run r36)
   :header-rows: 1

   * - cause
     - cells
     - area (um2)
     - share of cell area
   * - ports
     - 1,215
     - 97.07
     - 1.03%
   * - scan
     - 1,234
     - 74.50
     - 0.79%
   * - other
     - 256
     - 16.68
     - 0.18%
   * - cross-domain
     - 97
     - 7.84
     - 0.08%
   * - macro
     - 0
     - 0
     - 0
   * - total
     - 2,802
     - 196.10
     - 2.07%

The crossbar inputs carry 1,000 of the port hold cells (80.41 um2) on their 344 registers, whose
clocks arrive 4.5 ps after their domain's mean at SS on average and up to 10.6 ps after. The gap
that the hold cells cover there is 50.8 ps at SS and 37.4 ps at TT. The lane inputs hold 215 cells
(16.67 um2), with a gap of 37.1 ps at SS. Of the scan hops, 13,120 stay within one leaf of the
tree and carry 949 hold cells, and the 243 hops between other leaves carry 172.

Hold ECO
========

The hold ECO runs on the routed database and its extracted parasitics. Both modes are timed at
SS, TT and FF, one corner to a session, because a session with several corners mixes their clock
latencies. Every endpoint whose hold slack is under 5 ps in any mode and corner gets a chain of
delay cells (``HB1xp67`` to ``HB4xp67``, which give more delay for their area than a ``BUFx2``) in
front of its pin. The margin covers the few ps by which the block timed inside the top differs
from its own sign-off timing. The chain's length follows the worst need at each corner, and the
chain of least area is taken among those that leave 10 ps of setup slack at SS in both modes. The
new cells are named ``eco_hold_<n>``, legalized with every other cell locked and routed
incrementally. The result is extracted into ``7_eco.spef`` and timed again in every mode and
corner, and ``make eco`` fails on any violation left. ``make eco-bad`` shows that check failing
on a copy in which the hold cells ahead of one register have been removed.

Bad inputs
==========

``make -f scripts/checks.mk hold-breakdown-bad ODB=<database>`` runs the check on two damaged
copies of the database, and fails unless both are refused. The first has one more buffer named
as a hold cell ahead of every scan input, which misses both limits on any database. The second
has the ``SI`` of one flop inside a chain left open, which the chain trace must report.
