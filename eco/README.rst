Functional ECO patches
======================

Each ``*.patch`` here (``patch -p1`` at the repository root) changes the sources of the signed-off
release. ``make eco-layout`` applies them to a copy under ``build/eco/src``, synthesizes it, finds
the changed registers against the signed-off netlist and makes the change on the signed-off
database (``doc/eco.rst``). ``release_3_1.patch`` makes release 3.1 on release 3.0's layout: a
frame refused at its start whose LRH length differs from its own is counted once, in
``VCRC_ERRORS``.
