# Hold repair on the routed design

# Placement and global-route parasitics overstate short wires, so hold looks met before routing
# and misses by up to 80 ps on the extracted layout, mostly on scan inputs and on the payload
# buffer's shift paths. We repair hold here on extracted parasitics, legalise the new cells and
# route only the nets that the repair touched.
# Both modes, so that the lane chains' scan_out get their shift-mode hold here too
set ::clock_tree_built 1
source $::env(XRU_ROOT)/flow/modes.tcl

# Timing reads the extracted parasitics back from SPEF, as sign-off does.
proc read_extracted {name} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(RESULTS_DIR)/$name.spef
    read_spef $::env(RESULTS_DIR)/$name.spef
}
read_extracted 5_route_eco_before
set ::eco_hold_before [sta::worst_slack -min]
foreach scene [sta::scenes] {
    puts "route_eco: [$scene name] hold before repair [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]] ps"
}
if {$::eco_hold_before >= 0.0} {
    return
}

# Terminals of every net, to find the nets that the repair changes
set ::eco_block [ord::get_db_block]
proc net_terms {net} {
    lsort [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]
}
set ::eco_terms [dict create]
foreach net [$::eco_block getNets] {
    dict set ::eco_terms [$net getName] [net_terms $net]
}

global_route -start_incremental
repair_timing -hold -hold_margin 5 -setup_margin 0 -verbose

# Slew behind the new hold buffers
# Hold repair can put its weakest delay cell at the driver end of a long net. One such buffer
# drove two context banks 60 um to the south and read 358 ps of slew at SS against the 320 ps
# limit, so the drivers are sized again and hold is repaired once more behind them.
repair_design
repair_timing -hold -hold_margin 5 -setup_margin 0
detailed_placement
check_placement

set ::eco_changed 0
foreach net [$::eco_block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $::eco_terms $name] && [dict get $::eco_terms $name] eq [net_terms $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr ::eco_changed
}
puts "route_eco: $::eco_changed nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -verbose 1

read_extracted 5_route_eco_after
foreach scene [sta::scenes] {
    puts "route_eco: [$scene name] after repair hold [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]] ps, setup [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]] ps"
}
