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
# Width: the south centre lies on an M5 track and the width is whole sites, so clk sits
# exactly at the centre. Height: whole rows, and the SRAM pins, flipped against the north
# edge, land on M4 tracks. Flipped (R180 or MX), a pin lies as far below the north edge as the
# LEF puts it above the macro's own origin; the 84 um macro is a whole number of M4 pitches but
# the pins sit half a pitch off its centre line, so the unflipped distance misses every track.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
set m5_origin [lindex [$m5_grid getGridX] 0]
set m5_pitch [expr {[lindex [$m5_grid getGridX] 1] - $m5_origin}]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_origin [lindex [$m4_grid getGridY] 0]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - $m4_origin}]

set target_height [expr {round(sqrt(($cell_area + $macro_area) / $utilisation / 2.0) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set sram_master [[ord::get_db] findMaster $sram_master_name]
set sram_width [$sram_master getWidth]
set sram_height [$sram_master getHeight]
set pin_box [lindex [[lindex [[$sram_master findMTerm clk] getMPins] 0] getGeometry] 0]
set pin_from_top [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set rows [expr {round(double($target_height) / $row_height)}]
for {set step 0} {$step < 1000} {incr step} {
    foreach count [list [expr {$rows + $step}] [expr {$rows - $step}]] {
        set die_height [expr {$count * $row_height}]
        if {($die_height - $pin_from_top - $m4_origin) % $m4_pitch == 0} break
    }
    if {($die_height - $pin_from_top - $m4_origin) % $m4_pitch == 0} break
}

# The width follows the snapped height, so the outline stays 2:1 to within one width step.
set half_tracks [expr {round(double($die_height - $m5_origin) / $m5_pitch)}]
for {set step 0} {$step < 1000} {incr step} {
    foreach tracks [list [expr {$half_tracks + $step}] [expr {$half_tracks - $step}]] {
        set die_width [expr {2 * ($m5_origin + $tracks * $m5_pitch)}]
        if {$die_width % $site_width == 0} break
    }
    if {$die_width % $site_width == 0} break
}

puts [format "floorplan: cells %.1f um2, macros %.1f um2, outline %.3f x %.3f um" \
    $cell_area $macro_area [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]] \
    -core_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]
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
set band_bottom [expr {$die_height - $sram_height}]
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
