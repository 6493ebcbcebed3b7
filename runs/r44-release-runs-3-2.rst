========================================================
r44: release runs of release 3.2, DRC window draws, CI
========================================================

Release runs
============

The release runs judged run r43's build from a clean checkout of a5a8838, which holds r43's record
in ``runs/signoff.csv``, with each grade's configuration and its own output folder::

    signoff run signoff/wezen_ll.toml -D work=build/flow -j 6 --release --out build/release_fast
    signoff run signoff/wezen_ll_base.toml -D work=build/flow -j 6 --release --out build/release_base

Both passed with nothing open, the lock, the frozen abstract, the 18 planted faults and the
record included::

    PASS  frozen       4 of 4 items passed
    PASS  faults       18 of 18 items passed, 671 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS wezen_ll: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS wezen_ll_base: 30 passed; not applicable: antenna, rebuilt, levels, faults

The fast grade's run took 35 min 12 s and the base grade's 23 min 54 s, side by side at 6 jobs
each, with the two DRC window draws beside them. Every figure of the record item equals run r43's
rows in ``runs/signoff.csv``, and ``signoff/pending`` is empty.

DRC windows
===========

The deck's windows were drawn with ``--seed 2`` and ``--seed 3`` on run r43's build, each with
``--only drc -j 2`` and its own output folder beside the release runs, so neither is a sign-off
run:

.. list-table:: Draws of the DRC deck's windows on release 3.2, fast grade's configuration
   :header-rows: 1

   * - draw
     - windows
     - result
     - stock markers not judged
   * - default (sign-off run r43)
     - 48 of 240
     - pass
     - 39,443
   * - seed 2
     - 48 of 240
     - pass
     - 38,901
   * - seed 3
     - 48 of 240
     - pass
     - 40,402

The draws overlap, and the windows that they cover together were not counted, so the deck has
not been shown clean on the whole die. Seeds 4 and 5 were drawn on release 3.2's first layout
(run r41) and not on this one.

Mutants of seed 2
=================

Not run again. The draw of seed 2 in run r41 ran on c6bc787, whose RTL and testbench equal
a5a8838's; the layout does not enter the mutant check.

CI
==

CI (``.ci/run``, which calls ``make test``) ran on a clean clone of c3be6ce with an empty HOME,
with the machine otherwise idle, and passed in 6 min 16 s. Its floorplan check on the placed
design reads::

    pass  utilization at the floorplan 54.69% (54 within 1)
