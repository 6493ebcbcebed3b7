====================================
Walker ECO and release 1.1 (r11)
====================================

Run r11 is one ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 01ec4ee with
an empty build folder. It rebuilt the 1.0 layout and its hold ECO, applied ``eco/release_1_1.patch``
to a copy of the sources, synthesized the copy, made the difference on the 1.0 database, ran the
hold repair again, timed both modes at SS, TT and FF, proved the result equal to the patched RTL,
and then ran the scan shift, the hand-off views and their check, the records and pictures of the
ECO's database, both sign-off configurations and the own checks, each check with its bad input.
It took 100 minutes on 8 threads for the layout and 8 sign-off jobs, of which 75 in the two
sign-off runs, one after the other.

The fault
=========

Release 1.0 loaded the walker's ``next_data`` on every row fetch, while ``next_row``, ``next_ok``
and ``next_valid`` loaded only on ``load``, a fetch that no table write to the same row cancels.
A directed sequence, written from the specification, reaches it through the ports: the
low-priority table names VL0 in row 0, VL1 in row 1 and VL2 in row 2; while row 1 is prefetched
the crossbar drops VL1's waiting packets for one cycle, so the walk aims at row 2; a rewrite of
row 2 is swept across the read of row 2; and the walk comes back to row 1. On the 1.0 RTL the
rewrite held 12 cycles after its grant lands in the fetch cycle, and the grant checker stops::

    5773.035 ns  BENCH ERROR: grant checker, cycle 6135: grant of VL 2 (1 credits) fits no walk
                 of the tables, which allow VL 0 1 here, ...

The design granted VL2 from row 2's data under row 1's number, where the walk owed VL1. The same
sequence inside the tables run of the sign-off bench fails at 45551.928 ns, core cycle 48408, with
the same grant. With ``next_data`` loading on ``load`` both pass, and the probe runs show that the
sequence is still reached.

The patch and the difference
============================

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - RTL change
     - one condition, ``if (fetch)`` to ``if (load)`` on ``next_data``
   * - synthesis of the patched RTL
     - 44,916 cells (1.0: 44,044), drawn anew, so compared by value and not by name
   * - registers whose next value changed
     - 44 (``next_data[0]`` to ``[21]`` of both walkers), each seen in at least 1,074 of the
       second pattern set's 131,072 patterns (11 of the first set showed a change)
   * - cells added, removed, resized
     - 0, 0, 0
   * - gate inputs moved
     - 89 on the 44 gates that feed those registers: 88 select inputs from the ``fetch`` nets to
       the ``load`` nets, and one data input
   * - nets whose pins change
     - 10: the two ``load`` nets of each walker (9 and 8 pins before, 31 and 30 after), the
       ``fetch`` nets that lose inputs, one read-data net, and the output net of the inverter
       ``rebuffer5795``, which lost every load and stays as a spare
   * - hold cells added
     - 0 (no endpoint under 5 ps)

The ECO is in the metal layers alone: every changed register is fed by its own AO22 or AO32 gate
whose inputs can take the ``load`` nets, which the row number and flags already use. The ECO's
goals follow from that: no cell added, removed, resized or moved, and at most 20 nets rerouted,
the 10 nets whose pins change and as many neighbours again for the router.

Timing before and after
=======================

From the ECO stage's own timing, one corner to a session, against the 1.0 database (r10's)::

    mode   corner  hold before   hold after setup before  setup after
    func   SS           30.402       30.402       58.442       58.442
    func   TT           18.583       18.583      184.408      184.408
    func   FF           11.269       11.269      249.587      249.587
    shift  SS           20.613       20.613      724.480      724.480
    shift  TT           16.238       16.238      790.386      790.386
    shift  FF           11.270       11.269      827.317      827.317

.. list-table:: The 44 patched registers (ps)
   :header-rows: 1

   * - check
     - release 1.0
     - release 1.1
   * - worst setup slack, func SS
     - +576.3
     - +76.2
   * - worst setup slack, func FF
     - +624.8
     - +467.0
   * - worst hold slack, func SS
     - +35.0
     - +35.0
   * - worst hold slack, func FF
     - +11.8
     - +11.8

