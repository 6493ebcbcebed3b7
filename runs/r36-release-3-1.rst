======================================
r36: release 3.1 from a clean checkout
======================================

Run r36 is one ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 9d85013 with an empty
build folder. It built release 3.1's layout from the RTL (the flow of run r35's second attempt,
with the repair margins applied from the floorplan on), traced and shifted the scan chains, wrote
the hand-off views and compared the LEF with release 3.0's, ran both grades' sign-off
configurations side by side and the own checks on the final database, each with its bad input.
It took 1 h 50 min on this machine, with other runs beside it for part of the time, and exited 0. An earlier clean build of c764750, stopped after its Vt stage because the
floorplan's inputs did not include the margin (run r35), gave the same ``8_vt.def`` and ``8_vt.v``
(md5 e05ae912 and 9760c2cf).

Sign-off
========

::

    SIGNOFF PASS wezen_ll: 30 passed; not applicable: antenna, rebuilt, levels, record
    figures: bench_gbps=95.1 bench_gbps_mtu4096=65.4 synth_cells=43250 cell_area_um2=9453.7
             power_mw=106.33 period_ns=0.8 hold_slack_ns=0.010244
    SIGNOFF PASS wezen_ll_base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: bench_gbps=95.2 bench_gbps_mtu4096=59.1 synth_cells=43250 cell_area_um2=9453.7
             power_mw=94.307 period_ns=0.941 hold_slack_ns=0.010244

Both configurations keep release 3.0's abstract frozen (4 of 4 items). Every bench run passes at
both grades, the crc_errors and config runs included, and so do the 24 gate-level runs of each
grade on the synthesized and final netlists. The fast grade's 15 planted faults each fail their
named run. The record item wrote the figures into ``runs/signoff.csv`` (commit 3712d82).

.. list-table::
   :header-rows: 1

   * - figure
     - fast grade
     - base grade
   * - mutants, all and control
     - 27 of 30 (2 more equivalent), 19 of 20
     - 28 of 30 (2 more equivalent), 19 of 20
   * - coverage, lines and branches
     - 98.7%, 98.8%
     - 98.7%, 98.8%
   * - IR drop, VDD and VSS
     - 1.27%, 1.40%
     - 1.11%, 1.22%
   * - power on the workload at TT, sign-off's figure
     - 106.33 mW
     - 94.31 mW
   * - worst hold, sign-off
     - +10.2 ps
     - +10.2 ps

The survivors are those of release 3.0: at both grades the inverted clock of a deskew entry's
clock gate, the constant of an event counter's saturation and the lane aligner's write with its
state compare stuck at 1, and at the fast grade the lane FIFO's read pointer bit, which ``make
lane-fifo-bad`` catches.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup at SS by clock (``make records``)
     - core_clk registers +60.5 ps, from inputs +60.9, to outputs +63.5; tx_clk +271.4; rx_clk0-3
       +252.4 to +399.9; test_clk +2,108.2
   * - hold at SS, TT, FF in both modes (``make records``)
     - +35.4, +20.6, +11.0 ps
   * - skew and insertion (``make clock-report``)
     - 33.7 ps and 298.6 ps worst (core_clk at SS), within 80 and 315 ps
   * - hold-fix cells (``make hold-breakdown``)
     - 2.07% of the cell area, 0.088 per flop on the scan hops
   * - cell mix
     - SLVT 3.43%, LVT 15.72%, RVT 80.85% of 55,117 cells; utilization 54.96% at the floorplan
   * - SLVT budget before routing
     - 1,986 SLVT cells (3.72%) within the budget of 4,332
   * - leakage at SS and TT
     - 337.51 and 37.41 uW
   * - standard-cell power at TT on the workload, ``test_clk`` held low
     - 26.919 mW at the base grade (at most 27.489), 29.951 mW at the fast grade
   * - area by class
     - logic 3,462.66, registers 5,150.28, clock tree 352.22, hold 196.10, repair buffers
       213.99, port buffers 50.88, spare cells 27.56; 9,230.04 without hold and spare cells,
       9,453.70 um2 in all (at most 10,006.28)
   * - scan
     - 8 chains, 13,975 flops, traced on the final database and shifted through
   * - spare cells
     - 378 cells in whole clusters
   * - LEF against release 3.0's (``make lef-compare``)
     - equal but for comment lines
   * - four-state check
     - no control output unknown after reset

Each own check also refused its bad input in the same run, as ``make signoff`` requires for its exit
status of 0: the hold ECO's and the Vt stage's checks and the SLVT budget on damaged copies, the scan trace and shift on a chain cut open, the spare list on a
damaged database, the views' checks on a model without parasitics, a model with the clock latency
in the resets' arcs, an abstract on M8 and constraints without an exception, the LEF comparison on
a moved pin and a missing file, the skew, hold-fix and cell-mix checks on their damaged databases,
and power and area on an all-SLVT copy and a padded one. The four-state check ran on the sources
only. Its bad input, and those of the floorplan and placement checks, run in ``make test``.
