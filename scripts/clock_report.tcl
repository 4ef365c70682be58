# Clock tree insertion, skew and slew of a layout, at SS, TT and FF, in both modes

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

set script [file normalize [info script]]
set work [env_value CHECK_WORK]
file mkdir $work

# Limits at SS in the functional mode, in ps
set insertion_limit 380.0
set skew_limit 60.0
# Sink slew at TT, 5 ps under the sign-off limit of 60 ps as a margin
set sink_slew_limit 55.0
set limited_clocks {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
set mode_clocks {func {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} shift {test_clk}}
set runs {func/ss func/tt func/ff shift/ss shift/tt shift/ff}

# ---------------------------------------------------------------------------------------------
# Driver: one session for each mode and corner, then the table and the verdict
# ---------------------------------------------------------------------------------------------

if {![info exists ::env(CLOCK_REPORT_RUN)]} {
    set report_path [env_value CHECK_REPORT]
    set report [open $report_path w]
    proc say {line} {
        puts $line
        puts $::report $line
    }

    set failures {}
    if {[catch {
        set def [env_files CHECK_DEF]
        set parasitics [env_value CHECK_PARASITICS]
        if {$parasitics ne "placement"} { env_files CHECK_PARASITICS }
        set tool [env_value CHECK_OPENROAD]
    } message]} {
        lappend failures $message
    } else {
        # The sessions share the CPUs they were given, one thread each.
        set jobs {}
        foreach run $runs {
            set name [string map {/ _} $run]
            file delete -force [file join $work clock_$name.result]
            lappend jobs "CLOCK_REPORT_RUN=$run $tool -no_init -threads 1 -exit $script > [file join $work clock_$name.log] 2>&1 &"
        }
        lappend jobs wait
        if {[catch {exec sh -c [join $jobs "\n"]} message]} {
            lappend failures "sessions: $message"
        }

        say "Clock report"
        say "  layout      $def"
        if {$parasitics eq "placement"} {
            say "  parasitics  estimate_parasitics -placement (before routing)"
        } else {
            say "  parasitics  $parasitics"
        }
        say "  insertion   late arrival of the active edge at each sink, from the clock port, with the SDC's derates"
        say "  limits      at SS in func, core_clk and rx_clk0..3: insertion <= $insertion_limit ps, skew <= $skew_limit ps;\
            at TT in both modes, slew at every register and SRAM clock pin <= $sink_slew_limit ps"
        foreach run $runs {
            set name [string map {/ _} $run]
            set result [file join $work clock_$name.result]
            if {![file readable $result]} {
                set log [file join $work clock_$name.log]
                set reason "the session left no result"
                if {![catch {open $log} channel]} {
                    foreach line [split [read $channel] "\n"] {
                        if {[string match Error* $line]} { set reason $line }
                    }
                    close $channel
                }
                lappend failures "$run: $reason (log $log)"
                continue
            }
            set channel [open $result]
            lassign [read $channel] lines run_failures
            close $channel
            say ""
            foreach line $lines { say $line }
            foreach failure $run_failures { lappend failures "$run: $failure" }
        }
    }

    say ""
    foreach failure $failures { say "FAIL $failure" }
    if {[llength $failures]} {
        say "CHECK FAIL"
        close $report
        exit 1
    }
    say "CHECK PASS"
    close $report
    exit 0
}

# ---------------------------------------------------------------------------------------------
# Session of one mode and corner
# ---------------------------------------------------------------------------------------------

lassign [split $::env(CLOCK_REPORT_RUN) /] mode corner
set lines {}
set failures {}
proc row {args} { lappend ::lines [format {*}$args] }
proc miss {message} { lappend ::failures $message }

# Design
suppress_message STA 1212
suppress_message ORD 2056
foreach lef [env_files CHECK_LEFS] { read_lef $lef }
foreach lib [env_files [dict get {ss CHECK_SLOW_LIBS tt CHECK_TYPICAL_LIBS ff CHECK_FAST_LIBS} $corner]] { read_liberty $lib }
read_def [env_files CHECK_DEF]
source [env_files CHECK_[string toupper $mode]_SDC]
set_propagated_clock [all_clocks]

# Parasitics
set parasitics [env_value CHECK_PARASITICS]
set unannotated {}
if {$parasitics eq "placement"} {
    source [env_files CHECK_RC_TCL]
    estimate_parasitics -placement
} else {
    read_spef [env_files CHECK_PARASITICS]
    set unannotated [unannotated_drivers]
}

sta::find_timing

# Clocks of the mode
set clocks {}
foreach name [dict get $mode_clocks $mode] {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
        miss "$name is not defined by the $mode constraints"
        continue
    }
    lappend clocks $clock
}
if {![llength $clocks]} { error "no clock of the $mode mode found" }

