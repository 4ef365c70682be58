# SDF of the routed netlist at one corner, from its Liberty and the extracted parasitics

foreach name {SDF_LIBS SDF_NETLIST SDF_SPEF SDF_SDC SDF_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "write_sdf: $name not set"
        exit 1
    }
}

foreach lib $::env(SDF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SDF_NETLIST)
link_design xru

# The flow's SDC names the slow library in its driving cells. Without the name, the cell is
# taken from whichever corner's Liberty is loaded.
set in [open $::env(SDF_SDC)]
set text [read $in]
close $in
set sdc $::env(SDF_OUT).sdc
set out [open $sdc w]
puts -nonewline $out [regsub -all -- {-library \S+ } $text ""]
close $out
read_sdc $sdc
read_spef $::env(SDF_SPEF)

# Every cell instance and every net should carry its parasitics into the delays. A short count
# means a name mismatch between the netlist and the extraction.
report_parasitic_annotation

set cells [llength [get_cells *]]
puts "write_sdf: $cells cell instances"
write_sdf -no_timestamp -digits 4 -divider / $::env(SDF_OUT)
puts "write_sdf: wrote $::env(SDF_OUT)"
