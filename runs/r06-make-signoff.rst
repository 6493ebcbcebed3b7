=========================================
Layout from make and whole sign-off (r06)
=========================================

Run r06 built the layout with ``make gds views picture scan-shift scan-shift-bad`` from the
committed files of db83d1c (RTL frozen at 8797f40) in an empty build folder, in 24 minutes on 8
threads: synthesis 1.5 min, floorplan and placement with scan stitching under 1 min, clock tree
81 s, global route 51 s, detailed route 58 s, finishing, GDS, three timing views, the picture and
both scan shift runs. The whole ``signoff run`` with ``--record`` then took 30 minutes and ended in
SIGNOFF FAIL with 27 checks passed and 2 failed.

The checks that failed in r05 because the netlist was older than the RTL now pass: rtl (36 of
42,459 points rest on 20,000 random cycles, the rest is proved), gatesim (24 of 24), crossings (8
of 8), structure (with the two unread port groups allowed) and mutants (26 of 30, 19 of 20). The
two failures::

    FAIL  slack   fail hold/shift/SS: -0.005423 ns (at least 0), rx_valid2 to
                  u_rx_front.g_lane[2].u_aligner.valid_in$_DFF_PP0_/D; 1 of 24570 endpoints miss
    FAIL  record  fail pending/*: nothing fails under the pending row wezen_ll:record: remove the row

The record row was removed, since the run wrote ``runs/signoff.csv``. The hold miss is an input
with a minimum delay of 0 in shift mode, where the lane clock trees are lengthened by the delay
line to meet the core tree. It stands in ``signoff/pending`` until an ECO on the routed database
puts a hold buffer in front of that register.

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
   * - setup slack, every mode and corner (ns)
     - 0.000 (lockup latch), TNS 0
     - 0.000 (lockup latch), TNS 0
   * - hold slack func SS, TT, FF (ns)
     - +0.021, +0.011, +0.0066
     - +0.023, +0.013, +0.0068
   * - hold slack shift SS, TT, FF (ns)
     - +0.0056, +0.0083, +0.0066
     - -0.0054, +0.0027, +0.0028
   * - clock skew, latency (sign-off)
     - 57 ps, 288 ps
     - 50 ps, 287 ps
   * - skew, insertion at worst (own script, shift SS)
     - 39 ps, 330 ps
     - 52 ps, 336 ps
   * - hold-fix area (own script)
     - 5.01%
     - 5.10%
   * - SLVT share of cells
     - 1.65%
     - 0.26%
   * - utilization at the floorplan, after routing
     - 54.0%, 58.1%
     - 54.0%, 58.2%
   * - IR drop, worst rail
     - 2.63%
     - 2.62%
   * - router violations, DRC markers beyond the stock rules
     - 0, 0
     - 0, 0
   * - synthesized cells, placed cells
     - 43,701, 53,915
     - 43,550, 53,758
   * - power on the workload (estimate)
     - 95.0 mW
     - 95.1 mW
   * - coverage, lines and branches
     - 97.4%, 98.2%
     - 98.3%, 98.2%
   * - mutants caught, all and control
     - 24 of 30, 19 of 20
     - 26 of 30, 19 of 20

Not checked in this run: the sign-off command's DRC ran on 47 of the die's 232 windows, as it does
for a die of this size, and the power and IR figures rest on the macros' typical-only views.
