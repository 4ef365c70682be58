# Layout constraints: the functional mode with scan_en left free

source $::env(XRU_ROOT)/constraints/func.sdc

# The layout lifts the functional case analysis on scan_en. The scan data pins are then timed
# too, so hold repair covers the shift paths, and scan_en gets its buffer tree from repair.
unset_case_analysis [get_ports scan_en]

# Scan ports for hold
# Shift mode times the scan ports against the mean arrival of test_clk over all five trees, which
# differs from each chain's own tree: it comes earlier than the core tree's mean and later than a
# lane tree's. A core chain's first flop and a lane chain's last flop therefore have less hold
# margin there than in this mode (-5.5 ps at scan_in[14] and -1.5 ps at scan_out[0] on earlier
# layouts). Hold repair here gets 60 ps more at both ends of every chain.
for {set chain 0} {$chain < 16} {incr chain} {
    set chain_clock [at_mean_arrival [expr {$chain < 4 ? "rx_clk$chain" : "core_clk"}]]
    set_input_delay {*}$chain_clock -min -60 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_clock -min -60 [get_ports "scan_out\[$chain\]"]
}
