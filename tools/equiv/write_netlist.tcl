# Netlist of a layout database, without its physical-only cells

read_db $::env(NETLIST_DB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}

set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $physical} { incr left_out }
}
puts "write_netlist: $left_out instances of [llength $physical] physical-only cells left out"

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
