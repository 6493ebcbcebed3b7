==========================================
r26: ECO trial on release 3.0's database
==========================================

Run r26 was ``make eco-spare-trial`` on the final database of run r25 (``8_vt`` of the r25 build,
whose layout run r27 made again unchanged), with the scratch patch
``tests/cases/eco_spare_trial.patch``: the VL arbiter's round-robin pointer holds while the
high-priority table is valid, one more term in its enable. It is the first run of the functional
ECO stage whose timing check compares with the Vt stage's timing (``8_vt_timing``) rather than
the hold ECO's.

::

    [INFO FLW-0950] patch: 1 spare gates to use, 0 cells to add, 4 inputs to move
    [INFO FLW-0951] patch applied: 4 inputs moved, 1 spares used, 0 cells added, 0 cells removed, 0 left as spares, 0 nets removed
    used eco_0_s0 spare_arbiter0_8_ao22x1 AO22x1_ASAP7_75t_L 5.58
    [INFO FLW-0940] hold ECO: 0 endpoints under 5.0 ps, 0 padded, 0 refused
    hold ECO: pass, no hold or setup violation in 2 modes at 3 corners
    Verdict: EQUIVALENT (exit 0)

.. list-table:: Worst slack before and after the trial (ps)
   :header-rows: 1

   * - mode and corner
     - setup before (``8_vt``)
     - setup after
     - hold before
     - hold after
   * - func SS
     - +52.1
     - +26.1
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

The spare AO22 in the arbiter's cluster took the new term, and four nets were rerouted. The
worst endpoints after the trial are the round-robin pointer's own flops
(``u_tx_core.u_vl_arbiter.round_robin_last[2]`` at +26.1 ps and ``[1]`` at +27.0 ps at SS), whose
enable now passes the spare placed in the arbiter's cluster. The trial took 26.0 ps from the
block's worst setup slack, within the 60 ps that the Vt stage keeps for such a change. The sign-off command
was not run on the trial's database, which is scratch and never released.
