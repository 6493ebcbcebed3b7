================================
Hold ECO and sign-off pass (r07)
================================

Run r07 is the scripted hold ECO (``make eco``, ``flow/eco_hold.tcl``) on the routed database of
r06, followed by a whole ``signoff run`` with ``--record``. The only miss of r06 was one hold path in
shift mode at the slow corner::

    FAIL  slack   fail hold/shift/SS: -0.005423 ns (at least 0), rx_valid2 to
                  u_rx_front.g_lane[2].u_aligner.valid_in$_DFF_PP0_/D; 1 of 24570 endpoints miss

The path is an input with a minimum delay of 0, timed in shift mode against a lane tree that the
delay line lengthens to meet the core tree. The ECO puts one BUFx2 in front of the flop's D pin,
legalizes only the new cell (it moved 0.3 um into the next row), reroutes the split net
incrementally (no router violation) and writes its own database, DEF, netlist and GDS. The DEF
differs from r06's in 49 lines: the buffer, one new net, the rerouted net and the fillers of that
gap. It took 32 seconds. The whole sign-off run on the result took 29 minutes::

    SIGNOFF PASS wezen_ll: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - hold slack (ns)
     - r06
     - r07
   * - func SS, TT, FF
     - +0.0225, +0.0133, +0.0068
     - +0.0254, +0.0133, +0.0068
   * - shift SS, TT, FF
     - -0.0054, +0.0027, +0.0028
     - +0.0007, +0.0027, +0.0028

Setup is unchanged in every mode and corner; the fixed endpoint lost 25 ps of its 582 ps of setup
slack at SS. The own checks on the ECO database pass unchanged: 42 skew and insertion figures
within their limits, hold-fix cells 5.10% of the standard-cell area, SLVT 0.26% of cells,
utilization 54.0% at the floorplan and 57.8% after routing. The ECO's buffer is not named as
repair's hold cells are, so the hold-fix script does not count it; its 0.09 um2 would not move the
share. The new worst hold path (+0.65 ps, ``rx_data2[17]`` to the lane 2 aligner) had the same slack
in r06.

What the run leaves as estimates: DRC ran on 47 of the die's 232 windows, as the command does at
this size; the macros have typical-only timing views, so paths through them carry a 10% derate and
power and IR drop rest on the specification's macro powers.
