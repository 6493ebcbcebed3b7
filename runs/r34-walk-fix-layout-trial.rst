===============================================================
r34: sign-off of the trial layout with the walk fix, fast grade
===============================================================

Run r30 laid out the RTL with both of release 3.1's changes anew, as a trial, in a scratch
checkout of 1c7ce32 whose ``rtl/`` held ``eco/release_3_1.patch`` and the drafted walk fix, with
a build folder of its own and the flow's settings and kept floorplan unchanged (``make vt``). Run
r34 judged that layout with release 3.0's fast-grade configuration, ``signoff run
signoff/wezen_ll.toml -j 4`` in the same checkout, without ``--record``. The configuration keeps
release 2.0's outline, pins, pin order and supply pins frozen, as for release 3.0. Nothing of the
trial is committed: it tells what a new layout of release 3.1's function would still need.

::

    FAIL  electrical   11 of 13 items passed, 2290 s
            fail slew/func/SS: 3 pins over; worst rebuffer4943/A 0.3943 ns (at most 0.32), _55466_/Y 0.3938 ns (at most 0.32)
            fail slew/shift/SS: 3 pins over; worst rebuffer4943/A 0.3943 ns (at most 0.32), _55466_/Y 0.3938 ns (at most 0.32)
    PASS  bench        21 of 21 items passed, 2918 s
    PASS  mutants      2 of 2 items passed, 4538 s
    FAIL  record       13 of 16 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_gbps_mtu4096
            fail excepted_endpoints: 1182, recorded as 1178 (within 0.02)
            fail synth_cells: 43250, recorded as 44425 (within 888)
    SIGNOFF FAIL wezen_ll (not signed off): 29 passed; failed: electrical, record; not applicable: antenna, rebuilt, levels

Every run of the testbench passed, the config run's case mtu1024 included, as did the gate-level
runs, coverage, the mutant draw (the four survivors of release 3.0's draw at this grade), setup and
hold in both modes at every corner, equivalence, DRC, LVS, IR drop and the frozen abstract. Two
items failed. Three pins at SS exceed the slew limit of 0.32 ns by up to 74 ps (worst
``rebuffer4943/A`` and ``_55466_/Y``), which a new layout must repair. The record item compares the figures with
release 3.0's rows of ``runs/signoff.csv``, so a different netlist fails it by design (76 fewer
registers, 1,175 fewer cells after synthesis).

The base grade was not judged, and no own check, scan shift or power figure of the trial was run.
