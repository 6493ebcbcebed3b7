# The base grade: core_clk at 1.0625 GHz on the same layout, by the constraints' grade variable.
[[mode]]
name = "func"
sdc = ["constraints/wezen_ll_func.sdc"]
vars = { CORE_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/wezen_ll_shift.sdc"]
vars = { CORE_PERIOD_PS = "941" }

# the grade's own period, which the run must time core_clk at
[[goal]]
figure = "period_core_clk_ns"
min = 0.941
max = 0.941
