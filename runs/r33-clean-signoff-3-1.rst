==========================================================
r33: release 3.1 from a clean checkout, make signoff
==========================================================

Run r33 ran ``make signoff SIGNOFF_ARGS=--record`` once on a clean clone of c41bbfb with an empty
build folder. It rebuilt release 3.0's layout through the Vt stage, made release 3.1's functional
ECO on it, built the views and records of the ECO's database, ran release 3.1's two sign-off
configurations side by side and then every own check with its bad input. It took 2 h 7 min and
exited 0.

The layout and the ECO
======================

Release 3.0's final DEF (``8_vt.def``) came out byte for byte as in runs r30 and r31, and so did
the ECO's final DEF. The GDS streams differ in their bytes, and were not compared further. The
difference and the patch were those of run r31:

::

    endpoints compared: 23225, changed: 2
    single point: _043280_ (1 loads) takes eco_net0, 1 spare cells over _043280_ _013891_
    [INFO FLW-0951] patch applied: 1 inputs moved, 1 spares used, 0 cells added, 0 cells removed, 0 left as spares, 0 nets removed
    equivalence exit 0
    hold ECO: pass, no hold or setup violation in 2 modes at 3 corners

.. list-table:: Worst slack of the ECO's stage against release 3.0's database, fast grade (ps)
   :header-rows: 1

   * - mode
     - corner
     - hold
     - setup before
     - setup after
   * - func
     - SS
     - +33.7
     - +52.1
     - +13.8
   * - func
     - TT
     - +20.1
     - +129.2
     - +129.2
   * - func
     - FF
     - +10.7
     - +168.1
     - +168.1
   * - shift
     - SS
     - +33.7
     - +564.6
     - +564.6

Verdicts
========

::

    SIGNOFF OPEN wezen_ll_eco (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, record
    SIGNOFF OPEN wezen_ll_eco_base (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record

Each open item is the config run's case mtu1024 (design review row 63) or a check that the
failing run stops: the bench's config run, its runs on the synthesized and final netlists, the
coverage and the mutant draw. Everything else passed at both grades, among it setup and hold in
both modes at every corner, the frozen layout of release 3.0, the goals on the patch's size, the
thirteen faults of the cases at the full MTU and the fault that takes the ECO back out.
``--record`` wrote the same figures as run r31, so ``runs/signoff.csv`` did not change.

The own checks all passed on the ECO's database, each with its bad input failing: scan trace and
shift, the spare list, the views and the hand-off models, the records, the slack classes, the
recovery limits and the four-state runs of both RTL copies. Standard-cell power at TT on the
workload is 27.2651 mW at the base grade (limit 27.489) and 30.3377 mW at the fast grade, leakage
at SS 307.85 uW (limit 542.78), and the standard-cell area 9,540.07 um2 (limit 10,006.28), as in
run r31.

Release runs
============

The release runs of both configurations, ``signoff run ... --release`` on the same build, gave:

::

    SIGNOFF FAIL wezen_ll_eco (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels
    SIGNOFF FAIL wezen_ll_eco_base (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults

A release run allows nothing open, so the four open items of the config case fail it. The record
item, which compares the figures with ``runs/signoff.csv``, passed at both grades (17 of 17 items at
the base grade). They took 76 and 55 minutes.
