========================================
First placement of the full design (r04)
========================================

The CI flow (``make flow-ci`` from a clean build folder, 4 threads) took the RTL of commit 09a2501
through synthesis, floorplan, scan flop swap, global and detailed placement, the after-placement
and floorplan checks with their bad inputs, the equivalence proof and the early sign-off run, in
9 min 12 s.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells (registers)
     - 42,891 (13,641)
   * - placed standard cells, area without taps
     - 45,921, 8,388 um2
   * - die, core
     - 288.36 x 72.09 um, 284.80 x 69.93 um
   * - utilization at the floorplan (scan netlist and macros)
     - 54.00%
   * - flops with a scan twin swapped
     - 10,049 (3,592 asynchronous-reset flops have none)
   * - equivalence of the placed netlist with the RTL
     - proved in 24 s
   * - early sign-off (lock, placement, sdc, constrained, exceptions)
     - SIGNOFF PARTIAL, nothing failed

Placed timing at the slow corner, ideal clocks:

.. list-table::
   :header-rows: 1

   * - clock
     - WNS (ps)
     - worst functional path
   * - core_clk
     - +100.7
     - ``u_rx_crc.stage_sop`` to ``rxp_good``, +128.6
   * - tx_clk
     - 0.0
     - ``tx_data0[0]`` to its port, +496.4
   * - rx_clk0 to rx_clk3
     - +454.7 to +516.8
     - aligner word count, +577.6 and up

The 0.0 ps of tx_clk is a lockup latch of a scan chain, which borrows time by design. Every clock is
inside the target of 5% of its period.

Open after this run:

* ``crossings`` (run separately with ``--only crossings``, not in CI) failed because each lane's
  lock state reached its synchronizer through a decode of two state bits. The aligner now
  registers a lock flag in the lane domain (commit 0097108), and the crossing entry names it.
* The equivalence proof needs ``test_mode`` held at 0 as well as ``scan_en``. With ``test_mode``
  free it gave no answer within its budget of 1,200 s.
* 3,592 flops with an asynchronous reset stay out of the scan chains, because the kit's scan flops
  have no reset.
* Hold and the fast corner were not timed, since no clock tree existed yet.
