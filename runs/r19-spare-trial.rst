=============================================
r19: the ECO trial on release 2.0's database
=============================================

``make eco-spare-trial`` ran the functional ECO stage once more, on the final database of release
2.0's sources (3bf8cc7, the working build folder rebuilt from placement, the same sources as run
r18) with the scratch patch ``tests/cases/eco_spare_trial.patch``: the VL arbiter's round-robin
pointer holds while the high-priority table is valid, one more term in its enable, for which the
layout has no gate. The patch stays out of ``eco/``. Run r15 had made the same trial on a layout
without the Vt swap.

The difference needed one new gate, and the stage took the nearest free AO22 spare, 8.95 um away,
off its ties::

    [INFO FLW-0950] patch: 1 spare gates to use, 0 cells to add, 4 inputs to move
    [INFO FLW-0951] patch applied: 4 inputs moved, 1 spares used, 0 cells added, 0 cells removed, 0 left as spares, 0 nets removed

Four nets were rerouted (the enable's net, the spare's output, one neighbour and the spare's tie
net). The hold repair padded nothing, and both modes met timing at SS, TT and FF from the ECO's
own parasitics. The equivalence checker proved the final netlist equal to the patched RTL
(EQUIVALENT, exit 0).

.. list-table:: Worst slack (ps), before the ECO and after it
   :header-rows: 1

   * - mode and corner
     - hold before
     - hold after
     - setup before
     - setup after
   * - func SS
     - 33.4
     - 34.6
     - 79.8
     - 54.6
   * - func TT
     - 19.7
     - 20.5
     - 187.5
     - 165.4
   * - func FF
     - 11.5
     - 10.1
     - 231.6
     - 215.6
   * - shift SS
     - 29.8
     - 34.6
     - 712.7
     - 650.5

The stage's "before" columns are the timing of the hold ECO's database (7_eco), not of the Vt
swap's, which the ECO starts from, so they do not show what the swap left. The worst functional
setup slack at SS after the ECO is 54.6 ps, under the swap's margin of 60 ps but above the 10 ps
that the stage's check keeps. Which path lost the slack, and how much of it was the spare's, was
not read. Taking the reference from the final stage's own timing is a change of the stage that
this release does not make.
