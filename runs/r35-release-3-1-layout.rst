==================================
r35: the layout of release 3.1
==================================

Run r35 laid out release 3.1's sources (release 3.0's RTL with both changes, commits d309a71 and
90eab23) through release 3.0's flow, floorplan and settings, with ``make vt`` in two build folders
side by side. The synthesized netlist equals that of the trial of runs r30 and r34 (md5 42a4bf56),
43,250 cells, 76 registers fewer than release 3.0. Each attempt changed one thing, for a cause read
from the previous layout. All figures are the flow's own timing at SS in the functional mode at
800 ps unless a line says otherwise.

The walk's paths
================

The walkers sit below the two table macros in the north-east corner: the low-priority walker's 310
cells around (266, 43) um, the high-priority walker's 308 cells around (278, 45) um, and the
table macros at x 277.5 to 292.1 um, y 58 to 72 um. At placement, with ideal clocks and estimated
wires, the walk's worst path ends at ``u_low_walker.position[1]`` with +104.9 ps. It starts at
``u_link_control.link_up``, fans out to the arbiter's availability and passes 21 cells through
the row choice and the entry pick. The next ends at ``u_low_walker.port_enable`` with +113.5 ps,
from ``recent2[1]``, the arbiter's mask after a grant, through the row choice to the read request.
After routing, before the Vt stage, the walk's worst endpoint was +78.8 ps
(``u_low_walker.current_row[1]``). The walk therefore met the 60 ps that the specification keeps
for a later ECO without a change at its cause. Its logic lies beside its macros, and the row choice
made in one cycle costs no more than the register stages that it replaced (release 3.0's walk had
+95.1 ps). The block's worst paths lay elsewhere, as the first attempt showed.

Attempt 1: the constant trees' slew
===================================

The three pins over the slew limit in run r34 (``_55466_/Y``, ``rebuffer4943/A`` and
``rebuffer4941/A``, 0.394 ns at SS against 0.32 ns) sit on one net of the ``scan_en`` tree. The
timing repair after the tree sized its driver from INVx1 to INVxp33, on 48 um of wire (10.9 fF).
``scan_en`` and ``test_mode`` carry a constant in both modes, so neither mode computes a slew on
their trees, and the design repair after global routing had nothing to see there (the net's slew
read 0 with the case analysis, 439 ps at SS without it). A hook after global routing
(``flow/route_constant_trees.tcl``) lifts the case analysis on both ports, repairs once more and
sets it again. It resized that one inverter. Sign-off's electrical check, ``signoff run
signoff/wezen_ll.toml -D work=build/flow --only slack,electrical -j 4``, then passed::

    PASS  electrical   13 of 13 items passed, 585 s
    PASS  slack        45 of 45 items passed, 586 s
    slew/func/SS | 0 pins over; worst _65815_/A3 0.2417 ns (at most 0.32)

Setup was as in the trial: +22.4 ps before the Vt stage and +22.3 ps after it. 84 endpoints ended
under +60 ps before the Vt stage (release 3.0: 5), 77 of them on the crossbar receive outputs
(``u_xbar_output``). Their worst path starts at the port ``xbar_rx_ready`` and passes four hold
buffers (``hold9386``, ``hold8023``, ``hold9753`` and ``hold9646``, 108 ps), two of them on the
trunk that fans out to 33 registers. The same path of release 3.0 had one. The repairs aim at
0 ps of setup, so hold repair may take any slack above zero, and here it took 100 ps from the
whole trunk.

Attempt 2: the repairs aim at 60 ps
===================================

``SETUP_SLACK_MARGIN`` is 60 ps for the repairs after the tree and after global routing, and the
repair after detailed routing takes the same margin. Setup repair then works up to the margin,
and hold repair keeps its buffers off paths inside it. The margin stood among the tree's settings,
so the build reran the layout from the tree on and kept attempt 1's floorplan and placement,
although the floorplan's timing repair takes the margin too. The margins have since moved into
the flow's configuration, which every stage's inputs include, and release 3.1's clean build (run
r36) repairs with 60 ps from the floorplan on. Its figures are in run r36.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (r27)
     - attempt 1
     - attempt 2
   * - worst setup at SS before the Vt stage, ps
     - +50.4
     - +22.4
     - +63.0
   * - worst setup at SS after the Vt stage, ps
     - +52.1
     - +22.3
     - +60.6
   * - endpoints under +60 ps before the Vt stage
     - 5
     - 84
     - 0
   * - walk's worst endpoint before the Vt stage, ps
     - +95.1
     - +78.8
     - +69.2
   * - worst hold at SS, TT and FF in both modes, ps
     - +33.7, +20.1, +10.7
     - +31.4, +19.3, +10.7
     - +23.9, +14.0, +10.3
   * - hold buffers after the tree, after global routing, after routing
     - 1,370, 462, 857
     - 1,306, 431, 784
     - 1,298, 471, 733
   * - leakage at SS, uW (at most 542.78)
     - 307.85
     - 347.23
     - 339.06
   * - SLVT share of the cells
     - 1.70%
     - 2.82%
     - 3.77%
   * - standard-cell power at TT, base grade's workload, mW (at most 27.489)
     - 27.2651
     - 27.3069
     - 27.2642

Attempt 2's settings are release 3.1's. Its worst endpoint is +60.6 ps after the Vt stage, on the
transmit CRC (``u_tx_back.u_crc.word_term[8]``), and the walk's worst is +60.6 ps, both at the Vt
stage's margin. The power figures come from ``make power-groups`` on each database, with the
workload simulated on its own final netlist. The Vt mix, cell counts, area by class and every
other figure of release 3.1 are those of its sign-off run.

Not run here: the sign-off command beyond ``slack,electrical`` on attempt 1, and anything on
attempt 2 but the flow's own timing and the power groups.
