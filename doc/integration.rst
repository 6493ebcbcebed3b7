==========================
Wezen-LL integration notes
==========================

Wezen-LL is one port of the switch. Each of the 36 copies sits between its SerDes and PCS macro to
the south and the crossbar to the north, and is delivered as a hard block with its own power grid
up to M7. This page gives what the chip's integration needs beyond the port list of the Wezen-LL
interface.

Views
=====

The chip takes the block from one folder, ``build/flow/handoff/``, which ``make views`` writes from the
signed-off layout: the hold ECO's database and its parasitics (``7_eco.odb`` and ``7_eco.spef`` among
the flow's results). The make variables ``HANDOFF_ODB`` and ``HANDOFF_SPEF`` name another database and
SPEF, and every file of the folder then comes from those two. Each file is written by a script of the
project, in a session of the layout tool, or copied from the flow's own result.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - written by
   * - ``wezen_ll.gds``
     - layout, merged with the kit's standard cells
     - copy of the ECO's stream (``make eco``)
   * - ``wezen_ll.lef``
     - abstract for the floorplan and the router
     - ``flow/handoff_lef.tcl``
   * - ``wezen_ll_MODE_CORNER.lib``
     - timing model, six files (``func`` and ``shift`` at ``ss``, ``tt`` and ``ff``)
     - ``flow/handoff_lib.tcl``
   * - ``wezen_ll_MODE_CORNER.sdc``
     - stand-alone constraints, six files as above
     - ``flow/handoff_sdc.tcl``
   * - ``wezen_ll.v``
     - final netlist with the scan chains stitched, without fill and tap cells
     - copy of the ECO's netlist
   * - ``wezen_ll.spef``
     - parasitics of the routed block
     - copy of the signed-off SPEF

``make views-check`` compares the views with the block, and ``make views-check-bad`` shows that the
same comparison refuses damaged views. Both are described under `Checks of the views`_.

Layout and abstract
-------------------

The buffer and table macros (``fakeram7_64x28`` and ``fakeregfile_128x64``) are the kit's abstract
macros and carry no layout, so the GDS holds them as empty cells of those names. The chip's GDS must
take their layout from the macros' own source. The block has no shape above M7.

The abstract gives the block's size, each signal pin on its die edge and layer, and the supplies
``VDD`` and ``VSS`` as pins on the M7 straps. Every layer that the block uses, up to M7, is an
obstruction over the whole die, and M8 and M9 are free for the top's power and routing. The top joins
the supplies from its M8 straps down to the block's M7 pins, at the pitch that the section on power
gives.

Timing models
-------------

Each model is written in a session that loads one corner's Liberty (the kit's LVT and SLVT cells at
SS, TT or FF, and the macros' typical views at every corner), the database and its SPEF. The mode's
constraints are read without their driving cells, because the top drives every port with a cell of
its own. Clocks are propagated, with no source latency, so the top adds its own.

The arcs that carry delay (clock to output and the clock tree) leave the derates to the top, which
applies its own 5% to the block as to any cell. The setup and hold arcs already hold the block's
derates (5% on cells and nets, 10% on the macros), because the top can't reach inside them. The
clock tree arcs (``min_clock_tree_path`` and ``max_clock_tree_path``) give the insertion delay of
each clock, against which the chip's clock plan balances the crossbar's clock.

The constraints bound the resets (``core_rst_n``, ``tx_rst_n`` and ``rx_rst_n0`` to ``rx_rst_n3``)
with ``set_max_delay -ignore_clock_latency`` and no hold check. A plain setup arc holds the clock
latency of the synchronizer, which the top can't take out again, so it would allow the reset wire
that latency too (180 to 250 ps at SS). The models therefore give these ports the data delay and the
recovery time alone, and the top must bound them in the same way (941 ps, no hold).

The model gives each input pin one lumped capacitance. The lane inputs come in on long wires, with up
to 24 fF at the pin, so a top driver sees more load than the same driver on the flat block, where the
wire's resistance shields part of it. With the constraints' ``BUFx4`` driver, hold at the lane inputs
reads up to 6 ps better through the model than on the flat block. The top should keep that much hold
margin on the lane inputs, or time them flat.

Constraints
-----------

The committed constraints count the port budgets from the block's mean clock arrival, through the
sign-off helper's ``at_mean_arrival``. The hand-off constraints need no helper and no file beyond the
folder. Each is read from the mode's constraints on the routed block at one corner, which is why there
is one file for each mode and corner. Every port delay is written as a number against the register
that the helper picks, and a comment names that register and its arrival:

.. list-table::
   :header-rows: 1

   * - delay
     - number written
   * - input, ``-max``
     - budget plus the late arrival at the register
   * - input, ``-min``
     - budget plus the early arrival
   * - output, ``-max``
     - budget less the early arrival
   * - output, ``-min``
     - budget less the late arrival

The inputs then time exactly as with the committed constraints. An output loses the clock
reconvergence credit between its launching register and the helper's register, which a number can't
carry, so its slack reads lower, by up to the clock's spread of latency at its registers. Every other constraint is kept as the committed file gives it, each exception with
its reason above it. Clocks take the names of the ports they enter by, and a ``set_units`` line
refuses a session whose Liberty is not in ps and fF.

Parasitics
----------

The ASAP7 platform has a single set of extraction rules (``rcx_patterns.rules``, with one model and no
minimum or maximum variant), and the stock flow extracts once with it (``define_process_corner
-ext_model_index 0`` and ``extract_parasitics``). There is no slow or fast RC corner to write. The one
SPEF serves every corner, as it does at sign-off.

Checks of the views
-------------------

``make views-check`` times each mode at each corner three times: the block with its committed
constraints, the block with the hand-off constraints, and a top whose only instance is the model, with
the hand-off constraints. It compares, for each port group (a bus, or a port on its own), the worst
setup and hold slack from an input and the worst late and early slack at an output, and, for each
clock, the earliest and latest latency at the registers. The model is compared with an ideal edge at
every port, the condition it was written in, and its latency without derates. The abstract is checked
against the database: size, every pin with its direction, layer and edge, supplies on M7 alone,
obstructions on every layer up to M7 and none above.

.. list-table::
   :header-rows: 1

   * - comparison
     - bound
   * - model against the block
     - 5 ps either way
   * - hand-off constraints against the committed ones
     - 0.5 ps, and outputs up to the clock's spread of latency lower
   * - constraints as the timer holds them, port delays aside
     - identical

The 5 ps bound is half the hold uncertainty of every clock, so a model within it leaves the top most
of the margin that the uncertainty keeps. The models' own error is under 1 ps. The 0.5 ps bound covers
the rounding of the numbers to 0.001 ps. A missing file, a group that one run times and the other
doesn't, a line of a model or report that the check can't read, or a failed session fails the check.

``make views-check-bad`` runs the same comparisons on four damaged views, and passes only if each
is refused: a model written straight by the timer (the resets' arcs keep the clock latency), a model
written before the parasitics were read, an abstract whose M7 shapes were moved to M8, and the
functional constraints without the resets' hold exception.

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
