# Macro placement, halos and channel blockages for xru
#
# Heights, south to north:
#   south macro row      84.0   256x128 banks, flush with the core edge so the rows beside them keep taps
#   middle channel      >14.0   clock trunk and the logic between the two rows
#   north macro row      84.0
#   halo                  2.0
#   lane band           >30.0   the 16.8 um register files and the lane logic beside them
#   total              >214.0
#
# Columns, west to east, in the order of XRU_COLUMNS:
#   west region         >24.0   configuration, merge, parser, context engine and tracker
#   context             2 pair-columns of context banks
#   write               the payload write path: the lanes' writers and queues and the group buses
#   payload             4 pair-columns of payload banks
#   east strip          >30.0   the two 256x64 descriptors and the output stage
# A pair-column is 2 x 16.72 um plus a pin channel of 7 to 10 um (context) or 12 um (payload), the
# two macros mirrored so that their pins face the channel. Neighbouring pair-columns stand 1 um apart back to back.
#
# The core comes from config.mk. The write channel is sized from the write path's cell area at the
# placement density. What is left goes to the pin channels up to their widest, then to the west
# region.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

set bank_width 16.72
set bank_height 84.0
set desc_width 16.72
set desc_height 42.0
set regfile_width 6.08
set regfile_height 16.8
set halo 2.0
set back_gap 1.0

# Macros by master and unit
proc macros_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp $pattern [$inst getName] -> unit index]} {
            dict set found $unit $index $inst
        }
    }
    return $found
}

set regfiles [macros_of fakeregfile_32x46 {u_lane(\d)\W+g_buf\W+(\d+)\W}]
set context_banks [dict get [macros_of fakeram_256x128 {u_(context)\W+g_bank\W+(\d+)\W}] context]
set payload_banks [dict get [macros_of fakeram_256x128 {u_(payload)\W+g_bank\W+(\d+)\W}] payload]
set descriptors [dict get [macros_of fakeram_256x64 {u_(payload)\W+g_desc\W+(\d+)\W}] payload]

if {[dict size $regfiles] != 4 || [dict size $context_banks] != 8 || [dict size $payload_banks] != 16
    || [dict size $descriptors] != 2} {
    error "floorplan: expected 4 lanes of register files, 8 context banks, 16 payload banks and 2 descriptors"
}

# Height split
set lane_band_min 30.0
set channel_min 14.0
set spare_height [expr {$core_height - 2 * $bank_height - $halo - $lane_band_min - $channel_min}]
if {$spare_height < 0} {
    error "floorplan: core height $core_height um is short of the stack-up by [expr {-$spare_height}] um"
}
# The middle channel takes most of the spare height, since every payload bank's read and write data
# crosses it to the output stage and the lane band. The first layout's global route overflowed
# there at 21.3 um.
set middle_channel [expr {$channel_min + 0.85 * $spare_height}]
set lane_band [expr {$lane_band_min + 0.15 * $spare_height}]
set north_row_y [expr {$core_y0 + $bank_height + $middle_channel}]
set lane_band_y [expr {$north_row_y + $bank_height + $halo}]

