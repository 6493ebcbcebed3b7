============================================
First routed layout and whole sign-off (r05)
============================================

The layout of r05 was built stage by stage from a placed netlist of the RTL as it stood at about
06:45 (after commit 724ca0c, before 09a2501), with the clock tree, routing and finishing scripts
that commit bbfbfab holds: scan stitched into eight chains of 1,255 to 1,257 flops with 12 lockup
latches, the clock trees with trunks on M6/M7 and the macros' clock pins on the core tree, delay
lines that align the six trees in shift mode, routing on M1 to M7, and hold repair on extracted
parasitics at the end. A whole ``signoff run`` on it took 73 minutes on a shared machine and ended
in SIGNOFF FAIL, with 23 checks passed and 6 failed.

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - limit
   * - setup slack, every mode and corner (ns)
     - 0.000 (a lockup latch that borrows time), TNS 0
     - 0
   * - hold slack, worst (ns)
     - +0.0056 (shift, SS)
     - 0
   * - clock skew, latency, clock slew (sign-off)
     - 57 ps, 288 ps, 24 ps
     - 80 ps, 350 ps, 60 ps
   * - hold-fix cells (own script)
     - 6,130 cells, 455 um2, 5.01% of standard-cell area
     - under 8%
   * - IR drop, VDD and VSS
     - 2.27%, 2.63%
     - 3%
   * - router violations, DRC markers beyond the stock rules
     - 0, 0
     - 0
   * - utilization at the floorplan, after routing
     - 54.0%, 58.1%
     - 54% at the floorplan
   * - power on the workload
     - 95.0 mW, 68.0 mW of it in the macros (estimate)
     -
   * - coverage, lines and branches
     - 97.4%, 98.2%
     - 90%
   * - mutants caught, all and control
     - 24 of 30, 19 of 20
     - 26 of 30, 14 of 20

The failing checks, from the report::

    FAIL  structure    fail unread_input: 19 unread inputs not listed under [[allow]]
    FAIL  crossings    fail unlisted/func: 8 crossings with no [[crossing]] entry:
                       u_rx_front.g_lane[3].u_aligner.state[1] (rx_clk3) to ...g_lock_sync[3].u_lock_sync.stage1
    FAIL  gatesim      fail synth/test=lane_errors: fails from seed1, seed2, ones
    FAIL  mutants      fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
    FAIL  rtl          fail registers: 158 of 13640 registers' next states differ from the RTL
    ERROR record       runs/signoff.csv has no row for wezen_ll

Diagnosis and what followed:

* gatesim, rtl and crossings failed because the layout's netlist is older than the RTL and the
  bench of the run. The lane aligner's registered lock flag (0097108), the gap and frame-error
  fixes (09a2501) and the bench's double frame-error check all came after the netlist was made.
  The next run (r06) rebuilds the layout from the committed RTL.
* structure: the credits of classes 8 and 9 and the transmit stream's ``sop`` and ``vl`` are not
  read by design. They are now listed under ``[[allow]]`` with their reasons.
* mutants: the bench of the run caught 24 of 30. The bench of 8797f40 catches 26 of 30 and 19 of
  20 in control logic.
* record: ``runs/signoff.csv`` is written by a whole run with ``--record``.

The IR drop assumes the top's M8 straps every 10.8 um per net. At 21.6 um the drop read 3.10% on
VDD and 3.47% on VSS, worst at the table macros, so the top's strap pitch is part of the budget
and is stated in the integration notes. Power and IR figures rest on the macros' typical-only
Liberty and the specification's macro powers, so they are estimates.
