==========================
Wezen-LL integration notes
==========================

Wezen-LL is one port of the switch. Each of the 36 copies sits between its SerDes and PCS macro to
the south and the crossbar to the north, and is delivered as a hard block with its own power grid
up to M7. This page gives what the chip's integration needs beyond the port list of the Wezen-LL
interface.

Views
=====

The chip takes the block from one folder, ``build/flow/handoff/``, which ``make signoff`` (or
``make views`` alone) writes from the final database and its parasitics (``8_vt.odb`` and
``8_vt.spef`` among the flow's results, the layout after its hold ECO and Vt swap). The make
variables ``HANDOFF_ODB``, ``HANDOFF_SPEF`` and ``HANDOFF_DIR`` name another database, SPEF and
folder, and every file of the folder then comes from those. Each file is written by a script of the
project, in a session of the layout tool, or copied from the flow's own result.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - written by
   * - ``wezen_ll.gds``
     - layout, merged with the kit's standard cells
     - copy of the final stream (``make vt``)
   * - ``wezen_ll.lef``
     - abstract for the floorplan and the router
     - ``flow/handoff_lef.tcl``
   * - ``wezen_ll_MODE_CORNER.lib``
     - timing model, six files (``func`` and ``shift`` at ``ss``, ``tt`` and ``ff``)
     - ``flow/handoff_lib.tcl``
   * - ``wezen_ll_MODE_CORNER.sdc``
     - stand-alone constraints of the fast grade, six files as above
     - ``flow/handoff_sdc.tcl``
   * - ``wezen_ll_MODE_base_CORNER.sdc``
     - stand-alone constraints of the base grade, six files
     - ``flow/handoff_sdc.tcl``
   * - ``wezen_ll.v``
     - final netlist with the scan chains stitched, without fill and tap cells
     - copy of the final netlist
   * - ``wezen_ll.spef``
     - parasitics of the routed block
     - copy of the signed-off SPEF

``make views-check`` compares the views with the block, and ``make views-check-bad`` shows that the
same comparison refuses damaged views. Both are described under `Checks of the views`_. ``make
lef-compare`` checks that the abstract is still release 3.0's (section `Layout and abstract`_).

Changes in release 3.2
----------------------

Release 3.2 is a new layout of release 3.1's RTL with three corrections at the crossbar transmit
port and in the receive credit accounting. As for release 3.1, one layout serves both grades, the
abstract is release 3.0's (frozen in both sign-off configurations, LEF equal by ``make
lef-compare``), and every other view is new: the chip replaces the timing models, the hand-off
constraints of both grades, the SPEF, the netlist and the GDS, and balances the crossbar's clock
again against the insertion delays of the new models. The views are those of release 3.2's
signed-off layout (run r43). Those of its first layout (c97944e), whose floorplan missed its
utilization window, are replaced.

Three changes of behaviour can be seen at the ports. Each brings the block to a rule of the
interface or the specification that release 3.1 broke; no rule changes.

.. list-table:: Behaviour of release 3.1 and release 3.2
   :header-rows: 1
   :widths: 28 36 36

   * - case
     - release 3.1
     - release 3.2
   * - a request seen while ``xbar_tx_abort`` is high (interface, section Reset of one domain)
     - a request of the last two abort-high cycles is granted in the second or first cycle after
       abort falls
     - ignored; a request of the first cycle after abort falls is granted three cycles later
   * - a word of no grant accepted in the cycle before a grant or in the grant cycle (interface,
       section Packets)
     - taken as the first word of the granted packet; with eop it ends the grant, and the granted
       packet that follows is discarded
     - discarded; the granted packet is sent as its frame
   * - an admitted frame whose length differs from its LRH PktLen plus 1 (specification, section
       Flow control, Receive side)
     - ABR adds its credits, so the block's flow-control packets offer them until the far end's
       next flow-control packet resynchronizes ABR
     - ABR adds nothing; the frame is still counted in ``VCRC_ERRORS``

