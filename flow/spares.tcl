# Spare cells for metal-only changes
#
# The core is cut into a grid of cells of about 27 um, and a cluster of gates and two scan flops
# stands at the centre of each, moved to the nearest standard-cell room where the centre falls on a
# macro, so that every logic cell has spares within 30 um. Every input is tied low through the cluster's own tie cells and every output is left open.
# The flops' clock pins are tied low too: on the clock tree they would load it and move its balance,
# and in a scan chain they would change its length and order. A change that uses one connects its
# clock to the nearest leaf net of its domain and leaves SE and SI tied, as a flop outside the chains.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set spare_pitch 27.0
set spare_kinds {
    inv INVx1_ASAP7_75t_L 2
    buf BUFx2_ASAP7_75t_L 1
    nand2 NAND2x1_ASAP7_75t_L 1
    nor2 NOR2x1_ASAP7_75t_L 1
    aoi21 AOI21x1_ASAP7_75t_L 1
    oai21 OAI21x1_ASAP7_75t_L 1
    aoi22 AOI22x1_ASAP7_75t_L 1
    oai22 OAI22x1_ASAP7_75t_L 1
    ao22 AO22x1_ASAP7_75t_L 1
    xor2 XOR2x1_ASAP7_75t_L 1
    flop SDFHx1_ASAP7_75t_L 2
}
# The kit has no two-input mux cell, so AO22 with a spare inverter on one select stands in.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set inputs_per_tie 20

# Keep-outs
# Macros with their halo. The soft pin channels are open to spares, since the banks' pin buffers
# stand there and a cluster takes only a few square microns of them.
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - 3 * $dbu}] [expr {[$box yMin] - 3 * $dbu}] \
        [expr {[$box xMax] + 3 * $dbu}] [expr {[$box yMax] + 3 * $dbu}]]
}

# Regions
# Only a region's own group may stand in it, so a cluster that falls in one joins its group.
set region_groups {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
        lappend region_groups [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
}

proc spare_point_free {x y keepouts core} {
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} { return 0 }
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 0 }
    }
    return 1
}

# Nearest free point within 0.8 of a pitch, searched in rings of 1 um
proc spare_point {x y keepouts core reach dbu} {
    for {set ring 0} {$ring <= $reach} {incr ring} {
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            foreach dy [lsort -unique [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
                set px [expr {$x + $dx * $dbu}]
                set py [expr {$y + $dy * $dbu}]
                if {[spare_point_free $px $py $keepouts $core]} { return [list $px $py] }
            }
        }
    }
    return {}
}

# Clusters
set spare_list [open $::env(RESULTS_DIR)/spares.txt w]
puts $spare_list "# spare cells: instance master x_um y_um"
set clusters 0
set spares 0
# The core is cut into cells of about the pitch, and each cell's centre is a point, so that the
# outer points stand half a cell from the core's edges and its corners are reached too.
set columns [expr {max(1, round([$core dx] / ($spare_pitch * $dbu)))}]
set rows [expr {max(1, round([$core dy] / ($spare_pitch * $dbu)))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $rows}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {int([$core xMin] + ($column + 0.5) * $step_x)}]
        set y [expr {int([$core yMin] + ($row + 0.5) * $step_y)}]
        set point [spare_point $x $y $keepouts $core [expr {int(0.8 * $spare_pitch)}] $dbu]
        if {$point eq ""} continue
        lassign $point x y
        set prefix [format "spare_%02d_%02d" $column $row]
        set cluster_group ""
        foreach entry $region_groups {
            lassign $entry x0 y0 x1 y1 group
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set cluster_group $group }
        }
        set tie_net ""
        set tied 0
        set ties 0
        foreach {kind master_name count} $spare_kinds {
            set master [$db findMaster $master_name]
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                if {$cluster_group ne ""} { $cluster_group addInst $inst }
                puts $spare_list [format "%s %s %.3f %.3f" [$inst getName] $master_name \
                    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
                incr spares
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    if {$tie_net eq "" || $tied == $inputs_per_tie} {
                        set tie [odb::dbInst_create $block $tie_master ${prefix}_tielo_$ties]
                        $tie setLocation $x $y
                        $tie setPlacementStatus PLACED
                        if {$cluster_group ne ""} { $cluster_group addInst $tie }
                        set tie_net [odb::dbNet_create $block ${prefix}_tielo_${ties}_net]
                        [$tie findITerm L] connect $tie_net
                        puts $spare_list [format "%s %s %.3f %.3f" [$tie getName] [$tie_master getName] \
                            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
                        incr ties
                        set tied 0
                    }
                    $iterm connect $tie_net
                    incr tied
                }
            }
        }
        incr clusters
    }
}
close $spare_list

# Repair must neither resize nor remove them
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
puts [format "spares: %d spare cells in %d clusters on a grid of %d by %d points, %.1f by %.1f um apart" \
    $spares $clusters $columns $rows [expr {$step_x / $dbu}] [expr {$step_y / $dbu}]]

global_connect
