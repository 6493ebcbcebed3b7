Functional ECO patches
======================

Each ``*.patch`` here (``patch -p1`` at the repository root) changes the sources of the signed-off
release. ``make eco-layout`` applies them to a copy under ``build/eco/src``, synthesizes it, finds
the changed registers against the signed-off netlist and makes the change on the signed-off
database (``doc/eco.rst``). The folder holds no patch now: release 1.1's change is folded into the
sources, and the ECO targets stop while no patch stands here.