A crossbar that requests only once ``xbar_tx_abort`` has fallen and offers no word outside a grant,
as the interface asks, sees no difference.

Changes in release 3.1
----------------------

Release 3.1 is a new layout of release 3.0's RTL with two corrections. One layout again serves
both grades, at 800 ps on ``core_clk`` for the fast grade and 941 ps for the base grade. A chip
that has integrated release 3.0 takes release 3.1 with nothing changed at its boundary. The
sign-off configurations of both grades freeze ports, pins, pin order and outline against release
3.0's abstract, and the hand-off LEF must equal release 3.0's line for line apart from comment
lines (``make lef-compare``), so the supply pins and obstructions stay as well. The chip's
floorplan, pin connections and power grid remain those built for release 3.0.

Every other view is new, because the layout is. The chip must replace the timing models, the
hand-off constraints of both grades and the SPEF, and take the new netlist and GDS. The clock
trees are new, so the crossbar's clock is balanced again against the insertion delays that the new
models give. In the functional mode the chip must hold ``test_clk`` at a constant level (section
`Clocks and resets`_).

Two changes of behaviour can be seen by a chip-level test. The cycle rules of the interface hold
unchanged.

A data frame whose length differs from its LRH PktLen plus 1 is counted once, in ``VCRC_ERRORS``
at its end, also when it was refused at its start for lack of credits (specification, section
Receive buffer). Because admission takes the frame's own length, a frame whose LRH understates its
length can be refused where the LRH alone would fit. Release 3.0 counted that refusal as a drop as
well, so the one frame moved two counters:

.. list-table:: Counters moved by one refused frame with a length mismatch
   :header-rows: 1

   * - counter
     - release 3.0
     - release 3.1
   * - ``VCRC_ERRORS`` (``0x100``)
     - 1
     - 1
   * - ``OVERFLOW_DROPS`` (``0x104``), or ``VL15_DROPS`` (``0x103``) for VL15
     - 1
     - 0

A VL that is freed by a flow-control packet while it asks alone, with a valid arbitration table
whose current entry names another VL, is granted through the table walk about three core cycles
earlier than in release 3.0. The walk now chooses its row in the cycle the eligibility changes
(specification, section Table walk), where release 3.0 took three register stages for that choice.
The flow-control packet still reaches the arbiter's eligibility register 5 core cycles after the
stripe that ends it leaves the deskew FIFOs, or 6 behind another packet, within the specification's
8 (section Flow-control latency). Where the walk must read the VL's row, the grant register is
loaded 4 core cycles after the eligibility register holds the VL and ``xbar_tx_grant`` is asserted
in the cycle after, where release 3.0 loaded it 7 cycles after (specification, section Table walk).
The grant, the weight count and the eligibility update remain a loop of one core cycle.

Changes in release 3.0
----------------------

Release 3.0 closes the block at the fast grade's 800 ps on ``core_clk`` (1.25 GHz), and the same
layout serves the base grade at 941 ps, so one die is sold in both bins. Every view is new, but
the abstract is unchanged for the chip: the sign-off command's frozen check confirms ports, pins,
pin order and outline against release 2.0's DEF, and the LEF of run r27 equals that of run r20
line for line. The chip needs no change of its floorplan or power grid beyond what section Power
asks at the fast grade.

The grades differ only in the period of ``core_clk`` and in the bounds that follow it. The
hand-off constraints come for each grade (``wezen_ll_MODE_CORNER.sdc`` for the fast grade,
``wezen_ll_MODE_base_CORNER.sdc`` for the base grade). In both, every crossing and every reset
input is bounded by the period of ``core_clk`` (800 or 941 ps). The port delays are the same in
both grades. The timing models serve both grades, because their arcs do not depend on the period.

The RTL changes of release 3.0 lie behind the crossbar ports. A transmit word now enters the
block's buffer a cycle after it is accepted, and ``xbar_tx_ready`` falls once three words are held
and none leaves (Wezen-LL interface, section Port timing). The cycle rules of the interface hold
unchanged.