# Arrival in seconds of each clock edge at a pin, keyed by clock name and edge (^ or v)
proc clock_arrivals {pin} {
    set found {}
    foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {\s[\^v]max (\S+) ([\^v]) \(clock (\w+)\)} [$path tag] -> clock edge kind]} continue
                if {$kind ne "prop"} { error "[get_full_name $pin]: $clock is not propagated" }
                set time [$path arrival]
                if {![dict exists $found "$clock $edge"] || $time > [dict get $found "$clock $edge"]} {
                    dict set found "$clock $edge" $time
                }
            }
            $paths finish
        }
    }
    return $found
}

# Register and SRAM clock pins, leaving out the clock gates of the tree
set sinks {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] is_clock_gate]} continue
    dict set sinks [get_full_name $pin] $pin
}
foreach instance [get_cells -hierarchical -filter "is_memory==1"] {
    foreach pin [get_pins -of_objects $instance -filter "direction==input"] {
        if {[sta::is_clock $pin]} { dict set sinks [get_full_name $pin] $pin }
    }
}
if {![dict size $sinks]} { error "no register or SRAM clock pin found" }

# Clock nets that the SPEF leaves without parasitics, in full or in part
set bare {}
dict for {name flag} $unannotated {
    set pattern [string map {[ \\[ ] \\]} $name]
    set pin [get_pins -quiet $pattern]
    if {$pin eq ""} {
        foreach clock $clocks {
            foreach source [get_property $clock sources] {
                if {[get_full_name $source] eq $name} { lappend bare $name }
            }
        }
    } elseif {[sta::is_clock $pin]} {
        lappend bare $name
    }
}

# Registers clocked on the falling edge
set falling {}
foreach clock $clocks {
    foreach pin [all_registers -fall_clock $clock -clock_pins] {
        dict set falling [get_property $clock name],[get_full_name $pin] 1
    }
}

# Insertion of each sink, in ps from the clock's port
set insertion {}
set unclocked {}
# Spare flops for metal-only changes have their clock tied low on purpose (flow/spares.tcl)
set spares {}
proc tied_low {pin} {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        if {[string match TIELO* [get_property [get_cells -of_objects $driver] ref_name]]} { return 1 }
    }
    return 0
}
foreach clock $clocks {
    set name [get_property $clock name]
    lassign [$clock waveform] rise_time fall_time
    set port_time {}
    foreach source [get_property $clock sources] {
        set arrival [clock_arrivals $source]
        if {![dict exists $arrival "$name ^"]} { error "$name has no arrival at its port [get_full_name $source]" }
        lappend port_time [expr {[dict get $arrival "$name ^"] - $rise_time}]
    }
    dict set port_times $name [tcl::mathfunc::max {*}$port_time]
}
dict for {label pin} $sinks {
    set arrival [clock_arrivals $pin]
    set reached 0
    foreach clock $clocks {
        set name [get_property $clock name]
        lassign [$clock waveform] rise_time fall_time
        if {[dict exists $falling $name,$label]} {
            set edge v
            set edge_time $fall_time
        } else {
            set edge ^
            set edge_time $rise_time
        }
        if {![dict exists $arrival "$name $edge"]} continue
        set reached 1
        set time [expr {([dict get $arrival "$name $edge"] - $edge_time - [dict get $port_times $name]) * 1e12}]
        dict set insertion $name $label $time
    }
    if {$reached} continue
    if {[string match spare_* $label] && [tied_low $pin]} {
        lappend spares $label
    } else {
        lappend unclocked $label
    }
}

# Skew as reported by report_clock_skew, uncertainty and CRPR included
with_output_to_variable skew_text { report_clock_skew -digits 2 }
set reported {}
foreach line [split $skew_text "\n"] {
    if {[regexp {^Clock (\S+)} $line -> name]} continue
    if {[regexp {^\s*(-?[\d.]+) setup skew} $line -> value]} { dict set reported $name $value }
}

