# Metal-only change on a routed database: the patch's gates on spare cells, only touched nets rerouted
#
# Each gate of the patch gets a place between the pins that it will drive and read and the other new
# gates on its nets, and then the nearest unused spare of its kind. A gate with no spare of its kind
# within ECO_REACH_UM of its place stops the stage. A flip-flop's clock pin joins the nearest leaf
# of the clock tree that the patch names. The spares keep their places, so the base layers stay as
# they are.

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(ECO_REACH_UM) * $dbu}]

# Patch
set gates {}
set rewires {}
set keeps {}
set flops [dict create]
set channel [open $::env(ECO_PATCH)]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    switch -- [lindex $line 0] {
        gate { lappend gates [lrange $line 1 end] }
        rewire { lappend rewires [lrange $line 1 end] }
        connect { lappend keeps [lrange $line 1 end] }
        flop {
            # A new register: a gate line, with its register's name and the routed register whose
            # clock tree its clock pin joins
            lappend gates [concat [lrange $line 1 2] [lrange $line 5 end]]
            dict set flops [lindex $line 1] [lindex $line 4]
        }
        default { error "metal_eco: line not understood: $line" }
    }
}
close $channel
puts "metal_eco: [llength $gates] gates ([dict size $flops] of them flip-flops), [llength $rewires] rewired nets, [llength $keeps] pins moved"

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

# Fixed points of each net of the patch: a routed net that the patch reads joins at its driver; a
# rewired net's new net takes the old net's sinks; a connect line's net takes the moved pin.
proc net_driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list [iterm_point $iterm]] }
    }
    return [lmap iterm [$net getITerms] { iterm_point $iterm }]
}

set fixed [dict create]
foreach rewire $rewires {
    lassign $rewire old new
    dict set fixed $new [lmap iterm [[net_of $block $old] getITerms] {
        if {[$iterm isOutputSignal]} continue
        iterm_point $iterm
    }]
}
foreach keep $keeps {
    lassign $keep inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "metal_eco: instance $inst_name is not in the database" }
    dict lappend fixed $net_name [iterm_point [$inst findITerm $pin]]
}
set members [dict create]
foreach gate $gates {
    lassign $gate name kind
    foreach connection [lrange $gate 2 end] {
        lassign [split $connection =] pin net_name
        dict lappend members $net_name $name
        if {![dict exists $fixed $net_name]} {
            set net [$block findNet $net_name]
            dict set fixed $net_name [expr {$net eq "NULL" ? {} : [net_driver_point $net]}]
        }
    }
}

# Place of each gate: the mean, over its nets, of the centre of each net's other points (fixed
# points and the other gates on it), repeated until the places settle. A chain of new gates then
# runs straight from its inputs to its loads, with no gate drawn to one end alone.
set place [dict create]
foreach gate $gates {
    lassign $gate name kind
    set points {}
    foreach connection [lrange $gate 2 end] {
        lappend points {*}[dict get $fixed [lindex [split $connection =] 1]]
    }
    if {![llength $points]} {
        set core [$block getCoreArea]
        set points [list [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]]
    }
    dict set place $name [list [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / double([llength $points])}] \
        [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / double([llength $points])}]]
}
for {set round 0} {$round < 100} {incr round} {
    set next [dict create]
    foreach gate $gates {
        lassign $gate name kind
        set sx 0.0
        set sy 0.0
        set count 0
        foreach connection [lrange $gate 2 end] {
            set net_name [lindex [split $connection =] 1]
            set points [dict get $fixed $net_name]
            foreach other [dict get $members $net_name] {
                if {$other ne $name} { lappend points [dict get $place $other] }
            }
            if {![llength $points]} continue
            set sx [expr {$sx + [tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / double([llength $points])}]
            set sy [expr {$sy + [tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / double([llength $points])}]
            incr count
        }
        dict set next $name [expr {$count ? [list [expr {$sx / $count}] [expr {$sy / $count}]] : [dict get $place $name]}]
        # A flip-flop stands by the logic of its data input, whose budget is the shorter one: its
        # output has the cycle to travel.
        if {[dict exists $flops $name]} {
            foreach connection [lrange $gate 2 end] {
                lassign [split $connection =] pin net_name
                if {$pin ne "D"} continue
                set points [lmap other [dict get $members $net_name] {
                    if {$other eq $name} continue
                    dict get $place $other
                }]
                if {[llength $points]} {
                    dict set next $name [list [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / double([llength $points])}] \
                        [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / double([llength $points])}]]
                }
            }
        }
    }
    set place $next
}

