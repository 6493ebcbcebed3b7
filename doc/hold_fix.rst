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

.. list-table::
   :header-rows: 1

   * - cause
     - cells
     - area (um2)
     - share of standard-cell area (%)
     - share of hold-fix area (%)
   * - cross-domain
     - 249
     - 21.24
     - 0.23
     - 4.6
   * - macro
     - 0
     - 0.00
     - 0.00
     - 0.0
   * - scan
     - 4,794
     - 341.39
     - 3.75
     - 73.4
   * - ports
     - 1,129
     - 97.07
     - 1.07
     - 20.9
   * - other
     - 78
     - 5.51
     - 0.06
     - 1.2
   * - total
     - 6,250
     - 465.22
     - 5.10 (limit under 8)
     - 100.0

The figures come from the routed database (``6_final.odb``) of run r06, which ``make`` built
from the committed files, with its extracted parasitics. Its tree and hold repair cover both modes
at the slow and fast corners. It holds 9,113 um2 of standard cells, 10,047 scan flops and 12
latches. The same database meets 80 ps of skew and 350 ps of insertion delay in every domain at SS,
TT and FF (52 ps and 336 ps at worst, in shift mode at SS). The hold ECO of run r07 adds one
BUFx2 (0.09 um2) in front of one lane input's register, which the script does not count because
the ECO names it, and which does not move the share.

Scan hops take three quarters of the hold-fix area, about 0.48 cells per scan flop against the
0.28 of the estimate. Inputs and outputs with a minimum delay of 0 take 97 um2, more than twice
the estimate of 40 um2. No macro input needed a fix, because the registers that drive them launch
on the falling edge of ``core_clk``. Crossings need fixes only in shift mode, where one test clock
drives every tree.