.. list-table:: Timing models of release 3.0 (run r27) against release 2.0 (run r20), ps
   :header-rows: 1

   * - model
     - clock
     - clock tree, early, 2.0
     - clock tree, early, 3.0
     - clock tree, late, 2.0
     - clock tree, late, 3.0
     - minimum period, 2.0
     - minimum period, 3.0
   * - ``func`` at SS
     - ``core_clk``
     - 227.0
     - 234.7
     - 278.3
     - 285.4
     - 880.4
     - 739.4
   * - ``func`` at SS
     - ``tx_clk``
     - 200.0
     - 200.6
     - 215.8
     - 214.7
     - 983.2
     - 919.8
   * - ``func`` at SS
     - ``rx_clk0`` to ``rx_clk3``
     - 166.8 to 197.5
     - 173.8 to 193.8
     - 190.7 to 221.5
     - 201.5 to 216.7
     - 832.2 to 944.6
     - 831.1 to 949.2
   * - ``func`` at TT
     - ``core_clk``
     - 174.2
     - 181.5
     - 212.0
     - 217.2
     - 616.8
     - 596.3
   * - ``func`` at FF
     - ``core_clk``
     - 141.7
     - 150.9
     - 175.1
     - 179.3
     - 522.8
     - 522.4
   * - ``shift`` at SS
     - ``test_clk``
     - 226.2
     - 233.0
     - 282.2
     - 284.6
     - 1,036.2
     - 1,032.2

The minimum period of ``core_clk`` at SS is 739.4 ps, within the fast grade's 800 ps, and every
other clock's stays under its period. The figures are the models' first table entries, at the
smallest input slew, read by ``scripts/model_figures.py``. The netlist and GDS hold the spare
cells as in release 2.0 (section Spare cells).

Changes in release 2.0
----------------------

Release 2.0 is a new layout of release 1.1's function, so every view is new. The abstract is
unchanged for the chip: the sign-off command's frozen check confirms ports, pins, pin order and
outline against release 1.1's DEF, and the LEF of run r20 equals that of run r11 line for line but
for two obstruction rectangles over the whole die on the RVT implant layers (``RVTN`` and
``RVTP``), which the RVT cells bring. Size, pins, pin shapes and the supply pins on M7 are the
same, and the chip needs no change of its floorplan or power grid.

The clock trees are new (specification, section Clock trees and scan), so the clock tree arcs of
the models move, and the Vt swap spends setup slack down to its margin, so the blocks' own minimum
periods rise. The crossbar's clock plan must take the new insertion delays.

.. list-table:: Timing models of release 2.0 (run r20) against release 1.1 (run r11), ps
   :header-rows: 1

   * - model
     - clock
     - clock tree, early, 1.1
     - clock tree, early, 2.0
     - clock tree, late, 1.1
     - clock tree, late, 2.0
     - minimum period, 1.1
     - minimum period, 2.0
   * - ``func`` at SS
     - ``core_clk``
     - 250.9
     - 227.0
     - 307.0
     - 278.3
     - 864.8
     - 880.4
   * - ``func`` at SS
     - ``tx_clk``
     - 189.5
     - 200.0
     - 205.6
     - 215.8
     - 785.2
     - 983.2
   * - ``func`` at SS
     - ``rx_clk0`` to ``rx_clk3``
     - 177.2 to 200.7
     - 166.8 to 197.5
     - 199.0 to 224.6
     - 190.7 to 221.5
     - 657.8 to 705.1
     - 832.2 to 944.6
   * - ``func`` at TT
     - ``core_clk``
     - 189.7
     - 174.2
     - 231.1
     - 212.0
     - 613.0
     - 616.8
   * - ``func`` at FF
     - ``core_clk``
     - 154.9
     - 141.7
     - 188.8
     - 175.1
     - 533.7
     - 522.8
   * - ``shift`` at SS
     - ``test_clk``
     - 265.8
     - 226.2
     - 327.6
     - 282.3
     - 869.8
     - 1,036.2
   * - ``shift`` at TT
     - ``test_clk``
     - 198.7
     - 173.4
     - 241.7
     - 211.7
     - 626.1
     - 746.3
   * - ``shift`` at FF
     - ``test_clk``
     - 160.7
     - 141.3
     - 194.8
     - 174.2
     - 535.2
     - 602.4

