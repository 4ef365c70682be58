# Liberty model of the block at one corner, with only that corner's libraries loaded

set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)

foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_ODB)
read_sdc $::env(HANDOFF_MODEL_SDC)
read_spef $::env(HANDOFF_SPEF)

puts "model: $corner setup slack [format %.2f [sta::worst_slack -max]] ps, hold slack [format %.2f [sta::worst_slack -min]] ps"
write_timing_model -library_name xru_$corner -cell_name xru $::env(HANDOFF_LIBERTY)

# Port paths for the model check
if {[info exists ::env(HANDOFF_STA_PORTS)]} {
    set channel [open $work/sta_$corner.rpt w]
    puts $channel "corner $corner"
    foreach port $::env(HANDOFF_STA_PORTS) {
        set direction [get_property [get_ports $port] direction]
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach delay {max min} {
            puts $channel "port $port $direction $delay"
            with_output_to_variable report [list report_checks $side [get_ports $port] -path_delay $delay -format full -digits 3]
            puts $channel $report
        }
    }
    close $channel
}

# Raw resets against their bound, which the model cannot carry
proc write_reset_report {file header} {
    set channel [open $file w]
    puts $channel $header
    foreach port $::env(HANDOFF_RESET_PORTS) {
        puts $channel "reset $port"
        with_output_to_variable report [list report_checks -from [get_ports $port] -path_delay max \
            -format full -fields {cap slew} -digits 3]
        puts $channel $report
    }
    close $channel
}

if {[info exists ::env(HANDOFF_RESET_PORTS)]} {
    write_reset_report $work/reset_$corner.rpt "corner $corner"
}

# Raw resets behind the block's own input driver
# The driving cell goes in only after the model and the reports above, which must see bare ports.
if {[info exists ::env(HANDOFF_DRIVER_SDC)]} {
    set channel [open $::env(HANDOFF_DRIVER_SDC)]
    set driver [string trim [read $channel]]
    close $channel
    if {[string first "\n" $driver] >= 0 || ![string match "set_driving_cell *-lib_cell *" $driver]} {
        error "$::env(HANDOFF_DRIVER_SDC) holds no single set_driving_cell"
    }
    read_sdc $::env(HANDOFF_DRIVER_SDC)
    write_reset_report $work/reset_driven_$corner.rpt "corner $corner\ndriver $driver"
}
