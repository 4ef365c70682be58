# xru scan shift: the tester clock on all five clock ports, in ps and fF

# Clock
# In shift the chip's clock generator and each PCS pass the tester clock to the block's clock pins,
# so one clock has all five ports as sources.
create_clock -name test_clk -period 10000 [get_ports {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_clock_uncertainty -setup 60 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their arcs get twice the margin of the cells.
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_32x46} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set test_clock [at_mean_arrival test_clk]

# Scan ports
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$test_clock -max 3000 $scan_inputs
set_input_delay {*}$test_clock -min 0 $scan_inputs
set_output_delay {*}$test_clock -max 3000 [get_ports scan_out*]
set_output_delay {*}$test_clock -min 0 [get_ports scan_out*]

# Functional ports
# The lanes, the configuration stream and the output stream are idle in shift. They keep their
# functional budgets against the tester clock, so every port is constrained in this mode too.
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports [list rx${lane}_data* rx${lane}_ctrl* rx${lane}_valid]]
    set_input_delay {*}$test_clock -max 940 $lane_inputs
    set_input_delay {*}$test_clock -min 0 $lane_inputs
}
set cfg_inputs [get_ports {cfg_tdata* cfg_tkeep* cfg_tlast cfg_tvalid}]
set_input_delay {*}$test_clock -max 410 $cfg_inputs
set_input_delay {*}$test_clock -min 0 $cfg_inputs
set_output_delay {*}$test_clock -max 410 [get_ports cfg_tready]
set_output_delay {*}$test_clock -min 0 [get_ports cfg_tready]
set out_outputs [get_ports {out_tdata* out_tkeep* out_tuser* out_tlast out_tvalid}]
set_output_delay {*}$test_clock -max 500 $out_outputs
set_output_delay {*}$test_clock -min 0 $out_outputs
set_input_delay {*}$test_clock -max 500 [get_ports out_tready]
set_input_delay {*}$test_clock -min 0 [get_ports out_tready]

# Raw resets
# core_rst_n and rx_rst_nN enter only two-flop synchronisers, as in the functional mode, so they
# keep the same bound and no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_cells u_core_rst_sync.sync_q1*]
set_false_path -hold -from [get_ports core_rst_n]
foreach lane {0 1 2 3} {
    set reset_syncs [get_cells [list u_lane$lane.u_rx_rst_sync.sync_q1* u_lane$lane.u_rx_rst_core_sync.sync_q1*]]
    set_max_delay 800 -ignore_clock_latency -from [get_ports rx_rst_n$lane] -to $reset_syncs
    set_false_path -hold -from [get_ports rx_rst_n$lane]
}

# Lane crossings
# The lane and core trees are built apart, so a functional crossing would show a hold miss of
# their latency difference. No chain crosses a domain, and the tester holds scan_en high in every
# shift cycle, so no D pin captures here and the crossings need no hold check. They keep their
# functional bound.
foreach lane {0 1 2 3} {
    set write_gray [get_cells u_lane$lane.wr_gray_q*]
    set read_gray [get_cells u_lane$lane.rd_gray_q*]
    set reset_request [get_cells u_lane$lane.rst_req_q*]
    set reset_ack [get_cells u_lane$lane.rst_ack_q*]

    # Gray write pointer, one bit moving at a time into a core synchroniser
    set_max_delay 800 -ignore_clock_latency -from $write_gray -to [get_cells u_lane$lane.u_wr_gray_sync.sync_q1*]
    set_false_path -hold -from $write_gray -to [get_cells u_lane$lane.u_wr_gray_sync.sync_q1*]

    # Gray read pointer, one bit moving at a time into a lane synchroniser
    set_max_delay 800 -ignore_clock_latency -from $read_gray -to [get_cells u_lane$lane.u_rd_gray_sync.sync_q1*]
    set_false_path -hold -from $read_gray -to [get_cells u_lane$lane.u_rd_gray_sync.sync_q1*]

    # Reset request, a level held until acknowledged, into a lane synchroniser
    set_max_delay 800 -ignore_clock_latency -from $reset_request -to [get_cells u_lane$lane.u_rst_req_sync.sync_q1*]
    set_false_path -hold -from $reset_request -to [get_cells u_lane$lane.u_rst_req_sync.sync_q1*]

    # Reset acknowledge, a level held until the request drops, into a core synchroniser
    set_max_delay 800 -ignore_clock_latency -from $reset_ack -to [get_cells u_lane$lane.u_rst_ack_sync.sync_q1*]
    set_false_path -hold -from $reset_ack -to [get_cells u_lane$lane.u_rst_ack_sync.sync_q1*]
}