The clock tree figures are the models' first table entries, at the smallest input slew. Every
minimum period stays under its clock's period (941 ps for ``core_clk``, 1,241 ps for the lane and
transmit clocks, 5 ns for ``test_clk``). Most cells are RVT after the swap, so the models and the
netlist need the kit's RVT libraries beside the LVT and SLVT ones, and the GDS merges the RVT
cells. The netlist and GDS also hold the spare cells (section Spare cells). Standard-cell power
and leakage fall as the section on power gives.

Changes in release 1.1
----------------------

Release 1.1 changes the walker's prefetch register by an ECO in the metal layers of the 1.0
layout (Functional ECO page). Nothing changes at the ports: the pins, their order and shapes, the
outline, the clock trees and the placement of every cell are those of 1.0, which the sign-off
command's frozen check confirms, and the abstract is the same file. The timing models change only
where the patched paths show, as below (run r11 against the views of run r10). The stand-alone
constraints are the same, except that at FF the register nearest the mean arrival of ``core_clk``,
from which the port delays are counted, is another one, 0.9 ps later. The GDS, netlist and SPEF
differ in the moved inputs and the rerouted nets.

.. list-table:: Timing models of release 1.1 against release 1.0
   :header-rows: 1

   * - model
     - change
   * - ``func`` at SS
     - minimum period of ``core_clk`` 787.5 ps in 1.0, 864.8 ps in 1.1, because the prefetch
       registers now wait for the table write's row compare; every port arc within 0.01 ps
   * - ``func`` at TT
     - minimum period of ``core_clk`` 611.7 ps in 1.0, 613.0 ps in 1.1; port arcs within 0.01 ps
   * - ``func`` at FF
     - every arc within 0.01 ps
   * - ``shift`` at SS
     - minimum period of ``test_clk`` 800.8 ps in 1.0, 869.8 ps in 1.1, for the same registers;
       port arcs within 0.01 ps
   * - ``shift`` at TT and FF
     - every arc within 0.03 ps

The minimum period is the block's own longest register path, which the top does not time. It stays
under the 941 ps of ``core_clk``.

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

Releases 3.1 and 3.2 keep release 3.0's abstract. Release 3.0's LEF is kept as ``signoff/wezen_ll_3_0.lef``,
written by ``flow/handoff_lef.tcl`` from release 3.0's final database, and ``make lef-compare``
compares the hand-off LEF with it. Any difference outside comment lines fails the check, which
prints the first differing lines and their count, and so does a missing file. Comment lines are
left out because the first line of a written LEF names the layout tool and its version. ``make
lef-compare-bad`` shows the same comparison refusing the hand-off LEF with the pin of ``core_clk``
moved up by one M4 track (48 nm), and a missing LEF.

Timing models
-------------

Each model is written in a session that loads one corner's Liberty (the kit's LVT, RVT and SLVT
cells at SS, TT or FF, and the macros' typical views at every corner), the database and its SPEF. The mode's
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
sign-off command's SDC procedure ``at_mean_arrival``. The hand-off constraints need neither that
procedure nor any file beyond the folder. Each is read from the mode's constraints on the routed block at one corner, which is why there
is one file for each mode and corner. Every port delay is written as a number against the register
that the procedure picks, and a comment names that register and its arrival:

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
reconvergence credit between its launching register and the procedure's register, which a number
can't carry, so its slack reads lower, by up to the clock's spread of latency at its registers.
Every other constraint is kept as the committed file gives it, each exception with its reason
above it. Clocks take the names of the ports they enter by, and a ``set_units`` line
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

