=====================================================================
r38 and r39: release 3.2's first clean builds, stopped by own checks
=====================================================================

Release 3.2 is release 3.1's abstract and flow with three RTL corrections at the crossbar
transmit port and in the receive credit accounting (design review rows 66 to 68). Before these
runs, ``make vt`` in the working checkout of 1549c73 took the corrected sources through the whole
layout in about 5 minutes, and the bench's three directed checks were seen to fail on each
correction taken back out and to pass on the sources (runs of the testbench alone, outside the
sign-off command).

r38, first attempt: the floorplan's utilization
===============================================

One ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 4da6576 with an empty build folder
stopped at the own floorplan check::

    FAIL  utilization at the floorplan 55.46% (54 within 1)

Synthesis of the sources before and after each correction, each in a clean clone of its own
commit, gave:

.. list-table::
   :header-rows: 1

   * - commit
     - sources
     - cells
     - area (um2)
   * - 191c3d6
     - release 3.1
     - 43,260
     - 9,885.4
   * - d17913e
     - with the abort correction
     - 44,746
     - 10,008.3
   * - be7c77b
     - and the word ownership
     - 43,675
     - 9,925.3
   * - 4da6576
     - and the ABR correction (release 3.2)
     - 44,612
     - 9,984.9

The corrections add 8 flops and a few gates, but the mapping of the same logic moved by hundreds
of OA332, OA222, AO21 and XOR2 cells between these commits. The outline is release 3.0's abstract,
kept so that the chip can swap the block in, so the item became a pending row
(``own:floorplan_check:utilization``, 129c880), as it was for release 3.0.

r38, second attempt: sign-off passes, the scan trace does not
=============================================================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 129c880, empty build folder, 55 min
(17:16 to 18:11), exit 2.

::

    SIGNOFF PASS wezen_ll: 30 passed; not applicable: antenna, rebuilt, levels, record
    figures: bench_gbps=95.1 bench_gbps_mtu4096=65.4 synth_cells=44602 cell_area_um2=9479.5
             power_mw=106.7 period_ns=0.8 setup_slack_ns=0 hold_slack_ns=0.010542
    SIGNOFF PASS wezen_ll_base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The fast grade's 18 planted faults each failed their named run. The own checks failed in three
places, all from one cause:

::

    FAIL  chain 6 from scan_in to scan_out: 1392 elements, broken after 1392 elements (0 successors of _002117_)
    hold FAIL: the scan input of u_rx_front.u_rx_crc.rxp_good$_DFF_PP0_ cannot be traced to a chain element: undriven net scan_en

and ``make hold-breakdown-bad`` then found no "missed" line, because the check gave up before its
limit. The scan shift was not run, since the scan trace failed first in the same make call.

Diagnosis: net ``_002117_`` runs from ``u_rx_front.u_realigner.held[61]``'s QN to pin B2 of
``rxp_good``'s scan multiplexer (AO22), and the scan enable's tree reaches its B1. The stitching
put the chain on B1 and the scan enable on B2; the repair after the clock tree (seen in
``4_cts.odb``) swapped the two pins of that AND pair. The function is the same, and 1 of 3,665
multiplexers was swapped. The scan trace and the hold breakdown took B1 as the chain input.

Fix (b7d9fbc): both take the pin whose partner in its AND pair carries the scan enable. On r38's
final database the trace then passed on all 8 chains and 13,983 flops, and the hold breakdown gave
1.65% of the cell area and 570 hold cells on 13,991 hops. A new bad input
(``tests/cases/scan_bad_pair.tcl``) moves a chain net into the functional pair; the trace breaks
there.

r39: the floorplan check with the new rule
==========================================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of b7d9fbc stopped at the floorplan check
after 1 min 30 s: chains 1 and 4 broke at placement, 509 flops off the chains. At placement the
repairs buffer ``scan_en`` with pairs of inverters, and b7d9fbc followed the enable through
buffers only, so 16 multiplexers whose B2 hangs behind an inverter pair had no pin beside the
enable. Fix (c6bc787): the enable's nets are followed through buffers, delay cells and inverters,
at the enable's own polarity. On r39's placed database the floorplan check then passed, and on
r38's final database the scan trace and the hold breakdown passed and the bad input still failed.
Run r40 is the clean build of the fixed scripts.
