==================================
r15: spare cells and the ECO trial
==================================

The layout was built twice from the same sources (commit ec990e8 with this change's files), on 4
threads each: once without spare cells in ``build/base`` (``make eco FLOW_BUILD=build/base``,
20 minutes, with synthesis sharing the machine) and once with them in ``build/flow``
(``make -k eco floorplan-check place-check equiv spare-list``, 9.5 minutes with the checks). The
ECO stage then ran on the second database with a scratch patch, ``make eco-spare-trial``, and
each new check ran once on its bad input.

The spares in the layout
========================

The hook placed 42 clusters after the scan stitching::

    [INFO FLW-0960] spares: 378 cells in 42 clusters (grid 30, arbiter 3, decoder 3, txcredit 3, rxcredit 3), 27.56 um2

Every one of them reached the hold ECO's database whole, on its ties and kept from repairs
(``make spare-list``)::

    spares: 378 cells in 42 clusters, 27.56 um2, 0.27% of 10056.2 um2 of standard cells
    spare list: every cluster whole, written to .../reports/asap7/wezen_ll/base/spare_list.rpt

The floorplan check traced all 8 chains (13,784 of 13,784 flops on chains), the placement check
passed, the equivalence proof of the placed netlist against the RTL passed unchanged
(exit status 0), and the scan shift passed through every chain of the hold ECO's netlist.
The hold ECO's netlist was also proved equal to the RTL outside the flow, in 25 seconds.

.. list-table:: Without and with spares (ps, um2)
   :header-rows: 1

   * - figure
     - without
     - with
   * - cells after placement
     - 51,795
     - 52,173
   * - cells after the hold ECO
     - 61,606
     - 61,621
   * - standard-cell area after the hold ECO
     - 10,069.1
     - 10,056.2
   * - spare cells
     - 0
     - 378, 27.56 um2 (0.27%)
   * - hold-fix cells
     - 8,584 (6.34%)
     - 8,261 (6.07%)
   * - endpoints padded by the hold ECO
     - 0
     - 2 (shift FF, 2.4 ps before)
   * - worst setup, func SS, TT, FF
     - +85.2, +202.8, +246.1
     - +93.9, +202.0, +253.6
   * - worst hold, func SS, TT, FF
     - +32.3, +19.0, +11.5
     - +31.0, +19.2, +11.6
   * - worst hold, shift SS, TT, FF
     - +14.6, +9.8, +10.5
     - +13.7, +8.1, +6.6

The differences in hold-fix cells and slack are those of two placements, as global placement ran
before the spares went in and every later stage differs by the legalization around them.

The trial
=========

The scratch patch ``tests/cases/eco_spare_trial.patch`` makes the VL arbiter's round-robin
pointer hold while the high-priority table is valid, one more term in the enable of
``round_robin_last``. The difference found the three pointer registers and one net that takes the
new term::

    changed register:u_tx_core.u_vl_arbiter.round_robin_last[0]/D in 18744 patterns
    single point: _036036_ (4 loads) takes eco_net0, 1 spare cells over _036036_ net5793
    spare eco_0_s0 AO22x1_ASAP7_75t_L {{A1 const0} {A2 const0} {B1 _036036_} {B2 net5793} {Y eco_net0}}

``net5793`` is a buffered copy of ``high_valid``'s inverted output, so the AO22 with one pair on
its low tie gives the enable and the negated term. The patch took the AO22 of the nearest arbiter
cluster::

    [INFO FLW-0951] patch applied: 4 inputs moved, 1 spares used, 0 cells added, 0 cells removed, 0 left as spares, 0 nets removed
    used eco_0_s0 spare_arbiter0_8_ao22x1 AO22x1_ASAP7_75t_L 7.49
    end 4 0 0 0 4 1

.. list-table:: Trial results
   :header-rows: 1

   * - item
     - figure
   * - cells added
     - 0
   * - spares used
     - 1 (``spare_arbiter0_8_ao22x1``, 7.5 um from the mean of its pins)
   * - gate inputs moved
     - 4
   * - nets rerouted
     - 4 (the enable, the spare's output, the ``high_valid`` buffer's net and the cluster's low
       tie), router violations 0
   * - hold ECO on the patched database
     - 0 endpoints under 5 ps
   * - equivalence with the patched RTL
     - proved equal, exit status 0, in 1 minute
   * - worst setup of the three registers, func SS, TT, FF
     - +247.8 to +206.5, +446.6 to +418.0, +553.8 to +534.0
   * - worst setup of the block, func SS
     - +93.9 to +92.9
   * - timing check of both modes at SS, TT and FF
     - ``hold ECO: pass, no hold or setup violation in 2 modes at 3 corners``
   * - time
     - 7 minutes from an empty ECO folder: synthesis 1.5, difference 3.5, layout, hold and
       timing 1, GDS and equivalence 1

The spare list of the trial's database shows the AO22 in use and every cluster whole
(``AO22x1_ASAP7_75t_L 41 free 1 used``).

``make eco-spare-trial-bad`` ran the same patch with no spare to be found. The stage warned and
added the gate as a cell, placed, legalized with 0.1 um of displacement and routed with 0
violations, and the trial's check failed as it must::

    [WARNING FLW-0954] no free AO22x1_ASAP7_75t_L spare is left for eco_0_s0, so a cell is added
    end 4 1 0 0 4 0

``make eco-empty-bad`` stopped the stage at the difference for a patch that only gives the
flow-control threshold's write enable a net of its own::

    eco_diff: no register, macro input or output port of the new netlist differs from the placed
    one in 131072 patterns, so there is nothing to make: ...

``make spare-list-bad`` failed on a database with one NAND2 spare removed and a NOR2 spare's input
taken off its tie, and the cell mix and hold breakdown passed on the new database, with the cell
mix's bad input failing.

What failed on the way
======================

The first scratch patch let the flow-control threshold register take a write only with the
link-disable bit set. The difference saw no pattern with a decoded write and the other
conditions together and stopped with the empty-difference message. The second gave the
round-robin pointer a ``link_up`` term, which its enable already holds through ``link_ready``, so
synthesis drew the same function and the difference was rightly empty.

Rebuilding the new netlist's cone from its top, as the stage did before, took 34 new gates (49
spares) for the three registers, because synthesis drew the arbiter's pick logic anew. It also
gave two gates the same label. The search for a single net that takes a new value replaced it for
such patches, and the labels are now given once a gate's inputs are built.

Its first choice was ``_044984_``, ``high_valid`` gated by the high walker's row flags, which
agreed with ``high_valid`` on every pattern. The equivalence checker gave no proof after 14
minutes (exit status 2, no answer) and the stage failed. The register outputs and ports below the
shared nets now join the candidates, nearest the registers first, and the search then took
``high_valid`` itself with one spare instead of two.

The database refused to rewire a spare kept from repairs, so the patch releases each
spare, tie and tie net for its own change and keeps it again after it.

Not run
=======

The sign-off command was not run, nor the hand-off views, the records, the clock report, the
probe runs or ``make test``. The release 1.1 patch was not run again through the changed
difference, whose single-net search only starts when a patch would need new gates. The trial's
GDS was written but not checked beyond the router's own count.
