================================================
r37: release runs of release 3.1, seed 2 and CI
================================================

Release runs
============

The release runs judged run r36's build from a clean checkout of f769aea, which holds r36's record
in ``runs/signoff.csv``, with each grade's configuration and its own output folder::

    signoff run signoff/wezen_ll.toml -D work=build/flow -j 6 --release --out build/release_fast
    signoff run signoff/wezen_ll_base.toml -D work=build/flow -j 6 --release --out build/release_base

Both passed with nothing open, the lock, the frozen abstract, the 15 planted faults and the
record included::

    PASS  frozen       4 of 4 items passed
    PASS  faults       15 of 15 items passed, 953 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS wezen_ll: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS wezen_ll_base: 30 passed; not applicable: antenna, rebuilt, levels, faults

The fast grade's run took 62 min 34 s and the base grade's 46 min 43 s, side by side at 6 jobs
each. Every figure of the record item equals run r36's rows in ``runs/signoff.csv``.

Mutants of seed 2
=================

The second draw ran on release 3.1's sources at f45e432, whose RTL and testbench are those of the
release, at both grades, with ``--only mutants --seed 2 -j 4`` and an output folder each::

    signoff run signoff/wezen_ll.toml --only mutants --seed 2 -j 4 -v
    pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    pass control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
    signoff run signoff/wezen_ll_base.toml --only mutants --seed 2 -j 4 -v
    pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    pass control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

Both grades leave the same five survivors, which release 3.0's second draw (run r29) left too.
Run r29 read each of them: the lane FIFO's read synchronizer stage stuck at 1, the configuration
decoder's low parity flag inverted and the lane aligner's training count restarted in a cycle
without a word are caught by their modules' own testbenches (``make lane-fifo-sync-bad``, ``make
config-decoder-bad`` and ``make lane-aligner-bad``), and the framer's flow-control load without
its flush term and the transmit CRC's ``word_valid`` without reset are equivalent (verification
page, section Mutants). The sixth survivor of run r29, bit 8 of the destriper's frame count, is
caught by the top-level testbench now, in its runs with frames of 256 dwords and more. No test was
added in this run.

CI
==

``.ci/run`` on a clean clone of 085c911 with an empty HOME passed in 11 min 1 s (``make test``,
exit 0), with the mutant check run to its end (27 of 30 and 19 of 20 caught, the survivors of run
r36's fast grade). Run r36's layout and a power measurement shared the machine for part of that
time. The later commits up to the release change the flow's repair margins' place (9a3f547),
documents and records, and nothing that ``make test`` runs differently.
The same ``.ci/run`` on a clean clone of 6590388 with an empty HOME, with nothing else running,
passed in 7 min 43 s.
