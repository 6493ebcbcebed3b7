# Release 3.1 at the base grade (core_clk 941 ps): the same build as signoff/wezen_ll_eco.toml, with
# the design file that make writes from the patched copy's design.json at that period.
include = ["signoff/wezen_ll.limits.toml", "signoff/wezen_ll_common.toml", "signoff/grade_base.toml", "signoff/eco_common.toml"]
design = "build/grades/design_eco_base.json"
