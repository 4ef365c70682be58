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
# Widths, west to east:
#   west region         >70.0   configuration, merge, parser, context engine and tracker
#   six pair-columns    6 x (2 x 16.72 + channel), the two macros of a pair mirrored so that
#                       their pins face a shared channel of 7 to 10 um
#   five back gaps      5 x 1.0
#   east strip          >30.0   the two 256x64 descriptors and the output stage
#   total              >347.6 with 7 um channels
#
# The core comes from config.mk. What the stack-ups leave over goes to the pin channels up to
# 10 um, then to the west region, and in height to the middle channel and the lane band alike.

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

# Width split
set west_min 70.0
set east_min 30.0
set pin_channel_min 7.0
set pin_channel_max 10.0
set spare_width [expr {$core_width - $west_min - $east_min - 6 * (2 * $bank_width + $pin_channel_min)
                       - 5 * $back_gap}]
if {$spare_width < 0} {
    error "floorplan: core width $core_width um is short of the stack-up by [expr {-$spare_width}] um"
}
set pin_channel [expr {min($pin_channel_max, $pin_channel_min + $spare_width / 6)}]
set west_region [expr {$west_min + $spare_width - 6 * ($pin_channel - $pin_channel_min)}]
set pair_width [expr {2 * $bank_width + $pin_channel}]

puts [format "floorplan: core %.2f x %.2f um, middle channel %.2f, lane band %.2f, west region %.2f, pin channels %.2f" \
    $core_width $core_height $middle_channel $lane_band $west_region $pin_channel]

# Pair-columns
# Context banks fill the two west pair-columns and payload banks the four east ones. The two banks
# of a pair share one channel, so a payload beat (banks 2n and 2n+1) is read across one channel.
set row_y [list $core_y0 $north_row_y]
for {set column 0} {$column < 6} {incr column} {
    set x_left [expr {$core_x0 + $west_region + $column * ($pair_width + $back_gap)}]
    set x_right [expr {$x_left + $bank_width + $pin_channel}]
    for {set row 0} {$row < 2} {incr row} {
        foreach side {0 1} {
            if {$column < 2} {
                set inst [dict get $context_banks [expr {4 * $column + 2 * $row + $side}]]
            } else {
                set inst [dict get $payload_banks [expr {4 * ($column - 2) + 2 * $row + $side}]]
            }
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
}

# Descriptors
# Stacked in the north half of the east strip, level with the north macro row, and mirrored so that
# their pins face the east edge. South of them the whole strip is left to the output stage beside
# its pins. With the descriptors at the south end, the output registers had a strip of 9.6 um, their
# wires converged on its north end (the first layout's worst global-route overflow) and their leaf
# clocks ran 80 um. Four rows between the macros leave the lowest pin of the upper one room to be
# reached, since abutted, its wire broke M4 spacing to the lower macro.
set east_x [expr {$core_x0 + $west_region + 6 * $pair_width + 5 * $back_gap + $halo}]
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
# height of the lane band.
set regfile_y [expr {$lane_band_y + ($lane_band - $regfile_height) / 2}]
set lane_width [expr {$core_width / 4}]
foreach lane {0 1 2 3} {
    foreach index {0 1 2} {
        set inst [dict get $regfiles $lane $index]
        set x [expr {$core_x0 + $lane * $lane_width + ($index + 1) * $lane_width / 4 - $regfile_width / 2}]
        place_macro -macro_name [$inst getName] -location [list $x $regfile_y] -orientation R0
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
