# Self-contained constraints of one mode: the sign-off's clock arrival taken from the final layout

set mode $::env(HANDOFF_MODE)
set work $::env(HANDOFF_WORK)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Keep what at_mean_arrival gives
# The constraints source the sign-off procedures themselves, so the wrapper goes in right behind
# that line and replaces at_mean_arrival each time the file is sourced.
set source_line {source /opt/signoff/sdc.tcl}
set channel [open $::env(HANDOFF_SDC)]
set text [read $channel]
close $channel
if {[string first $source_line $text] < 0} { error "$::env(HANDOFF_SDC) does not source the sign-off procedures" }

namespace eval ::handoff { variable arrival {} }
proc ::handoff::keep_arrival {} {
    if {[info commands ::handoff::signoff_arrival] ne ""} { rename ::handoff::signoff_arrival {} }
    rename ::at_mean_arrival ::handoff::signoff_arrival
    proc ::at_mean_arrival {clock} {
        set words [::handoff::signoff_arrival $clock]
        if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
            error "at_mean_arrival $clock gave '$words', with no reference pin"
        }
        set kept [list [lindex $words 1] [get_full_name [lindex $words 3]]]
        set name [lindex $kept 0]
        if {[dict exists $::handoff::arrival $name] && [dict get $::handoff::arrival $name] ne [lindex $kept 1]} {
            error "at_mean_arrival $name gave two reference pins"
        }
        dict set ::handoff::arrival $name [lindex $kept 1]
        return $words
    }
}

set ::clock_tree_built 1
set wrapped [string map [list $source_line "$source_line\n::handoff::keep_arrival"] $text]
set channel [open $work/${mode}_wrapped.sdc w]
puts -nonewline $channel $wrapped
close $channel
read_sdc $work/${mode}_wrapped.sdc

# Every clock must have gone through at_mean_arrival.
foreach clock [all_clocks] {
    if {![dict exists $::handoff::arrival [get_name $clock]]} { error "clock [get_name $clock] never went through at_mean_arrival" }
}

# Clock arrival block
set block "# Clock arrival\n"
append block "# at_mean_arrival of the sign-off procedures, as it came out on the final layout with SS and FF\n"
append block "# loaded. Port delays count from the clock pin named for each clock, whose arrival is\n"
append block "# propagated. The mean arrival over each clock's registers, in ps:\n"
dict for {clock pin} $::handoff::arrival {
    set slow [format %.1f [mean_clock_arrival $clock slow]]
    set fast [format %.1f [mean_clock_arrival $clock fast]]
    append block [format "#   %-9s SS %6s  FF %6s  from %s\n" $clock $slow $fast $pin]
}
append block "set_propagated_clock \[all_clocks\]\n"
append block "proc at_mean_arrival {clock} {\n    set pins {\n"
dict for {clock pin} $::handoff::arrival { append block "        $clock {$pin}\n" }
append block "    }\n    list -clock \$clock -reference_pin \[get_pins \[dict get \$pins \$clock\]\]\n}"

set channel [open $::env(HANDOFF_STANDALONE) w]
puts -nonewline $channel [string map [list $source_line $block] $text]
close $channel
puts "sdc: $mode, [dict size $::handoff::arrival] clocks, standalone constraints in $::env(HANDOFF_STANDALONE)"
