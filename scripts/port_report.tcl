# Setup and hold slack of every port path of the output and configuration streams in func at SS and
# FF, and of the scan ports in shift at SS, TT and FF

proc env_value {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set"
    }
    return [string trim $::env($name)]
}

proc env_files {name} {
    set paths [env_value $name]
    foreach path $paths {
        if {![file readable $path] || [file size $path] == 0} { error "$name: $path is missing or empty" }
    }
    return $paths
}

set script [file normalize [info script]]
set work [env_value CHECK_WORK]
file mkdir $work
set runs {func/ss func/ff shift/ss shift/tt shift/ff}
set mode_ports {func {out_* cfg_*} shift {scan_in* scan_out*}}

# Driver
if {![info exists ::env(PORT_REPORT_RUN)]} {
    set report [open [env_value CHECK_REPORT] w]
    proc say {line} {
        puts $line
        puts $::report $line
    }
    set failures {}
    if {[catch {
        env_files CHECK_DEF
        set parasitics [env_value CHECK_PARASITICS]
        if {$parasitics ne "placement"} { env_files CHECK_PARASITICS }
        set tool [env_value CHECK_OPENROAD]
    } message]} {
        lappend failures $message
    } else {
        set jobs {}
        foreach run $runs {
            set name [string map {/ _} $run]
            file delete -force [file join $work port_$name.result]
            lappend jobs "PORT_REPORT_RUN=$run $tool -no_init -threads 1 -exit $script > [file join $work port_$name.log] 2>&1 &"
        }
        lappend jobs wait
        if {[catch {exec sh -c [join $jobs "\n"]} message]} { lappend failures "sessions: $message" }

        say "Port paths: output and configuration streams in func, scan ports in shift"
        say "  layout      $::env(CHECK_DEF)"
        say "  parasitics  $parasitics"
        set tables {}
        foreach run $runs {
            set name [string map {/ _} $run]
            set result [file join $work port_$name.result]
            lassign [split $run /] mode corner
            set label "$mode [string toupper $corner]"
            if {![file readable $result]} {
                lappend failures "$label: the session left no result (log [file join $work port_$name.log])"
                continue
            }
            set channel [open $result]
            lassign [read $channel] rows run_failures
            close $channel
            dict set tables $run $rows
            foreach failure $run_failures { lappend failures "$label: $failure" }
        }
        foreach mode {func shift} {
            set mode_runs [lsearch -all -inline $runs $mode/*]
            if {[llength [lmap run $mode_runs { expr {[dict exists $tables $run] ? $run : [continue]} }]] != [llength $mode_runs]} {
                continue
            }
            say ""
            set header [format "  %-16s %-9s" "$mode port" direction]
            foreach run $mode_runs {
                set corner [string toupper [lindex [split $run /] 1]]
                append header [format " %10s %10s" "$corner setup" "$corner hold"]
            }
            say $header
            foreach row [dict get $tables [lindex $mode_runs 0]] {
                set port [lindex $row 0]
                set line [format "  %-16s %-9s" $port [lindex $row 1]]
                foreach run $mode_runs {
                    set other [lsearch -exact -inline -index 0 [dict get $tables $run] $port]
                    if {$other eq ""} {
                        lappend failures "$port: no figure in $run"
                        set other [list $port - - -]
                    }
                    append line [format " %10s %10s" [lindex $other 2] [lindex $other 3]]
                }
                say $line
            }
        }
    }
    say ""
    foreach failure $failures { say "FAIL $failure" }
    say [expr {[llength $failures] ? "CHECK FAIL" : "CHECK PASS"}]
    close $report
    exit [expr {[llength $failures] ? 1 : 0}]
}

# Session of one mode and corner
lassign [split $::env(PORT_REPORT_RUN) /] mode corner
suppress_message STA 1212
suppress_message ORD 2056
foreach lef [env_files CHECK_LEFS] { read_lef $lef }
foreach lib [env_files [dict get {ss CHECK_SLOW_LIBS tt CHECK_TYPICAL_LIBS ff CHECK_FAST_LIBS} $corner]] { read_liberty $lib }
read_def [env_files CHECK_DEF]

# Parasitics come before the constraints, whose port delays take their reference pins from the
# clock arrivals at that point, as in the sign-off.
if {[env_value CHECK_PARASITICS] eq "placement"} {
    source [env_files CHECK_RC_TCL]
    estimate_parasitics -placement
} else {
    read_spef [env_files CHECK_PARASITICS]
}

set ::clock_tree_built 1
source [env_files CHECK_[string toupper $mode]_SDC]
set_propagated_clock [all_clocks]

# Worst slack of the paths from or to a port, in ps, or "none" where no path is timed
proc port_slack {port kind} {
    set direction [get_property $port direction]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $option $port -path_delay $kind -group_path_count 1]
    if {![llength $paths]} { return none }
    return [format %.1f [expr {[get_property [lindex $paths 0] slack] * 1.0}]]
}

set rows {}
set failures {}
foreach pattern [dict get $mode_ports $mode] {
    foreach name [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]] {
        set port [get_ports $name]
        set setup [port_slack $port max]
        set hold [port_slack $port min]
        if {$name ne "cfg_tlast"} {
            foreach {kind value} [list setup $setup hold $hold] {
                if {$value eq "none"} {
                    lappend failures "$name: no $kind path timed"
                } elseif {$value < 0} {
                    lappend failures "$name: $kind slack $value ps"
                }
            }
        }
        lappend rows [list $name [get_property $port direction] $setup $hold]
    }
}
if {![llength $rows]} { lappend failures "no [dict get $mode_ports $mode] port found" }

set result [file join $work port_${mode}_$corner.result]
set channel [open $result.part w]
puts $channel [list $rows $failures]
close $channel
file rename -force $result.part $result
