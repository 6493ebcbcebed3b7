========================
Clock insertion and skew
========================

Every clock tree of ``wezen_ll`` starts at its pin and test clock mux on the west edge
(specification, section Clock trees and scan). Release 1.1 was held to 350 ps of insertion
delay. Release 2.0 must stay at or below 315 ps in every domain, mode and corner, with 80 ps of
skew, and the macros' clock pins must stay within that skew of the flops of their tree.
``scripts/clock_report.tcl`` measures both modes at SS, TT and FF, each mode and corner in a
session of its own with the given parasitics::

    make -f scripts/checks.mk clock-report ODB=<database> SPEF=<parasitics>

Figures
=======

The sinks of a domain are the clock pins of its registers and latches, clock gates left out, and
the clock pins of the macros that its clock reaches. A sink's arrival is the late arrival of the
clock's rising source edge, whichever way the pin switches, counted from the clock port.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - figure
     - definition
     - limit (ps)
   * - skew
     - latest less earliest arrival over all sinks of the domain
     - 80
   * - insertion
     - latest arrival
     - ``INSERTION_MAX_PS``, default 315
   * - macro skew
     - the larger of the latest macro pin less the earliest flop, and the latest flop less the
       earliest macro pin
     - 80

Each figure is printed as met or missed, and the check fails on any miss and on any session that
gives fewer figures or paths than its domains need.

Stages of the latest sink
=========================

For each domain, mode and corner, the path to the latest sink is walked back to the clock port,
and each cell on it is given with its delay, the wire delay into it and its output's arrival. The
cells fall into these stages.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - stage
     - cells
   * - port and mux
     - the clock port, the buffers between it and the test clock mux, and the mux. The input
       driver of the constraints lies in the wire into the first cell.
   * - delay line
     - ``test_clock_delay_*``, ahead of the transmit and lane muxes' test inputs, in shift mode
   * - trunk
     - the single buffers from the mux to the first net with more than one load
   * - levels
     - the buffers, clock gates and inverters after the trunk, numbered from 1
   * - leaf
     - the cell that drives the sink's net, and the wire to the sink

The check fails when the stages do not add up to the sink's arrival.

Release 1.1
===========

Run r12 measured the database of release 1.1 (``build/eco/results/final.odb`` of run r11,
with its extracted parasitics). Every domain meets the skew limit. Two figures miss 315 ps, both at
SS: ``core_clk`` in func mode, whose latest sink is the read clock of a receive buffer macro, and
``test_clk`` in shift mode, whose latest sink is a deskew FIFO flop of lane 1.

.. list-table:: Insertion and skew at SS (ps)
   :header-rows: 1

   * - mode
     - domain
     - insertion
     - skew
   * - func
     - ``core_clk``
     - 331.2
     - 43.0
   * - func
     - ``tx_clk``
     - 224.7
     - 8.1
   * - func
     - ``rx_clk0`` to ``rx_clk3``
     - 217.8 to 244.9
     - 7.1 to 8.8
   * - shift
     - ``test_clk``
     - 348.8
     - 46.0

At TT and FF every insertion delay is within 257 ps.

.. list-table:: Stages of the latest sink's path at SS (ps, cells in parentheses)
   :header-rows: 1

   * - mode, domain
     - port and mux
     - delay line
     - trunk
     - levels
     - leaf
   * - func, ``core_clk``
     - 54.4 (2)
     - 0
     - 94.1 (3)
     - 118.9 (3)
     - 63.7 (1)
   * - func, ``tx_clk``
     - 57.4 (2)
     - 0
     - 87.7 (2)
     - 37.2 (1)
     - 42.5 (1)
   * - func, ``rx_clk0``
     - 69.8 (2)
     - 0
     - 41.1 (1)
     - 95.5 (3)
     - 25.0 (1)
   * - shift, ``test_clk``
     - 68.4 (2)
     - 122.5 (6)
     - 32.3 (1)
     - 100.3 (3)
     - 25.3 (1)

