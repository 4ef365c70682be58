# Gray pointer buses of the four lanes at SS or FF: bit delays, arrival spread and the lane-to-lane difference D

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

# Limits in ps
set delay_limit 800.0
set spread_limit 150.0
set lane_limit 300.0
set pointer_bits 6

set report [open [env_value CHECK_REPORT] w]
set failures {}
proc say {args} {
    set line [format {*}$args]
    puts $line
    puts $::report $line
}
proc miss {message} { lappend ::failures $message }

# Late arrival in ps of a clock's rising edge at a register clock pin
proc clock_latency {pin clock} {
    set latest ""
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {\s\^max (\S+) \^ \(clock prop\)} [$path tag] -> name]} continue
            if {$name ne $clock} continue
            set time [expr {[$path arrival] * 1e12}]
            if {$latest eq "" || $time > $latest} { set latest $time }
        }
        $paths finish
    }
    if {$latest eq ""} { error "[get_full_name $pin]: no propagated $clock arrival" }
    return $latest
}

# Driver pins whose nets the SPEF leaves unannotated, fully or in part, by name
proc unannotated_drivers {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found \d+ unannotated drivers} $text]} { error "report_parasitic_annotation gave no count" }
    set drivers {}
    foreach line [split $text "\n"] {
        if {[regexp {^ (\S+)$} $line -> name]} { dict set drivers [string map {\\ ""} $name] 1 }
    }
    return $drivers
}

proc register_pin {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} { return $pin }
    }
    error "[get_full_name $cell] has no pin $name"
}