The block is 293.7 x 73.4 um. It is placed unrotated (R0), with its south edge toward the PCS
macro and its north edge toward the crossbar, so that the lanes' pins face the PCS in its lane
order and the clock, reset and test pins face the chip's clock and test distribution on the west.
A mirrored copy (MY) would reverse the lane order and is not foreseen. Every signal pin is on M4
(west) or M5 (north and south), 24 nm wide.

.. list-table:: Pin map by edge
   :header-rows: 1
   :widths: 12 48 40

   * - edge
     - pins
     - x or y from the block's origin (um)
   * - south
     - ``rx_data0``, ``rx_valid0``, ``tx_data0``, ``tx_valid0``
     - x 22.2 to 53.4
   * - south
     - lane 1, in the same order
     - x 94.9 to 126.1
   * - south
     - lane 2, in the same order
     - x 167.6 to 198.8
   * - south
     - lane 3, in the same order
     - x 240.3 to 271.5
   * - north
     - ``xbar_rx_data``, then the receive stream's controls and ``xbar_tx_abort``
     - x 113.7 to 180.9
   * - north
     - ``xbar_tx_data``, then the transmit stream's controls, requests, credits and ``xbar_link_up``
     - x 181.4 to 288.4
   * - west
     - lane clocks and resets (``rx_clk0`` to ``rx_clk3``, ``rx_rst_n0`` to ``rx_rst_n3``)
     - y 2.3 to 18.1
   * - west
     - ``tx_clk``, ``tx_rst_n``, ``core_clk``, ``core_rst_n``, ``test_clk``, ``test_mode``,
       ``scan_en``
     - y 20.3 to 33.9
   * - west
     - ``scan_in[0]`` to ``scan_in[7]``, then ``scan_out[0]`` to ``scan_out[7]``
     - y 36.1 to 69.9

Clocks and resets
=================

The block takes six functional clocks (``core_clk``, ``tx_clk``, ``rx_clk0`` to ``rx_clk3``) and
``test_clk``. All are asynchronous to each other, and the block contains every synchronizer it
needs. Each clock's tree starts at its west pin. The chip balances the crossbar's clock against
the block's ``core_clk`` insertion delay, which the timing models give per corner:

