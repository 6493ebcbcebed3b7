include = ["signoff/wezen_ll.limits.toml", "signoff/wezen_ll_common.toml"]
design = "design.json"

[vars]
work = "build/flow"

[files]
synth = "$work/results/asap7/wezen_ll/base/1_2_yosys.v"
def = "$work/results/asap7/wezen_ll/base/7_eco.def"
gds = "$work/results/asap7/wezen_ll/base/7_eco.gds"

# taking release 1.1's RTL change back out must fail the bench
[[fault]]
patch = "tests/cases/walker_prefetch_undone.patch"
fails = "bench"
