set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
set sram_height [[[ord::get_db] findMaster fakeram_256x128] getHeight]
set south_layer M5
set side_layer M4

source [file join [file dirname [file normalize [info script]]] pin_order.tcl]

proc snap_to_track {value origin pitch} {
    expr {$origin + round(double($value - $origin) / $pitch) * $pitch}
}

proc place_port {name layer x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -force_to_die_boundary
}

# SOUTH EDGE
# The front-end buffer's order, west to east: channel, clock group, vectors, decisions; bits ascend
# west to east. clk sits at the centre; the channel fills the west half and the vectors
# and decisions the east half, so the decision pins end at the east corner beside decout.
set m5_grid [$block findTrackGrid [$tech findLayer $south_layer]]
set m5_origin [lindex [$m5_grid getGridX] 0]
set m5_pitch [expr {[lindex [$m5_grid getGridX] 1] - $m5_origin}]
set centre [expr {$die_width / 2}]
set corner_margin [expr {round(2.0 * $dbu)}]

# The centre falls between two M5 tracks on a width that tiles the row, so clk takes the track
# nearest to it, and its shape still touches the centre.
place_port clk $south_layer [snap_to_track $centre $m5_origin $m5_pitch] 0
set west_pitch [expr {double($centre - $corner_margin) / [llength $west_of_clock]}]
set index 0
foreach name [lreverse $west_of_clock] {
    incr index
    place_port $name $south_layer [snap_to_track [expr {$centre - $index * $west_pitch}] $m5_origin $m5_pitch] 0
}
set east_pitch [expr {double($die_width - $corner_margin - $centre) / [llength $east_of_clock]}]
set index 0
foreach name $east_of_clock {
    incr index
    place_port $name $south_layer [snap_to_track [expr {$centre + $index * $east_pitch}] $m5_origin $m5_pitch] 0
}

# WEST AND EAST EDGES
# Chain pins share one M4 track with their twin, spread over the rows south of the macro band
# with the scan pins interleaved, so each scan chain starts beside its own band of rows.
set m4_grid [$block findTrackGrid [$tech findLayer $side_layer]]
set m4_origin [lindex [$m4_grid getGridY] 0]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - $m4_origin}]
set side_bottom [expr {round(5.0 * $dbu)}]
set side_top [expr {$die_height - $sram_height - round(5.0 * $dbu)}]
set side_pitch [expr {double($side_top - $side_bottom) / ([llength $side_pins] - 1)}]
set index 0
foreach name $side_pins {
    set y [snap_to_track [expr {$side_bottom + $index * $side_pitch}] $m4_origin $m4_pitch]
    place_port west_$name $side_layer 0 $y
    place_port east_$name $side_layer $die_width $y
    incr index
}
