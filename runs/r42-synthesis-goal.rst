=================================================
r42: synthesis goal and the floorplan utilization
=================================================

Release 3.2's first layout (runs r38 and r40) put the floorplan at 55.46% under the kept outline,
0.46 points beyond the floorplan check's window of 54% within one point, and the item stood in
``signoff/pending``. The outline, the window and release 3.0's abstract stay as they are, and no
logic is padded or cut, so the cells of the netlist are what can move.

Cause
=====

The floorplan reads the scan-inserted netlist, the macros and the tie cells and repair of the
floorplan stage. In run r40 these were 8,866 um2 of cells with scan twins, 2,423 um2 of macros
(54.51% of the 20,708 um2 core), 4,207 tie cells of 184 um2 (3,665 of them on the unused set or
reset pin of a flop with a reset, 3,061 removed at placement where a neighbour serves the load)
and about 12 um2 of repair.

Synthesis ran at its speed goal, which frees the period rather than stopping at the clock. On
release 3.2's sources its own estimate put the netlist at 737 ps under the clock of 800 ps, and
the layout's repairs then aim at the 60 ps setup margin whatever synthesis leaves. Built once at
each goal on the same sources, threads and seed, in a scratch folder:

.. list-table::
   :header-rows: 1

   * - goal
     - cells
     - area (um2)
     - worst setup slack at synthesis (ps)
   * - speed (release 3.2's first layout)
     - 44,612
     - 9,984.9
     - +13.4
   * - default, stops at the clock
     - 42,782
     - 9,813.1
     - -132.6
   * - area
     - 42,833
     - 9,817.2
     - -103.4
   * - default, core_clk setup uncertainty raised by the 60 ps margin
     - 42,767
     - 9,833.8
     - -80.2
   * - the same at the highest effort
     - 42,805
     - 9,827.5
     - -61.0

The area goal saves no more than the default goal, and the highest effort saves 6 um2 for several
times the run time, so neither was taken to layout.

Two layouts
===========

Two scratch clones of 7d83033 with the synthesis script changed were each taken through
``make vt`` and then the floorplan, placement and SLVT budget checks, the hold ECO, the timing
records and the power and area groups (about 8 minutes to the Vt stage on 4 threads, side by
side).

.. list-table::
   :header-rows: 1

   * - figure
     - run r40 (speed goal)
     - A: default goal, 60 ps margin at synthesis
     - B: default goal
   * - utilization at the floorplan
     - 55.46%
     - 54.72%
     - 54.69%
   * - placement check, core_clk worst setup (target -47 ps)
     - -40.5 ps, met
     - -52.4 ps, **missed**
     - -40.9 ps, met
   * - core_clk register setup at SS after the Vt stage
     - +60.6 ps
     - not read
     - +60.5 ps
   * - hold ECO
     - pass
     - pass
     - pass
   * - SLVT cells at the clock tree stage (budget 4,332)
     - 2,360 (4.32%)
     - 2,266 (4.29%)
     - 2,799 (5.29%)
   * - SLVT share after the Vt stage
     - 3.40%
     - 4.53%
     - 4.62%
   * - standard-cell power at TT, base grade (bar 27.489 mW)
     - 27.203 mW
     - 27.192 mW
     - 27.302 mW
   * - standard-cell leakage at SS
     - 325.45 uW
     - 371.85 uW
     - 380.29 uW
   * - standard-cell area after layout
     - 9,479.51 um2
     - 9,414.31 um2
     - 9,469.45 um2

Layout A missed the placement check on one path, ``scan_out[7]`` from the last flop of chain 7
(a row limit register of the high-priority table walker) through three slew buffers to
the west edge. That path depends on where the stitching at placement ends the chain, not on the
synthesis of the logic, and layout B's worst path is the same port at -40.9 ps. Layout B passed
every check that was run, so the default goal with the SDC as written is taken (d51b4d6), and the
pending row goes (c88bd51).

The slower netlist costs the layout more SLVT cells and leakage than release 3.2's first layout
(still inside the SLVT budget and the leakage bar) and leaves the power at TT 0.19 mW under its
bar. These figures come from the scratch layouts; the clean sign-off run of c88bd51 is run r43.

Not run here: the sign-off command, the scan trace and shift, the hand-off views and the bench on
either layout.