The patched path, from ``u_config_decoder.state[0]`` through the row compare and the ``load`` gate
with its 31 loads, is now the worst ``core_clk`` register path (+76.2 ps, r10: +124.9 ps), and the
timing model's minimum period of ``core_clk`` at SS rises from 787.5 to 864.8 ps. The inputs'
+58.4 ps stays the worst setup slack of the block. The trees are unchanged: the own script reads
348.8 ps of ``test_clk`` insertion in shift mode at SS, as in r10.

Sign-off
========

Both configurations passed. The base configuration judges the 1.0 layout that the run rebuilt,
with the 1.0 bench, and its figures equal r10's::

    SIGNOFF PASS wezen_ll: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO's configuration judges release 1.1 with the patched copy's design, bench and synthesis::

    PASS  frozen       7 of 7 items passed
          ports, pins, pin_order, outline, clock_tree, placement, base_layers: 0 changes
    PASS  equiv        6 of 6 items passed
          registers: 13787 of 13787 registers' next states proved equal to the synthesised netlist
    PASS  slack        45 of 45 items passed
    PASS  ir           2 of 2 items passed
          drop/VDD: 1.1079 % (at most 3), 7.75 mV at u_tx_core.u_vl_arbiter.u_low_table.u_ram
          drop/VSS: 1.2216 % (at most 3), 8.55 mV at u_tx_core.u_vl_arbiter.u_high_table.u_ram
    PASS  mutants      2 of 2 items passed
          all: 27 of 30 caught (3 others proved equivalent); control: 19 of 20 caught
    PASS  goals        7 of 7 items passed
          cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0 each),
          nets_rerouted 12 (at most 20)
    PASS  faults       1 of 1 items passed
          walker_prefetch_undone: caught by bench:run/test=tables: BENCH FAIL (1 errors)
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_gbps=95.2 synth_cells=44916 die_area_um2=21574 core_area_um2=20708
             cell_area_um2=10006 wire_length_um=3.7017e+05 power_mw=96.509 hold_slack_ns=0.010045
    SIGNOFF PASS wezen_ll_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The ECO's run also gave a clock skew of 62 ps, an insertion delay of 299 ps, a clock slew of
24 ps and port skew of 12 ps at most, as in r10, 0 router violations, 0 DRC markers beyond the rules
that stock blocks break (48 of 240 windows), coverage of 98.7% of lines and 98.8% of branches and
96.5 mW on the workload. The worst hold slack rose from 9.5 to 10.0 ps (shift FF). The router
rerouted 12 nets: the 9 that gained or lost inputs and 3 neighbours (the spare's output net was
removed). The own checks passed on the ECO's database (skew 46 ps, insertion 348.8 ps, hold-fix
cells 6.45%, SLVT 0.13%, scan shift through all 8 chains, four-state on the 1.0 and the patched
RTL), each with its bad input failing.



What failed on the way
======================

The first version of the difference search drew single random values and let a gate keep an input
net that matched by value. The change shows only when a table write hits the fetched row, which
random values met in 1 to 6 of 131,072 patterns, and four registers were rewired to a net that
differed from ``load`` only there; the sign-off command's equivalence check found them
(``registers: 4 of 13787 registers' next states differ``). The search now repeats the patterns
that show a change with random flips, and a patched gate takes only the new gate's nets. The ECO
stage also proves its result itself before the sign-off run.

The frozen check cannot read the 1.0 database (``incompatible database schema revision``), so the
frozen table starts from its DEF. The GDS of the ECO, streamed from another folder with the
flow's technology file, first lost its vias with warnings only; the ECO streams with a copy of
that file whose LEF paths are absolute, and fails on those warnings.

Release
=======

The release run, ``signoff run signoff/wezen_ll_eco.toml --release`` on a clean checkout of commit
f73ed2e (r11's commit with its record) whose build folder was r11's, ended::

    PASS  lock         1 of 1 items passed
    PASS  frozen       7 of 7 items passed
    PASS  goals        7 of 7 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS wezen_ll_eco: 31 passed; not applicable: antenna, rebuilt, levels

It took 47 minutes on 8 jobs, and its figures equal r11's.

Not run
=======

The ECO stage's path for patches that need new cells (placement at the loads, legalization with
the other cells locked, fill) has not run on this design. The load drivers were not resized,
because that would change the base layers. No ATPG was run. The Murphi models were not run again,
as they are unchanged.
