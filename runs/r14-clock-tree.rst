===================================
r14: clock trees for 315 ps
===================================

Run r14 is two layouts of the working tree on commit ec990e8, each built with ``make eco`` on 4
threads: the sources as committed (before), and the same sources with the new clock tree settings
and scripts (after). Each was judged after the clock tree (``4_1_cts``, parasitics estimated from
the placement) and on the hold ECO's database (``7_eco``, extracted SPEF) with
``make clock-report`` and ``make hold-breakdown``, and the routed one also with ``make records``.
Release 2.0 asks for at most 315 ps of insertion delay in every domain, mode and corner, with
skew within 80 ps.

Where the insertion delay went
==============================

On the database of release 1.1 the own script read 348.8 ps for ``test_clk`` in shift mode at
SS, at a register of lane 1, and 345.8 ps at the latest core sink, a receive buffer's clock pin.
The core path, timed at SS in shift mode:

.. list-table:: Core clock path to ``u_bank0.u_ram_high/rclk``, release 1.1, shift SS
   :header-rows: 1

   * - stage
     - delay (ps)
   * - ``test_clk`` port and its BUFx2 port buffer, which drives six mux inputs at 40 ps of slew
     - 35.4
   * - clock mux, test input to output
     - 33.4
   * - root BUFx16f
     - 26.2
   * - trunk to the centre, two BUFx12f on 153 um
     - 68.1
   * - three branch levels of BUFx12f on nets of 84 to 155 um
     - 119.0
   * - macro buffer (BUFx16f) on the leaf's input net, 54 ps slew at its input
     - 58.1
   * - wire to the macro pin
     - 5.6
   * - total
     - 345.8

Most core registers sat seven buffers below the mux, and the macros arrived up to 32 ps after
the registers' mean, because their buffer drives 50 fF where a leaf buffer drives about 20 flops.
The lane registers arrived last in shift mode because of their delay lines. These were sized at
the tree stage from the mean flop latency measured from each mux's output, which leaves out the
mux itself (33 to 48 ps, after the load that each root buffer put on it), and routing then made
the long core tree about 10 ps faster than estimated and the local lane trees less. On the
rebuilt layout of the committed sources this gave 361.6 ps in shift mode at SS, with the lane 2
registers 36 ps after the core mean::

    func   core_clk  SS     insertion      339.2       350  met
    shift  test_clk  SS     insertion      361.6       350  missed

Changes
=======

* ``flow/settings_cts.mk``: the BUFx16f joins the tree's cells. It takes the long nets above the
  leaves and leaves of about 40 flops within the slew aim, which removes a level from the core
  tree. The BUFx24 was tried and left out, because as a leaf it was slower than a BUFx16f.
* ``flow/cts_prepare.tcl``: the clock nets above the leaves are routed on M6 and M7
  (``set_routing_layers -clock``), and the tree builder prices them there, so it crosses the
  block with fewer buffers. Before, 62% of their wire was on M6 and M7 already, but the tree was
  built for M5. The ``test_clk`` port buffer, which placement inserts because the functional
  constraints define no clock on that port, becomes a BUFx12f (20 ps instead of 33, and a sharper
  edge into the muxes).
* ``flow/cts_finish.tcl``: each root buffer stands beside its mux. Each macro buffer is fed from
  the leaf's input net only where the macro then arrives no later than the tree's mean, and
  otherwise from the net a level above, and only leaves without a clock gate above them take
  macro or lockup latch pins. The delay lines are sized in shift mode itself, with a probe clock
  on ``test_clk`` and ``test_mode`` high, so the muxes and the port buffer are counted, and each
  line stops at the last buffer that keeps its tree no later than the core tree. The trunk keeps
  its double spacing, and its layers now come from the clock layer range.

Results
=======

.. list-table:: Insertion delay and skew from the own script, on ``7_eco`` with extracted parasitics (ps)
   :header-rows: 1

   * - mode, domain, corner
     - insertion before
     - insertion after
     - skew before
     - skew after
   * - shift, ``test_clk``, SS
     - 361.6
     - 303.7
     - 54.8
     - 53.3
   * - shift, ``test_clk``, TT
     - 260.6
     - 234.4
     - 33.1
     - 42.0
   * - shift, ``test_clk``, FF
     - 206.5
     - 194.7
     - 26.1
     - 39.0
   * - func, ``core_clk``, SS
     - 339.2
     - 303.7
     - 45.1
     - 53.3
   * - func, ``core_clk``, TT
     - 251.9
     - 234.5
     - 31.6
     - 42.0
   * - func, ``core_clk``, FF
     - 203.3
     - 196.0
     - 26.1
     - 38.3
   * - func, ``tx_clk``, SS
     - 226.7
     - 244.2
     - 5.2
     - 3.2
   * - func, ``rx_clk0`` to ``rx_clk3``, SS
     - 235.4 to 251.6
     - 213.0 to 243.7
     - 7.6 to 16.5
     - 8.7 to 15.5

After the clock tree the own script, on estimated parasitics, read 354.8 ps (func) and 376.6 ps
(shift) before and 315.1 ps and 315.7 ps after. Routing took about 12 ps off, most of it on the
double-spaced trunk.

.. list-table:: Trees and hold cells
   :header-rows: 1

   * - item
     - before
     - after
   * - buffers from the core mux to most core registers
     - 7 (7,567 registers), 6 (1,153), 8 (182)
     - 6 (7,720), 5 (815), 7 (367)
   * - clock buffers of all six trees, macro buffers included
     - 1,312 of 314.5 um2
     - 1,158 of 307.3 um2
   * - delay line buffers (BUFx2)
     - 23
     - 14
   * - hold cells after the tree
     - 6,592 of 513.2 um2
     - 6,496 of 505.2 um2
   * - hold cells on ``7_eco`` (share of cell area)
     - 8,584 of 638.1 um2 (6.34%)
     - 8,623 of 634.4 um2 (6.31%)
   * - of these on port paths
     - 1,504
     - 1,495
   * - setup slack of ``core_clk`` register paths at SS (``make records``)
     - +128.5
     - +135.0
   * - worst clock slew at a clock pin, TT and SS
     - 33.0 and 43.4 (a macro pin)
     - 33.5 and 43.7 (a macro pin)

Nine of the ten macro buffers are fed a level above the leaves, and the macros now arrive 250 to
293 ps at SS against a register mean of 284 ps, so the earliest core sink is a macro and the core
skew grew by 8 ps at SS and 12 ps at FF. No hold cell stands on a macro input. The lane trees end
6 ps before to 3 ps after the core tree's mean in shift mode. The routed layout has no router
violation, and the hold ECO passed in both modes at SS, TT and FF.

Open points
===========

The sign-off command was not run on either layout, so its own skew, insertion, port skew and slew
figures are not confirmed. The crossbar port registers sit in the latest part of the core tree,
from 7 ps before to 19 ps after the mean at SS (before, 11 ps either way). The nets above them also
feed the two middle banks' macro buffers, whose stubs to the macro channel load them. Placing those
buffers beside their leaf's buffer brought the ports within 17 ps but raised the macro clock slew
to 62 ps at SS, so it was left out. One placement was built, so the spread between runs is
unknown.
