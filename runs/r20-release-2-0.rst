==========================================
r20: release 2.0, clean make signoff
==========================================

Run r20 was one ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of ff04665 with an
empty build folder: synthesis, the kept floorplan, placement with the provisional chains and the
spare cells, the clock trees with the chains stitched along them, routing, the hold ECO, the Vt
swap, the scan trace and shift of the final chains, the spare list, the views and their check,
the records and pictures, the sign-off run and every own check, each with its bad input. The
sign-off run gave::

    SIGNOFF PASS wezen_ll: 30 passed; not applicable: antenna, rebuilt, levels, record

with the frozen abstract of release 1.1 (4 of 4 items), crossings (8 of 8), electrical (13 of
13), slack (45 of 45) and the configuration's fault among them. It wrote ``runs/signoff.csv``.

Every own check then passed on the final database, and each refused its bad input:

.. list-table:: Own checks of run r20
   :header-rows: 1

   * - check
     - figure
     - bad input
   * - Vt swap
     - 49,000 cells RVT, no endpoint under its margin in both modes at SS, TT and FF, 65.4% less
       standard-cell leakage at SS (default activity)
     - refused (26 endpoints under margin; 7_eco saves nothing)
   * - scan trace and shift
     - 8 final chains of 1,722 to 1,724 flops, 12 lockup latches, every flop on one chain; shift
       passes through every chain
     - refused (bypassed flop; chain 3 cut)
   * - clock report
     - insertion 305.2 ps worst (shift SS), 301.0 ps func ``core_clk`` SS; skew 45.7 ps worst
     - refused
   * - hold breakdown
     - 2.04% of cell area (192.9 um2), 0.085 per flop on the scan hops
     - refused (11.44%, 1.085 per flop; open scan input)
   * - cell mix
     - SLVT 1.46%, RVT 87.49%, LVT 11.05% of cells; utilization at the floorplan 55.40% pending
     - refused (all SLVT)
   * - power groups
     - 26.529 mW of standard cells at TT on the workload, leakage 25.53 uW at TT and 258.10 uW at
       SS, macros apart
     - refused (all SLVT, 4,533.8 uW at SS)
   * - area classes
     - 9,247.48 um2 without hold and spare cells, 9,467.96 um2 in all
     - refused (padded with buffers)
   * - spare list
     - 378 cells in 42 clusters, 27.56 um2
     - refused
   * - views check
     - models against the block within 5 ps
     - refused
   * - four-state
     - no control output unknown after reset
     - (CI)

The LEF of the hand-off equals run r11's but for two obstruction rectangles over the die on the RVT
implant layers (``RVTN``, ``RVTP``). ``make signoff`` ended with exit 0.

.. list-table:: Release 1.1 (r12) against release 2.0 (r20)
   :header-rows: 1

   * - figure
     - 1.1
     - 2.0
   * - hold-fix cells
     - 6.45%
     - 2.04%
   * - scan hops, hold cells per flop
     - 0.494
     - 0.085
   * - insertion delay, worst
     - 348.8 ps
     - 305.2 ps
   * - standard-cell leakage at SS
     - 775.40 uW
     - 258.10 uW
   * - standard-cell power at TT on the workload
     - 28.936 mW
     - 26.529 mW
   * - standard-cell area without hold and spare cells
     - 9,361.28 um2
     - 9,247.48 um2
   * - standard-cell area in all
     - 10,006.28 um2
     - 9,467.96 um2

The release run, ``signoff run signoff/wezen_ll.toml --release`` on a clean checkout of 40c7c66
(this record) with r20's build, gave::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS wezen_ll: 31 passed; not applicable: antenna, rebuilt, levels

CI (``make test``) passed from a clean clone of 5d822fc with an empty HOME in 19 minutes 53
seconds.
