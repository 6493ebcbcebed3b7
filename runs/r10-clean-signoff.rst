=========================================
Clean make signoff and the release (r10)
=========================================

Run r10 is one ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit f507c95 with an
empty build folder, on 8 threads for the layout and 12 sign-off jobs: synthesis, floorplan with
the scan swap, placement with the chains stitched, clock trees, routing, the hold ECO with its
timing of both modes at SS, TT and FF, the GDS, the scan shift runs, the hand-off views and their
check, the timing records, both pictures, the whole sign-off run and the own checks, each check
with its bad input. It took 48 minutes, of which 14 before the sign-off run and 33 in it.

::

    PASS  slack        45 of 45 items passed
    PASS  clocks       25 of 25 items passed
    PASS  ir           2 of 2 items passed
          drop/VDD: 1.1079 % (at most 3), 7.75 mV at u_tx_core.u_vl_arbiter.u_low_table.u_ram
          drop/VSS: 1.2216 % (at most 3), 8.55 mV at u_tx_core.u_vl_arbiter.u_high_table.u_ram
    PASS  mutants      2 of 2 items passed
          all: 27 of 30 caught (3 others proved equivalent); control: 19 of 20 caught
    PASS  goals        2 of 2 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_gbps=95.2 synth_cells=44044 die_area_um2=21574 core_area_um2=20708
             cell_area_um2=10006 wire_length_um=3.7016e+05 power_mw=96.509 hold_slack_ns=0.009463
    SIGNOFF PASS wezen_ll: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in that folder. Sign-off also gave a clock skew of 62 ps,
an insertion delay of 299 ps and a clock slew of 24 ps, port skew of 12 ps at most, coverage of
98.7% of lines and 98.8% of branches, 0 router violations and 0 DRC markers beyond the rules that
stock blocks break (on 48 of 240 windows), and 96.5 mW on the workload, of which 68 mW is the
macros' Liberty power and the specification's macro powers.

The first attempt at this run, on commit a33a1b4, asked the sign-off command for ``--record`` and
``--release`` at once, which it refuses (a release compares its figures with a record written by
a run of its own). That attempt also showed that the receive credit fix of aac8618 had drawn the
netlist anew at 9,952 um2 of cells, which made the outline 294.8 x 73.7 um (21,733 um2), over the
specification's goal of 21,700 um2. Synthesis now runs on four pinned threads with seed 3
(9,888 um2, +95 ps at synthesis), and the outline is 293.8 x 73.4 um (21,574 um2).

Release
=======

The release run, ``signoff run signoff/wezen_ll.toml --release`` on a clean checkout of commit
6c6670b (r10's commit with its record) whose build folder was r10's, ended::

    PASS  lock         2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS wezen_ll: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 37 minutes on 14 jobs, and its figures equal r10's.

Timing by clock
===============

From ``make records`` on the ECO database and its SPEF, one corner to a session. Register paths
leave out the ports and the lockup latches; ``scan_lockup_0_1`` borrows 114 ps by design in both
modes and has 766 ps left after it in the functional mode.

.. list-table:: Setup at SS (ps), TNS 0 everywhere
   :header-rows: 1

   * - clock
     - mode
     - registers, worst
     - from inputs
     - to outputs
   * - ``core_clk``
     - func
     - +124.9
     - +58.4 (``xbar_tx_valid``)
     - +204.2
   * - ``tx_clk``
     - func
     - +455.8
     - none
     - +472.0
   * - ``rx_clk0`` to ``rx_clk3``
     - func
     - +535.9, +548.4, +583.2, +555.9
     - +538.5, +540.3, +535.7, +544.7
     - none
   * - ``test_clk``
     - shift
     - +2,114.4
     - +3,522.6
     - +3,656.7

.. list-table:: Worst hold slack (ps), no endpoint failing
   :header-rows: 1

   * - mode
     - SS
     - TT
     - FF
   * - func
     - +30.4
     - +18.6
     - +11.3
   * - shift
     - +20.6
     - +16.2
     - +11.3

The five worst ``core_clk`` register paths, all in the receive core (``u_rx_core``), run from the
falling-edge write registers of the receive buffer to a buffer macro, half a cycle: ``bank_write_data[28]``
to bank 3 low (+124.9), ``bank_write_row[5]`` to bank 3 high (+130.4) and low (+131.1),
``bank_write_data[0]`` to bank 3 low (+131.7) and ``bank_write_data[28]`` to bank 2 low (+140.5).
They pass through the macros' typical-only views, so they are estimates.

The hold ECO found no endpoint under its 5 ps margin in any mode or corner, so the flow's repairs,
which now aim 10 ps above zero, closed hold alone.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - own check
     - result
     - limit
   * - skew and insertion, 42 figures (``clock_report.tcl``)
     - 46 ps and 349 ps worst (shift, SS)
     - 80 ps, 350 ps
   * - hold-fix cells (``hold_breakdown.tcl``)
     - 8,737 cells, 645 um2, 6.45% (scan 75%, ports 20%, cross-domain 3%, macro 0)
     - under 8%
   * - SLVT share (``cell_mix.tcl``)
     - 0.13% of cells
     - at most 35%
   * - utilization at the floorplan, after routing
     - 54.96%, 60.02%
     - 54% within 1 at the floorplan
   * - scan shift through the ECO netlist
     - 8 chains of 1,722 to 1,724 flops pass; the copy with chain 3 cut fails
     - every chain
   * - four-state run after reset
     - no control output unknown
     - none
   * - hand-off models against the block
     - 0 of 90 (func) and 72 (shift) items out of 5 ps at each corner; the abstract's 661 pins clean
     - 5 ps

Each own check failed as it must on its bad input: an unbalanced tree, a padded copy of the hold
cells, an all-SLVT copy, a chain cut, a register losing its reset, a plain timing model, a model
without parasitics, a LEF with its supply pins on M8, and constraints that lost an exception. The
insertion delay of ``test_clk`` in shift mode at SS leaves 1.2 ps of the 350 ps limit in the own
script, against 299 ps in sign-off's figure, which averages the port registers.

.. image:: r10-units.png
   :width: 100%

The placement by unit: the receive side of all four lanes in the west third, the receive buffer
logic around the macros, the transmit back end in the east and the transmit core and
configuration decoder beside the table macros in the north-east.
