==================================================
r28: release 3.0 rebuilt on a new machine
==================================================

The machine that held run r27's build was replaced, and its cache was lost with it. Run r28 was
``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 2971a60 with an empty build folder
on the new machine, so that the release runs of the sign-off command had a build to read. The
sources of the layout are those of r27 (3491481). The commits between them changed documents
and records, and added the SLVT budget and its bad input to ``make signoff``. The call finished
without error after 89 minutes. The CI check (``make test``) of 4e3bdd2 ran beside it for 10
minutes.

Every stage runs on pinned thread counts and seeds, and r28 made the layout of r27 again. Both
sign-off runs wrote their rows with ``--record``, and ``runs/signoff.csv`` came out byte for byte
as r27 left it. The own checks printed r27's figures.

::

    SIGNOFF PASS wezen_ll: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS wezen_ll_base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Own figures of r27 and r28
   :header-rows: 1

   * - figure
     - r27
     - r28
   * - clock report, worst insertion and skew
     - 308.5 ps, 39.1 ps
     - 308.5 ps, 39.1 ps (48 figures, all met)
   * - hold-fix cells, share of cell area
     - 2.13%
     - 2.13%
   * - SLVT share of cells
     - 1.70%
     - 1.70%
   * - standard-cell power at TT, base and fast grade
     - 27.264, 30.332 mW
     - 27.2638, 30.3319 mW
   * - standard-cell leakage at SS
     - 307.85 uW
     - 307.8525 uW
   * - standard-cell area in all
     - 9,540.07 um2
     - 9,540.07 um2

Every bad input failed as it must, the SLVT budget's among them, which ``make signoff`` now runs.

Several sign-off items are not a full proof or a full check, and the command says so in notes.
Both grades' runs print the same notes:

- The deck ran on 48 of the die's 240 windows. A marker of the 14 rules that stock blocks also
  break is not judged (40,514 of them).
- The RTL match compares the outputs with ``scan_en`` at 0 and leaves out ``scan_out``. Of its
  43,674 compare points, 36 in the receive CRC checker (``u_rx_front.u_rx_crc``) rest on 20,000
  random cycles and are not proved.
- The reset inputs are timed by their ``set_max_delay`` alone, with no port budget.

Release runs
============

The release runs, ``signoff run signoff/wezen_ll.toml -D work=build/flow --release`` and the
same with ``signoff/wezen_ll_base.toml``, on a clean checkout of 6f73b1b (this record) with
r28's build, took 60 minutes side by side on six jobs each and gave::

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_gbps=95.1 synth_cells=44425 die_area_um2=21574 core_area_um2=20708 cell_area_um2=9540.1 wire_length_um=3.8549e+05 power_mw=106.75 period_ns=0.8 setup_slack_ns=0 hold_slack_ns=0.010475 timed_endpoints=54817 exceptions=17 excepted_endpoints=1178 max_delays_ns=0.8
    SIGNOFF PASS wezen_ll: 31 passed; not applicable: antenna, rebuilt, levels

    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_gbps=95.2 synth_cells=44425 die_area_um2=21574 core_area_um2=20708 cell_area_um2=9540.1 wire_length_um=3.8549e+05 power_mw=94.683 period_ns=0.941 setup_slack_ns=0 hold_slack_ns=0.010475 timed_endpoints=54817 exceptions=17 excepted_endpoints=1178 max_delays_ns=0.941
    SIGNOFF PASS wezen_ll_base: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing was open in either run. The own pending item of the floorplan's utilization is not one of
the sign-off command's items, and stays in ``signoff/pending`` and the README.