In func mode the core clock passes ``clkbuf_0_core_clk`` (20.8 ps) and the mux (29.2 ps), then a
trunk of a ``BUFx16f`` and two ``BUFx12f`` (25.6, 24.9 and 28.7 ps, with 14.9 ps of wire) and
three tree levels of ``BUFx12f`` at 33 to 35 ps each. Its latest sink hangs on the macro buffer
``clkbuf_macro_0``, a ``BUFx16f`` that drives both clock pins of one receive buffer macro in
46.7 ps and 17.0 ps of wire. The latest flop arrives at 319.3 ps.

In shift mode ``test_clk`` reaches all six muxes from the input buffer ``input4543``, a ``BUFx2``
that takes 33.2 ps for six loads. The lane 1 tree then passes six ``BUFx2`` of its delay line
(122.5 ps), its mux (33.9 ps), one trunk buffer, a tree buffer, the clock gate of its FIFO entry
and that gate's own root buffer, and a leaf.

.. list-table:: Macro clock pins against the flops of their tree (ps)
   :header-rows: 1

   * - mode, corner
     - macro pins, earliest to latest
     - flops, earliest to latest
     - macro skew
   * - func, SS
     - 302.1 to 331.2
     - 288.2 to 319.3
     - 43.0
   * - func, FF
     - 185.1 to 202.8
     - 174.0 to 191.9
     - 28.8
   * - shift, SS
     - 316.7 to 345.8
     - 302.8 to 348.8
     - 43.0

In func mode the macros' 18 clock pins arrive 11 to 14 ps after the core flops at both ends of
the range, so the latest sink of ``core_clk`` is a macro at every corner. In shift mode at SS the
lane 1 tree ends 3 ps after the latest macro.

Release 2.0
===========

Run r20 gives the figures of the redesigned tree (specification, section Clock trees and scan) on
the final database. Every domain meets 315 ps in both modes at every corner, and skew stays within
46 ps. The macros' pins are no longer the latest core sinks.

.. list-table:: Insertion delay by stage of the latest sink at SS, release 2.0 (run r20), ps
   :header-rows: 1

   * - mode and domain
     - insertion
     - port and mux
     - delay line
     - trunk
     - levels
     - leaf
   * - func ``core_clk``
     - 301.0
     - 54.0
     - 0
     - 85.2 (two buffers)
     - 120.8 (three buffers)
     - 41.1
   * - func ``tx_clk``
     - 235.4
     - 54.3
     - 0
     - 76.3
     - 55.9
     - 48.9
   * - func ``rx_clk0`` to ``rx_clk3``
     - 209.0 to 241.5
     - 53.9 to 54.8
     - 0
     - 27.9 to 64.8
     - 94.3 to 100.7
     - 25.2 to 29.8
   * - shift ``test_clk``
     - 305.2
     - 52.4
     - 98.0 (five buffers)
     - 27.8
     - 100.7
     - 26.2

At TT the worst is 228.5 ps and at FF 188.3 ps (``core_clk``). The worst skew is 45.7 ps in shift
mode at SS and 41.6 ps for ``core_clk`` in func mode at SS, macros included.

Release 3.0
===========

Run r27 keeps the tree of release 2.0, built on the netlist synthesized at 800 ps. Every domain
meets 315 ps in both modes at every corner, and skew stays within 39.1 ps. The latest core sink is
now a flop of the crossbar input's port stage, ``u_tx_core.u_xbar_input.port_data[11]``, at
308.5 ps in func mode at SS: port and mux 53.9 ps, two trunk buffers 79.9 ps, three level
buffers 136.2 ps and the leaf 38.5 ps. The same flop is latest in shift mode (307.7 ps), because
``test_clk`` reaches the core tree without a delay line. At TT the worst is 234.0 ps
and at FF 192.8 ps (``core_clk``). The lane and transmit domains end between 220.5
and 237.3 ps at SS. The 6.5 ps left under 315 ps at SS is the smallest margin of the release's own
targets.

Bad input
=========

``make -f scripts/checks.mk clock-report-bad ODB=<database>`` puts eight ``BUFx2`` in series ahead
of one core clock register and eight ahead of one macro clock pin. The target fails unless the
check reports the skew, the insertion delay and the macro skew of ``core_clk`` at SS as missed.
