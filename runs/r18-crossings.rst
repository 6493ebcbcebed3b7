=====================================
r18: a clean run stopped by crossings
=====================================

Run r18 was one ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 3bf8cc7 with an
empty build folder, after the fixes that runs r16 and r17 called for: delay cells out of the
repairs, and the ``scan_en`` and ``test_mode`` trees kept at their threshold by the Vt swap. The
layout, hold ECO and Vt swap (49,917 cells RVT, 67.2% less standard-cell leakage at SS), the scan
trace and shift, spare list, views and records passed. The sign-off run passed 29 checks,
electrical among them (13 of 13 items), and failed one::

    FAIL  crossings    7 of 8 items passed
        fail reset/core_rst_n: rx_rst_n2 to u_rx2_reset_sync.stage1: stage 1 of 2 (u_rx2_reset_sync.stage1)
        must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_6_9, u_rx2_reset_sync.stage2

The chains stitched along the trees had put chain 6's lockup latch right after the synchronizer's
first stage; the restitch kept that rule only at a chain's end. It now also moves the nearest
earlier flop of the same domain and edge behind a first stage where the chain leaves its domain
(ff04665). On the same sources, rebuilt from the tree in the working build folder, the latch then
follows ``u_rx2_reset_sync.stage2``.

The own checks of r18 were stopped once the sign-off run had failed, to give the machine to run
r20, the clean run of ff04665, so they are not recorded here.
