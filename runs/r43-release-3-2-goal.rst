================================================
r43: release 3.2 at the default synthesis goal
================================================

Run r43 is one ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of c88bd51 with an empty
build folder: release 3.2's sources, synthesized at the default goal (run r42), with the pending
row of the floorplan's utilization removed. It built the layout from the RTL, traced and shifted
the scan chains, wrote the hand-off views and compared the LEF with release 3.0's, ran both
grades' sign-off configurations side by side and the own checks on the final database, each with
its bad input. It took 54 min (22:41 to 23:35) with nothing else running, and exited 0.

Sign-off
========

::

    SIGNOFF PASS wezen_ll: 30 passed; not applicable: antenna, rebuilt, levels, record
    figures: bench_gbps=95.1 bench_gbps_mtu4096=65.4 synth_cells=42772 cell_area_um2=9469.4
             power_mw=106.71 period_ns=0.8 setup_slack_ns=0 hold_slack_ns=0.010817
    SIGNOFF PASS wezen_ll_base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: bench_gbps=95.2 bench_gbps_mtu4096=59.1 synth_cells=42772 cell_area_um2=9469.4
             power_mw=94.689 period_ns=0.941 hold_slack_ns=0.010817

Both configurations keep release 3.0's abstract frozen (4 of 4 items), and the LEF equals release
3.0's but for comment lines. The fast grade's 18 planted faults each fail their named run. The
bench, coverage and mutant figures equal run r40's, because the RTL and testbench are the same:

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
     - 106.71 mW
     - 94.69 mW
   * - worst hold, sign-off
     - +10.8 ps
     - +10.8 ps

Own checks
==========

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan
     - every item passes; utilization 54.69% at the floorplan (53.68% for the cells with scan
       twins and the macros, the rest tie cells and repair), 57.43% after routing
   * - placement
     - core_clk -40.9 ps at placement against the target of -47 ps (``scan_out[7]``)
   * - setup at SS by clock (``make records``)
     - core_clk registers +60.5 ps, from inputs +60.6, to outputs +61.2; tx_clk +318.9; rx_clk0-3
       +289.9 to +434.4; test_clk +2,041.4
   * - hold at SS, TT, FF in both modes (``make records``)
     - +32.2, +21.6, +11.3 ps
   * - skew and insertion (``make clock-report``)
     - 48.4 ps and 310.4 ps worst (test_clk in shift mode at SS; core_clk 41.5 and 303.4 ps),
       within 80 and 315 ps
   * - hold-fix cells (``make hold-breakdown``)
     - 2.46% of the cell area (3,134 cells, 233.4 um2), 1,220 hold cells on 13,991 chain hops
       (0.087 per flop)
   * - cell mix
     - SLVT 4.62%, LVT 17.74%, RVT 77.64% of 54,891 cells
   * - SLVT budget before routing
     - 2,799 SLVT cells (5.29%) within the budget of 4,332
   * - leakage at SS and TT
     - 380.29 and 43.96 uW
   * - standard-cell power at TT on the workload, ``test_clk`` held low
     - 27.302 mW at the base grade (at most 27.489), 30.328 mW at the fast grade
   * - area by class
     - logic 3,451.26, registers 5,153.42, clock tree 351.57, hold 233.40, repair buffers
       200.96, port buffers 51.29, spare cells 27.56; 9,208.50 without hold and spare cells,
       9,469.45 um2 in all (at most 10,006.28)
   * - scan
     - 8 chains, 13,983 flops, traced on the final database and shifted through
   * - spare cells
     - 378 cells in whole clusters
   * - four-state check
     - no control output unknown after reset

Each own check also refused its bad input in the same run, as in run r40.

Against the first layout
========================

.. list-table::
   :header-rows: 1

   * - figure
     - r40 (speed goal)
     - r43 (default goal)
   * - cells synthesized (sign-off count), after layout
     - 44,602; 55,465
     - 42,772; 54,891
   * - utilization at the floorplan, after routing
     - 55.46%, 57.48%
     - 54.69%, 57.43%
   * - setup at SS, core_clk registers, inputs, outputs
     - +60.6, +61.7, +61.3 ps
     - +60.5, +60.6, +61.2 ps
   * - hold at SS, TT, FF; sign-off's worst
     - +35.1, +21.5, +11.0; +10.5 ps
     - +32.2, +21.6, +11.3; +10.8 ps
   * - hold cells: crossbar inputs, scan hops on one leaf, in all
     - 959, 226, 2,036 cells (156.9 um2)
     - 1,369, 965, 3,134 cells (233.4 um2)
   * - skew, insertion (worst)
     - 38.2, 304.6 ps
     - 48.4, 310.4 ps
   * - Vt mix
     - LVT 15.16%, RVT 81.44%, SLVT 3.40%
     - LVT 17.74%, RVT 77.64%, SLVT 4.62%
   * - leakage at SS
     - 325.45 uW
     - 380.29 uW
   * - standard-cell power at TT, base and fast grade
     - 27.203, 30.289 mW
     - 27.302, 30.328 mW
   * - standard-cell area in all
     - 9,479.51 um2
     - 9,469.45 um2

The logic is 95 um2 smaller, and the repairs spend 18 um2 more on buffers and more SLVT and LVT
cells to reach the same 60 ps margin, which raises leakage by 17% and power by 0.4%. The hold
cells grew by 77 um2, most at the crossbar inputs and on scan hops within one clock leaf. The
clock tree's repair inserted about as many hold buffers in both runs (1,270 against 1,221), but
the repair after global routing found 223 endpoints under its 10 ps hold margin against 51, the
worst on scan inputs (-4.7 ps against +6.3 ps), and inserted 637 hold buffers against 317. Why
the hops came out tighter at that stage was not analysed. Every figure stays inside its limit, the power at TT by
0.19 mW and the insertion delay by 4.6 ps.
