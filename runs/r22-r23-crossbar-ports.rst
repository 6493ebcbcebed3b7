=======================================================
r22 and r23: crossbar port stages and the leakage stage
=======================================================

Runs r22 and r23 took the RTL changes that run r21 chose through the whole layout at 800 ps, to
the hold ECO and the Vt swap. Each started from an empty build folder with the working tree of the
commit named below. The Vt stage was then run again on the same databases while its rules were
mended, and r23's final database was measured by the own checks.

* r22 (working tree of 96b7a83): the input port stage with its three-entry buffer, and the output
  data chosen without ``xbar_rx_ready``.
* r23 (working tree of b3ebc94): as r22, and the output's valid, VL, sop, eop and dwords chosen the
  same way.

Timing
======

.. list-table:: ``core_clk`` at SS, routed (hold ECO's own sessions)
   :header-rows: 1

   * - run
     - cells after synthesis
     - worst setup
     - endpoints under +60 ps
     - worst endpoint
   * - r21 (release 2.0 RTL)
     - 43,152
     - +42.7 ps
     - 141
     - ``xbar_tx_eop`` to ``u_xbar_input.port_in_packet``
   * - r22
     - 44,440
     - +38.0 ps
     - 38
     - ``xbar_rx_ready`` to ``u_xbar_output.xbar_rx_eop``
   * - r23
     - 44,435
     - +50.4 ps
     - 5
     - ``xbar_rx_ready`` to ``u_rxbuf_control.u_queue.count[2]``

In r22 the input buffer left the list of endpoints under +60 ps. The output's control fields did
not: their path from ``xbar_rx_ready`` ran through the old priority chain of take-response,
take-queue and ready (10 stages, a hold buffer of 37.6 ps among them), which r23 replaced. Hold
was met before the hold ECO in both runs (+33.7 ps func SS, +10.7 ps FF), so the ECO padded
nothing. The remaining paths from ``xbar_rx_ready`` pass ``queue_pop`` into the receive queue's
count; they keep +50.4 ps routed and were left as they are.

The crossbar ports' budgets of r23's final database, from ``make slack-classes``::

    SS  budget input  launch 289.8 capture 247.6 gap 42.2 setup 17.1 outside 420.0 inside 290.7 used 238.6 slack 52.1
    SS  budget output launch 297.4 capture 244.5 gap 52.9 setup 0.0 outside 420.0 inside 297.1 used 213.1 slack 84.0
    TT  budget input  launch 219.0 capture 186.2 gap 32.7 setup 12.1 outside 420.0 inside 305.2 used 173.0 slack 132.2
    FF  budget input  launch 179.5 capture 151.9 gap 27.6 setup 8.0 outside 420.0 inside 314.4 used 137.8 slack 176.6

The leakage stage
=================

The Vt stage failed on r21, r22 and on the first tries on r23 for two reasons that the stage had
never met at 941 ps, where no endpoint stood near its margin:

* An endpoint that stood near or under the 60 ps margin lost 0.02 to 1.2 ps with no swapped cell
  on its path or among the loads of its nets. The round then went back whole (FLW-0965), 11 of 15
  rounds in r22 with 22,000 cells in the first. The crossbar ports are timed from the port
  register whose clock arrives nearest the mean, and a swapped flop moves those arrivals.
* The swap's own session keeps the reference register that it picked when it read the
  constraints. A fresh session of the swapped database picked another, whose clock path shared
  less with the launching register's: ``scan_out[3]`` lost 9.1 ps of reconvergence credit and
  48.8 ps to its swapped flop and drivers, and read +54.3 ps against the margin of 60.

The stage now lets an endpoint near or under the margin lose 1.5 ps, and it times the swapped
database in a fresh session of every mode and corner, the functional one at SS included, before
it keeps it.

.. list-table:: Vt stage on r22 and r23
   :header-rows: 1

   * - database and rules
     - cells slower
     - leakage at SS
     - check
   * - r22, LVT to RVT, no drift
     - 4,030
     - 3.5% less
     - failed, 24 endpoints under margin
   * - r23, SLVT moves too, drift 1.5 ps
     - 44,375
     - 306.80 uW, 60.1% less
     - failed, ``scan_out[3]`` at +54.3 ps
   * - r23, and a fresh session at func SS
     - 44,338 (LVT to RVT 43,984, SLVT to RVT 169, SLVT to LVT 185)
     - 307.85 uW, 59.9% less
     - passed, SLVT 1.70% of cells

The fresh session took back 37 cells on the path to ``scan_out[3]``. The worst setup after the
swap stayed +52.1 ps at SS and hold +10.7 ps at FF.

Own checks on r23
=================

On r23's final database the own checks read: hold-fix cells 2.13% of cell area and 0.067 per
flop on the scan hops, insertion at most 308.5 ps (``core_clk``, SS) and 307.7 ps (``test_clk``
in shift, SS), skew at most 39.1 ps, SLVT 1.70%, RVT 78.79% and LVT 19.51% of cells, utilization
at the floorplan 55.50% (pending, as for release 2.0). The sign-off command, the scan checks and
the views were not run on r22 or r23.
