# Shift mode is timed beside the functional one, at both corners, so that repairs see the scan
# paths too. Its scenes must stand before its constraints are read, or their port budgets find
# no clock arrival to follow.
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_mode func
