===================================================
r32: the walk's row choice as an ECO, timed first
===================================================

Run r32 asked whether the late grant of the config run's case mtu1024 (run r30, section Late grant
through the table walk) can be fixed by a functional ECO on release 3.0's final database, as the
crc_errors fault was in run r31. The specification (section Table walk) has the walk choose the
next useful row from the eligible VLs in the same cycle. Release 3.0 takes three register stages
for it: the arbiter's ``candidate``, each walker's ``useful_rows`` and its ``target_valid`` and
``target_row``. Any fix that meets the specification joins the logic between those registers into
one cycle.

Timing of the joined logic
==========================

``make walk-segments`` (``scripts/walk_segments.tcl``) reads release 3.0's ``8_vt`` database and
parasitics from the build of run r31 and times, at SS in the functional mode, each segment from the
clock pin of the register that launches it to the functional input of the scan mux ahead of the
register that ends it:

::

    segment eligibility    339.4 ps (clock to output  75.1) from u_link_control.flush$_DFF_PP0_ to u_tx_core.u_vl_arbiter.candidate[1]$_DFF_PP0_
    segment rows           573.7 ps (clock to output 118.6) from u_tx_core.u_vl_arbiter.candidate[6]$_DFF_PP0_ to u_tx_core.u_vl_arbiter.u_high_walker.useful_rows[17]$_DFF_PP0_
    segment target         658.9 ps (clock to output  94.7) from u_tx_core.u_vl_arbiter.u_high_walker.useful_rows[28]$_DFF_PP0_ to u_tx_core.u_vl_arbiter.u_high_walker.target_row[0]$_DFF_PP0_
    segment walk           645.0 ps (clock to output 145.6) from u_tx_core.u_vl_arbiter.u_low_walker.target_row[2]$_DFF_PP0_ to u_tx_core.u_vl_arbiter.u_low_walker.current_row[3]$_DFFE_PP1P_
    joined worst segments 1858.1 ps
    joined chain 1688.0 ps

The chain is one connected path: the worst target segment (``useful_rows[28]`` to
``target_row[0]`` of the high-priority walker), the worst rows segment into its start, the worst
eligibility segment into that one's start and the worst walk segment from its end
(``position[0]``). With the three registers taken out it is 1,688 ps long before the scan mux,
the setup time and the 30 ps of uncertainty, against a period of 800 ps at the fast grade and
941 ps at the base grade. Taking out any two neighbouring registers already joins more than a
period (the rows and target segments: 573.7 + 658.9 - 94.7 = 1,137.9 ps). The figures are those of
the existing cells with their present loads. A change on this layout would add to them, because
every flop here has only an inverted output, so each register taken out needs an inverter, and
the rows would take the arbiter's eligibility from the input of ``candidate``, a net that now
drives one scan mux and would drive 64 row terms.

Attempts and what each gave
===========================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - attempt
     - result
   * - the ECO stage's functional difference (run r30)
     - refused: the patched netlist lacks 228 register endpoints of the placed one; rebuilt from
       the top, the row mask and the row choice take about 300 gates against 294 free spares
   * - the ECO stage's difference with the three registers allowed to go (this run)
     - a scratch copy of ``flow/eco_diff.py`` that lets the removed registers' endpoints go (one
       more pattern list beside the lockup latches), on the patched copy with both patches: 94
       changed endpoints of the two walkers, 1,063 new gates, 184 of them on 227 spare cells and
       879 left as new cells, 214 gate inputs and 27 endpoints moved; not laid out
   * - the three registers bypassed on the placed logic (this run)
     - a connected path of 1,688 ps through the existing gates, about twice the period of either
       grade, before inverters and the new loads
   * - the fixed RTL synthesized and laid out anew behind release 3.0's floorplan (run r30)
     - met: +22.5 ps of setup at SS at 800 ps after the Vt stage, nothing padded by the hold ECO;
       this is a new layout, not an ECO on release 3.0's database

The difference rebuilds the walkers' row choice and the logic behind it from the new synthesis:
for 1,063 gates of the new cones it found no placed net of equal function. That is 3.6 times the
294 spare gates of the whole die, and 879 new cells placed among the arbiter's cells without timing
repair would be a new layout of that unit rather than an ECO.

Synthesis meets the period only because it restructures the row mask and the priority choice
together, which an ECO from spare gates on the placed logic cannot do. The fault therefore stays
a listed miss of release 3.1's configurations (``signoff/pending``: the config run, its gate-level
runs, coverage and mutants), and release 3.1 goes on from the ECO's database, not signed off. A
fix needs a new layout of the RTL with both patches, which keeps release 3.0's outline, pins and
pin order as release 3.0 kept release 2.0's.

Not run
=======

No ECO database with the bypass or with the rebuilt gates was built or routed, because the joined
path exceeds the period before any change to the layout and the rebuilt logic is mostly new cells.
The scratch difference script is not committed; its one change is described above. The worst segments need not meet in one register, so the
1,858.1 ps sum is an estimate; the chain's 1,688 ps is one path.
