# Release 3.0 at the fast grade (core_clk 800 ps). signoff/wezen_ll_base.toml judges the same
# build at the base grade (941 ps).
include = ["signoff/wezen_ll.limits.toml", "signoff/wezen_ll_common.toml", "signoff/grade_fast.toml"]
design = "design.json"

[vars]
work = "build/flow"

[files]
synth = "$work/results/asap7/wezen_ll/base/1_2_yosys.v"
def = "$work/results/asap7/wezen_ll/base/8_vt.def"
gds = "$work/results/asap7/wezen_ll/base/8_vt.gds"

# taking release 1.1's RTL change back out must fail the bench
[[fault]]
patch = "tests/cases/walker_prefetch_undone.patch"
fails = "bench"

# The abstract of release 2.0 (outline, pins, pin order, supply pins), kept so that the chip can
# swap release 3.0 in. The start is that release's routed DEF reduced to its outline and pins.
[frozen]
start = "signoff/wezen_ll_2_0_abstract.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.0 is a new layout of release 2.0's function, at a faster grade, behind the same abstract"
