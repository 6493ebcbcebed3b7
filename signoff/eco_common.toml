# The functional ECO of release 3.1 on release 3.0's final database, for both grades.
[vars]
work = "build/flow"
eco = "build/eco"

[files]
synth = "$eco/flow/synth/wezen_ll.v"
def = "$eco/results/final.def"
gds = "$eco/results/final.gds"

# Release 3.0's final layout. The patch reconnects gate inputs and spare cells in the metal layers
# and moves no cell, so nothing is excepted.
[frozen]
start = "$work/results/asap7/wezen_ll/base/8_vt.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "release 3.1 corrects the count of a refused frame whose LRH length is wrong by an ECO in the metal layers of release 3.0's layout"

# the ECO's own targets, from the size of the patch (runs/r31-length-drop-eco.rst): one spare gate
# taken off its ties and one gate input moved reroute five nets, the two that the spare reads, its
# output and the two ties of its cluster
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
max = 10