for {set round 0} {$round < 100} {incr round} {
    set next [dict create]
    foreach gate $gates {
        lassign $gate name kind
        set sx 0.0
        set sy 0.0
        set count 0
        foreach connection [lrange $gate 2 end] {
            set net_name [lindex [split $connection =] 1]
            set points [dict get $fixed $net_name]
            foreach other [dict get $members $net_name] {
                if {$other ne $name} { lappend points [dict get $place $other] }
            }
            if {![llength $points]} continue
            set sx [expr {$sx + [tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / double([llength $points])}]
            set sy [expr {$sy + [tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / double([llength $points])}]
            incr count
        }
        dict set next $name [expr {$count ? [list [expr {$sx / $count}] [expr {$sy / $count}]] : [dict get $place $name]}]
        # A flip-flop stands by the logic of its data input, whose budget is the shorter one: its
        # output has the cycle to travel.
        if {[dict exists $flops $name]} {
            foreach connection [lrange $gate 2 end] {
                lassign [split $connection =] pin net_name
                if {$pin ne "D"} continue
                set points [lmap other [dict get $members $net_name] {
                    if {$other eq $name} continue
                    dict get $place $other
                }]
                if {[llength $points]} {
                    dict set next $name [list [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / double([llength $points])}] \
                        [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / double([llength $points])}]]
                }
            }
        }
    }
    set place $next
}

# Spares: of the gates still without one, the gate nearest to a free spare of its kind takes it,
# until every gate has one. A gate with no spare of its kind within ECO_REACH_UM of its place stops
# the stage.
# A wider kind with its inputs paired stands in for a two-input gate: AOI21 or AOI22 for NOR2, and
# OAI21 or OAI22 for NAND2. Each cluster has one NOR2 and one NAND2, and an address compare needs
# several.
set stand_ins [dict create \
    NOR2x1_ASAP7_75t_L {AOI21x1_ASAP7_75t_L {A {A1 A2} B {B}} AOI22x1_ASAP7_75t_L {A {A1 A2} B {B1 B2}}} \
    NAND2x1_ASAP7_75t_L {OAI21x1_ASAP7_75t_L {A {A1 A2} B {B}} OAI22x1_ASAP7_75t_L {A {A1 A2} B {B1 B2}}}]
proc candidates {free kind} {
    global stand_ins
    set masters [list $kind]
    if {[dict exists $stand_ins $kind]} { lappend masters {*}[dict keys [dict get $stand_ins $kind]] }
    set found {}
    foreach master $masters {
        if {[dict exists $free $master]} { lappend found {*}[dict get $free $master] }
    }
    return $found
}
proc take {free inst} {
    set master [[$inst getMaster] getName]
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
    return $free
}
proc give {free inst} {
    dict lappend free [[$inst getMaster] getName] $inst
    return $free
}

