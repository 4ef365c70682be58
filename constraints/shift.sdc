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

# Scan enable held high
# The tester holds scan_en at 1 through every shift cycle, so each flop takes its scan input and no
# functional path into a D pin is timed here. The case goes on the flops' SE pins and not on the
# port, because a clock gate whose SE is held at 1 passes no clock edge in the timer, and the
# tracker's gated flops and their scan paths would be left untimed.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

# Scan ports
# scan_en itself only reaches the clock gates' SE pins in this mode, so it gets the scan inputs'
# budget and those pins their clock-gating checks.
set_input_delay {*}$test_clock -max 3000 [get_ports {scan_in* scan_en}]
set_input_delay {*}$test_clock -min 0 [get_ports {scan_in* scan_en}]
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
# The scan flop's D-pin check has an unconditional arc beside the ones that need scan_en low, so the
# case analysis above still leaves the functional crossings timed, and with test_clk on both trees
# they would show the lanes' and the core's latency difference as a hold miss. The tester holds
# scan_en high, so the synchronisers' D pins capture nothing in shift. The scan shift testbench
# asserts that every flop, these included, ends holding the bits shifted in while the functional
# inputs toggle. Their scan inputs stay timed.
foreach lane {0 1 2 3} {
    foreach sync {u_wr_gray_sync u_rd_gray_sync u_rst_req_sync u_rst_ack_sync} {
        set_false_path -hold -to [get_pins u_lane$lane.$sync.sync_q1*/D]
    }
}
