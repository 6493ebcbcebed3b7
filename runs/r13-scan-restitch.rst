==========================================
r13: scan chains along the clock trees
==========================================

The flow was built twice with ``make eco`` on 4 threads, from an empty build folder with the
flow of release 1.1 and then with the chains stitched again after the clock tree
(``flow/scan_restitch.tcl``, sourced by ``flow/cts_finish.tcl`` before its timing repair). The
second build reused synthesis and placement, whose inputs had not changed, and redid the layout
from the tree on. The sign-off command was not run.

Scan hops took three quarters of the hold-fix cells because the chains are stitched by location
before the trees exist. On the built tree, 6,001 of the 13,776 hops between chain elements joined
flops on unrelated leaves, and the non-common part of those clock paths takes the 5% derate at
both ends. The stitching after the tree walks each domain's tree, finishing every subtree before
the next, so nearly every hop stays on one leaf. Each chain keeps its share of every domain, its
12 lockup latches (each moved beside its new predecessor and onto that flop's leaf) and its scan
ports. The restitch reports::

    [INFO FLW-0963] scan hops as stitched at placement: 5717 on one leaf, 2058 on neighbouring leaves, 6001 on other leaves, 12 across domains, 27595 um long
    [INFO FLW-0971] scan: 13784 flops restitched in 8 chains along the clock trees, 12 lockup latches moved, 26 hop buffers removed
    [INFO FLW-0972] scan hops along the clock trees: 12765 on one leaf, 770 on neighbouring leaves, 241 on other leaves, 12 across domains, 44728 um long

and the hold repair after the tree::

    before  [INFO RSZ-0046] Found 5898 endpoints with hold violations.
            [INFO RSZ-0032] Inserted 6592 hold buffers.
    after   [INFO RSZ-0032] Inserted 1270 hold buffers.

A first version took every leaf in order of distance from its driver only. It ended with 425
scan hold cells (27.6 um2), 60 of them on one leaf, 149 on neighbouring leaves and 190 on other
leaves. Opening each leaf with a flop that has a scan multiplexer, where the leaf has one, moved
the neighbouring hops' cells down to 127 and the total to 400. This small gain may be partly noise
of the repairs. In the extracted layout the clock pins of a hop on one leaf differ by less than
0.4 ps for 90% of such hops (2.8 ps at most), so the order within a leaf matters little. The hops
that still take a cell are the shortest ones (median 0.8 um on one leaf and 2.9 um on neighbouring
leaves, against 1.6 and 9.2 um for those without).

Hold cells are counted by ``scripts/hold_breakdown.tcl`` on ``4_1_cts.odb`` (after the repair
that follows the tree) and on ``7_eco.odb``, and per hop by walking back from each scan input to
the element before it.

.. list-table::
   :header-rows: 1

   * - figure
     - stitched at placement
     - stitched along the trees
   * - hops on one leaf, neighbouring leaves, other leaves, across domains
     - 5,717, 2,058, 6,001, 12
     - 12,765, 770, 241, 12
   * - hop length (element to element)
     - 27,595 um
     - 44,728 um
   * - hold buffers of the repairs after the tree, global route, detailed route
     - 6,592, 772, 1,220
     - 1,270, 400, 330
   * - scan hold cells after the tree's repair, per flop
     - 5,430 (415.9 um2), 0.39
     - 150 (11.2 um2), 0.011
   * - scan hold cells after the hold ECO, per flop
     - 6,885 (495.0 um2), 0.50
     - 400 (26.0 um2), 0.029
   * - of which on one leaf, neighbouring leaves, other leaves
     - 35, 562, 6,275
     - 62, 127, 188
   * - hold cells after the hold ECO, share of standard-cell area
     - 8,584 (638.1 um2), 6.34% of 10,069 um2
     - 2,000 (159.4 um2), 1.66% of 9,577 um2
   * - ports, cross-domain, other
     - 1,504, 65, 130
     - 1,366, 53, 181
   * - cells padded by the hold ECO
     - 0
     - 0
   * - worst hold, func SS, TT, FF (ps)
     - +32.3, +19.0, +11.5
     - +33.9, +20.0, +12.2
   * - worst hold, shift SS, TT, FF (ps)
     - +14.6, +9.8, +10.5
     - +13.0, +10.4, +9.9
   * - worst setup at SS, func, shift (ps)
     - +85.2, +618.2
     - +77.0, +788.3
   * - routed wire length, router violations
     - 370,761 um, 0
     - 384,447 um, 0
   * - chains, lengths, lockup latches
     - 8 of 1,722 and 1,724, 12
     - 8 of 1,722 and 1,724, 12

The other 23 cells that the breakdown counts as scan are not on a hop between two chain elements.
The functional setup figure moved by 8 ps on a core path that no scan hop touches, with the
repairs' new placement. The chains were traced through the ECO's DEF against the final report
(``make scan-trace``, all passed) and shifted through in the simulator on the ECO's netlist
(``make scan-shift``, every chain with 0 wrong bits). Both fail on their bad inputs::

    FAIL  every flop on exactly one chain or listed with its reason: 13784 flops, 13783 on chains, 0 listed off, 1 on none, 0 on several {u_core_reset_sync.stage1$_DFF_PN0_}
    chain 3: latency 1724, inverted 0, 257 bits checked, 123 wrong

The floorplan check and its bad input gave the same results as before on the provisional chains.
The equivalence proof was not run, since the placed netlist did not change, and neither were the
sign-off command nor ``make test``.
