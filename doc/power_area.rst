=========================
Power and area by class
=========================

The power and area that release 2.0 must recover against release 1.1 are measured on a routed
database by ``scripts/power_groups.tcl`` and ``scripts/area_classes.tcl``. Both count the standard
cells alone and give the ten macros a line of their own. The sign-off command's power includes the
macros, charged beyond their specified powers, and its cell area includes hold and spare cells, so
its figures are not used for these targets::

    make power-groups ODB=<database>
    make area-classes ODB=<database>

The SPEF and the netlist are taken beside the database (``<name>.spef`` and ``<name>.v``), and the
default database is ``7_eco.odb`` of the current layout. Results go to ``build/recovery/``.

Workload activity
=================

Switching activity comes from a gate-level simulation of the routed netlist running the
testbench's workload (``+test=workload``, ``+period_ns=0.941``), which ``tools/workload_activity.sh``
runs and ``make workload-activity`` calls. From release 3.1 on, ``test_clk`` is held low in the run,
as the chip holds it in the functional mode. The cell models are read from the typical Liberty of
the LVT, RVT and SLVT libraries, the clock gates take the testbench's model and the macros their
behavioural models. The simulator writes a SAIF file of every net and cell pin under
``wezen_ll_tb.dut`` over the whole run, from reset through bring-up, the single-VL case, both
measured phases and the counter checks (24.2 us). The run must end with ``BENCH PASS``. It takes
about 8 minutes on four threads and is redone only when the netlist changes.

Classes
=======

Each standard cell with signal pins takes the first class of the table that fits it. Taps,
fillers and decaps have no signal pins and are left out. The hold rule is exactly that of the
hold breakdown (Hold-fix area, section Hold cells).

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - area class
     - power group
     - cells
   * - hold cells
     - hold cells
     - ``hold<n>`` or ``eco_hold_<n>`` on a buffer, and every delay cell (``HB*``)
   * - spare cells
     - spare cells
     - ``spare_*``
   * - clock tree
     - clock tree
     - clock gates (``ICG*``), the clock muxes ``u_*_clock_mux.*``, the shift-mode delay lines
       ``test_clock_delay_*``, every ``clkbuf_*`` (the macro clock buffers ``clkbuf_macro_*``
       among them), and any buffer or inverter whose output net is a clock net in mode ``func``
   * - registers
     - registers
     - sequential cells other than clock gates, and the lockup latches ``scan_lockup_*``
   * - port buffers
     - combinational logic
     - buffers named ``input<n>`` or ``output<n>`` (port buffering) or ``port_buffer_*``
       (``flow/port_buffers.tcl``)
   * - repair buffers
     - combinational logic
     - other buffers and inverters that repair added (source ``TIMING`` in the database), and
       those named ``rebuffer*``, ``split*``, ``wire*``, ``max_cap*``, ``max_length*``, ``place*`` or
       ``load_slew*``
   * - logic
     - combinational logic
     - every other cell, with the tie cells and the logic that timing repair remapped
       (``remap*``, inverters included)

A cell named as a hold cell or a port buffer on a master of another kind stops both scripts,
because the rule would no longer hold. The inverters cloned onto the clock nets of the
negative-edge flops (``_<n>__<n>``) are clock tree, and the large inverters of synthesis that
drive no clock net are logic.

Power
=====

``make power-groups`` runs three sessions, each with the Liberty of one corner. The first reads
the SPEF and the workload's SAIF and reports internal, switching, leakage and total power at TT
by group. Every driven net must take its activity from the run, or from a clock's definition at
a clock port. The session fails when less than 90% of them do, so a SAIF of another netlist or
scope is refused. The other two sessions report leakage at TT and SS without activity and
parasitics, so that leakage does not depend on the run. The tables are written to
``power_tt.log``, ``leakage_tt.log`` and ``leakage_ss.log``, and the figures to
``power_groups.csv``.

Area
====

``make area-classes`` reports cell area by class, the standard-cell area without hold and spare
cells and the total. The total uses the hold breakdown's definition, which the target checks by
running the hold breakdown on the same database: a total that differs from its standard-cell
area by more than 0.05 um2 fails.

Limits
======

A limit is given as an environment or make variable. With a limit set, the script prints
``met`` or ``missed`` and exits non-zero on a miss.

