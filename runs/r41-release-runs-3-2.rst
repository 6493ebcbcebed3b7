==============================================================
r41: release runs of release 3.2, seed 2, DRC window draws, CI
==============================================================

Release runs
============

The release runs judged run r40's build from a clean checkout of c97944e, which holds r40's record
in ``runs/signoff.csv``, with each grade's configuration and its own output folder::

    signoff run signoff/wezen_ll.toml -D work=build/flow -j 6 --release --out build/release_fast
    signoff run signoff/wezen_ll_base.toml -D work=build/flow -j 6 --release --out build/release_base

Both passed with nothing open, the lock, the frozen abstract, the 18 planted faults and the
record included::

    PASS  frozen       4 of 4 items passed
    PASS  faults       18 of 18 items passed, 720 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS wezen_ll: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS wezen_ll_base: 30 passed; not applicable: antenna, rebuilt, levels, faults

The fast grade's run took 35 min 12 s and the base grade's 22 min 20 s, side by side at 6 jobs
each, with two DRC window draws beside them for part of the time. Every figure of the record item
equals run r40's rows in ``runs/signoff.csv``. The own floorplan item stays pending in
``signoff/pending``; the sign-off command's release runs judge their own items only.

Mutants of seed 2
=================

The second draw ran on release 3.2's sources at c6bc787, whose RTL and testbench are those of the
release, at both grades, with ``--only mutants --seed 2 -j 3`` and an output folder each::

    signoff run signoff/wezen_ll.toml --only mutants --seed 2 -j 3 -v
    pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    pass control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
    signoff run signoff/wezen_ll_base.toml --only mutants --seed 2 -j 3 -v
    pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    pass control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The survivors are those of release 3.1's draw (run r37): the lane FIFO's read synchronizer stage
stuck at 1, the configuration decoder's low-table parity report flag inverted, the lane aligner's
training count reset condition, the framer's flow-control load with its flush term stuck at 0 and
the transmit CRC's ``word_valid`` without reset. At the fast grade the sign-off command proved the
framer's mutant equivalent; at the base grade it stays a survivor, with the argument for its
equivalence on the verification page. The own testbenches of the lane FIFO, the configuration
decoder and the lane aligner catch the other three (``make lane-fifo-sync-bad``, ``make
config-decoder-bad``, ``make lane-aligner-bad``, in ``make test``).

DRC windows
===========

The deck's windows were drawn with ``--seed 2`` to ``--seed 5`` on run r38's build, whose
``8_vt.def`` and GDS inputs equal run r40's, each with ``--only drc -j 2`` and its own output
folder, so none of them is a sign-off run:

.. list-table:: Draws of the DRC deck's windows on release 3.2, fast grade's configuration
   :header-rows: 1

   * - draw
     - windows
     - result
     - stock markers not judged
   * - default (sign-off run r40)
     - 48 of 240
     - pass
     - 38,883
   * - seed 2
     - 48 of 240
     - pass
     - 39,049
   * - seed 3
     - 48 of 240
     - pass
     - 40,123
   * - seed 4
     - 48 of 240
     - pass
     - 38,576
   * - seed 5
     - 48 of 240
     - pass
     - 40,129

The draws overlap, and the windows that they cover together were not counted, so the deck has
not been shown clean on the whole die.

CI
==

CI ran on a fresh clone of c97944e with an empty HOME, as ``H=$(mktemp -d); env HOME=$H bash -c
'time .ci/run'``, with no other run on the machine. It passed (exit 0) in 6 min 27 s (real; 38 min
52 s of user time). The floorplan check printed its pending utilization item and passed, and the
early sign-off run on the placed DEF passed its five items.
