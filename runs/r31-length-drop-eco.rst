=================================================
r31: release 3.1's functional ECO on release 3.0
=================================================

Run r31 made ``eco/release_3_1.patch`` on release 3.0's final database with ``make eco-layout`` (patch
at f85c974, on the layout that run r30 rebuilt from a clean build folder) and judged it with
release 3.1's two sign-off configurations. The patch counts a refusal of the receive buffer only
when the packet's LRH length check passes (Functional ECO page, section Release 3.1).

The change on the layout
========================

::

    endpoints compared: 23225, changed: 2
    changed register:u_rx_core.u_rxbuf_control.u_write.overflow_drop/D in 57588 patterns
    changed register:u_rx_core.u_rxbuf_control.u_write.vl15_drop/D in 1845 patterns
    single point: _043280_ (1 loads) takes eco_net0, 1 spare cells over _043280_ _013891_
    [INFO FLW-0951] patch applied: 1 inputs moved, 1 spares used, 0 cells added, 0 cells removed, 0 left as spares, 0 nets removed

Both drop counts share one refusal term, ``_043280_``, the first input of the OR4 ``_073618_``
whose output the two flops' logic reads. The spare AO22 ``spare_rxcredit2_8_ao22x1``, 18.5 um from
the place of its drivers and load, has both first inputs on its cluster's high tie and gives
``_043280_`` OR ``_013891_``, the inverted output of ``u_rx_front.u_rx_crc.length_good``, and the
OR4 now reads it. No cell was added, removed, resized or moved, and five nets were rerouted: the two
that the spare reads, its output and its cluster's two ties. The hold ECO found nothing under its
5 ps margin, and the equivalence proof of the final netlist against the patched copy's synthesis
gave EQUIVALENT.

.. list-table:: Worst slack before and after the ECO, fast grade (ps, ``make eco-layout``)
   :header-rows: 1

   * - mode and corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func SS
     - +52.1
     - +13.8
     - +33.7
     - +33.7
   * - func TT
     - +129.2
     - +129.2
     - +20.1
     - +20.1
   * - func FF
     - +168.1
     - +168.1
     - +10.7
     - +10.7
   * - shift SS
     - +564.6
     - +564.6
     - +33.7
     - +33.7

The new worst setup path at SS runs through the spare to the drop flops. The base grade has 141 ps
more on every core path.

Sign-off
========

::

    signoff run signoff/wezen_ll_eco.toml -D work=build/flow -D eco=build/eco -j 6
    PASS  frozen       7 of 7 items passed
    PASS  slack        45 of 45 items passed
    PASS  faults       13 of 13 items passed
    FAIL  bench        20 of 21 items passed
            fail run/test=config: BENCH FAIL (1 errors)
    ERROR mutants      0 of 1 items passed
    FAIL  gatesim      22 of 24 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL wezen_ll_eco (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, record

The base grade's configuration gave the same, with 25 passed (it has no faults). Every failure is
the config run's late grant (run r30) or follows from it: coverage and mutants are not counted while
a run fails with nothing changed, and gate-level runs repeat the case. The record check failed
because ``runs/signoff.csv`` had no row for either configuration yet. These runs were made before
``signoff/pending`` listed the case, which turns the verdict to SIGNOFF OPEN.

.. list-table:: Sign-off figures of release 3.1, with release 3.0's (run r27)
   :header-rows: 1

   * - figure
     - 3.1 fast grade
     - 3.1 base grade
     - 3.0 fast grade
     - 3.0 base grade
   * - ``bench_gbps``
     - 95.1
     - 95.2
     - 95.1
     - 95.2
   * - ``bench_gbps_mtu4096``
     - 65.4
     - 59.1
     - (no case)
     - (no case)
   * - worst hold (ps)
     - +10.5
     - +10.5
     - +10.5
     - +10.5
   * - cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 5
     - 0, 0, 0, 0; 5
     - (no ECO)
     - (no ECO)
   * - cell area (um2)
     - 9,540.1
     - 9,540.1
     - 9,540.1
     - 9,540.1
   * - power on the workload at TT (mW)
     - 106.75
     - 94.68
     - 106.75
     - 94.68
   * - IR drop, worst rail
     - 1.40%
     - 1.22%
     - 1.40%
     - 1.22%
   * - RTL runs in all, loaded machine (s)
     - 38.4
     - 33.3
     - 27.9 (fast grade, run r30)
     - (not run)

``make signoff SIGNOFF_ARGS=--record``
======================================

The whole release target then ran at 5da16be on the same build folder, which already held release
3.0's layout and the ECO, so their stages were found up to date by their content stamps and not
run again. It ran the own checks on the ECO's database, the views, the records and both
configurations with ``--record``, now with ``signoff/pending``::

    SIGNOFF OPEN wezen_ll_eco (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, record
    SIGNOFF OPEN wezen_ll_eco_base (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record

The record check wrote the rows of both configurations to ``runs/signoff.csv``. The spare list of
the ECO's database shows one AO22 used and every cluster whole, and every port delay of the
hand-off constraints of both modes and grades is a number. The own checks on the ECO's database passed:
clock skew and insertion (48 figures within 80 ps and 315 ps), hold-fix cells 2.13% of the cell
area and 0.067 per flop on the scan hops, the cell mix, scan trace and shift through every chain,
standard-cell power at TT on the workload with ``test_clk`` held low of 27.2651 mW at the base grade
(bar 27.489) and 30.3377 mW at the fast grade, leakage at SS of 307.85 uW, 9,540.07 um2 of standard
cells, and the four-state check on release 3.0's RTL and on the patched copy, each bad input
failing as it must. The target took 105 minutes and ended with status 0.

Not run: a rebuild from a clean checkout, and the release runs, which cannot pass while the config
run's case is open.
