# The fast grade: core_clk at 1.25 GHz, the period that the constraints take when no grade
# variable is set. The lane, transmit and test clocks are those of every grade.
[[mode]]
name = "func"
sdc = ["constraints/wezen_ll_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wezen_ll_shift.sdc"]

# the grade's own period, which the run must time core_clk at
[[goal]]
figure = "period_core_clk_ns"
min = 0.800
max = 0.800
