# Scan chains by location

set block [ord::get_db_block]
set core_chains 12
set band 10.0

proc flop_location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops of one clock, each synchroniser as one unit of its two stages
# A first stage is always followed by its own second stage, so a chain never ends on a first stage
# and a first stage drives nothing outside its pair.
proc units_of_clock {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SI] ne "NULL"} { dict set flops [$inst getName] $inst }
    }
    set units {}
    dict for {name inst} $flops {
        if {[string first sync_q2 $name] >= 0} continue
        if {[string first sync_q1 $name] >= 0} {
            set partner [string map {sync_q1 sync_q2} $name]
            if {![dict exists $flops $partner]} { error "scan_stitch: $name has no second stage in $clock" }
            lappend units [list $inst [dict get $flops $partner]]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

# Serpentine order of units: bands bottom to top, alternating direction
proc serpentine {units band_um} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set band [expr {int($band_um * $dbu)}]
    set keyed {}
    foreach unit $units {
        lassign [flop_location [lindex $unit 0]] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $unit]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order {*}[lindex $item 2]
    }
    return $order
}

# Port nets, freed of the ties that the RTL left on scan_out
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { $iterm disconnect }
    }
    return $net
}

proc stitch {chain flops} {
    set block [ord::get_db_block]
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[llength [$block getNets]]"]
            [$inst findITerm QN] connect $previous
        }
    }
    set out_net [port_net "scan_out\[$chain\]"]
    set last [lindex $flops end]
    set last_net [[$last findITerm QN] getNet]
    # The last flop drives the port through its own net, which may also feed logic.
    if {[llength [$last_net getITerms]] == 1 && [llength [$last_net getBTerms]] == 0} {
        [$last findITerm QN] disconnect
        odb::dbNet_destroy $last_net
        [$last findITerm QN] connect $out_net
    } else {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
        lassign [flop_location $last] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $last_net
        [$buffer findITerm Y] connect $out_net
    }
    puts "scan_stitch: chain $chain has [llength $flops] flops"
}

# Lane chains
# Chains 0 to 3 take rx_clk0 to rx_clk3 and chains 4 to 15 core_clk, so no chain crosses a domain.
foreach lane {0 1 2 3} {
    stitch $lane [serpentine [units_of_clock rx_clk$lane] $band]
}

# Core chains
# The core units are cut into twelve vertical slices of equal count, west to east, each one chain.
set units [units_of_clock core_clk]
set by_x [lsort -integer -index 0 [lmap unit $units { list [lindex [flop_location [lindex $unit 0]] 0] $unit }]]
set per_chain [expr {([llength $by_x] + $core_chains - 1) / $core_chains}]
for {set index 0} {$index < $core_chains} {incr index} {
    set slice [lmap item [lrange $by_x [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]] {
        lindex $item 1
    }]
    stitch [expr {4 + $index}] [serpentine $slice $band]
}

# Ties and buffers left without loads
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(TIELO|TIEHI|BUF)} [$master getName]]} continue
    set loaded 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { set loaded 1 }
    }
    if {!$loaded} { odb::dbInst_destroy $inst }
}

# Flops left out
set open 0
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] eq "NULL"} { incr open }
}
if {$open > 0} { error "scan_stitch: $open scan flops are in no chain" }
