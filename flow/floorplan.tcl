set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set sram_master_name fakeram_256x128
set utilisation 0.63
set halo 2.0
set least_channel 4.0
set least_south_band 14.0

# CELL AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# Four copies abut east to west in a row, so the width is a whole number of sites and of every
# vertical layer's pitch: each copy then starts on the same site, track and strap pattern as the
# one before. That step is 8.64 um on this kit, and its half is whole rows, so the 2:1 outline
# snaps to the step nearest the area's width. The outline may not exceed the die-area goal.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc greatest_divisor {a b} {
    while {$b != 0} { lassign [list $b [expr {$a % $b}]] a b }
    return $a
}

set width_step $site_width
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "VERTICAL"} continue
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} { utl::error FLW 905 "floorplan: no tracks on [$layer getName]" }
    set positions [$grid getGridX]
    set pitch [expr {[lindex $positions 1] - [lindex $positions 0]}]
    set width_step [expr {$width_step / [greatest_divisor $width_step $pitch] * $pitch}]
}
if {$width_step % 2 != 0 || ($width_step / 2) % $row_height != 0} {
    utl::error FLW 906 "floorplan: half the width step [expr {double($width_step) / $dbu}] um is not whole rows"
}

set target_width [expr {2.0 * sqrt(($cell_area + $macro_area) / $utilisation / 2.0) * $dbu}]
set die_width [expr {max(1, round($target_width / $width_step)) * $width_step}]
set die_height [expr {$die_width / 2}]

set limits_file [file join $flow_dir .. signoff mimodet.limits.toml]
set area_goal {}
set limits [open $limits_file]
set goal_figure {}
while {[gets $limits line] >= 0} {
    regexp {^figure\s*=\s*"([^"]+)"} $line found goal_figure
    if {$goal_figure eq "die_area_um2" && [regexp {^max\s*=\s*([0-9.]+)} $line found area_goal]} break
}
close $limits
if {$area_goal eq {}} { utl::error FLW 907 "floorplan: no die_area_um2 goal in $limits_file" }
set die_area [expr {double($die_width) * $die_height / $dbu / $dbu}]
if {$die_area > $area_goal} {
    utl::error FLW 908 [format "floorplan: %.1f um2 outline exceeds the die-area goal of %s um2" $die_area $area_goal]
}

# The SRAM pins, flipped against the north edge, lie as far below the band's top as the LEF puts
# them above the macro's origin. The height is whole M4 pitches, and those pins sit half a pitch
# off, so the band is lowered by that remainder to put every SRAM pin on an M4 track.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_origin [lindex [$m4_grid getGridY] 0]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - $m4_origin}]
set sram_master [[ord::get_db] findMaster $sram_master_name]
set sram_width [$sram_master getWidth]
set sram_height [$sram_master getHeight]
set pin_box [lindex [[lindex [[$sram_master findMTerm clk] getMPins] 0] getGeometry] 0]
set pin_from_top [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set band_drop [expr {($die_height - $pin_from_top - $m4_origin) % $m4_pitch}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, outline %.3f x %.3f um" \
    $cell_area $macro_area [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]

# SOUTH STRIP
# The rows start one row above the south edge. On the edge itself the lowest VSS rail ran among the
# M5 pins, and the grid keeps its via stacks some 0.44 um clear of a pin, so that rail kept a stack
# at only 6 of its 86 VSS straps and dropped 58% at the east end.
set south_strip $row_height
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]] \
    -core_area [list 0 [expr {double($south_strip) / $dbu}] [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]
source $::env(MAKE_TRACKS)

# MACRO BAND
# Nine facing pairs flush with the north edge, west to east along the data flow: the channel
# buffer, the channel buffer's last word beside the vector FIFO, then bank words 0 to 6 (A beside B).
# The left macro is R180 and the right one MX, so both face their pins into the pair's channel
# with clk, addr, ce and we at the south end.
set pairs {
    {u_chanbuf u_ram_0} {u_chanbuf u_ram_1}
    {u_chanbuf u_ram_2} {u_vecfifo u_ram}
}
for {set word 0} {$word < 7} {incr word} {
    lappend pairs [list u_bank u_ram_a$word] [list u_bank u_ram_b$word]
}

proc find_sram {master_name path} {
    set pattern "^[join [concat $path u_macro] {[./]}]\$"
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 901 "floorplan: [llength $found] instances of $master_name match [join $path /]/u_macro"
    }
    return [lindex $found 0]
}

