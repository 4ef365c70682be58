# After the clock tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc is_tree_cell {inst} {
    regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

# Net that a clock net hangs from, above the buffers and inverters of the tree
proc tree_root {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} { return $net }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return $net }
        set net [$input getNet]
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Leaf nets: the nets at register clock pins, with their drivers
set leaves {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} continue
    dict set leaves [$net getName] [list $net [tree_root $net] [centre [$driver getInst]]]
}

# SRAM clock pins
# Each SRAM clock pin gets a copy of the nearest leaf buffer under the root that it was on before
# the tree, fed from the same net as that leaf, so its latency is a register's.
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin root_name
    set inst [$block findInst $inst_name]
    set clock_pin [$inst findITerm $pin]
    set pin_box [$clock_pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    dict for {name leaf} $leaves {
        lassign $leaf net root location
        if {[$root getName] ne $root_name} continue
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "cts_post: no leaf of $root_name for $inst_name/$pin" }
    set leaf_driver [[driver_of $best] getInst]
    set parent_net [[$leaf_driver findITerm A] getNet]
    set name "clock_sram_[llength [$block getInsts]]"
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent_net
    set sram_net [odb::dbNet_create $block ${name}_net]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    $clock_pin connect $sram_net
}
puts "cts_post: [llength $::sram_clock_pins] SRAM clock pins on leaf buffers of their own"

# Leaves left without registers
foreach inst [$block getInsts] {
    if {![is_tree_cell $inst]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

global_connect
detailed_placement

# Trunk rules
# Clock nets that drive only tree cells are the trunk and its branches: double width and spacing,
# on M6 and M7.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    set tree_loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        if {[is_tree_cell [$iterm getInst]]} { incr tree_loads }
    }
    if {$loads == 0 || $tree_loads < $loads} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers M6-M7 [get_nets [$net getName]]
    incr trunk
}
puts "cts_post: $trunk trunk nets on M6 and M7 with the double rule"

# Constraints again
# Port budgets count from the mean clock arrival at the registers, which only the built tree has.
set ::clock_tree_built 1
source $::env(XRU_ROOT)/flow/modes.tcl

# Port buffers
# The setup repair below once removed core_rst_n's own buffer and left the port on a synchroniser's
# D pin, which the sign-off's electrical check fails, so the buffers on port nets are held.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr port_buffers
        }
    }
}
puts "cts_post: $port_buffers port buffers held"

estimate_parasitics -placement
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement
check_placement -verbose
