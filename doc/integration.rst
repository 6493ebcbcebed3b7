==========================
Wezen-LL integration notes
==========================

Wezen-LL is one port of the switch. Each of the 36 copies sits between its SerDes and PCS macro to
the south and the crossbar to the north, and is delivered as a hard block with its own power grid
up to M7. This page gives what the chip's integration needs beyond the port list of the Wezen-LL
interface.

Views
=====

.. list-table::
   :header-rows: 1

   * - view
     - make target
     - notes
   * - GDS
     - ``make gds``
     - the buffer and table macros are the kit's abstract macros and carry no layout
   * - LEF
     - ``make views``
     - pins on the die edges, obstructions up to M7
   * - Liberty, one file per corner
     - ``make views``
     - written in a session of one corner each, from an SDC without the driving-cell lines
   * - netlist and SPEF
     - ``make views``
     - the routed netlist with scan stitched, and the extracted parasitics per corner
   * - SDC per mode
     - (committed)
     - ``constraints/wezen_ll_func.sdc`` and ``constraints/wezen_ll_shift.sdc``

Figures that rest on the macros' typical-only Liberty are estimates, with the 10% derate that the
constraints apply to those macros.

Placement in the chip
=====================

The block's lane pins are on its south edge in the PCS's lane order, lane 0 westmost, and each
lane's transmit pins sit beside its receive pins. The crossbar pins are on the north edge, and the
clock, reset and test pins on the west edge. The block should be placed with its south edge toward
the PCS macro, so that no lane wire crosses another lane's slice.

Clocks and resets
=================

The block takes six functional clocks (``core_clk``, ``tx_clk``, ``rx_clk0`` to ``rx_clk3``) and
``test_clk``. All are asynchronous to each other, and the block contains every synchronizer it
needs. Each clock's tree starts at its west pin, and the insertion delay of each tree is within
350 ps, so the chip's clock plan can balance the crossbar's clock against the block's
``core_clk`` latency, which the block's Liberty gives.

Each reset pin is asynchronous and active low, and may be asserted at any time. A reset of one
domain takes the link down and the link retrains once every domain has left reset, as the
specification describes. While ``core_rst_n`` is low, and for 2 cycles after, ``xbar_tx_abort`` is
high: the crossbar must then forget every grant of this port and any partly sent packet.

Test
====

In shift mode (``test_mode`` and ``scan_en`` high) ``test_clk`` drives all six clock trees, and
the eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Each chain changes clock domain only
through a lockup latch. Flops with an asynchronous reset stay out of the chains, because the kit's
scan flops have no reset. ``test_mode`` also holds every synchronized reset released.

Power
=====

The block's supply pins are its M7 straps. The top's M8 straps must cross them at a pitch of
10.8 um per net or less, because the block was checked for static IR drop with feed points where
such straps cross (2.3% on VDD and 2.6% on VSS). At a pitch of 21.6 um the drop read 3.1% and 3.5%,
worst near the table macros. The specification's drop
limit of 3% per rail covers the block alone. At the chip the limit is shared between the levels,
because their drops add, so the top's own grid must keep its part of the budget. M8 and M9 over the
block are free for the top's power.

Configuration after reset
=========================

After reset VL0 holds 122 credits and VL15 holds 6, and the arbitration tables are not valid, so
the data VLs are served by round robin. To change partitions, software sets the link-disable bit,
waits for ``xbar_link_up`` low and ``xbar_rx_idle`` high, writes the partitions and clears the bit.
With eight VLs of 15 credits, ``FC_THRESHOLD`` must be written to 6 or less, as the specification's
section on the credit round trip explains.
