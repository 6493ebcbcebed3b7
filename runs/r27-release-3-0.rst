=====================================
r27: release 3.0, clean make signoff
=====================================

Run r27 was one ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 3491481 with an
empty build folder: synthesis at 800 ps, the kept floorplan, placement with the provisional chains
and the spare cells, the clock trees with the chains stitched along them, the SLVT budget of the
repaired tree, routing, the hold ECO, the Vt stage, the scan trace and shift of the final chains,
the spare list, the views of both grades and their check, the records, the setup classes at SS,
TT and FF and the pictures, the sign-off runs of both grades side by side, and every own check,
each with its bad input. The call finished without error after 93 minutes, of which the two sign-off runs took about 60
minutes side by side on six jobs each, while the CI check of the same sources ran beside them.

Synthesis, the layout and the Vt stage of r27 equal those of run r25 file for file (the
synthesized netlist, ``6_final.def`` and ``7_eco.def`` have the same checksums), because every
stage runs on pinned thread counts and seeds. Run r25 made the same layout on an earlier commit and
stopped twice in its own checks (section below).

Sign-off
========

::

    SIGNOFF PASS wezen_ll: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS wezen_ll_base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Each configuration froze ports, pins, pin order and outline against release 2.0's abstract (4 of
4 items), and each met its goal on its own period (``period_core_clk_ns`` 0.8 and 0.941). Both
wrote their rows to ``runs/signoff.csv``.

.. list-table:: Sign-off figures of both grades
   :header-rows: 1

   * - figure
     - fast grade (``wezen_ll``)
     - base grade (``wezen_ll_base``)
   * - ``core_clk`` period
     - 0.800 ns
     - 0.941 ns
   * - setup and hold, SS, TT and FF, both modes
     - met (45 of 45 slack items)
     - met (45 of 45)
   * - worst hold
     - +10.5 ps
     - +10.5 ps
   * - power on the workload at TT
     - 106.75 mW
     - 94.68 mW
   * - IR drop, worst rail
     - 1.40% (9.8 mV)
     - 1.22% (8.5 mV)
   * - ``bench_gbps``
     - 95.1
     - 95.2
   * - coverage, lines and branches
     - 98.7%, 98.9%
     - 98.7%, 98.9%
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - fault (release 1.1's change taken out)
     - caught by the bench (tables)
     - not listed

Own checks
==========

.. list-table:: Own checks of run r27
   :header-rows: 1

   * - check
     - figure
     - bad input
   * - SLVT budget, before routing
     - 848 SLVT of 54,666 cells (1.55%), budget 4,332
     - refused (budget one under; missing database), run by hand on r27's build after the call,
       because ``make signoff`` did not yet run this bad input
   * - Vt stage
     - 44,338 cells slower (LVT to RVT 43,984, SLVT to RVT 169, SLVT to LVT 185), 37 taken back in
       the fresh session of func SS, no endpoint under its margin in both modes at SS, TT and FF,
       307.85 uW at SS, SLVT 1.70%
     - refused (slowed path; the hold ECO's database; a ceiling under the share)
   * - scan trace and shift
     - 8 final chains, 14,051 flops, 12 lockup latches; shift passes through every chain
     - refused (bypassed flop; chain 3 cut)
   * - clock report
     - insertion 308.5 ps worst (func ``core_clk`` SS), skew 39.1 ps worst
     - refused
   * - hold breakdown
     - 2.13% of cell area (202.95 um2), 0.067 per flop on the scan hops
     - refused (11.62%, 1.067 per flop)
   * - cell mix
     - SLVT 1.70%, RVT 78.79%, LVT 19.51% of cells; utilization at the floorplan 55.50% pending
     - refused (all SLVT)
   * - power groups
     - 27.264 mW at TT at the base grade (bar 27.489), 30.332 mW at the fast grade, leakage 307.85
       uW at SS (bar 542.78)
     - refused (all SLVT; wrong scope)
   * - area classes
     - 9,540.07 um2 in all (bar 10,006.28), 9,309.56 without hold and spare cells
     - refused (padded copy)
   * - views
     - models within 5 ps of the block in both modes at SS, TT and FF; LEF equal to release 2.0's
     - refused
   * - spare list
     - 378 spares in 42 clusters
     - refused

Setup at SS on the final database (``make records``): ``core_clk`` registers +60.6 ps, from the
inputs +52.1 ps, to the outputs +65.0 ps; ``tx_clk`` +321.2 ps; ``rx_clk0`` to ``rx_clk3`` +291.8
to +409.9 ps; ``test_clk`` +2,117.3 ps. Hold +33.7, +20.1 and +10.7 ps at SS, TT and FF.

The fast grade's goal on its own period was seen to fail once on a longer period: the sign-off
command, run on r25's build with the fast grade's configuration and ``CORE_PERIOD_PS=941`` in the
environment (``--only slack,goals``), gave::

    fail period_core_clk_ns/max: 0.941 (at most 0.8)
    SIGNOFF FAIL wezen_ll (not signed off): 1 passed; failed: goals

The Murphi models were run again on the sources of release 3.0 (``make model``, 8 of 8 passed),
outside this run. Not run in r27: the functional ECO trial (run r26, on r25's identical build) and
the release runs of the sign-off command, which the README names.

Run r25
=======

Run r25 was ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 258a0c0 with an empty
build folder. It stopped at the Vt check's bad input, whose script slowed the LVT cells of the
worst setup path, and at 800 ps that path (``xbar_rx_ready`` into the receive queue's count)
holds one LVT cell among SLVT ones. The script now slows the SLVT cells too (c583e73). Called
again at c583e73 in the same build folder, it made nothing of the layout again and went on: both
grades' sign-off runs gave SIGNOFF PASS (30 and 29 passed, the same figures as r27), but the
views stopped at the base grade's hand-off constraints of the shift mode, whose header named the
core clock that the shift mode does not define (fixed in 7e553fa), so views-check and the make
target failed. r25's build served the ECO trial r26 and the goal's bad period.
