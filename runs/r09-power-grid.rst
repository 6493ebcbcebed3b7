=====================================
Power grid and port buffers (r09)
=====================================

Run r09 is the layout of r08 with a stronger power grid, followed by a whole ``signoff run``.
The IR drop of the r07 grid (2.25% on VDD and 2.62% on VSS, from a sign-off run of power and IR
on the layout that commit e82dcf4 builds) left the chip little of the 3% limit. The drop map of that run showed where it sat::

    VDD  u_tx_core.u_vl_arbiter.u_low_table.u_ram     279.58  60.10   0.684235 V
    VDD  u_tx_core.u_vl_arbiter.u_high_table.u_ram    279.58  68.11   0.687346 V
    VDD  u_rx_core.u_rxbuf_control.u_bank1.u_ram_high 120.66  54.34   0.691466 V
    VDD  standard cells, away from the macros                         0.697 to 0.699 V

The solver feeds each macro's current in at one node of its supply pins. The current then runs
along one thin M4 stripe (0.096 um, about 5 ohm per um at sign-off's 0.487 ohm per square) to the
nearest macro strap, through via arrays of two cuts, and up to M6 and M7. The analysis also charges
each macro its Liberty power on top of the specification's figure, 7.6 mW for a buffer macro and
3.4 mW for a table macro. The standard cells dropped only 1 to 3 mV.

The fix, at commit 300fd8c: macro straps on M5 of 0.216 um every 1.35 um (0.12 um every 2.7 um
before), which halves the M4 path and gives more cuts, and the core's M7 straps every 5.4 um
(10.8 um before), since M7 carries under a tenth of the signal routing. Global route usage moved
from 12.0% to 13.1% on M5 and from 9.3% to 9.7% on M7, with no overflow.

.. list-table::
   :header-rows: 1

   * - layout
     - feed points
     - VDD drop
     - VSS drop
     - worst place
   * - r07 grid
     - every M7 strap, M8 every 10.8 um
     - 2.25%
     - 2.62%
     - table macros
   * - r09
     - every other M7 strap
     - 1.40%
     - 1.68%
     - table macros, then the channels between the buffer macros at the north edge
   * - r09 with the core's M5 every 2.7 um
     - every M7 strap
     - 1.11%
     - not run (a feed point lay past the straps' end)
     - macro channels
   * - r10 candidate (same grid, port buffers)
     - every M7 strap, on the straps' length
     - 1.11%
     - 1.22%
     - macro channels and table macros

The remaining drop sits in the short rows of the macro channels, whose clock buffers and
falling-edge registers switch every cycle, so the core's M5 straps now stand every 2.7 um to give
those rows more via stacks to the rails.

The whole sign-off run on r09 ended::

    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 3 ports meet logic with no buffer or pad between: rx_valid2, scan_in[0], scan_in[6]
    FAIL  record       11 of 16 items passed
    SIGNOFF FAIL wezen_ll (not signed off): 27 passed; failed: electrical, record

The record check only compared the new figures with r07's (die area 21,570 against 20,788 um2,
wire length up 14%), which the release run records again. The port buffers were missing because
port buffering skips inputs under case analysis (the scan inputs), the chains are stitched to the
scan ports after it, and timing-driven placement had taken out the buffer of ``rx_valid2``. A
step after stitching now gives every signal port of up to 16 loads a buffer of its own and keeps
every port buffer from later repairs (54 added, 579 kept). On the r10 candidate the checks
placement, grid, electrical, slack, routing, power, ir and lvs passed.

Everything else passed on r09, among it slack (45 items), clocks (25), gatesim (24), crossings,
equivalence, DRC on 48 of 240 windows and LVS. Mutants gave 27 of 30 and 19 of 20 with four
survivors, which the verification page answers.
