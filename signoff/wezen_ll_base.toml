# Release 3.2 at the base grade (core_clk 941 ps): the same build as signoff/wezen_ll.toml, with
# the design file that make writes from design.json at that period and the constraints' grade
# variable.
include = ["signoff/wezen_ll.limits.toml", "signoff/wezen_ll_common.toml", "signoff/grade_base.toml"]
design = "build/grades/design_base.json"

[vars]
work = "build/flow"

[files]
synth = "$work/results/asap7/wezen_ll/base/1_2_yosys.v"
def = "$work/results/asap7/wezen_ll/base/8_vt.def"
gds = "$work/results/asap7/wezen_ll/base/8_vt.gds"

[frozen]
start = "signoff/wezen_ll_3_0_abstract.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.2 is a new layout of release 3.0's function with five RTL corrections, at the same grades, behind the same abstract"
