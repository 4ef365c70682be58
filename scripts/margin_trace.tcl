# Paths behind the hold, port and configuration margins, for comparing two layouts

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

# name, mode, corner, delay, from, to
set traces {
    func_ff_hold          func  ff min {}                  {}
    func_ff_hold_rx       func  ff min {rx*_data* rx*_ctrl* rx*_valid} {}
    func_ff_hold_rx1_84   func  ff min {rx1_data[84]}      {}
    func_ff_hold_cfg      func  ff min {cfg_*}             {}
    func_ss_setup_cfg     func  ss max {cfg_*}             {}
    func_ss_setup_tkeep4  func  ss max {cfg_tkeep[4]}      {}
    shift_ff_hold         shift ff min {}                  {}
    shift_ff_hold_tready  shift ff min {out_tready}        {}
    shift_ff_hold_scan_in shift ff min {scan_in*}          {}
}

set script [file normalize [info script]]
set work [env_value CHECK_WORK]
file mkdir $work

# Driver: one session a mode and corner, then a summary of every trace
if {![info exists ::env(TRACE_RUN)]} {
    set runs {}
    foreach {name mode corner delay from to} $traces {
        if {"$mode/$corner" ni $runs} { lappend runs $mode/$corner }
    }
    set tool [env_value CHECK_OPENROAD]
    set jobs {}
    foreach run $runs {
        set tag [string map {/ _} $run]
        file delete -force [file join $work trace_$tag.result]
        lappend jobs "TRACE_RUN=$run $tool -no_init -threads 1 -exit $script > [file join $work trace_$tag.log] 2>&1 &"
    }
    lappend jobs wait
    exec sh -c [join $jobs "\n"]

    set report [open [env_value CHECK_REPORT] w]
    puts $report "Margin trace, written by scripts/margin_trace.tcl (make margin-trace)"
    puts $report "  layout      $::env(CHECK_DEF)"
    puts $report "  parasitics  $::env(CHECK_PARASITICS)"
    puts $report ""
    puts $report [format "  %-22s %9s %9s %9s %9s  %s" trace slack launch capture data "start -> end"]
    set failures {}
    foreach run $runs {
        set tag [string map {/ _} $run]
        set result [file join $work trace_$tag.result]
        if {![file readable $result]} {
            lappend failures "$run: the session left no result (log [file join $work trace_$tag.log])"
            continue
        }
        set channel [open $result]
        set rows [read $channel]
        close $channel
        foreach row $rows {
            lassign $row name slack launch capture data start end
            if {$slack eq "none"} {
                lappend failures "$name: no path"
                continue
            }
            puts $report [format "  %-22s %9.1f %9.1f %9.1f %9.1f  %s -> %s" $name $slack $launch $capture $data $start $end]
        }
    }
    puts $report ""
    puts $report "Launch and capture are the clock arrivals at the launching register or at the input delay's"
    puts $report "reference pin, and at the capturing register, in ps. Full paths are in trace_NAME.rpt."
    foreach failure $failures { puts $report "FAIL $failure" }
    puts $report [expr {[llength $failures] ? "CHECK FAIL" : "CHECK PASS"}]
    close $report
    exit [expr {[llength $failures] ? 1 : 0}]
}

# Session of one mode and corner
lassign [split $::env(TRACE_RUN) /] run_mode run_corner
suppress_message STA 1212
suppress_message ORD 2056
foreach lef [env_files CHECK_LEFS] { read_lef $lef }
foreach lib [env_files [dict get {ss CHECK_SLOW_LIBS tt CHECK_TYPICAL_LIBS ff CHECK_FAST_LIBS} $run_corner]] { read_liberty $lib }
read_def [env_files CHECK_DEF]

# Parasitics before the constraints, whose port delays take their reference pins from the clock
# arrivals at that point
read_spef [env_files CHECK_PARASITICS]
set ::clock_tree_built 1
source [env_files CHECK_[string toupper $run_mode]_SDC]
set_propagated_clock [all_clocks]

set rows {}
foreach {name mode corner delay from to} $traces {
    if {$mode ne $run_mode || $corner ne $run_corner} { continue }
    set options [list -path_delay $delay]
    if {$from ne ""} { lappend options -from [get_ports $from] }
    if {$to ne ""} { lappend options -to [get_pins $to] }
    with_output_to_variable text [list report_checks {*}$options -sort_by_slack -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1]
    set channel [open [file join $work trace_$name.rpt] w]
    puts $channel "trace $name: $mode $corner $delay from {$from} to {$to}\n$text"
    close $channel

    # The worst path comes first. Its clock arrivals at the launching and capturing registers are its
    # first and last clock pins, with the capturing edge taken off.
    set end_of_path [string first "slack (" $text]
    if {$end_of_path >= 0} { set text [string range $text 0 $end_of_path+20] }
    set clocks [regexp -all -inline -line {([-0-9.]+)\s+[\^v]\s+\S+/CLK \(} $text]
    set edges [regexp -all -inline -line {[-0-9.]+\s+([-0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $text]
    if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]
        || ![regexp {([-0-9.]+)\s+slack \(} $text -> slack] || ![regexp {([-0-9.]+)\s+data arrival time} $text -> arrival]
        || [llength $clocks] < 4 || [llength $edges] < 4} {
        lappend rows [list $name none]
        continue
    }
    set launch [lindex $clocks 1]
    set capture [expr {[lindex $clocks end] - [lindex $edges end]}]
    lappend rows [list $name $slack $launch $capture [expr {$arrival - $launch}] $start $end]
}
set result [file join $work trace_${run_mode}_$run_corner.result]
set channel [open $result.part w]
puts $channel $rows
close $channel
file rename -force $result.part $result