set srams {}
foreach path $pairs { lappend srams [find_sram $sram_master_name $path] }
set sram_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr sram_count }
}
if {$sram_count != [llength $srams]} {
    utl::error FLW 902 "floorplan: the design has $sram_count macros, the band places [llength $srams]"
}

# The stack must fit the recomputed outline: the band, its halo and the south band of rows
# below it, and across, every macro with a channel of at least least_channel in each pair.
set pair_count [expr {[llength $srams] / 2}]
set band_bottom [expr {$die_height - $band_drop - $sram_height}]
set spare_width [expr {$die_width - [llength $srams] * $sram_width}]
set channel [expr {$spare_width / $pair_count}]
if {$band_bottom - round($halo * $dbu) < round($least_south_band * $dbu)} {
    utl::error FLW 903 [format "floorplan: the macro band (%.2f um) leaves %.2f um below it in a %.2f um outline" \
        [expr {double($sram_height) / $dbu}] [expr {double($band_bottom) / $dbu - $halo}] [expr {double($die_height) / $dbu}]]
}
if {$channel < round($least_channel * $dbu)} {
    utl::error FLW 904 [format "floorplan: %d macros leave %.2f um channels in a %.2f um outline" \
        [llength $srams] [expr {double($channel) / $dbu}] [expr {double($die_width) / $dbu}]]
}
set grid [$tech getManufacturingGrid]
set channel [expr {($channel / $grid) * $grid}]

set x 0
set index 0
foreach inst $srams {
    if {$index % 2 == 0} {
        set orient R180
    } else {
        set orient MX
    }
    # the last macro ends on the east edge; the rounding remainder goes into the last channel
    if {$index == [llength $srams] - 1} { set x [expr {$die_width - $sram_width}] }
    place_macro -macro_name [$inst getName] -orientation $orient -exact \
        -location [list [expr {double($x) / $dbu}] [expr {double($band_bottom) / $dbu}]]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $sram_width + ($index % 2 == 0 ? $channel : 0)}]
    incr index
}

# KEEP-OUTS
# A halo under the band keeps rows clear of the macros' south edges, and each pin channel
# (narrower than the 14 um that a row needs for taps) is kept free of cells.
set halo_dbu [expr {round($halo * $dbu)}]
create_blockage -region [list 0 [expr {double($band_bottom - $halo_dbu) / $dbu}] \
    [expr {double($die_width) / $dbu}] [expr {double($band_bottom) / $dbu}]]
for {set pair 0} {$pair < $pair_count} {incr pair} {
    set left [[lindex $srams [expr {2 * $pair}]] getBBox]
    set right [[lindex $srams [expr {2 * $pair + 1}]] getBBox]
    create_blockage -region [list [expr {double([$left xMax]) / $dbu}] [expr {double($band_bottom - $halo_dbu) / $dbu}] \
        [expr {double([$right xMin]) / $dbu}] [expr {double($die_height) / $dbu}]]
}
# any other gap in the band below 14 um, such as one at an end (none while the band spans the outline)
set edges [list 0]
foreach inst $srams { lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax] }
lappend edges $die_width
set gap_index 0
foreach {gap_start gap_end} $edges {
    set gap [expr {$gap_end - $gap_start}]
    if {$gap_index % 2 == 0 && $gap > 0 && $gap < round((14.0 + 2 * $halo) * $dbu)} {
        create_blockage -region [list [expr {double($gap_start) / $dbu}] [expr {double($band_bottom - $halo_dbu) / $dbu}] \
            [expr {double($gap_end) / $dbu}] [expr {double($die_height) / $dbu}]]
    }
    incr gap_index
}
