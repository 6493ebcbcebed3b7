include = ["signoff/wezen_ll.limits.toml", "signoff/wezen_ll_common.toml"]
design = "$eco/src/design.json"

[vars]
work = "build/flow"
eco = "build/eco"

[files]
synth = "$eco/flow/synth/wezen_ll.v"
def = "$eco/results/final.def"
gds = "$eco/results/final.gds"

# The layout of release 1.0 after its hold ECO. The patch moves gate inputs onto other nets and
# leaves every cell in place, so nothing is excepted: the inverter that loses its loads stays as a
# spare cell.
[frozen]
start = "$work/results/asap7/wezen_ll/base/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "release 1.1 fixes the walker's prefetch by an ECO in the metal layers of the 1.0 layout"

# the ECO's own targets, from the size of the patch (runs/r11-walker-eco.rst)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20

# taking the RTL change back out must fail the bench
[[fault]]
patch = "tests/cases/walker_prefetch_undone.patch"
fails = "bench"