proc nearest_spare {free kind x y} {
    set best ""
    set best_distance 0
    foreach inst [candidates $free $kind] {
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

set chosen [dict create]
set left [lmap gate $gates { lrange $gate 0 1 }]
while {[llength $left]} {
    set pick ""
    foreach entry $left {
        lassign $entry name kind
        lassign [dict get $place $name] x y
        lassign [nearest_spare $free $kind $x $y] inst distance
        if {$inst eq ""} { error "metal_eco: no spare $kind in the layout for $name" }
        if {$pick eq "" || $distance < [lindex $pick 3]} { set pick [list $name $kind $inst $distance] }
    }
    lassign $pick name kind inst distance
    if {$distance > $reach} {
        error [format "metal_eco: no free spare %s within %.1f um of %s (nearest %.1f um)" $kind \
            $::env(ECO_REACH_UM) $name [expr {double($distance) / $dbu}]]
    }
    dict set chosen $name $inst
    set free [take $free $inst]
    set left [lsearch -all -inline -not -exact $left [list $name $kind]]
    lassign [dict get $place $name] x y
}

# Then the wire: a gate moves to another free spare of its kind within reach of its place, or
# swaps spares with a gate of its kind, where that shortens the half perimeters of its nets. The
# nearest spares alone can send a chain back and forth across the die, where spares of one kind
# stand one a cluster.
proc spare_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set gate_nets [dict create]
foreach gate $gates {
    dict set gate_nets [lindex $gate 0] [lmap connection [lrange $gate 2 end] { lindex [split $connection =] 1 }]
}
proc net_length {net_name} {
    global fixed members chosen
    set points [dict get $fixed $net_name]
    foreach member [dict get $members $net_name] { lappend points [spare_point [dict get $chosen $member]] }
    if {[llength $points] < 2} { return 0 }
    set xs [lmap p $points { lindex $p 0 }]
    set ys [lmap p $points { lindex $p 1 }]
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}
proc gates_length {names} {
    global gate_nets
    set nets [dict create]
    foreach name $names { foreach net [dict get $gate_nets $name] { dict set nets $net 1 } }
    set total 0
    foreach net [dict keys $nets] { incr total [net_length $net] }
    return $total
}
proc within_reach {name inst} {
    global place reach
    lassign [dict get $place $name] x y
    lassign [spare_point $inst] sx sy
    return [expr {abs($sx - $x) + abs($sy - $y) <= $reach}]
}
set kinds [dict create]
foreach gate $gates { dict set kinds [lindex $gate 0] [lindex $gate 1] }
set before [gates_length [dict keys $kinds]]
for {set round 0} {$round < 20} {incr round} {
    set improved 0
    foreach name [dict keys $kinds] {
        set kind [dict get $kinds $name]
        set current [dict get $chosen $name]
        # Moves to free spares
        foreach inst [candidates $free $kind] {
            if {![within_reach $name $inst]} continue
            set old [gates_length [list $name]]
            dict set chosen $name $inst
            # A stand-in counts 2 um more, for its slower pull-up or pull-down stack
            set penalty [expr {([[$inst getMaster] getName] ne $kind) - ([[$current getMaster] getName] ne $kind)}]
            if {[gates_length [list $name]] + $penalty * 2 * $dbu < $old} {
                set free [give [take $free $inst] $current]
                set current $inst
                set improved 1
            } else {
                dict set chosen $name $current
            }
        }
        # Swaps with gates of the kind
        foreach other [dict keys $kinds] {
            if {$other eq $name || [dict get $kinds $other] ne $kind} continue
            set theirs [dict get $chosen $other]
            if {![within_reach $name $theirs] || ![within_reach $other $current]} continue
            set old [gates_length [list $name $other]]
            dict set chosen $name $theirs
            dict set chosen $other $current
            if {[gates_length [list $name $other]] < $old} {
                set current $theirs
                set improved 1
            } else {
                dict set chosen $name $current
                dict set chosen $other $theirs
            }
        }
    }
    if {!$improved} break
}
# A buffer of the patch whose loads stand far apart east and west on their spares gets a clone on
# a spare BUF by the eastern half of them. One BUFx2 drove write_q to both ends of the die (47.6 fF,
# 238 ps of slew at SS).
set clone_span [expr {60 * $dbu}]
foreach gate $gates {
    lassign $gate name kind
    if {$kind ne "BUFx2_ASAP7_75t_L" || [dict exists $flops $name]} continue
    set input ""
    set output ""
    foreach connection [lrange $gate 2 end] {
        lassign [split $connection =] pin net_name
        if {$pin eq "A"} { set input $net_name } elseif {$pin eq "Y"} { set output $net_name }
    }
    set readers [lsearch -all -inline -not -exact [dict get $members $output] $name]
    if {[llength $readers] < 2 || [llength [dict get $fixed $output]]} continue
    set by_x [lsort -integer -index 1 [lmap reader $readers { list $reader [lindex [spare_point [dict get $chosen $reader]] 0] }]]
    if {[lindex $by_x end 1] - [lindex $by_x 0 1] < $clone_span} continue
    set half [expr {[llength $by_x] / 2}]
    set clone ${name}_east
    set clone_net ${output}_east
    set east [lmap entry [lrange $by_x $half end] { lindex $entry 0 }]
    set points [lmap reader $east { spare_point [dict get $chosen $reader] }]
    set x [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / double([llength $points])}]
    set y [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / double([llength $points])}]
    lassign [nearest_spare $free $kind $x $y] inst distance
    if {$inst eq "" || $distance > $reach} continue
    set changed {}
    foreach entry $gates {
        if {[lindex $entry 0] in $east} {
            set entry [lmap field $entry { expr {[string match "*=$output" $field] ? "[lindex [split $field =] 0]=$clone_net" : $field} }]
        }
        lappend changed $entry
    }
    set gates [concat $changed [list [list $clone $kind A=$input Y=$clone_net]]]
    dict set members $output [concat [list $name] [lrange [lmap entry $by_x { lindex $entry 0 }] 0 [expr {$half - 1}]]]
    dict set members $clone_net [concat [list $clone] $east]
    dict lappend members $input $clone
    dict set fixed $clone_net {}
    dict set place $clone [list $x $y]
    dict set chosen $clone $inst
    dict set kinds $clone $kind
    dict set gate_nets $clone [list $input $clone_net]
    set free [take $free $inst]
    puts [format "metal_eco: %s cloned as %s on %s for %d of its %d loads, which stand %.1f um apart" $name $clone \
        [$inst getName] [llength $east] [llength $readers] [expr {double([lindex $by_x end 1] - [lindex $by_x 0 1]) / $dbu}]]
}
# A long net from a weak driver gets a repeater: a spare BUF by the driver takes the new gates
# that stand over 50 um from it. The driver is a gate of the patch other than a BUF, or a routed
# cell with a drive below x2 or a delay cell. An AOI21 drove 73 um to the counter's side (346 ps
# of slew at SS), and a routed HB1xp67 a pin 60 um away (521 ps), both over the 320 ps limit.
set repeat_reach [expr {50 * $dbu}]
foreach net_name [dict keys $members] {
    set driver ""
    foreach name [dict get $members $net_name] {
        foreach connection [lrange [lsearch -exact -inline -index 0 $gates $name] 2 end] {
            lassign [split $connection =] pin net
            if {$net eq $net_name && $pin in {Y QN}} { set driver $name }
        }
    }
    if {$driver ne ""} {
        if {[dict get $kinds $driver] eq "BUFx2_ASAP7_75t_L"} continue
        set origin [spare_point [dict get $chosen $driver]]
    } else {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} continue
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
        }
        if {$source eq ""} continue
        set master [[$source getMaster] getName]
        if {![regexp {^HB|xp[0-9]+_|x1_} $master]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set origin [iterm_point $iterm] }
        }
    }
    lassign $origin ox oy
    set far {}
    foreach name [dict get $members $net_name] {
        if {$name eq $driver} continue
        lassign [spare_point [dict get $chosen $name]] x y
        if {abs($x - $ox) + abs($y - $oy) > $repeat_reach} { lappend far $name }
    }
    if {![llength $far]} continue
    lassign [nearest_spare $free BUFx2_ASAP7_75t_L $ox $oy] inst distance
    if {$inst eq "" || $distance > $reach} {
        error [format "metal_eco: no free spare BUFx2 within %.1f um of the driver of %s for a repeater" $::env(ECO_REACH_UM) $net_name]
    }
    set repeater ${net_name}_repeater
    set repeater_net ${net_name}_repeated
    set changed {}
    foreach entry $gates {
        if {[lindex $entry 0] in $far} {
            set entry [lmap field $entry { expr {[string match "*=$net_name" $field] ? "[lindex [split $field =] 0]=$repeater_net" : $field} }]
        }
        lappend changed $entry
    }
    set gates [concat $changed [list [list $repeater BUFx2_ASAP7_75t_L A=$net_name Y=$repeater_net]]]
    set kept {}
    foreach member [dict get $members $net_name] {
        if {$member ni $far} { lappend kept $member }
    }
    dict set members $net_name [concat $kept [list $repeater]]
    dict set members $repeater_net [concat [list $repeater] $far]
    dict set fixed $repeater_net {}
    dict set place $repeater $origin
    dict set chosen $repeater $inst
    dict set kinds $repeater BUFx2_ASAP7_75t_L
    dict set gate_nets $repeater [list $net_name $repeater_net]
    set free [take $free $inst]
    puts [format "metal_eco: %s repeats %s on %s for %d gates over %.1f um from its driver" $repeater $net_name \
        [$inst getName] [llength $far] [expr {double($repeat_reach) / $dbu}]]
}

