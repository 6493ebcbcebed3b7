# Cells kept out of the stages after the floorplan: placement repairs, the clock tree and the
# routed repairs. The kit's smallest logic cells (xp and x1p) are allowed there, because the
# repairs pick them only for light loads and the sign-off slew and capacitance limits hold on them.
# The delay cells (HB) stay out: the repairs took them as buffers too, and an HB1xp67 driving
# 17 fF in the scan enable tree, whose constant nets the flow does not time, reached 398 ps of
# slew at SS against the limit of 320 ps in run r17. The hold ECO names its delay cells itself.
# Flops without a scan twin, scan flops outside the scan swap, the clock gates that the RTL
# instantiates and every SLVT sequential cell stay out.
DONT_USE_LAYOUT = HB* SDF* ICG* DFFHQx4_* DFFLQx4_* DFF*_SL DHL*_SL DLL*_SL