.. list-table::
   :header-rows: 1

   * - variable
     - figure
   * - ``POWER_TT_MAX_MW``
     - standard-cell power at TT on the workload (mW)
   * - ``LEAKAGE_TT_MAX_UW``, ``LEAKAGE_SS_MAX_UW``
     - standard-cell leakage at TT and SS (uW)
   * - ``AREA_BASE_MAX_UM2``
     - standard-cell area without hold and spare cells (um2), release 2.0's bar
   * - ``AREA_TOTAL_MAX_UM2``
     - standard-cell area (um2), release 3.0's bar

``make power-groups-bad`` swaps every LVT and RVT cell of a copy of the database to its SLVT twin
(``tests/cases/power_all_slvt.tcl``) and shows the SS leakage limit missed, with the undamaged
database's own figure as the limit. It also reads the SAIF one level too high and shows the
power session refusing it. ``make area-classes-bad`` adds 3% of wide buffers named as repair
names its own ahead of flop inputs (``tests/cases/area_padded.tcl``) and shows both area limits
missed, each with the undamaged database's own figure as the limit.

Release 1.1
===========

Run r12 measured the final database of release 1.1 (``final.odb`` of run r11, after its ECOs).

.. list-table:: Power at TT on the workload (61,096 standard cells)
   :header-rows: 1

   * - group
     - cells
     - internal (mW)
     - switching (mW)
     - leakage (uW)
     - total (mW)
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
   * - spare cells
     - 0
     - 0
     - 0
     - 0
     - 0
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
     - 1,289.00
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
   * - spare cells
     - 0
     - 0
   * - standard cells
     - 79.06
     - 775.40
   * - macros (apart)
     - 1,289.00
     - 1,289.00

The macros' Liberty is typical only, so their leakage is the same at every corner.

.. list-table:: Cell area by class
   :header-rows: 1

   * - class
     - cells
     - area (um2)
     - share of standard-cell area (%)
   * - logic
     - 34,710
     - 3,687.33
     - 36.85
   * - registers (flops, latches)
     - 13,796
     - 5,081.76
     - 50.79
   * - clock tree
     - 1,517
     - 372.33
     - 3.72
   * - hold cells
     - 8,737
     - 645.00
     - 6.45
   * - repair buffers
     - 1,684
     - 170.03
     - 1.70
   * - port buffers
     - 652
     - 49.83
     - 0.50
   * - spare cells
     - 0
     - 0
     - 0
   * - without hold and spare cells
     - 52,359
     - 9,361.28
     - 93.55
   * - standard cells
     - 61,096
     - 10,006.28
     - 100.00
   * - macros (apart)
     - 10
     - 2,422.73
     - -

Release 2.0
===========

Run r20 measured the final database of release 2.0 (``8_vt``, after the hold ECO and the Vt
swap) on its own gate-level run of the workload, and ``make signoff`` checked its limits.

.. list-table:: Power at TT on the workload, release 2.0 (run r20)
   :header-rows: 1

   * - group
     - cells
     - internal (mW)
     - switching (mW)
     - leakage (uW)
     - total (mW)
   * - clock tree
     - 1,343
     - 2.702
     - 3.920
     - 7.95
     - 6.631
   * - registers
     - 13,796
     - 13.305
     - 0.757
     - 5.16
     - 14.067
   * - combinational logic
     - 37,891
     - 1.535
     - 3.949
     - 13.49
     - 5.497
   * - hold cells
     - 2,598
     - 0.240
     - 0.095
     - 0.21
     - 0.334
   * - spare cells
     - 378
     - 0
     - 0
     - 0.31
     - 0.0003
   * - standard cells
     - 56,006
     - 17.782
     - 8.720
     - 27.11
     - 26.529
   * - macros (apart)
     - 10
     - 51.470
     - 0.043
     - 1,289
     - 52.802

Leakage without activity is 25.53 uW at TT and 258.10 uW at SS for the standard cells, of which
the clock trees, which keep LVT, take 87.5 uW at SS. Area by class: logic 3,608.9 um2, registers
5,081.9, clock tree 353.9, hold cells 192.9, repair buffers 153.4, port buffers 49.4 and spare
cells 27.6 um2, so 9,247.5 um2 without hold and spare cells and 9,468.0 um2 in all, which equals
the hold breakdown's total.

Release 3.0
===========

Run r27 measured the final database of release 3.0 on two gate-level runs of the workload, one at
each grade's core clock. The base grade's run is the one that the bar of 27.489 mW judges, because
one die serves both grades. The fast grade's is reported beside it.

