=============
Hold-fix area
=============

Hold in ``wezen_ll`` is closed by the flow's hold repair, which inserts buffers and delay cells on
short paths after the clock tree and after routing, aiming 10 ps above zero in both modes at the
slow and fast corners, and by a hold ECO on the routed database. The specification limits these
cells, over all modes and corners together, to under 8% of the standard-cell area. This page gives their area by cause, as measured on a layout by
``scripts/hold_breakdown.tcl``::

    make -f scripts/checks.mk hold-breakdown ODB=<database>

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

Breakdown
=========

.. list-table:: Hold cells of run r10, all modes and corners together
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
     - 1,545
     - 128.25
     - 1.28
     - 19.9
   * - other
     - 197
     - 14.55
     - 0.15
     - 2.3
   * - total
     - 8,737
     - 645.00
     - 6.45 (limit under 8)
     - 100.0

The figures come from the hold ECO's database (``7_eco.odb``) of run r10, one ``make signoff``
on a clean checkout of commit f507c95, with its extracted parasitics. It holds 10,006 um2 of
standard cells and 13,784 flops, every one on a scan chain, with 12 lockup latches. The ECO padded
no endpoint, because the flow's repairs already left every endpoint at least 9.5 ps of hold at
every mode and corner in sign-off's timing, so no ECO cell is counted.

Release 1.1 (run r11) measures the same figures on the database of the functional ECO
(``build/eco/results/final.odb``). That ECO moves gate inputs only, and the hold repair that it
runs again found no endpoint under its margin, so it added no hold cell.

Scan hops take three quarters of the hold-fix area, about 0.49 cells per flop. The share rose
from 5.10% (6,250 cells, 465 um2, run r07) with the 3,733 flops with a reset that joined the chains
and with the repairs' margin of 10 ps instead of 2, which were not measured apart. Inputs and
outputs with a minimum delay of 0 take 128 um2. No macro input needed a fix, because the registers
that drive them launch on the falling edge of ``core_clk``. Crossings need fixes only in shift
mode, where one test clock drives every tree.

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
