=============================================
r16 and r17: the first runs of release 2.0
=============================================

Run r16 was one ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of cb71360 with an
empty build folder, the first with every stage of release 2.0: the kept outline, the dont-use
list after the floorplan, the spare cells, the new clock tree, the chains stitched along it, the
hold ECO and the Vt swap. It stopped at the Vt swap's check::

    setup func   SS   u_tx_core.u_xbar_input.buffer_data[0][36]$_DFFE_PP_/D    59.963    60.0
    Vt swap: FAIL, 0 hold and 1 setup endpoints under their margin, 0 changed endpoint counts, leakage 66.7% less

The swap's own session had left the endpoint at its margin of 60 ps, and the check's fresh session
read it 0.04 ps lower. The swap now keeps each margin plus 0.5 ps (3379a42), and the check still
judges the margin itself.

Run r17 updated the same checkout to 3379a42 and ran ``make signoff SIGNOFF_ARGS=--record`` again
in the same build folder, so that only the Vt swap and the stages after it were redone. The swap
passed (50,244 cells RVT, 66.7% less standard-cell leakage at SS), and so did the scan trace and
shift, the spare list, the views and their check, the records and 29 checks of the sign-off run,
frozen abstract and faults included. Two things failed.

The sign-off electrical check found 18 pins of the ``scan_en`` buffer tree over the slew limit at
SS in both modes::

    rebuffer5032/A     0.320000    0.398140   -0.078140 (VIOLATED)
    rebuffer5160/Y     0.320000    0.396587   -0.076587 (VIOLATED)
    scan_en_inverter/A 0.320000    0.356712   -0.036712 (VIOLATED)

The repairs after the floorplan, which now allow the kit's smallest cells, had built part of that
tree from HB1xp67 delay cells, and the Vt swap had made them RVT. Both modes hold ``scan_en``
constant, so neither the repairs nor the swap's sessions time those nets.

The own clock report read 332.7 ps of insertion for ``core_clk`` at SS and 378.1 ps for
``test_clk`` in shift at SS, against 315 ps. Placement had buffered the ``test_clk`` port with an
HB1xp67 (58 ps at SS), which the tree's preparation did not take for a buffer to make a BUFx12f,
and the core tree was two levels deeper than in run r14 (BUFx4 at its lower levels). Hold-fix cells
took 1.64% of cell area, 0.081 per flop on the scan hops.

The repairs now keep the HB cells out and the swap keeps the buffers of the ``scan_en`` and
``test_mode`` trees (3bf8cc7). On those sources, rebuilt from placement in the working build
folder, ``signoff run --only electrical`` passed 13 of 13 items, the own clock report read 301.7
ps (func) and 306.0 ps (shift) at SS, and hold-fix cells took 2.03%. Run r18 is the clean run of
that commit.

The power and area checks of r17 passed their targets: standard-cell power on the workload at TT
26.87 mW, leakage at SS 246.2 uW, area 9,245.0 um2 without hold and spare cells and 9,426.7 um2 in
all. The four-state check passed. ``runs/signoff.csv`` as r17 wrote it was not kept, because the
run did not pass.
