# Pin sides by interface

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set lane_width [expr {$die_width / 4}]

# Core clock
# The chip's clock generator sits below the SW corner, so the pin is fixed at the west end of the
# south edge.
place_pin -pin_name core_clk -layer M5 -location {3.0 0.0} -force_to_die_boundary

# Lanes, north edge, lane 0 west
# Each lane clock is fixed in the middle of its lane, so the lane tree stays under its pins.
foreach lane {0 1 2 3} {
    set x0 [expr {$lane * $lane_width + 1.0}]
    set x1 [expr {($lane + 1) * $lane_width - 1.0}]
    set middle [expr {($lane + 0.5) * $lane_width}]
    place_pin -pin_name rx_clk$lane -layer M5 -location [list $middle $die_height] -force_to_die_boundary
    set lane_pins [get_ports [list rx_rst_n$lane rx${lane}_data* rx${lane}_ctrl* rx${lane}_valid]]
    set_io_pin_constraint -pin_names $lane_pins -region top:$x0-$x1
}

# Configuration stream and core reset, west edge
# core_rst_n stays next to the SW corner, beside the core clock.
place_pin -pin_name core_rst_n -layer M4 -location {0.0 6.0} -force_to_die_boundary
set cfg_pins [get_ports {cfg_tdata* cfg_tkeep* cfg_tlast cfg_tvalid cfg_tready}]
set_io_pin_constraint -pin_names $cfg_pins -region left:12-[expr {$die_height - 10}]

# Output stream, south half of the east edge
# Spread evenly in bit order over the upper 65 um of the half, level with the output stage. Left to
# the pin placer, they gathered at its north end next to the payload data, and the output stage's
# wires overflowed there. Spread over the whole half, the southern pins cost the port paths 40 ps.
set out_names {}
foreach bus {out_tdata out_tkeep out_tuser} {
    foreach port [lsort -dictionary [lmap port [get_ports $bus*] { get_full_name $port }]] {
        lappend out_names $port
    }
}
lappend out_names out_tlast out_tvalid out_tready
set out_bottom 50.0
set out_pitch [expr {($die_height / 2 - 2.0 - $out_bottom) / ([llength $out_names] - 1)}]
set track 0.048
set placed_out {}
foreach name $out_names {
    set y [expr {round(($out_bottom + [llength $placed_out] * $out_pitch) / $track) * $track}]
    place_pin -pin_name $name -layer M4 -location [list $die_width $y] -force_to_die_boundary
    lappend placed_out $name
}

# Scan, south edge
set scan_pins [get_ports {scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $scan_pins -region bottom:12-[expr {$die_width - 12}]
