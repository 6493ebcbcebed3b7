===================================
Every flop on a scan chain (r08)
===================================

Run r08 built the layout with ``make gds`` from commit 610e179 and the parity change of 1439d93
(the RTL of that commit was in the working tree), on 8 threads, from synthesis on. It is
the first layout in which every flop is on a scan chain. Until then the 3,592 flops with an
asynchronous reset stayed off the chains, because the kit's scan flops have no reset. Each of
them now keeps its cell and gets an ``AO22x1`` scan multiplexer in front of D. The flow's hold
repairs aim 10 ps above zero instead of 2, because sign-off had read up to 7.4 ps less hold slack
than the flow after routing in r06.

The scan insertion reports::

    [INFO FLW-0903] scan: 10051 flops take their scan twins
    [INFO FLW-0906] scan: 3733 flops with a set or reset take a scan multiplexer
    [INFO FLW-0916] scan: 13784 flops in 8 chains, 12 lockup latches, 0 flops off the chains

The first stitching stopped on 22 flops with a reset behind an inverter of the core clock
(``$_DFF_NP0_``, the receive buffer's bank enables and the walkers' row registers), whose clock the
chain tracer could not follow. The tracer now follows inverters and counts those flops as
falling-edge ones, which head the core's segments. The floorplan check traces each chain through
the placed netlist and passed: eight chains of 1,722 to 1,724 flops, every flop on one. On a copy
with one flop bypassed it failed, as it must::

    FAIL  every flop on a chain or listed with its reason: 13784 flops, 13783 on chains, 0 listed off, 1 unlisted {u_core_reset_sync.stage1$_DFF_PN0_}

The outline is drawn once from the synthesized netlist with its scan cells (8,765 um2 of cells
and 2,423 um2 of macros at 54%), 293.7 x 73.4 um or 21,570 um2, under the specification's goal
of 21,700 um2. It used to be drawn again after the repair at the floorplan, which would have
given 21,896 um2. The utilization at the floorplan is 55.0%, within the check's band of 54 +/- 1.

.. list-table::
   :header-rows: 1

   * - figure
     - r06 (reset flops off the chains)
     - r08
   * - flops on chains
     - 10,045 of 13,637
     - 13,784 of 13,784
   * - cells after routing
     - 53,759
     - 60,280
   * - utilization at the floorplan, after routing
     - 54.0%, 58.2%
     - 55.0%, 60%
   * - hold cells, share of standard-cell area (own script)
     - 6,130, 5.10%
     - 8,256, 6.14% (scan 76%, ports 20%, cross-domain 2%)
   * - worst hold, func SS, TT, FF (ps)
     - +22.5, +13.3, +6.8
     - +27.4, +18.8, +11.3
   * - worst hold, shift SS, TT, FF (ps)
     - -5.4, +2.7, +2.8
     - +18.3, +13.3, +10.3
   * - worst register setup at SS, core_clk (ps)
     - not recorded
     - +146.3 (falling-edge buffer write data to a macro)
   * - router violations, global route overflow
     - 0, 0
     - 0, 0

Hold and setup were read by ``make records`` and the hold ECO's own timing, one corner to a
session, on the routed database with its extracted parasitics. The hold ECO found no endpoint
under its 5 ps margin. The sign-off command was not run on r08, because the power grid changed
in the next run.
