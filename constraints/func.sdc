# xru functional mode: core_clk and the four lane clocks, in ps and fF

# Clocks
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period 2352 [get_ports rx_clk$lane]
    set_clock_uncertainty -setup 60 [get_clocks rx_clk$lane]
    set_clock_uncertainty -hold 8 [get_clocks rx_clk$lane]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their arcs get twice the margin of the cells.
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_32x46} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# Scan enable held low
# In the functional mode the chains never shift, so every scan mux selects D. The shift
# constraints time scan_en itself.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Lane inputs
# The PCS abuts the north edge and launches on the lane's own clock.
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports [list rx${lane}_data* rx${lane}_ctrl* rx${lane}_valid]]
    set lane_clock [at_mean_arrival rx_clk$lane]
    set_input_delay {*}$lane_clock -max 940 $lane_inputs
    set_input_delay {*}$lane_clock -min 0 $lane_inputs
}

# Configuration stream
set core_clock [at_mean_arrival core_clk]
set cfg_inputs [get_ports {cfg_tdata* cfg_tkeep* cfg_tlast cfg_tvalid}]
set_input_delay {*}$core_clock -max 410 $cfg_inputs
set_input_delay {*}$core_clock -min 0 $cfg_inputs
set_output_delay {*}$core_clock -max 410 [get_ports cfg_tready]
set_output_delay {*}$core_clock -min 0 [get_ports cfg_tready]

# Output stream
set out_outputs [get_ports {out_tdata* out_tkeep* out_tuser* out_tlast out_tvalid}]
set_output_delay {*}$core_clock -max 500 $out_outputs
set_output_delay {*}$core_clock -min 0 $out_outputs
set_input_delay {*}$core_clock -max 500 [get_ports out_tready]
set_input_delay {*}$core_clock -min 0 [get_ports out_tready]

# Scan ports
# scan_en is held low here, so scan_in reaches no register and scan_out only shows the last flop
# of its chain. Each gets a delay against its own chain's clock, chains 0 to 3 being the lane
# chains, so that every port is constrained and the chain ends keep their hold checks. The 100 ps
# of the maximum is the budget that the sign-off configuration states for these ports in this mode.
for {set chain 0} {$chain < 16} {incr chain} {
    set chain_clock [expr {$chain < 4 ? "rx_clk$chain" : "core_clk"}]
    set scan_clock [at_mean_arrival $chain_clock]
    set_input_delay {*}$scan_clock -max 100 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$scan_clock -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$scan_clock -max 100 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$scan_clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# Raw resets
# core_rst_n and rx_rst_nN are asynchronous to every clock and enter only two-flop
# synchronisers, so they get a bound in place of a budget and no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_cells u_core_rst_sync.sync_q1*]
set_false_path -hold -from [get_ports core_rst_n]
foreach lane {0 1 2 3} {
    set reset_syncs [get_cells [list u_lane$lane.u_rx_rst_sync.sync_q1* u_lane$lane.u_rx_rst_core_sync.sync_q1*]]
    set_max_delay 800 -ignore_clock_latency -from [get_ports rx_rst_n$lane] -to $reset_syncs
    set_false_path -hold -from [get_ports rx_rst_n$lane]
}

# Lane crossings
# Each Gray pointer and each reset request or acknowledge changes one bit at a time and is caught
# by a two-flop synchroniser, so the path is bounded by its own delay, not by the two clocks.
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
