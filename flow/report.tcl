# Timing and clock report of one saved stage, at both corners

set stage $env(REPORT_STAGE)
set out_dir $env(REPORT_DIR)
file mkdir $out_dir

define_corners slow fast
foreach lib $env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $env(RESULTS_DIR)/$stage.odb

# Behind the tree both modes are timed, as in repair
set tree_built [regexp {^[456]_} $stage]
if {$tree_built} {
    set ::clock_tree_built 1
    source $env(XRU_ROOT)/flow/modes.tcl
} else {
    read_sdc $env(RESULTS_DIR)/$stage.sdc
}
source $env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "5_route" || $stage eq "6_final"} {
    # Timing sees the extraction only once it is read back as SPEF.
    extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out_dir/${stage}.spef
    read_spef $out_dir/${stage}.spef
} elseif {[regexp {^5_} $stage]} {
    read_guides $env(RESULTS_DIR)/route.guide
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set report $out_dir/${stage}_timing.rpt
set channel [open $report w]
puts $channel "stage $stage"
puts $channel "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $channel "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $channel "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $channel "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
foreach scene [sta::scenes] {
    set name [$scene name]
    puts $channel "${name}_setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]"
    puts $channel "${name}_hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]"
}
set cell_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *TAPCELL* [$master getName]] || [$master isFiller]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    incr cells
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts $channel "cells $cells"
puts $channel "cell_area_um2 [format %.1f [expr {$cell_area / $dbu / $dbu}]]"
close $channel

report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock -fields {fanout cap slew} \
    -digits 1 > $out_dir/${stage}_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock -digits 1 \
    > $out_dir/${stage}_hold_paths.rpt
if {$tree_built} {
    file delete $out_dir/${stage}_scan_port_hold.rpt
    report_checks -path_delay min -scenes {shift_slow shift_fast} -group_path_count 10 -format full_clock -digits 1 \
        > $out_dir/${stage}_shift_hold_paths.rpt
    foreach scene {shift_slow shift_fast} {
        report_checks -path_delay min -scenes $scene -from [get_ports scan_in*] -group_path_count 16 \
            -format end -digits 1 >> $out_dir/${stage}_scan_port_hold.rpt
        report_checks -path_delay min -scenes $scene -to [get_ports scan_out*] -group_path_count 16 \
            -format end -digits 1 >> $out_dir/${stage}_scan_port_hold.rpt
    }
}
report_failing_paths -format tsv -max_count 200 -scene slow -file $out_dir/${stage}_failing.tsv
if {$tree_built} {
    file delete $out_dir/${stage}_clock.rpt
    foreach corner {slow fast} {
        report_clock_latency -scenes $corner -digits 1 >> $out_dir/${stage}_clock.rpt
        report_clock_skew -scenes $corner -digits 1 >> $out_dir/${stage}_clock.rpt
    }
}
puts [exec cat $report]

# Items the landing check holds against the open items
if {$stage eq "5_route" || $stage eq "6_final"} {
    set gate $out_dir/${stage}_gate.rpt
    set channel [open $gate w]
    puts $channel "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
    puts $channel "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
    puts $channel "placement_faults [catch {check_placement -verbose}]"
    foreach net {VDD VSS} {
        puts $channel "grid_faults_$net [catch {check_power_grid -net $net -error_file $out_dir/${stage}_grid_$net.rpt}]"
    }
    puts $channel "wiring_faults [check_wiring]"
    close $channel
    puts [exec cat $gate]
}
