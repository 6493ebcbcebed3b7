=================================================
r21: release 2.0 at the fast grade, before change
=================================================

Run r21 took the RTL of release 2.0 through the flow of release 2.0 with the constraints of the
fast grade (``core_clk`` 800 ps, crossings and resets bounded at 800 ps), on a clean checkout of
4e093c2 with an empty build folder: synthesis at 800 ps, the kept floorplan, placement, the clock
trees and their repair, routing, the hold ECO and the Vt swap. Run r21n is the trial beside it:
the same netlist and floorplan, with every SLVT cell kept out of the stages after the floorplan, so
that the repairs could take none. ``make slack-classes`` measured both after the clock tree's
repair (placement estimate) and r21 again on the routed database (extracted parasitics).

Timing
======

Synthesis at 800 ps drew 43,152 cells (13,784 registers) at 9,806.6 um2 and estimated 700 ps for
the core clock. After the repair no endpoint failed. The worst register and port paths of
``core_clk`` at SS were:

.. list-table:: r21, worst setup slack of ``core_clk`` at SS by class of path (ps)
   :header-rows: 1

   * - class
     - endpoints
     - after the tree's repair
     - routed
   * - crossbar inputs
     - 480
     - +7.0
     - +42.7
   * - register to register
     - 26,069
     - +27.8
     - +63.7
   * - crossbar outputs
     - 146
     - +96.7
     - +90.0
   * - arbiter loop
     - 375
     - +60.7
     - +74.7
   * - half cycle from the macro drivers
     - 680
     - +53.2
     - +73.7
   * - half cycle to the macro drivers
     - 396
     - +166.1
     - +164.2
   * - clock-gate enables
     - 174
     - +199.0
     - +196.2
   * - crossings (bounded at 800 ps)
     - 412
     - +217.6
     - +244.0
   * - lane and scan ports
     - 284
     - +34.4
     - +75.0

The lockup latches borrow and read 0.0 in every table. TNS was 0 in every class, and the lane
and transmit clocks kept over 290 ps. Hold was met before the hold ECO (+33.2 ps func SS, +10.8
ps FF), so the ECO padded nothing. In the hold ECO's own timing sessions of the routed database
(``7_eco_timing/before``) 141 endpoints lie under +60 ps at SS, none at TT or FF.

The twenty worst paths after the repair were all crossbar inputs. Fifteen start at
``xbar_tx_valid`` and end at the write-enabled data flops of the input buffer of
``u_tx_core.u_xbar_input``, through 8 to 11 stages (238 to 260 ps of cells, 94 to 96% of the
path, wire 10 to 20 ps, fanout up to 61). The rest start at ``xbar_rx_ready`` and end at the
output registers of ``u_rx_core.u_xbar_output`` through 9 to 11 stages (237 to 244 ps). An
example, routed::

    path  4   46.5  "crossbar input"  xbar_tx_data[98] -> u_tx_core.u_xbar_input.buffer_data[1][98]  stages 8  cell 240.2
    path  6   48.5  "crossbar input"  xbar_tx_valid -> u_tx_core.u_xbar_input.buffer_data[0][117]     stages 8  cell 224.6
    path  3   43.2  "crossbar input"  xbar_rx_ready -> u_rx_core.u_xbar_output.xbar_rx_valid          stages 10 cell 240.4

The launch clock of those ports is the mean arrival of the port registers and the capture
register's clock came 40.6 ps earlier (305.1 against 264.5 ps at SS, no common-path credit),
which leaves 292.5 ps inside the block at that corner.

What SLVT in the repair buys
============================

.. list-table:: r21 and r21n after the tree's repair, SS, placement estimate
   :header-rows: 1

   * - run
     - SLVT cells
     - ``core_clk`` worst
     - failing endpoints
   * - r21, SLVT allowed in the repair
     - 1,021 (1.97%)
     - +7.0 ps
     - 0
   * - r21n, SLVT kept out of the repair
     - 42 (0.08%)
     - -4.5 ps (``scan_out[5]``)
     - 1

About 980 SLVT cells from the repair bought 11.5 ps on the worst path, about 79 uW of leakage at
SS at 81 nW a cell.

Leakage
=======

The Vt swap found 50,324 candidates among 53,076 LVT cells and kept 4,901 in RVT. Its check
failed: 141 setup endpoints stayed under the 60 ps margin and leakage at SS fell 5.1%, from 773.8
to 734.6 uW, against release 2.0's 258.10 uW and the bar of 542.78 uW. Of the 141 endpoints, 78
are data flops of the input buffer and 51 output data registers, and all but two lie in
``u_xbar_input`` and ``u_xbar_output``. In seven of the thirteen rounds such an endpoint lost
0.1 to 0.7 ps without a swapped cell on its path or among the loads of its nets, so the whole
round was taken back (FLW-0965 in ``8_vt.log``). The port budget takes its reference from the
mean clock arrival of the port registers, which every flop swapped to RVT moves by a fraction of
a picosecond through its clock pin's capacitance.

Decisions
=========

The paths that the 941 ps records expected to fail at 800 ps (the walker's row pick at +76 ps in
r11, the half cycle of the macro drivers at +124.9 ps in r10) were synthesized for 941 ps there.
Synthesized at 800 ps they keep +74.7 and +73.7 ps routed, so the walker and the macro drivers
stay as they are. The crossbar inputs are the worst class, under the margin that the
specification keeps for a later ECO, and through their drift they stop the leakage stage, so both
crossbar ports change:

* ``u_xbar_input``: the port word is captured in every cycle and the handshake registered apart,
  so that ``xbar_tx_valid`` no longer drives the input buffer's write enables or the next
  ``xbar_tx_ready``.
* ``u_xbar_output``: the next word is chosen without ``xbar_rx_ready``, which then only enables
  the load of the output registers.

Nothing else was decided by this run. Gate-level simulation, the scan checks and the sign-off
command were not run on r21.
