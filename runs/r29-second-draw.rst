=============================================
r29: second draw of mutants and DRC windows
=============================================

Run r29 drew other samples from release 3.0 than those of the sign-off runs, on run r28's build
in a clean checkout of 6f73b1b: mutants with ``--seed 2`` at the fast grade, and the DRC deck's
windows with ``--seed 2`` to ``--seed 5``. Each call used ``--only`` and its own output folder,
so none of them is a sign-off run.

Mutants
=======

::

    signoff run signoff/wezen_ll.toml -D work=build/flow --only mutants --seed 2 -j 8 -v
    pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    pass control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The six survivors were read one by one. Two are equivalent at the ports, and four were shown by
new own testbenches of their modules, which fail on them and pass on the design (the verification
page, section Mutants). No RTL was changed. The destriper's mutant was first read as a change of
the held value only, which would have been equivalent. The mutated netlist showed the other input
of that multiplexer, so that the bit is 0 in every cycle, and its own testbench catches it.

.. list-table:: Survivors of the draw with seed 2
   :header-rows: 1

   * - mutant
     - result
     - own check
   * - ``wl_destriper.v:98``, bit 8 of ``remaining`` cleared on every update but the hold of a
       flush, so stuck at 0
     - caught: ``frame error with nothing expected`` at 399.6 ns (seed 1) and 295.6 ns (seed 2)
     - ``make destriper-bad``
   * - ``wl_sync2.v:13``, ``u_lane_fifo3.g_sync[1].u_read_sync.stage2`` stuck at 1
     - caught: ``full low with eight words held`` at 16.4 ns (0.8 ns) and 22.1 ns (0.941 ns)
     - ``make lane-fifo-sync-bad``
   * - ``wl_config_decoder.v:438``, ``low_parity_valid`` inverted
     - caught: ``low bitmap`` differs at 681.6 ns (0.8 ns) and 801.7 ns (0.941 ns)
     - ``make config-decoder-bad``
   * - ``wl_lane_aligner.v:85``, ``valid_in`` stuck at 1 for the restart of the training count
     - caught: lane 1 misses its marker write at 24.8 ns
     - ``make lane-aligner-bad``
   * - ``wl_tx_framer.v:70``, ``flush`` stuck at 0 in the flow-control load
     - equivalent
     - none
   * - ``wl_tx_crc.v:81``, ``word_valid`` never reset
     - equivalent
     - none

The own testbenches pass on the design in about two seconds together, and ``make test`` runs
them with their bad inputs.

DRC windows
===========

.. list-table:: Draws of the DRC deck's windows, fast grade's configuration
   :header-rows: 1

   * - draw
     - windows
     - result
     - stock markers not judged
   * - default (sign-off runs r28 and release runs)
     - 48 of 240
     - pass
     - 40,514
   * - seed 2
     - 48 of 240
     - pass
     - 38,688
   * - seed 3
     - 48 of 240
     - pass
     - 40,298
   * - seed 4
     - 48 of 240
     - pass
     - 38,372
   * - seed 5
     - 48 of 240
     - pass
     - 40,456

The draws overlap, and the windows that they cover together were not counted, so the deck has
not been shown clean on the whole die.
