# Hand-off views of the final layout: abstract, netlists and parasitics

set work $::env(HANDOFF_WORK)
set out $::env(HANDOFF_DIR)

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# Abstract
# Edge detail closes each layer's interior and keeps the real shapes within 2 um of the boundary,
# where the pins are. The plain abstract is kept only to see what lies on M8 and M9.
write_abstract_lef -edge_detail 2 $work/xru_edge.lef
write_abstract_lef $work/xru_shapes.lef

# Grid stripes on M8 and M9
# The grid's pins are M9 only, so the abstract leaves the M8 stripes out of VDD and VSS.
set channel [open $work/grid_stripes.txt w]
puts $channel "dbu [$block getDbUnitsPerMicron]"
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M8 M9}} continue
            puts $channel "$name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
close $channel

# Physical-only cells: fillers, decaps and taps
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
    }
}
set channel [open $work/physical_cells.txt w]
puts $channel [join [lsort $physical] \n]
close $channel

# Netlists
write_verilog $out/xru_physical.v
write_verilog -remove_cells $physical $out/xru.v

# Parasitics
# The platform's rules hold one model, so one SPEF serves SS and FF alike.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/xru.spef
