# Both modes for repair: func as the flow's own constraints, shift as sign-off reads it

# Naming the first mode drops what the default mode held, so func is read again under its name.
set_mode func
source $::env(XRU_ROOT)/flow/xru.sdc
set_propagated_clock [all_clocks]

# Shift
# The scan ports' budgets count from the mean arrival of test_clk over all five trees, about 250 ps
# after a lane tree's, so only this mode shows the hold that the lane chains' scan_out need. Its
# scenes must stand before its constraints are read, or the mean arrival finds no registers.
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $::env(XRU_ROOT)/constraints/shift.sdc
set_propagated_clock [all_clocks]

set_mode func
