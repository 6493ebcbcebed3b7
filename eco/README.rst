Functional ECO patches
======================

Each ``*.patch`` here (``patch -p1`` at the repository root) changes the sources of the signed-off
release. ``make eco-layout`` applies them to a copy under ``build/eco/src``, synthesizes it, finds
the changed registers against the signed-off netlist and makes the change on the signed-off
database (Functional ECO page). The folder holds no patch today, and every target of the stage stops
rather than pass on an empty difference (``make eco-empty-bad``).

The last patch here, ``release_3_1.patch`` (commit c41bbfb), made a frame refused at its start whose
LRH length differs from its own count once, in ``VCRC_ERRORS``, as a functional ECO on release
3.0's layout (runs r31 to r33). Release 3.1 carries that change in ``rtl/`` instead, with the table
walk's row choice, on a layout of its own, so the patch left this folder. The next functional ECO
is made on release 3.1's layout and its spare gates.
