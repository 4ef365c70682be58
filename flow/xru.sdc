# Layout constraints: the functional mode with scan_en left free

source $::env(XRU_ROOT)/constraints/func.sdc

# The layout lifts the functional case analysis on scan_en. The scan data pins are then timed
# too, so hold repair covers the shift paths, and scan_en gets its buffer tree from repair.
unset_case_analysis [get_ports scan_en]

# Scan inputs for hold
# Shift mode times scan_in against the mean arrival of test_clk over all five trees, which comes
# earlier than the core tree's own mean, so a core chain's first flop has less hold margin there
# than in this mode. Hold repair here gets 60 ps more to cover the difference.
for {set chain 0} {$chain < 16} {incr chain} {
    set chain_clock [expr {$chain < 4 ? "rx_clk$chain" : "core_clk"}]
    set_input_delay {*}[at_mean_arrival $chain_clock] -min -60 [get_ports "scan_in\[$chain\]"]
}