.. list-table:: Power at TT on the workload, release 3.0 (run r27), mW
   :header-rows: 1

   * - group
     - cells
     - base grade, 941 ps
     - fast grade, 800 ps
     - release 2.0 (r20), 941 ps
   * - clock tree
     - 1,359
     - 6.817
     - 7.774
     - 6.631
   * - registers
     - 14,063
     - 14.518
     - 16.338
     - 14.067
   * - combinational logic
     - 37,546
     - 5.554
     - 5.845
     - 5.497
   * - hold cells
     - 2,691
     - 0.373
     - 0.375
     - 0.334
   * - spare cells
     - 378
     - 0.0003
     - 0.0003
     - 0.0003
   * - standard cells
     - 56,037
     - 27.264
     - 30.332
     - 26.529
   * - macros (apart)
     - 10
     - 52.803
     - 61.880
     - 52.802

Leakage without activity is 31.29 uW at TT and 307.85 uW at SS for the standard cells (release
2.0: 25.53 and 258.10 uW). At SS the clock trees take 88.4 uW, the registers 83.4 uW, the
combinational logic 124.6 uW, the hold cells 8.3 uW and the spare cells 3.2 uW.

.. list-table:: Area by class, release 3.0 (run r27) against release 2.0 (run r20), um2
   :header-rows: 1

   * - class
     - release 2.0
     - release 3.0
     - change
   * - logic
     - 3,608.9
     - 3,527.5
     - -81.4
   * - registers
     - 5,081.9
     - 5,179.5
     - +97.6
   * - clock tree
     - 353.9
     - 358.7
     - +4.8
   * - hold cells
     - 192.9
     - 203.0
     - +10.0
   * - repair buffers
     - 153.4
     - 193.2
     - +39.9
   * - port buffers
     - 49.4
     - 50.6
     - +1.2
   * - spare cells
     - 27.6
     - 27.6
     - 0
   * - without hold and spare cells
     - 9,247.5
     - 9,309.6
     - +62.1
   * - in all
     - 9,468.0
     - 9,540.1
     - +72.1

The registers grew by the pipeline flops of the crossbar ports (267 flops, from 13,796 to
14,063), the repair buffers by the buffering that 800 ps asks on long nets, and the logic fell
as synthesis at 800 ps drew the function in 44,435 cells, against 44,916 at 941 ps. Threshold swaps change no area. The total stays under the bar of 10,006.28 um2.

Release 3.1
===========

Release 3.0's workload ran ``test_clk`` at 5 ns, so the shift-mode delay lines and the test clock's
port buffer toggled in the functional power. Release 3.1's testbench holds ``test_clk`` low in
every functional run. Run r30 measured both runs of the workload on release 3.0's final netlist,
the same netlist and parasitics for both columns, with ``scripts/saif_toggles.py`` for the
activity::

    python3 scripts/saif_toggles.py AFTER.saif --before BEFORE.saif --group "test clock tree=test_clk,test_clock_*"

.. list-table:: Workload activity at 941 ps, release 3.0's netlist (run r30)
   :header-rows: 1

   * - figure
     - ``test_clk`` at 5 ns
     - ``test_clk`` low
   * - run length (us)
     - 24.215
     - 24.293
   * - toggles of all nets of the block
     - 184,562,412
     - 185,155,084
   * - toggles per ns
     - 7,621.90
     - 7,621.79
   * - toggles of the 17 nets of the test clock tree
     - 164,645
     - 0

Twenty nets stop toggling: ``test_clk``, its port buffer's output, the 16 nets of the delay lines
and two logic nets that toggled twice each. The bench starts one process less, so its random draw
and the workload's traffic move a little, which is why the run is 78 ns longer, those two nets stay
still and five others toggle twice.

.. list-table:: Power at TT on the workload, release 3.0's netlist (run r30), mW
   :header-rows: 1

   * - group
     - base grade, ``test_clk`` at 5 ns
     - base grade, ``test_clk`` low
     - fast grade, ``test_clk`` at 5 ns
     - fast grade, ``test_clk`` low
   * - clock tree
     - 6.8174
     - 6.8131
     - 7.7741
     - 7.7698
   * - registers
     - 14.5182
     - 14.5213
     - 16.3377
     - 16.3423
   * - combinational logic
     - 5.5544
     - 5.5560
     - 5.8450
     - 5.8496
   * - hold cells
     - 0.3734
     - 0.3738
     - 0.3748
     - 0.3752
   * - standard cells
     - 27.2638
     - 27.2646
     - 30.3319
     - 30.3372

The test clock tree took 4.3 uW of the clock tree's power at both grades. The totals move by less
than that, and upward, with the workload's traffic. Release 2.0's bar of 27.489 mW at the base grade
holds either way. The figures of release 3.1's final database are those of the README's table of
targets.

