# Cells kept out of the stages after the floorplan: placement repairs, the clock tree, the routed
# repairs and the hold ECO. The kit's smallest cells (xp and x1p) are allowed there, because the
# repairs pick them only for light loads and the sign-off slew and capacitance limits hold on them.
# Flops without a scan twin, scan flops outside the scan swap, the clock gates that the RTL
# instantiates and every SLVT sequential cell stay out.
DONT_USE_LAYOUT = SDF* ICG* DFFHQx4_* DFFLQx4_* DFF*_SL DHL*_SL DLL*_SL