if {[catch {
    set def [env_files CHECK_DEF]
    set parasitics [env_value CHECK_PARASITICS]

    # Design in the functional mode, at SS unless GRAY_CORNER is ff
    set corner [expr {[info exists ::env(GRAY_CORNER)] ? $::env(GRAY_CORNER) : "ss"}]
    if {$corner ni {ss ff}} { error "GRAY_CORNER must be ss or ff" }
    suppress_message STA 1212
    suppress_message ORD 2056
    foreach lef [env_files CHECK_LEFS] { read_lef $lef }
    foreach lib [env_files [expr {$corner eq "ss" ? "CHECK_SLOW_LIBS" : "CHECK_FAST_LIBS"}]] { read_liberty $lib }
    read_def $def
    source [env_files CHECK_FUNC_SDC]
    set_propagated_clock [all_clocks]
    set unannotated {}
    if {$parasitics eq "placement"} {
        source [env_files CHECK_RC_TCL]
        estimate_parasitics -placement
        set parasitics "estimate_parasitics -placement (before routing)"
    } else {
        read_spef [env_files CHECK_PARASITICS]
        set unannotated [unannotated_drivers]
    }

    sta::find_timing

    say "Gray report"
    say "  layout      %s" $def
    say "  parasitics  %s" $parasitics
    say "  corner      %s, functional constraints" [string toupper $corner]
    say "  delay       set_max_delay -ignore_clock_latency path delay, launching clock pin to the synchroniser's D pin"
    say "  spread      max - min of the D-pin arrivals, launch clock latency included"
    say "  limits      delay <= %.0f ps, spread <= %.0f ps, lane-to-lane D <= %.0f ps" $delay_limit $spread_limit $lane_limit
    say ""

    # Bits of every bus
    set bits {}
    set lanes {}
    foreach lane {0 1 2 3} {
        set buses [list \
            write u_lane$lane.wr_gray_q* u_lane$lane.u_wr_gray_sync.sync_q1* rx_clk$lane core_clk \
            read u_lane$lane.rd_gray_q* u_lane$lane.u_rd_gray_sync.sync_q1* core_clk rx_clk$lane]
        foreach {bus launch_pattern capture_pattern launch_clock capture_clock} $buses {
            set launch [get_cells -quiet $launch_pattern]
            set capture [get_cells -quiet $capture_pattern]
            if {[llength $launch] != $pointer_bits || [llength $capture] != $pointer_bits} {
                miss "lane $lane $bus pointer: [llength $launch] launching and [llength $capture] capturing\
                    registers found, $pointer_bits each expected"
                continue
            }
            set clock_pins [lmap cell $launch { register_pin $cell CLK }]
            set data_pins [lmap cell $capture { register_pin $cell D }]
            set launch_latency {}
            foreach pin $clock_pins {
                dict set launch_latency [get_full_name [$pin instance]] [clock_latency $pin $launch_clock]
            }
            set capture_latency [lmap cell $capture { clock_latency [register_pin $cell CLK] $capture_clock }]

            # A search from named pins keeps only its own arrivals, so the latencies are read first.
            set ends [find_timing_paths -from $clock_pins -to $data_pins -path_delay max \
                -group_path_count 1000 -endpoint_path_count 1]
            set found {}
            foreach end $ends {
                set path [$end path]
                set start [[$path start_path] pin]
                set launch_cell [get_full_name [$start instance]]
                set endpoint [get_full_name [$end pin]]
                if {![$end is_path_delay]} {
                    miss "lane $lane $bus pointer: $endpoint is not bounded by set_max_delay"
                    continue
                }
                foreach pin [$path pins] {
                    if {[dict exists $unannotated [get_full_name $pin]]} {
                        miss "lane $lane $bus pointer: the net of [get_full_name $pin] is not fully annotated by the SPEF"
                    }
                }
                set delay [expr {[$end data_arrival_time] * 1e12}]
                set arrival [expr {[$path arrival] * 1e12}]
                set latency [dict get $launch_latency $launch_cell]
                if {abs($arrival - $latency - $delay) > 1.0} {
                    miss "lane $lane $bus pointer: the bound on $endpoint counts clock latency"
                }
                dict set found $endpoint [list $launch_cell $delay $arrival $latency]
            }
            foreach pin $data_pins {
                if {![dict exists $found [get_full_name $pin]]} {
                    miss "lane $lane $bus pointer: no timed path reaches [get_full_name $pin]"
                }
            }
            if {![dict size $found]} continue
            dict set bits $lane $bus $found
            if {$bus eq "write"} {
                dict set lanes $lane rx [tcl::mathfunc::max {*}[dict values $launch_latency]]
                dict set lanes $lane core [tcl::mathfunc::max {*}$capture_latency]
            }
        }
    }

    # Buses
    say "%-5s %-6s %5s %9s %9s %7s %10s %7s  %s" lane bus bits "min ps" "max ps" limit "spread ps" limit verdict
    dict for {lane buses} $bits {
        dict for {bus found} $buses {
            set delays [lmap entry [dict values $found] { lindex $entry 1 }]
            set arrivals [lmap entry [dict values $found] { lindex $entry 2 }]
            set longest [tcl::mathfunc::max {*}$delays]
            set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
            set verdict pass
            if {$longest > $delay_limit} {
                set verdict FAIL
                miss [format "lane %d %s pointer: delay %.1f ps over %.0f ps" $lane $bus $longest $delay_limit]
            }
            if {$spread > $spread_limit} {
                set verdict FAIL
                miss [format "lane %d %s pointer: spread %.1f ps over %.0f ps" $lane $bus $spread $spread_limit]
            }
            if {[dict size $found] != $pointer_bits} { set verdict FAIL }
            say "%-5d %-6s %5d %9.1f %9.1f %7.0f %10.1f %7.0f  %s" $lane $bus [dict size $found] \
                [tcl::mathfunc::min {*}$delays] $longest $delay_limit $spread $spread_limit $verdict
        }
    }

    # Bits
    say ""
    say "%-5s %-6s %9s %11s %11s  %s" lane bus "delay ps" "launch ps" "arrival ps" "launching register -> D pin"
    dict for {lane buses} $bits {
        dict for {bus found} $buses {
            foreach endpoint [lsort -dictionary [dict keys $found]] {
                lassign [dict get $found $endpoint] launch_cell delay arrival latency
                say "%-5d %-6s %9.1f %11.1f %11.1f  %s -> %s" $lane $bus $delay $latency $arrival $launch_cell $endpoint
            }
        }
    }

    # Lane to lane, on the write pointers
    # The plain sum adds the core latency at the synchroniser, while the capturing edge sees the
    # change at its arrival less that latency. D is judged on both.
    say ""
    say "%-5s %14s %14s %15s %10s %10s" lane "rx insertion" "bus delay" "core latency" "sum ps" "seen ps"
    set sums {}
    set seen {}
    foreach lane {0 1 2 3} {
        if {![dict exists $lanes $lane] || ![dict exists $bits $lane write]} {
            miss "lane $lane: no write pointer figures for D"
            continue
        }
        set rx [dict get $lanes $lane rx]
        set core [dict get $lanes $lane core]
        set bus [tcl::mathfunc::max {*}[lmap entry [dict values [dict get $bits $lane write]] { lindex $entry 1 }]]
        lappend sums [expr {$rx + $bus + $core}]
        lappend seen [expr {$rx + $bus - $core}]
        say "%-5d %14.1f %14.1f %15.1f %10.1f %10.1f" $lane $rx $bus $core [lindex $sums end] [lindex $seen end]
    }
    say "  sum: rx_clkN insertion at wr_gray_q + write pointer bus delay + core_clk latency at u_wr_gray_sync"
    say "  seen: the same with the core_clk latency subtracted, the change against the capturing edge"
    if {[llength $sums] == 4} {
        foreach {label values} [list sum $sums seen $seen] {
            set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
            set verdict [expr {$spread <= $lane_limit ? "pass" : "FAIL"}]
            if {$verdict eq "FAIL"} {
                miss [format "lane-to-lane D (%s) %.1f ps over %.0f ps" $label $spread $lane_limit]
            }
            say "  D (%s) = %.1f ps, limit %.0f ps  %s" $label $spread $lane_limit $verdict
        }
    }
} message]} {
    miss "error: $message"
}

say ""
foreach failure $failures { say "FAIL %s" $failure }
if {[llength $failures]} {
    say "CHECK FAIL"
    close $report
    exit 1
}
say "CHECK PASS"
close $report
exit 0
