======================================
r40: release 3.2 from a clean checkout
======================================

Run r40 is one ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of c6bc787 with an empty
build folder. It built release 3.2's layout from the RTL, traced and shifted the scan chains,
wrote the hand-off views and compared the LEF with release 3.0's, ran both grades' sign-off
configurations side by side and the own checks on the final database, each with its bad input.
It took 1 h 2 min on this machine, with the seed-2 mutant draws and DRC window draws beside it for
part of the time, and exited 0. Its ``8_vt.def`` and ``8_vt.v`` equal those of run r38 (md5
13f9c63d and 87c7b684), whose sign-off runs gave the same verdicts and figures.

Sign-off
========

::

    SIGNOFF PASS wezen_ll: 30 passed; not applicable: antenna, rebuilt, levels, record
    figures: bench_gbps=95.1 bench_gbps_mtu4096=65.4 synth_cells=44602 cell_area_um2=9479.5
             power_mw=106.7 period_ns=0.8 setup_slack_ns=0 hold_slack_ns=0.010542
    SIGNOFF PASS wezen_ll_base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: bench_gbps=95.2 bench_gbps_mtu4096=59.1 synth_cells=44602 cell_area_um2=9479.5
             power_mw=94.612 period_ns=0.941 hold_slack_ns=0.010542

Both configurations keep release 3.0's abstract frozen (4 of 4 items). Every bench run passes at
both grades, the three new directed checks included, and so do the 24 gate-level runs of each
grade on the synthesized and final netlists. The fast grade's 18 planted faults each fail their
named run (``PASS faults 18 of 18``); the three new ones fail on their directed checks (verification
page, section Planted faults). The record item wrote the figures into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - fast grade
     - base grade
   * - mutants, all and control
     - 27 of 30 (2 more equivalent), 19 of 20
     - 28 of 30 (2 more equivalent), 19 of 20
   * - coverage, lines and branches
     - 98.7%, 98.9%
     - 98.7%, 98.9%
   * - IR drop, VDD and VSS
     - 1.27%, 1.40%
     - 1.11%, 1.22%
   * - power on the workload at TT, sign-off's figure
     - 106.70 mW
     - 94.61 mW
   * - worst hold, sign-off
     - +10.5 ps
     - +10.5 ps

The survivors are those of releases 3.0 and 3.1.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan (``make signoff``'s first stage)
     - every item passes but the utilization, 55.46% at the floorplan, which is pending
       (``own:floorplan_check:utilization``); 57.48% after routing
   * - setup at SS by clock (``make records``)
     - core_clk registers +60.6 ps, from inputs +61.7, to outputs +61.3; tx_clk +278.0; rx_clk0-3
       +262.8 to +374.7; test_clk +2,156.4
   * - hold at SS, TT, FF in both modes (``make records``)
     - +35.1, +21.5, +11.0 ps
   * - skew and insertion (``make clock-report``)
     - 38.2 ps and 304.6 ps worst (test_clk in shift mode at SS; core_clk 36.9 and 303.1 ps),
       within 80 and 315 ps
   * - hold-fix cells (``make hold-breakdown``)
     - 1.65% of the cell area (2,036 cells, 156.9 um2), 570 hold cells on 13,991 chain hops
       (0.041 per flop)
   * - cell mix
     - SLVT 3.40%, LVT 15.16%, RVT 81.44% of 55,465 cells
   * - SLVT budget before routing
     - 2,360 SLVT cells (4.32%) within the budget of 4,332
   * - leakage at SS and TT
     - 325.45 and 35.60 uW
   * - standard-cell power at TT on the workload, ``test_clk`` held low
     - 27.203 mW at the base grade (at most 27.489), 30.289 mW at the fast grade
   * - area by class
     - logic 3,546.72, registers 5,153.21, clock tree 361.22, hold 156.88, repair buffers
       183.05, port buffers 50.87, spare cells 27.56; 9,295.07 without hold and spare cells,
       9,479.51 um2 in all (at most 10,006.28)
   * - scan
     - 8 chains, 13,983 flops, traced on the final database (the chain input of one multiplexer,
       ``rxp_good``'s, is on B2 after the repairs swapped its pair) and shifted through
   * - spare cells
     - 378 cells in whole clusters
   * - LEF against release 3.0's (``make lef-compare``)
     - equal but for comment lines
   * - four-state check
     - no control output unknown after reset

Each own check also refused its bad input in the same run: the hold ECO's and the Vt stage's
checks and the SLVT budget on damaged copies, the scan trace on a chain cut open and on a chain net
moved into a multiplexer's functional pair, the scan shift on a broken chain, the spare list on a
damaged database, the views' checks on their damaged views, the LEF comparison on a moved pin and a
missing file, the skew, hold-fix and cell-mix checks on their damaged databases, and power and area
on an all-SLVT copy and a padded one. The four-state check ran on the sources only; its bad input,
and those of the floorplan and placement checks, run in ``make test``.

The timing models are written one corner to a session (``flow/handoff_lib.tcl``, one make target
for each mode and corner), so the fast corner's model carries the fast delays: ``core_clk``'s
latency runs 150 to 178 ps in the FF model against 233 to 280 ps in the SS model.
