==========================================
r20: release 2.0, clean make signoff
==========================================

Run r20 was one ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of ff04665 with an
empty build folder: synthesis, the kept floorplan, placement with the provisional chains and the
spare cells, the clock trees with the chains stitched along them, routing, the hold ECO, the Vt
swap, the scan trace and shift of the final chains, the spare list, the views and their check,
the records and pictures, the sign-off run and every own check, each with its bad input. The
sign-off run gave::

    SIGNOFF PASS wezen_ll: 30 passed; not applicable: antenna, rebuilt, levels, record

with the frozen abstract of release 1.1 (4 of 4 items), crossings (8 of 8), electrical (13 of
13), slack (45 of 45) and the configuration's fault among them. It wrote ``runs/signoff.csv``.
