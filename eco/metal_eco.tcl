# Metal-only change on a routed database: the patch's gates on spare cells, only touched nets rerouted
#
# Every gate of the patch takes the nearest unused spare of its kind, measured from the pins that it
# will drive and read, and a gate with no spare of its kind within ECO_REACH_UM stops the stage.
# The spares keep their places, so the base layers stay as they are.

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(ECO_REACH_UM) * $dbu}]

# Patch
set gates {}
set rewires {}
set keeps {}
set channel [open $::env(ECO_PATCH)]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    switch -- [lindex $line 0] {
        gate { lappend gates [lrange $line 1 end] }
        rewire { lappend rewires [lrange $line 1 end] }
        connect { lappend keeps [lrange $line 1 end] }
        default { error "metal_eco: line not understood: $line" }
    }
}
close $channel
puts "metal_eco: [llength $gates] gates, [llength $rewires] rewired nets, [llength $keeps] pins moved"

# Free spares by kind: every input still on a tie cell's net
set free [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tielo_* [$inst getName]]} continue
    set tied 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match *_tielo_*_net [$net getName]]} { set tied 0 }
    }
    if {$tied} { dict lappend free [[$inst getMaster] getName] $inst }
}

proc net_of {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "metal_eco: net $name is not in the database" }
    return $net
}

proc iterm_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Anchor of each patch net: the driver of a net that the patch reads, and for a rewired net's new
# net the sinks that will move to it
proc net_driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list [iterm_point $iterm]] }
    }
    return [lmap iterm [$net getITerms] { iterm_point $iterm }]
}

# A gate on a rewired net's path goes by that net alone, where its driver and sinks stand, because
# the rewired nets carry the late signals and a long wire there costs the path its slack. The
# other gates decode early signals and follow all their nets.
set anchors [dict create]
set critical [dict create]
foreach rewire $rewires {
    lassign $rewire old new
    set points [lmap iterm [[net_of $block $old] getITerms] { iterm_point $iterm }]
    dict set anchors $new $points
    dict set anchors $old $points
    dict set critical $new 1
    dict set critical $old 1
}
foreach keep $keeps {
    lassign $keep inst_name pin net_name
    if {![string match eco1_out* $net_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "metal_eco: instance $inst_name is not in the database" }
    set iterm [$inst findITerm $pin]
    dict lappend anchors $net_name [iterm_point $iterm]
    dict set critical $net_name 1
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set critical [$old getName] 1
        if {![dict exists $anchors [$old getName]]} { dict set anchors [$old getName] [net_driver_point $old] }
    }
}
foreach gate $gates {
    foreach connection [lrange $gate 2 end] {
        lassign [split $connection =] pin name
        if {![dict exists $anchors $name] && [$block findNet $name] ne "NULL"} {
            dict set anchors $name [net_driver_point [$block findNet $name]]
        }
    }
}

# Spare for each gate, nearest to the centre of the points of its nets, in two passes so that a
# gate between two new nets follows the gates around it
set chosen [dict create]
foreach pass {1 2} {
    foreach gate $gates {
        lassign $gate name kind
        set points {}
        set late {}
        foreach connection [lrange $gate 2 end] {
            lassign [split $connection =] pin net_name
            if {[dict exists $anchors $net_name]} { lappend points {*}[dict get $anchors $net_name] }
            if {[dict exists $critical $net_name]} { lappend late {*}[dict get $anchors $net_name] }
        }
        if {[llength $late]} { set points $late }
        if {![llength $points]} {
            if {$pass == 2} { error "metal_eco: $name has no net with a place" }
            continue
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        if {$pass == 1} {
            foreach connection [lrange $gate 2 end] {
                lassign [split $connection =] pin net_name
                if {![dict exists $anchors $net_name]} { dict set anchors $net_name [list [list $x $y]] }
            }
            continue
        }
        if {![dict exists $free $kind]} { error "metal_eco: no spare $kind in the layout" }
        set best ""
        set best_distance 0
        foreach inst [dict get $free $kind] {
            set box [$inst getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best eq "" || $best_distance > $reach} {
            error [format "metal_eco: no free spare %s within %.1f um of %s (nearest %.1f um)" $kind \
                $::env(ECO_REACH_UM) $name [expr {$best eq "" ? -1 : double($best_distance) / $dbu}]]
        }
        dict set chosen $name $best
        dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
        puts [format "metal_eco: %s %s on %s, %.1f um from its pins" $name $kind [$best getName] \
            [expr {double($best_distance) / $dbu}]]
    }
}

# Edits
# The touched nets route on the lower layers alone, so that the layers above stay as released.
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -start_incremental
set touched [dict create]

foreach rewire $rewires {
    lassign $rewire old_name new_name
    set old [net_of $block $old_name]
    set new [odb::dbNet_create $block $new_name]
    $new setSigType SIGNAL
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $new
    }
    dict set touched $old_name 1
    dict set touched $new_name 1
}

# A spare is dont_touch so that repair leaves it alone; the change lifts that from the ones it uses.
foreach gate $gates {
    lassign $gate name kind
    set inst [dict get $chosen $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set tie [$iterm getNet]
        $iterm disconnect
        if {$tie ne "NULL"} { dict set touched [$tie getName] 1 }
    }
    foreach connection [lrange $gate 2 end] {
        lassign [split $connection =] pin net_name
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
            $net setSigType SIGNAL
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "metal_eco: $kind has no pin $pin" }
        $iterm connect $net
        dict set touched $net_name 1
    }
}

foreach keep $keeps {
    lassign $keep inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "metal_eco: instance $inst_name is not in the database" }
    set iterm [$inst findITerm $pin]
    set moved [$iterm getNet]
    $iterm disconnect
    $iterm connect [net_of $block $net_name]
    dict set touched [$moved getName] 1
    dict set touched $net_name 1
}

# Only the touched nets lose their wires
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "metal_eco: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"

global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT_DIR)/eco_drc.rpt -verbose 1
check_placement

# Spares used
set used [open $::env(ECO_OUT_DIR)/spares_used.txt w]
puts $used "# gate kind spare x_um y_um"
foreach gate $gates {
    lassign $gate name kind
    set inst [dict get $chosen $name]
    set box [$inst getBBox]
    puts $used [format "%s %s %s %.3f %.3f" $name $kind [$inst getName] [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}]]
}
close $used

write_db $::env(ECO_OUT_DIR)/6_1_fill.odb