.. list-table:: Clock latency in the timing models, earliest to latest (ps, release 3.2, run r43, rising edge at the tables' smallest input transition)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 229 to 281
     - 177 to 215
     - 147 to 179
   * - ``tx_clk``
     - 187 to 204
     - 144 to 157
     - 116 to 131
   * - ``rx_clk0``
     - 169 to 195
     - 126 to 144
     - 102 to 116
   * - ``rx_clk1``
     - 195 to 219
     - 146 to 163
     - 118 to 132
   * - ``rx_clk2``
     - 172 to 196
     - 129 to 147
     - 105 to 121
   * - ``rx_clk3``
     - 189 to 214
     - 141 to 158
     - 114 to 129
   * - ``test_clk`` (shift mode)
     - 228 to 287
     - 176 to 215
     - 147 to 178

In the functional mode (``test_mode`` low) the chip must hold ``test_clk`` at a constant level,
from release 3.1 on. The clock muxes then pass only the functional clocks, and the shift-mode tree
and its delay lines draw no dynamic power. Every functional simulation of releases 3.1 and 3.2 holds
``test_clk`` low, and its power figures assume it. Those of release 3.0 in section Power were
taken with ``test_clk`` running at 5 ns. ``test_clk`` runs only in the shift mode.

The models give the latency to the registers at the ports. Over all registers the trees stay
within 48.4 ps of skew and 310.4 ps of insertion delay, both for ``test_clk`` in shift mode at SS
(41.5 and 303.4 ps for ``core_clk`` in the functional mode), against the specification's 80 and
315 ps (``make own-checks``, run r43). Each model is written in a session of its own with one
corner's libraries loaded, so the fast corner's model carries the fast corner's delays.

Each reset pin is asynchronous and active low, and may be asserted at any time. A reset of one
domain takes the link down and the link retrains once every domain has left reset, as the
specification describes. No port accepts a transfer while the logic behind it is in reset. While
``core_rst_n`` is low, and for 2 cycles after the synchronized release, ``xbar_tx_abort`` is
high. The crossbar must then drop every grant of this port and any partly sent packet, send no
word, and request again once ``xbar_tx_abort`` has fallen, starting each packet from its first
word. Requests seen while it is high are ignored.

Test
====

In shift mode (``test_mode`` and ``scan_en`` high) ``test_clk`` drives all six clock trees through
their clock muxes, and every one of the 13,983 flops is on one of eight chains from
``scan_in[i]`` to ``scan_out[i]``. Flops with a reset take the chain through a scan multiplexer in
front of D, and ``test_mode`` holds every synchronized reset released, so the tester must hold the
six reset pins high. Each chain starts in the transmit or a lane domain and ends in the core
domain, and changes domain only through a lockup latch (12 in all). The chains pass through the
flops' inverting outputs, so a chain's output is its input delayed by its latency and inverted
where its number of flops is odd.

.. list-table:: Scan chains (release 3.2, run r43)
   :header-rows: 1

   * - chain
     - flops
     - latency in ``test_clk`` cycles
     - first domain
     - inverts
   * - 0
     - 1,747
     - 1,746
     - ``tx_clk``
     - yes
   * - 1
     - 1,748
     - 1,748
     - ``rx_clk0``
     - no
   * - 2
     - 1,748
     - 1,748
     - ``rx_clk0``
     - no
   * - 3
     - 1,748
     - 1,748
     - ``rx_clk1``
     - no
   * - 4
     - 1,747
     - 1,747
     - ``rx_clk1``
     - yes
   * - 5
     - 1,749
     - 1,749
     - ``rx_clk2``
     - yes
   * - 6
     - 1,747
     - 1,747
     - ``rx_clk2``
     - yes
   * - 7
     - 1,749
     - 1,749
     - ``rx_clk3``
     - yes

Every chain ends in ``core_clk``, and no chain ends on a synchronizer's first stage. Chains 0
and 4 to 7 hold an odd number of flops and invert.

``scan_in`` and ``scan_out`` are timed against ``test_clk`` with 1 ns on each side in shift mode.
In the functional mode the scan inputs are held low and ``scan_out`` is timed against
``core_clk``.

Power
=====

The block's supply pins are its M7 straps, 0.544 um wide, one pair every 5.4 um across the whole
width. The top's M8 straps must cross them at most 10.8 um apart per net, VSS half a pitch above
VDD, because the block was checked for static IR drop with feed points where such straps cross.
M8 and M9 over the block are free for the top's power.

The specification splits the 3% drop limit per rail into 1.5% for the block and 1.5% for the
chip's M8, M9 and bumps, since their drops add.

Release 3.2 reads 1.40% on its worst rail at the fast grade's workload power of 106.7 mW and
1.22% at the base grade's 94.7 mW (run r43), as releases 3.0 and 3.1 did, so the bump pitch below
holds for it too. Its standard cells draw 27.30 mW on the workload at TT at the base grade and
30.33 mW at the fast grade, with ``test_clk`` held low, and leak 44.0 uW at TT and 380.3 uW at SS
with the macros apart (run r43). Release 3.1's figures were 26.92 and 29.95 mW, 37.4 and 337.5 uW
(run r36).

Release 3.0 reads 1.40% on its worst rail at the fast grade's workload power of 106.8 mW and
1.22% at the base grade's 94.7 mW (run r27). Both figures take the macro powers that the
specification states for 1.0625 GHz. Scaled by the clock ratio (941/800) they would add about
2.7 mW at the fast grade, and the drop would come to about 1.44%, an estimate that scales the
drop with the block's power. At the fast grade's current the chip's M8, M9 and bumps over the block
drop about 1.72% with the grid that release 2.0 asked for, so the two shares would add to about
3.1%. The chip must therefore place its bumps at most 52 um apart per rail over the block, which
brings its share back to 1.5% (specification, section IR-drop budget), or hold the block's
neighbourhood to the drop that remains. The M8 and M9 straps stay as below. Its standard cells
draw 27.26 mW on the workload at TT at the base grade and 30.33 mW at the fast grade, and leak
31.3 uW at TT and 307.9 uW at SS with the macros apart (run r27).

The figures of release 2.0 follow. The block reads 1.22% on its worst rail at the
sign-off command's workload power of 93.9 mW (run r20), of which about 68 mW are macro charges.
Its standard cells draw 26.5 mW on the workload at TT and leak 25.5 uW at TT and 258.1 uW at SS
with the macros apart (run r20, against 28.9 mW, 79.1 uW and 775.4 uW in release 1.1), because most
cells are RVT after the Vt swap; the macros leak 1.29 mW at every corner on their typical-only
views. The chip's share holds with M8 straps at least 1.6 um wide
every 10.8 um per net, M9 straps at least 4 um wide every 20 um per net and bumps at most 60 um
apart per rail over the block, as the specification's IR-drop budget derives.

Spare cells
===========

The layouts of releases 2.0 to 3.2 carry 378 spare cells for ECOs in the metal layers, in 42
clusters of nine (Functional ECO page, section Spare cells). On release 3.0's database a scratch
change took its one new gate from a spare in the arbiter's cluster, added no cell and met timing
at 800 ps (run r26). Their inputs are on tie cells and
their outputs are open, and none is a flop, so they take no part in the function, the scan chains
or the timing models. The hand-off netlist holds them as instances with open outputs, so a check
of the chip's netlist must accept gates without loads. ``make spare-list`` writes the list below
for any database, with the place and use of every cluster.

.. list-table:: Spare cells by kind and region
   :header-rows: 1

   * - kind
     - grid
     - arbiter
     - decoder
     - txcredit
     - rxcredit
     - total
   * - INVx1
     - 60
     - 6
     - 6
     - 6
     - 6
     - 84
   * - BUFx2, BUFx4, NAND2x1, NOR2x1, AO22x1, each
     - 30
     - 3
     - 3
     - 3
     - 3
     - 42
   * - TIELOx1, TIEHIx1, each
     - 30
     - 3
     - 3
     - 3
     - 3
     - 42
   * - all cells
     - 270
     - 27
     - 27
     - 27
     - 27
     - 378

.. list-table:: Cluster places in release 2.0 (run r20), lower left corner from the block's origin (um)
   :header-rows: 1

   * - region
     - unit
     - places
   * - grid
     - the whole core
     - x 17, 46, 75, 104, 132 to 133, 161 to 163, 191 to 192, 220 to 221, 249 to 250 and 278 to
       279, each at y 12 to 13, 36 to 37 and 60 to 61 (57 at x 279)
   * - arbiter
     - ``u_tx_core.u_vl_arbiter``
     - (257.1, 43.7), (271.4, 42.7), (281.0, 41.6)
   * - decoder
     - ``u_tx_core.u_config_decoder``
     - (184.4, 28.1), (255.6, 28.1), (280.3, 24.0)
   * - txcredit
     - ``u_tx_core.u_tx_credit``
     - (249.1, 60.2), (255.6, 60.2), (262.1, 62.6)
   * - rxcredit
     - ``u_rx_core.u_rx_credit``
     - (90.2, 32.9), (108.1, 9.7), (122.3, 8.1)

Estimates
=========

The buffer and table macros have typical-only timing views and abstract layouts. Paths through
them carry a 10% derate at every corner and are estimates, and so are the block's power and IR
drop, which take the macros' Liberty power plus the specification's macro powers, and the timing
models' arcs to and from the macros. The GDS holds no layout inside the macros.

Configuration after reset
=========================

After reset VL0 holds 122 credits and VL15 holds 6, and the arbitration tables are not valid, so
the data VLs are served by round robin. To change partitions, software sets the link-disable bit,
waits for ``xbar_link_up`` low and ``xbar_rx_idle`` high, writes the partitions and clears the bit.
With eight VLs of 15 credits, ``FC_THRESHOLD`` must be written to 6 or less, as the specification's
section on the credit round trip explains.