# Table
set late [string toupper $corner]
row "%s mode at %s" $mode $late
row "  %-10s %6s %6s %5s %8s %8s %8s %8s %10s  %s" clock sinks regs srams "min ps" "mean ps" "max ps" "skew ps" "reported" verdict
foreach clock $clocks {
    set name [get_property $clock name]
    if {![dict exists $insertion $name]} {
        row "  %-10s reaches no register or SRAM clock pin" $name
        miss "$name reaches no register or SRAM clock pin"
        continue
    }
    set times [dict values [dict get $insertion $name]]
    set srams 0
    foreach label [dict keys [dict get $insertion $name]] {
        if {[get_property [[dict get $sinks $label] instance] is_memory]} { incr srams }
    }
    set minimum [tcl::mathfunc::min {*}$times]
    set maximum [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$maximum - $minimum}]
    set figure [expr {[dict exists $reported $name] ? [dict get $reported $name] : "none"}]
    if {$figure eq "none"} { miss "report_clock_skew gave no setup skew for $name" }
    set verdict ""
    if {$mode eq "func" && $corner eq "ss" && $name in $limited_clocks} {
        set verdict pass
        if {$maximum > $insertion_limit} {
            set verdict FAIL
            miss [format "%s insertion %.1f ps over %.0f ps" $name $maximum $insertion_limit]
        }
        if {$skew > $skew_limit} {
            set verdict FAIL
            miss [format "%s skew %.1f ps over %.0f ps" $name $skew $skew_limit]
        }
    }
    row "  %-10s %6d %6d %5d %8.1f %8.1f %8.1f %8.1f %10s  %s" $name [llength $times] \
        [expr {[llength $times] - $srams}] $srams $minimum $mean $maximum $skew $figure $verdict
}
row "  skew is max - min over the sinks and is the figure judged; reported is report_clock_skew's setup skew"
if {[llength $bare]} {
    row "  %d clock nets are not fully annotated by the SPEF, for example the net of %s" [llength $bare] [lindex $bare 0]
    miss "[llength $bare] clock nets are not fully annotated by the SPEF, for example the net of [lindex $bare 0]"
}
if {[llength $spares]} {
    row "  %d spare flop clock pins are tied low and not counted, for example %s" [llength $spares] [lindex $spares 0]
}
if {[llength $unclocked]} {
    row "  %d sinks have no clock arrival, for example %s" [llength $unclocked] [lindex $unclocked 0]
    miss "[llength $unclocked] register or SRAM clock pins have no clock arrival"
}

# Farthest sinks
foreach clock $clocks {
    set name [get_property $clock name]
    if {![dict exists $insertion $name]} continue
    set ranked [lsort -real -decreasing -stride 2 -index 1 [dict get $insertion $name]]
    row "  farthest sinks of %s:" $name
    foreach {label time} [lrange $ranked 0 9] { row "    %8.1f  %s" $time $label }
}