puts [format "metal_eco: new wire %.1f um from the nearest spares, %.1f um after %d rounds of moves and swaps" \
    [expr {double($before) / $dbu}] [expr {double([gates_length [dict keys $kinds]]) / $dbu}] $round]
foreach gate $gates {
    lassign $gate name kind
    set inst [dict get $chosen $name]
    lassign [dict get $place $name] x y
    lassign [spare_point $inst] sx sy
    puts [format "metal_eco: %s %s on %s, %.1f um from its place (%.1f, %.1f)" $name $kind [$inst getName] \
        [expr {double(abs($sx - $x) + abs($sy - $y)) / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}]]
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

# Clock tree root of a net: up through the tree's buffers and inverters to the net that none drives
proc clock_root {net} {
    global clock_roots
    set name [$net getName]
    if {[info exists clock_roots($name)]} { return $clock_roots($name) }
    set root $name
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set input [$driver findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} { set root [clock_root [$input getNet]] }
        }
    }
    set clock_roots($name) $root
    return $root
}

# Clock leaf for each flip-flop: the clock net of the nearest register, other than a spare, whose
# tree has the same root as the routed register named in the patch
set clock_nets [dict create]
dict for {name reference} $flops {
    set inst [$block findInst $reference]
    if {$inst eq "NULL"} { error "metal_eco: register $reference is not in the database" }
    set reference_net [[$inst findITerm CLK] getNet]
    if {$reference_net eq "NULL"} { error "metal_eco: register $reference has no clock" }
    set root [clock_root $reference_net]
    set spare [dict get $chosen $name]
    set box [$spare getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach other [$block getInsts] {
        if {[string match spare_* [$other getName]]} continue
        set clock [$other findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        set other_box [$other getBBox]
        set distance [expr {abs(([$other_box xMin] + [$other_box xMax]) / 2 - $x) + abs(([$other_box yMin] + [$other_box yMax]) / 2 - $y)}]
        if {$best ne "" && $distance >= $best_distance} continue
        if {[clock_root [$clock getNet]] ne $root} continue
        set best [$clock getNet]
        set best_distance $distance
        set best_register [$other getName]
    }
    if {$best eq ""} { error "metal_eco: no register on the clock tree of $reference" }
    dict set clock_nets $name $best
    puts [format "metal_eco: %s clock pin on %s (tree of %s), beside %s, %.1f um away" $name [$best getName] $root \
        $best_register [expr {double($best_distance) / $dbu}]]
}

# A spare is dont_touch so that repair leaves it alone; the change lifts that from the ones it uses.
# Only the pins that the patch names leave their ties: a flip-flop's scan pins stay tied low.
foreach gate $gates {
    lassign $gate name kind
    set inst [dict get $chosen $name]
    $inst setDoNotTouch 0
    # Pins of the spare for each pin of the patch's kind: a stand-in takes an input on two pins
    set master [[$inst getMaster] getName]
    set pin_map [dict create]
    foreach connection [lrange $gate 2 end] {
        set pin [lindex [split $connection =] 0]
        dict set pin_map $pin [list $pin]
    }
    if {$master ne $kind} {
        dict for {pin pins} [dict get $stand_ins $kind $master] { dict set pin_map $pin $pins }
    }
    set named [concat {*}[dict values $pin_map]]
    if {[dict exists $flops $name]} { lappend named CLK }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni $named} continue
        set tie [$iterm getNet]
        $iterm disconnect
        if {$tie ne "NULL"} { dict set touched [$tie getName] 1 }
    }
    if {[dict exists $flops $name]} {
        set clock [dict get $clock_nets $name]
        set clock_pin [$inst findITerm CLK]
        set tie [$clock_pin getNet]
        if {$tie ne "NULL"} {
            $clock_pin disconnect
            dict set touched [$tie getName] 1
        }
        $clock_pin connect $clock
        dict set touched [$clock getName] 1
    }
    foreach connection [lrange $gate 2 end] {
        lassign [split $connection =] pin net_name
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
            $net setSigType SIGNAL
        }
        foreach spare_pin [dict get $pin_map $pin] {
            set iterm [$inst findITerm $spare_pin]
            if {$iterm eq "NULL"} { error "metal_eco: $master has no pin $spare_pin" }
            $iterm connect $net
        }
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
    puts $used [format "%s %s %s %.3f %.3f" $name [[$inst getMaster] getName] [$inst getName] [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}]]
}
close $used

write_db $::env(ECO_OUT_DIR)/6_1_fill.odb
