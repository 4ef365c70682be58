# Sign-off view of the loaded layout: each mode and corner as sign-off times it, report only

# Inputs
# One corner a session (SIGNOFF_VIEW_CORNER: SS, TT or FF), as the sign-off times it, with its own
# SPEF (SIGNOFF_VIEW_SPEF), and both modes, each with its SDC from constraints/. With the corners
# in one session the port budgets share one reference pin, which put a shift hold path at FF 1.9 ps
# off. A missing SPEF or SDC stops the script.
proc signoff_view_value {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "signoff_view: $name is not set"
    }
    return [string trim $::env($name)]
}

proc signoff_view_files {name paths} {
    if {![llength $paths]} { error "signoff_view: $name names no file" }
    foreach path $paths {
        if {![file readable $path] || [file size $path] == 0} { error "signoff_view: $name: $path is missing or empty" }
    }
    return $paths
}

set signoff_view_root [signoff_view_value XRU_ROOT]
set signoff_view_modes [expr {[info exists ::env(SIGNOFF_VIEW_MODES)] ? $::env(SIGNOFF_VIEW_MODES) : "func shift"}]
set signoff_view_corners [signoff_view_value SIGNOFF_VIEW_CORNER]
if {$signoff_view_corners ni {SS TT FF}} { error "signoff_view: SIGNOFF_VIEW_CORNER $signoff_view_corners is none of SS, TT and FF" }
foreach mode {func shift} {
    if {$mode ni $signoff_view_modes} { error "signoff_view: mode $mode is missing from SIGNOFF_VIEW_MODES" }
}

set signoff_view_libs [dict create]
foreach {corner kit_libs} {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} {
    if {$corner ni $signoff_view_corners} continue
    set paths [concat [signoff_view_value $kit_libs] [signoff_view_value ADDITIONAL_LIBS]]
    dict set signoff_view_libs $corner [signoff_view_files $kit_libs $paths]
    dict set signoff_view_spefs $corner [signoff_view_files "SIGNOFF_VIEW_SPEF of $corner" [signoff_view_value SIGNOFF_VIEW_SPEF]]
}
foreach mode $signoff_view_modes {
    dict set signoff_view_sdcs $mode [signoff_view_files "SDC of $mode" [file join $signoff_view_root constraints $mode.sdc]]
}
if {[ord::get_db_block] eq "NULL"} { error "signoff_view: no database is loaded" }

# Libraries
# A session that has read a corner's libraries already keeps them, and the repeated read only warns.
suppress_message STA 1140
suppress_message STA 1212
dict for {corner paths} $signoff_view_libs {
    foreach path $paths { read_liberty $path }
}

# One scene for each mode and corner
foreach mode $signoff_view_modes {
    set_mode $mode
    foreach corner $signoff_view_corners {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $signoff_view_libs $corner]
    }
}

# Parasitics before the constraints, so that the port budgets take their reference pins from
# the extracted clock tree
foreach mode $signoff_view_modes {
    foreach corner $signoff_view_corners {
        read_spef -corner ${mode}_$corner [dict get $signoff_view_spefs $corner]
    }
}

# Constraints by mode
set ::clock_tree_built 1
foreach mode $signoff_view_modes {
    set ::SIGNOFF_MODE $mode
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode [dict get $signoff_view_sdcs $mode]
    set_mode $mode
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
    set_operating_conditions -analysis_type on_chip_variation
}

# Worst setup and hold of each mode and corner
proc signoff_view_worst {scene side} {
    with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -sort_by_slack -format full -digits 2]
    if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]
        || ![regexp {([-0-9.]+)\s+slack \(} $text -> slack]} {
        error "signoff_view: $scene $side: no path in the report"
    }
    return [list $slack $start $end]
}

puts [format "signoff_view: %-6s %-6s %-6s %9s  %s" mode corner check slack_ps "start -> end"]
foreach mode $signoff_view_modes {
    foreach corner $signoff_view_corners {
        foreach {side check} {max setup min hold} {
            lassign [signoff_view_worst ${mode}_$corner $side] slack start end
            puts [format "signoff_view: %-6s %-6s %-6s %9.2f  %s -> %s" $mode $corner $check $slack $start $end]
        }
    }
}
