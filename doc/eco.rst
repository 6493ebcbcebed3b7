==============
Functional ECO
==============

Release 1.1 is the layout of release 1.0 with one functional change made in its metal layers. The
RTL, bench and scripts of 1.0 stay in the repository as they were, so that ``make`` still rebuilds
the 1.0 database, and the change stands as a patch in ``eco/``. ``make eco-layout`` applies the
patch to a copy of the sources, synthesizes the copy, finds the difference against the 1.0 netlist
and makes it on the 1.0 database. ``signoff/wezen_ll_eco.toml`` judges the result with the same
locked limits as the base configuration, a ``[frozen]`` table against the 1.0 layout and goals of
its own.

The change
==========

In the arbiter's table walker, the prefetch register's data field ``next_data`` loaded on every row
fetch, while its row number, entry flags and valid bit loaded only on a fetch that no table write
to the same row cancelled (``load``). After a cancelled fetch the prefetch register held one row's
VLs and weights under another row's number, and a walk step taken from it could grant a VL that
the table does not name at that place. In 1.1 ``next_data`` loads on ``load`` too, so every field of
the prefetch register has the same load condition. The patch also carries the bench and reference
model changes that go with it (verification page, sections Testbench runs, Grant checker and Probe
runs).

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - target or file
     - result
   * - patched copy
     - ``build/eco/src``
     - ``rtl``, ``tb``, ``model``, ``tests`` and ``design.json`` with every patch of ``eco/``
       applied, and the copy's ``design.json`` pointing into the copy (``flow/eco_source.py``)
   * - synthesis
     - ``make eco-synth``
     - the copy's RTL with the release's synthesis script, settings and seed, in
       ``build/eco/flow``
   * - difference
     - ``make eco-diff``, ``flow/eco_diff.py``
     - the registers, macro inputs and outputs whose next value differs, and the inputs to move
       or cells to add, as ``build/eco/reports/patch.tcl``
   * - layout
     - ``flow/eco_patch.tcl``
     - the change on the 1.0 database, the touched nets rerouted, parasitics extracted
   * - hold
     - ``flow/eco_hold.tcl``
     - the hold repair of 1.0, run again on the patched database
   * - checks
     - ``make eco-layout``
     - both modes at SS, TT and FF from the ECO's own parasitics, and equivalence with the copy's
       RTL, each failing the stage on a miss
   * - views
     - ``build/eco/results/final.*``
     - database, DEF, GDS, SPEF and netlist of release 1.1

The difference
==============

Synthesis draws the whole netlist anew after any change of the text, so the two netlists cannot be
compared by gate names. They are compared by value instead. Both are simulated on the same random
values of every register, macro output and input port, with ``scan_en`` and ``test_mode`` at 0.
Each block of patterns gives each input its own odds of a one, from 1/16 to 15/16. A change that
shows only under a rare condition, here a table write to the row in its fetch cycle, is seen in a
few patterns only, so a second set repeats those patterns, each with one input in eight flipped,
and both sets are taken together. A register whose next value differs in any pattern is changed.

For each changed register the script takes the driving gate from the new netlist and looks for
each of its input nets a net of the 1.0 netlist with the same values. Where the 1.0 register's
own driving gate drives nothing else, that gate is kept and its inputs are moved to the new gate's
nets, in the order that keeps the new function and moves the fewest pins. Every input then carries
one of the new gate's nets, so a net that differs from the needed one only under the rare
condition can never stay on the gate. Otherwise the new gate and what it needs are added as cells.

The simulation only proposes the change. The stage proves the result equal to the copy's RTL, and
the sign-off command proves it equal to the new synthesis, register by register.

Metal only
==========

The walker patch changes the load condition of 44 registers (22 data bits in each of the high- and
low-priority walkers). In the 1.0 netlist each of them is fed by its own AO22 or AO32 gate, which
selects between the macro's read data and the register's own value by ``fetch``, and the nets of
``load`` and its inverse already exist, because the row number and flags use them. The patch is
therefore made in the metal layers: 89 gate inputs move, 88 of them select inputs from the
``fetch`` nets to the ``load`` nets. The inverter that drove one of the ``fetch`` nets is left
without loads, and it stays in place with its output unconnected as a spare cell, so that no cell
is added, removed, resized or moved and the fill stays as it is. The ``load`` nets go from 9 and 8
pins to 31 and 30. Their drivers were not resized: the registers' setup slack at SS falls from
+576 ps to +76 ps, which stays above the block's worst path (+58.4 ps from the crossbar inputs),
and no slew or capacitance limit is broken (run r11). Hold on the touched paths is repaired by the
hold ECO of 1.0, run again, which found no endpoint under its 5 ps margin. Setup on them is only
checked: a miss fails the stage, since any repair beyond moving inputs would change the base
layers.

A patch that needs new logic would add cells. The script then takes out the fill, places each new
cell at the mean position of the pins of its nets, legalizes with every other cell locked, removes
the gates left without loads and fills again. That path has not been run on this design.

Sign-off of the ECO
===================

``signoff/wezen_ll_eco.toml`` includes the locked limits and the same modes, constraints,
crossings and power sources as the base configuration (``signoff/wezen_ll_common.toml``). Its
design, bench and synthesis netlist are those of the patched copy. Its ``[frozen]`` table compares
the ECO's DEF with the DEF of the 1.0 hold ECO and keeps ports, pin shapes and order, outline,
clock tree, placement and base layers, with no exception. Its goals follow from the size of the
patch: no cell added, removed, resized or moved, and at most 20 nets rerouted. The patch changes
the pins of 10 nets (the nine that gain or lose inputs and the spare's output), and the router may
move about as many neighbours of them. A configured fault
takes the RTL change back out of the copy, and the bench must then fail.

The base configuration ``signoff/wezen_ll.toml`` still judges the 1.0 layout. ``make signoff``
runs both.
