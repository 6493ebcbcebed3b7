==============
Functional ECO
==============

A functional ECO changes a signed-off layout in its metal layers. The change stands as a patch in
``eco/``, and ``make eco-layout`` applies it to a copy of the sources, synthesizes the copy, finds
the difference against the signed-off netlist and makes it on the final database, taking new
gates from the spare cells. Release 1.1 was made this way on the layout of release 1.0, with a
sign-off configuration of its own that kept a ``[frozen]`` table against the 1.0 layout and goals
on the size of the patch. Release 2.0 folded that change into the sources. Release 3.1 was first
attempted as an ECO on the final layout of release 3.0, and is a new layout of the sources instead
(section Release 3.1). ``eco/`` holds no patch, so ``make eco-layout`` stops before it copies the
sources, and neither ``make test`` nor ``make signoff`` runs the stage. The next functional ECO is
made on release 3.1's layout and its spare gates.

Release 3.1
===========

Release 3.1 carries two corrections of release 3.0's RTL, both found by the cases at the full MTU
(run r30). It was first attempted as a functional ECO on release 3.0's final database, with
``eco/release_3_1.patch`` (commit c41bbfb, runs r31 to r33). The count of a refused frame was made
that way, but the table walk's row choice could not be (run r32). Release 3.1 is therefore a new
layout of its sources, which carry both changes (run r35), and the patch has left ``eco/``. The
attempt is recorded below.

The refused frame's count
-------------------------

A data frame whose length differs from its LRH PktLen plus 1 is dropped and counted in
``VCRC_ERRORS`` at its end. Admission at the frame start takes the frame's own length, which is
longer than the LRH's when the LRH understates it. Release 3.0 then refused such a frame for lack
of credits, counted it in ``OVERFLOW_DROPS`` (or ``VL15_DROPS``), and counted it again in
``VCRC_ERRORS`` at its end, so one frame moved two counters. The crc_errors run of the testbench
finds this with a frame of 1,056 dwords whose LRH gives 32, behind a held 4 KB packet (run r30).

The correction makes the receive buffer's write side take the LRH length check of the packet at
its first word (``rxp_length_good``, from the receive CRC stage, where it is already registered)
and count a refusal only when that check passes. The patch added the signal through the receive
hierarchy and one AND term in the drop counts' logic. On release 3.0's layout it took one spare
AO22 gate, used as a two-input OR of the inverted terms, and one moved gate input, with no cell
added and five nets rerouted. Its worst setup path at SS then ran through the spare with +13.8 ps
at the fast grade (run r31). The sources of release 3.1 carry the same change (specification,
section Receive buffer).

The table walk's row choice
---------------------------

The config run's case mtu1024 also failed on release 3.0, with a late grant through the table
walk. The walk must choose its row in the cycle in which the eligibility changes, which takes three
register stages out of the arbiter and its walkers. On release 3.0's layout the logic between
those stages, joined, is one path of 1,688 ps at SS (``make walk-segments`` on a build of release
3.0, run r32), about twice the period of either grade, before the inverters that the bypassed
flops' inverted outputs would need. Spare gates moved in the metal layers cannot restructure that
logic. The ECO stage's difference refuses a patch that removes registers (run r30), and with the
removed registers allowed it rebuilt 1,063 gates, 879 of them beyond the spares (run r32).

The new layout
--------------

The walk's correction needs new logic and a new placement, so release 3.1 takes both corrections in
its RTL and is laid out anew on release 3.0's floorplan, behind release 3.0's abstract. On that
layout the walk keeps the 60 ps of setup slack that the specification reserves for a later ECO,
without a change at its cause (run r35). The next functional ECO starts from release 3.1's final
database, with its own sign-off configuration in the form of section Sign-off of the ECO.