# Named groups of core_clk sinks, with every sink listed
if {$mode eq "func"} {
    set core {}
    if {[dict exists $insertion core_clk]} { set core [dict get $insertion core_clk] }

    set reader {}
    set banks {}
    dict for {label time} $core {
        set instance [[dict get $sinks $label] instance]
        set instance_name [get_full_name $instance]
        if {[string match u_lane3.* $instance_name] && ![get_property $instance is_memory]} {
            dict set reader $label $time
        }
        if {[string match u_payload.g_bank* $instance_name] && [get_property $instance is_memory]} {
            dict set banks $label $time
        }
    }

    set output_ports [get_ports -quiet out_* -filter "direction==output"]
    if {![llength $output_ports]} { error "no out_* output port found" }
    set output_cells {}
    foreach pin [get_fanin -to $output_ports -flat -startpoints_only] {
        set label [get_full_name $pin]
        if {[string first / $label] < 0} continue
        dict set output_cells [get_full_name [$pin instance]] 1
    }
    set outputs {}
    dict for {label time} $core {
        if {[dict exists $output_cells [get_full_name [[dict get $sinks $label] instance]]]} {
            dict set outputs $label $time
        }
    }

    set groups [list \
        "lane 3 reader registers (u_lane3, core_clk)" $reader $insertion_limit 0 \
        "payload bank clock pins (u_payload g_bank)" $banks $insertion_limit 16 \
        "output-stream registers (driving out_*)" $outputs 0 0]
    row "  %-46s %6s %8s %8s %8s %8s  %s" group sinks "min ps" "mean ps" "max ps" "limit" verdict
    foreach {title members limit expected} $groups {
        if {![dict size $members]} {
            row "  %-46s none found" $title
            miss "$title: none found"
            continue
        }
        set times [dict values $members]
        set maximum [tcl::mathfunc::max {*}$times]
        set verdict ""
        if {$corner eq "ss" && $limit} {
            set verdict pass
            if {$maximum > $limit} {
                set verdict FAIL
                miss [format "%s: insertion %.1f ps over %.0f ps" $title $maximum $limit]
            }
        }
        if {$expected && [dict size $members] != $expected} {
            set verdict FAIL
            miss "$title: [dict size $members] found, $expected expected"
        }
        row "  %-46s %6d %8.1f %8.1f %8.1f %8s  %s" $title [dict size $members] \
            [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            $maximum [expr {$limit ? [format %.0f $limit] : "none"}] $verdict
    }
    foreach {title members limit expected} $groups {
        row "  %s:" $title
        foreach label [lsort -dictionary [dict keys $members]] {
            row "    %8.1f  %s" [dict get $members $label] $label
        }
    }
}

# Slew at the sinks, worst of each clock
set sink_worst {}
set sink_over {}
dict for {label pin} $sinks {
    set slew [expr {[get_property $pin slew_max]}]
    foreach clock [get_property $pin clocks] {
        set name [get_property $clock name]
        if {![dict exists $sink_worst $name] || $slew > [lindex [dict get $sink_worst $name] 0]} {
            dict set sink_worst $name [list $slew $label]
        }
        if {$corner eq "tt" && $slew > $sink_slew_limit} { dict lappend sink_over $name $label }
    }
}
row "  %-10s %10s %8s  %s" clock "sink slew" over "worst sink"
foreach clock $clocks {
    set name [get_property $clock name]
    if {![dict exists $sink_worst $name]} {
        row "  %-10s no sink slew found" $name
        miss "$name: no sink slew found"
        continue
    }
    lassign [dict get $sink_worst $name] slew label
    set number [expr {[dict exists $sink_over $name] ? [llength [dict get $sink_over $name]] : 0}]
    row "  %-10s %10.1f %8s  %s" $name $slew [expr {$corner eq "tt" ? $number : "-"}] $label
    if {$number} { miss [format "%d sinks of %s over %.0f ps of slew at TT, worst %.1f ps at %s" \
        $number $name $sink_slew_limit $slew $label] }
}

# Clock-path slew limits, as the session holds them after reading the SDC
set sdc_copy [file join $work clock_${mode}_$corner.sdc]
write_sdc -no_timestamp $sdc_copy
set channel [open $sdc_copy]
set slew_limits {}
foreach line [split [read $channel] "\n"] {
    if {![string match "set_max_transition*" $line] || [string first -clock_path $line] < 0} continue
    if {![regexp {\s(-?[\d.]+)\s+\[get_clocks \{?([^\]\}]+)\}?\]} $line -> value names]} {
        error "unparsed clock slew limit: $line"
    }
    foreach name $names {
        if {![dict exists $slew_limits $name] || $value < [dict get $slew_limits $name]} {
            dict set slew_limits $name $value
        }
    }
}
close $channel
if {![dict size $slew_limits]} {
    row "  clock-path slew: the SDC sets no set_max_transition -clock_path, so this part has nothing to judge"
} else {
    set worst {}
    set over {}
    set count {}
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} continue
        set slew [get_property $pin slew_max]
        foreach clock [get_property $pin clocks] {
            set name [get_property $clock name]
            if {![dict exists $slew_limits $name]} continue
            dict incr count $name
            if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
                dict set worst $name [list $slew [get_full_name $pin]]
            }
            if {$slew > [dict get $slew_limits $name]} { dict incr over $name }
        }
    }

    # Clock ports, by their port objects
    foreach clock $clocks {
        set name [get_property $clock name]
        if {![dict exists $slew_limits $name]} continue
        foreach source [get_property $clock sources] {
            set port [get_ports [get_full_name $source]]
            set slew [get_property $port slew_max]
            dict incr count $name
            if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
                dict set worst $name [list $slew [get_full_name $port]]
            }
            if {$slew > [dict get $slew_limits $name]} { dict incr over $name }
        }
    }

    row "  %-10s %8s %8s %8s %6s  %s" clock "limit ps" "pins" "worst ps" over "worst pin"
    dict for {name limit} $slew_limits {
        if {![dict exists $count $name]} {
            row "  %-10s %8.1f  no clock tree pin found" $name $limit
            miss "clock-path slew of $name: no clock tree pin found"
            continue
        }
        set number [expr {[dict exists $over $name] ? [dict get $over $name] : 0}]
        lassign [dict get $worst $name] slew pin
        row "  %-10s %8.1f %8d %8.1f %6d  %s" $name $limit [dict get $count $name] $slew $number $pin
        if {$number} { miss [format "%d clock tree pins of %s over the %.1f ps slew limit" $number $name $limit] }
    }
}

# Result for the driver, written last so that a crash leaves none
set result [file join $work clock_${mode}_$corner.result]
set channel [open $result.part w]
puts $channel [list $lines $failures]
close $channel
file rename -force $result.part $result
