=======================================
r12: the release 1.1 layout, measured
=======================================

Release 2.0 must recover hold-fix area, insertion delay, leakage and power against release 1.1,
so the 1.1 layout was measured first with the project's own scripts of commit 25dfa90. The
database is r11's ECO database (``build/eco/results/final.odb`` with its SPEF and netlist), built
by one ``make signoff`` on a clean checkout of 01ec4ee, whose layout sources are those of the 1.1
release commit 7f72353. No verdict was needed, so the sign-off command was not run here.

A sign-off run in a checkout of 7f72353 beside today's lock fails its lock item, because the lock
now holds the testbench of 1.1 and that commit keeps 1.0's testbench with the 1.1 changes in a
patch. ``signoff lock`` there gave::

    fail files: 3 of 11 locked files are missing or changed: tb/wezen_ll_tb.sv, tb/wl_grant_checker.sv, tb/wl_probes.sv
    LOCK FAIL

Every other item of such a run is judged as before.

Power and leakage
=================

``make workload-activity power-groups`` simulated the routed netlist on the testbench's workload
run (BENCH PASS, 95.2 Gb/s, 24.2 us, 485 s) and annotated 62,687 of 62,699 driven nets from it,
the other 12 from clock definitions. The sign-off run's own power table of r11 sums to 28.51 mW
for the same standard cells.

.. list-table:: Power at TT on the workload (mW; leakage in uW)
   :header-rows: 1

   * - group
     - cells
     - internal
     - switching
     - leakage
     - total
   * - clock tree
     - 1,517
     - 3.307
     - 4.158
     - 7.97
     - 7.473
   * - registers
     - 13,796
     - 13.683
     - 0.836
     - 38.58
     - 14.557
   * - combinational logic
     - 37,046
     - 2.004
     - 4.264
     - 33.55
     - 6.302
   * - hold cells
     - 8,737
     - 0.462
     - 0.137
     - 5.25
     - 0.603
   * - standard cells
     - 61,096
     - 19.455
     - 9.395
     - 85.36
     - 28.936
   * - macros (apart)
     - 10
     - 51.470
     - 0.040
     - 1,289
     - 52.799

.. list-table:: Leakage without activity (uW)
   :header-rows: 1

   * - group
     - TT
     - SS
   * - clock tree
     - 8.10
     - 87.31
   * - registers
     - 37.93
     - 368.58
   * - combinational logic
     - 28.08
     - 271.50
   * - hold cells
     - 4.94
     - 48.01
   * - standard cells
     - 79.06
     - 775.40

Area by class
=============

.. list-table:: Standard-cell area (um2), taps, fill and decap excluded
   :header-rows: 1

   * - class
     - cells
     - area
   * - logic
     - 34,710
     - 3,687.33
   * - registers (flops, latches)
     - 13,796
     - 5,081.76
   * - clock tree
     - 1,517
     - 372.33
   * - hold cells
     - 8,737
     - 645.00
   * - repair buffers
     - 1,684
     - 170.03
   * - port buffers
     - 652
     - 49.83
   * - without hold and spare cells
     - 52,359
     - 9,361.28
   * - all standard cells
     - 61,096
     - 10,006.28

Hold-fix cells
==============

``make hold-breakdown`` over both modes at SS, TT and FF gives 645.0 um2, 6.45% of the
standard-cell area. The scan hops carry 6,805 hold cells on 13,784 flops, 0.494 per flop, and 91%
of their area sits on hops between leaves that share no parent buffer, because the chains were
stitched by location before the trees existed.

.. list-table:: Hold-fix cells by cause
   :header-rows: 1

   * - cause
     - cells
     - area (um2)
     - share of cell area
   * - scan
     - 6,799
     - 484.26
     - 4.84%
   * - ports
     - 1,350
     - 114.83
     - 1.15%
   * - other
     - 392
     - 27.96
     - 0.28%
   * - cross-domain
     - 196
     - 17.95
     - 0.18%
   * - macro
     - 0
     - 0
     - 0

.. list-table:: Scan hops by clock relation
   :header-rows: 1

   * - relation
     - hops
     - hold cells
     - area (um2)
   * - same leaf
     - 5,551
     - 22
     - 1.28
   * - neighbouring leaves
     - 2,065
     - 605
     - 39.77
   * - other leaves
     - 6,148
     - 6,148
     - 441.13
   * - other domain
     - 12
     - 9
     - 0.58
   * - chain input
     - 8
     - 21
     - 1.82

The port hold cells stand on inputs: 995 on the crossbar inputs (87.9 um2), 350 on ``rx_data*``
(26.6 um2) and 5 on ``rx_valid*``; outputs need none, because their clock-to-output delay covers
the gap. The port registers' clock arrival spreads only 1 to 5 ps (standard deviation) about
their domain's mean. The gap that the hold cells cover is the register's late clock against the
early clock of the reference pin that the port delays count from, 48.0 ps on the crossbar inputs
and 38.2 ps on the lane data at SS, and about a sixth of the mean insertion delay at every
corner, because the timer gives those two clock paths no common-path credit. An earlier rule
counted fan-in from ``scan_en`` and ``test_mode`` as ports, which gave 128 um2 for the ports.

Insertion and skew
==================

``make clock-report`` gives skew within 46 ps everywhere and insertion under 315 ps except at SS,
where ``core_clk`` reads 331.2 ps in func and ``test_clk`` 348.8 ps in shift. The macros' pins are
the latest core sinks at every corner, 11 to 14 ps after the flops.

.. list-table:: Stages of the latest sink at SS (ps)
   :header-rows: 1

   * - path
     - port and mux
     - delay line
     - trunk
     - tree levels
     - leaf
   * - func ``core_clk``, 331.2, a macro pin
     - 54.4
     - none
     - 94.1 (three buffers)
     - 118.9 (three buffers)
     - 63.7 (macro buffer and wire)
   * - shift ``test_clk``, 348.8, a lane 1 flop
     - 68.4 (input BUFx2 33.2, mux 33.9)
     - 122.5 (six buffers)
     - 32.3
     - 100.3 (buffer, clock gate, its root buffer)
     - 25.3

Not run
=======

The sign-off command, the views and the records were not run again on this database; their
figures stand in run r11.