Release 1.1's change
====================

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
     - the registers, macro inputs and outputs whose next value differs, and the inputs to move,
       spare gates to use or cells to add, as ``build/eco/reports/patch.tcl``; the stage stops
       here when nothing differs
   * - layout
     - ``flow/eco_patch.tcl``
     - the change on the final database, spares taken off their ties, the touched nets rerouted,
       parasitics extracted
   * - hold
     - ``flow/eco_hold.tcl``
     - the hold repair of 1.0, run again on the patched database
   * - checks
     - ``make eco-layout``
     - both modes at SS, TT and FF from the ECO's own parasitics against the timing of the final
       database that the ECO starts from (the Vt stage's), and equivalence with the copy's RTL,
       each failing the stage on a miss
   * - views
     - ``build/eco/results/final.*``
     - database, DEF, GDS, SPEF and netlist of the patched release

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

Where that would need new gates, a single net of the placed cone is sought first whose new value
makes every changed endpoint right and leaves every other endpoint as it was. Each candidate net
is forced to 0 and to 1 through its fanout, which gives the patterns where its new value must be
1, must be 0 or is free. The new value is then taken as an existing net where one fits, or as the
cheapest tree of spare gates over the candidate and one or two nets that the new netlist's cone
shares with the placed one, or the register outputs and ports up to six gates below those, and
every load of the candidate moves to it. Nets with less logic behind them are tried first,
because a deep net can agree with a register on every pattern and still differ from it in a state
that no pattern reaches. A term added to a
register's enable is found this way as one gate at the enable net, where rebuilding the new
netlist's cone from its top would take one gate for each of its nets that the term reaches. Only
when no net fits is the cone rebuilt, gate by gate.

A patch that changes no function leaves the difference empty, for example one that only gives a
net a name of its own or buffers it. The stage then stops at the difference with the message
``there is nothing to make``, so that an ECO run on unpatched sources cannot pass.
``make eco-empty-bad`` runs the stage on such a patch (``tests/cases/eco_no_change.patch``) and
passes only if it stops there. It also runs the stage with no patch at all, which must stop before
the sources are copied. The same message follows a change that no pattern shows. A write
of one configuration register that also needs the link-disable bit was such a change: its decoded
write came up in 51 of the 131,072 patterns and never together with the other conditions. Such a
patch stops at the difference too, and is not made by the stage as it stands.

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

A patch that needs new logic takes its gates from the spare cells of the layout (next section),
so that it too stays in the metal layers. ``flow/eco_diff.py`` writes each new gate as the cheapest
tree of at most three spares with the same function, with an inverter where
polarity needs it and the constants taken from the spares' ties. A two-input AND, for example,
is an AO22 with one pair on the low tie, and an OR an AO22 with one input of each pair on the high
tie. ``flow/eco_patch.tcl`` places each tree from its output end down: a gate goes to the free
spare of its kind nearest the mean place of its input drivers and output loads, its inputs are
taken off the tie and put on their nets, and a constant input stays on its tie or moves to the
nearest tie of the other value. Each spare used is listed in ``patch.rpt`` with its distance, and stays kept from repairs. A
tie left without loads stays in place, since removing it would change the base layers, and the
sweep of gates left without loads passes over every spare and tie.

Only when no free spare of a kind is left, or no tree fits the gate's function, is a cell added,
and the patch log then names it (``FLW-0954`` or ``FLW-0955``). The script then takes out the
fill, places the new cell at the mean place of its input drivers and output loads, legalizes with
every other cell locked, removes the gates left without loads and fills again.

Spare cells
===========

The layout carries 42 clusters of spare gates, placed by ``flow/spare_cells.tcl`` after the scan
stitching in the post-global-placement hook, with their settings in ``flow/settings_place.mk``.
A cluster is one row of nine LVT cells: a TIELOx1 and a TIEHIx1, two INVx1, a BUFx2, a BUFx4, a
NAND2x1, a NOR2x1 and an AO22x1. There is no spare flop, because the scan check requires every
flop on a chain. The NAND2 inputs are on the cluster's high tie and every other spare input on its
low tie, so both ties have loads and an ECO finds either constant beside the spares. The outputs
are open. Each cell is named ``spare_<region><n>_<slot>_<kind>``, so that area figures can count
the spares apart from hold-fix and functional cells.

.. list-table::
   :header-rows: 1

   * - sites
     - clusters
     - placed at
   * - grid
     - 30
     - an even grid of 10 columns by 3 rows over the core
   * - ``arbiter``
     - 3
     - among the cells of the VL arbiter (``u_tx_core.u_vl_arbiter``)
   * - ``decoder``
     - 3
     - among the cells of the configuration decoder (``u_tx_core.u_config_decoder``)
   * - ``txcredit``
     - 3
     - among the cells of the transmit credit tracking (``u_tx_core.u_tx_credit``)
   * - ``rxcredit``
     - 3
     - among the cells of the receive credit accounting (``u_rx_core.u_rx_credit``)

A unit's three clusters stand at the median places of the thirds of its cells, taken from west to
east. Detailed placement legalizes the spares with every other cell. The spares, ties and tie nets
are kept from repairs (dont_touch), so the repairs after placement, clock tree and routing, the
hold ECO and the functional ECO's sweep leave every one of them, on its ties. The stock flow's buffer
removal runs before global placement and never sees them.

The set is sized from the die and the ECO history. Release 1.1 needed no new gate, the attempt of
release 3.1 on release 3.0's layout needed one, and so does the trial below. The ECO goals allow at
most 20 rerouted nets, and a new gate touches its output net, one or two input nets and a tie net,
so a metal-only ECO holds about six new gates at most.
The three clusters of each listed unit hold 6 INV, 3 NAND2, 3 NOR2 and 3 AO22, enough for such an
ECO inside the unit. The grid covers the rest of the core, 291.8 by 71.6 um, at a pitch of 29.2 by
23.9 um, so no place is farther than 26.5 um (Manhattan) from a cluster. A cluster takes 0.656
um2, and the 42 take 27.56 um2 in 378 cells (294 spare gates and 84 ties), 0.27% of the
standard-cell area after the hold ECO, against a budget of 1%.

The spares pass the flow's checks as they are. The equivalence proof of the placed netlist
against the RTL needed no change, because gates with tied inputs and no loads lie in no output's
cone, and the scan trace passes over them because they are neither flops nor on a chain.
``make spare-list`` writes the spares of a database by kind and region, with the place and use of
each cluster, to ``spare_list.rpt`` among the flow's reports, and fails when a cluster of the
settings lacks a cell, a spare is not kept from repairs or not placed, or a free spare has an
input off its tie. ``make spare-list-bad`` shows it failing on a database that lost a NAND2 spare
and had a NOR2 spare's input taken off its tie. The cell mix of the own checks reports the spares'
count and share of the area.

Trial of the new-gate path
==========================

``make eco-spare-trial`` runs the whole stage in ``build/eco_spare_trial`` on the final
database of the flow's build folder, with ``tests/cases/eco_spare_trial.patch`` in place of
``eco/``. The patch is a scratch change, never to be merged: the VL arbiter's round-robin pointer
holds while the high-priority table is valid, one more term in its enable, which the layout has
no gate for. The target fails unless the stage completes with its timing and equivalence and its
``patch.rpt`` shows a spare used and no cell added. ``make eco-spare-trial-bad`` runs the layout
step on the same difference with the spare prefix pointing at no cell, so that the gate must be
added as a cell, placed, legalized and routed, and the same check must then fail. The record of
the first run is in the runs table (Spare cells and the ECO trial).

Sign-off of the ECO
===================

Release 1.1's configuration included the locked limits and the same modes, constraints, crossings
and power sources as the base configuration (``signoff/wezen_ll_common.toml``). Its design, bench
and synthesis netlist were those of the patched copy. Its ``[frozen]`` table compared the ECO's
DEF with the DEF of the 1.0 hold ECO and kept ports, pin shapes and order, outline, clock tree,
placement and base layers, with no exception. Its goals followed from the size of the patch: no
cell added, removed, resized or moved, and at most 20 nets rerouted. A configured fault took the
RTL change back out of the copy, and the bench then had to fail. That configuration stands at the
1.1 commit.

The ECO attempted for release 3.1 was judged in the same form by ``signoff/wezen_ll_eco.toml`` at
the fast grade and ``signoff/wezen_ll_eco_base.toml`` at the base grade, which shared
``signoff/eco_common.toml``. The ``[frozen]`` table compared the ECO's DEF with release 3.0's final
DEF (the Vt stage's) and kept ports, pin shapes and order, outline, clock tree, placement and base
layers, with no exception. The goals followed from the size of the patch. The fast grade's
configuration carried the fault ``tests/cases/length_drop_undone.patch``, which took the change
back out of the copy and had to fail the crc_errors run. These configurations stand at commit
c41bbfb. Release 3.1's new layout is judged by the release's own configurations, which plant the
same fault in a copy of the sources (verification page, section Planted faults). The next ECO gets a
configuration of its own in the same form, with its start at release 3.1's final DEF and goals from
the size of its patch.