# Write path area
# The writers' and queues' registers, and the logic in front of them and of the banks' write
# registers. The banks' write registers themselves stay at their banks.
set write_registers {}
set write_pins {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_payload\.g_lane} $name]} {
        lappend write_registers $inst
    } elseif {![regexp {^u_payload\.bank_wdata_q} $name]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
            lappend write_pins [$iterm getName]
        }
    }
}
set write_area 0.0
foreach inst $write_registers {
    set master [$inst getMaster]
    set write_area [expr {$write_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach cell [get_fanin -to [get_pins $write_pins] -only_cells -trace_arcs all] {
    set inst [sta::sta_to_db_inst $cell]
    if {[regexp {^u_} [$inst getName]]} continue
    set master [$inst getMaster]
    set write_area [expr {$write_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Width split
set columns $::env(XRU_COLUMNS)
set west_min 24.0
set east_min 30.0
set pin_channel_min 7.0
set pin_channel_max [dict create context 10.0 payload 12.0]
set write_height [expr {$core_height - $lane_band - $halo}]
set write_channel [expr {$write_area / $::env(PLACE_DENSITY) / $write_height}]
set back_gaps [expr {[llength $columns] - 1 - 2}]
set spare_width [expr {$core_width - $west_min - $east_min - $write_channel
                       - 6 * (2 * $bank_width + $pin_channel_min) - $back_gaps * $back_gap}]
if {$spare_width < 0} {
    error "floorplan: core width $core_width um is short of the stack-up by [expr {-$spare_width}] um"
}
# The payload pin channels are wider, since each carries 128 bits of write data and 128 of read
# data for each of its four banks, and at 10 um their mouths overflowed in global routing.
set wanted [expr {2 * ([dict get $pin_channel_max context] - $pin_channel_min)
                  + 4 * ([dict get $pin_channel_max payload] - $pin_channel_min)}]
set share [expr {min(1.0, $spare_width / $wanted)}]
set pin_channel [dict create]
foreach kind {context payload} {
    dict set pin_channel $kind [expr {$pin_channel_min + $share * ([dict get $pin_channel_max $kind] - $pin_channel_min)}]
}
set west_region [expr {$west_min + $spare_width - $share * $wanted}]

puts [format "floorplan: core %.2f x %.2f um, middle channel %.2f, lane band %.2f, west region %.2f, pin channels %.2f and %.2f" \
    $core_width $core_height $middle_channel $lane_band $west_region [dict get $pin_channel context] \
    [dict get $pin_channel payload]]
puts [format "floorplan: write path %.0f um2, write channel %.2f x %.2f um at density %s" \
    $write_area $write_channel $write_height $::env(PLACE_DENSITY)]

# Pair-columns and write channel
# The two banks of a pair share one channel, so a payload beat (banks 2n and 2n+1) is read across
# one channel.
set row_y [list $core_y0 $north_row_y]
set x_left [expr {$core_x0 + $west_region}]
set counts {context 0 payload 0}
set previous ""
foreach column $columns {
    if {$column eq "write"} {
        set write_x0 $x_left
        set x_left [expr {$x_left + $write_channel}]
        set previous $column
        continue
    }
    if {$previous ne "" && $previous ne "write"} {
        set x_left [expr {$x_left + $back_gap}]
    }
    set index [dict get $counts $column]
    dict incr counts $column
    set banks [expr {$column eq "context" ? $context_banks : $payload_banks}]
    set x_right [expr {$x_left + $bank_width + [dict get $pin_channel $column]}]
    for {set row 0} {$row < 2} {incr row} {
        foreach side {0 1} {
            set inst [dict get $banks [expr {4 * $index + 2 * $row + $side}]]
            if {$side == 0} {
                place_macro -macro_name [$inst getName] -location [list $x_left [lindex $row_y $row]] -orientation MY
            } else {
                place_macro -macro_name [$inst getName] -location [list $x_right [lindex $row_y $row]] -orientation R0
            }
        }
    }

    # Pin channel
    # Soft, so that global placement leaves the channel to the wires while repair can still put
    # the hold and pin buffers of the banks there.
    set channel_x0 [expr {$x_left + $bank_width}]
    set channel_x1 [expr {$x_right}]
    foreach y [list $core_y0 $north_row_y] {
        create_blockage -region [list $channel_x0 $y $channel_x1 [expr {$y + $bank_height}]] -soft
    }
    set x_left [expr {$x_right + $bank_width}]
    set previous $column
}
if {[dict get $counts context] != 2 || [dict get $counts payload] != 4 || ![info exists write_x0]} {
    error "floorplan: XRU_COLUMNS must name two context, four payload and one write column"
}

# Write path
# No region or blockage holds the write path. The write channel is only left free of macros, from
# the south edge to the lane band between the context and payload banks, and the placer draws the
# writers and queues into it by their wires to the lanes above and the payload banks beside it.
# Descriptors
# Stacked in the north half of the east strip, level with the north macro row, and mirrored so that
# their pins face the east edge. South of them the whole strip is left to the output stage beside
# its pins. With the descriptors at the south end, the output registers had a strip of 9.6 um, their
# wires converged on its north end (the first layout's worst global-route overflow) and their leaf
# clocks ran 80 um. Four rows between the macros leave the lowest pin of the upper one room to be
# reached, since abutted, its wire broke M4 spacing to the lower macro.
set east_x [expr {$x_left + $halo}]
set desc_gap 1.08
for {set index 0} {$index < 2} {incr index} {
    set inst [dict get $descriptors $index]
    set y [expr {$north_row_y + $bank_height - ($index + 1) * $desc_height - $index * $desc_gap}]
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation MY
}

# Strip east of the descriptors
# Soft, like the pin channels, so that the record builder's beat logic stays with the output stage.
# Left open, its slot-to-beat muxes filled the 11 um strip between the descriptors' pins and the
# edge, and the beat wires down to the output registers overflowed the strip in global routing. A
# density limit is refused there, since the row ends' fixed cells lie under it.
set strip_x0 [expr {$east_x + $desc_width}]
set strip_y0 [expr {$north_row_y + $bank_height - 2 * $desc_height - $desc_gap}]
create_blockage -region [list $strip_x0 $strip_y0 [expr {$core_x0 + $core_width}] [expr {$north_row_y + $bank_height}]] \
    -soft

# Output stage
# The 500 ps output budget leaves a register about 300 ps to reach its pin, so the registers that
# drive out_* are held to the east strip south of the descriptors, facing the south half of the east
# edge. Other cells may share the region.
set region_x0 [expr {$east_x - $halo}]
set region_x1 [expr {$core_x0 + $core_width}]
set region_y1 [expr {min($core_y0 + $core_height / 2, $north_row_y - $desc_gap - $halo)}]
set output_stage [odb::dbRegion_create $block output_stage]
$output_stage setRegionType INCLUSIVE
odb::dbBox_create $output_stage [expr {int($region_x0 * $dbu)}] [expr {int($core_y0 * $dbu)}] \
    [expr {int($region_x1 * $dbu)}] [expr {int($region_y1 * $dbu)}]
set output_group [odb::dbGroup_create $output_stage output_stage]
# The ports are driven through the output buffer's two-way mux, so the registers lie three cells
# back: the two beat registers of each bit and the flags beside them.
set out_ports [get_ports {out_tdata* out_tkeep* out_tuser* out_tlast out_tvalid}]
set output_registers 0
foreach cell [get_fanin -to $out_ports -startpoints_only -only_cells -levels 3] {
    if {[get_full_name $cell] eq ""} continue
    $output_group addInst [sta::sta_to_db_inst $cell]
    incr output_registers
}
puts [format "floorplan: %d output registers in the east strip, %.2f x %.2f um" \
    $output_registers [expr {$region_x1 - $region_x0}] [expr {$region_y1 - $core_y0}]]

# Register files
# Three a lane, spread along the lane's quarter of the north edge, lane 0 west, and centred in the
# height of the lane band. None stands over the mouth of the write channel, where the lanes' data
# turns south: a register file there blocked M1 to M4 in the way of it, and the lane band overflowed
# above it.
set regfile_y [expr {$lane_band_y + ($lane_band - $regfile_height) / 2}]
set lane_width [expr {$core_width / 4}]
set mouth_x0 [expr {$write_x0 - 3.0}]
set mouth_x1 [expr {$write_x0 + $write_channel + 3.0}]
foreach lane {0 1 2 3} {
    set lane_x0 [expr {$core_x0 + $lane * $lane_width + 2.0}]
    set lane_x1 [expr {$core_x0 + ($lane + 1) * $lane_width - 2.0}]
    set segments {}
    foreach {x0 x1} [list $lane_x0 [expr {min($lane_x1, $mouth_x0)}] [expr {max($lane_x0, $mouth_x1)}] $lane_x1] {
        if {$x1 - $x0 >= $regfile_width} { lappend segments [list $x0 $x1] }
    }
    set free 0.0
    foreach segment $segments { set free [expr {$free + [lindex $segment 1] - [lindex $segment 0] - $regfile_width}] }
    foreach index {0 1 2} {
        set offset [expr {$free * ($index + 0.5) / 3}]
        foreach segment $segments {
            lassign $segment x0 x1
            set room [expr {$x1 - $x0 - $regfile_width}]
            if {$offset <= $room} break
            set offset [expr {$offset - $room}]
        }
        set inst [dict get $regfiles $lane $index]
        place_macro -macro_name [$inst getName] -location [list [expr {$x0 + $offset}] $regfile_y] -orientation R0
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
