# Holds a placed DEF and the flow's settings to the floorplan and scan targets; exits 1 on any miss.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/read_layout.tcl
source $flow_dir/pin_order.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures {}
proc fail {text} { lappend ::failures $text }
proc um {value} { format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# OUTLINE AND UTILISATION
# The outline is set at 63% from the synthesized cells and macros; scan flops, taps and repair
# buffers add to it, so the placed figure may lie somewhat above.
set width [$die dx]
set height [$die dy]
if {abs(double($width) / $height - 2.0) > 0.01} { fail "outline [um $width] x [um $height] um is not 2:1" }
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
# Utilisation counts over the die: macros sit flush with its edges, and the rows leave out only
# the band, its halo and one row's strip along the south edge.
set utilisation [expr {$used / ([$die dx] * double([$die dy]))}]
puts [format "utilisation %.1f%% of a %s x %s um outline" [expr {100 * $utilisation}] [um [$die dx]] [um [$die dy]]]
if {$utilisation < 0.62 || $utilisation > 0.78} { fail [format "utilisation %.1f%% is outside 62%% to 78%%" [expr {100 * $utilisation}]] }

# MACROS
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_origin [lindex [$m4_grid getGridY] 0]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - $m4_origin}]
# Upright only, in facing pairs at the north edge: R180 on the west of each pair, MX on the east. The
# band may stand less than one M4 pitch below the edge, which puts the SRAM pins on M4 tracks.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [list $inst [[$inst getBBox] xMin]] }
}
set macros [lmap entry [lsort -integer -index 1 $macros] { lindex $entry 0 }]
if {[llength $macros] != 18} { fail "[llength $macros] macros, not 18" }
set index 0
foreach inst $macros {
    set orient [$inst getOrient]
    set expected [expr {$index % 2 == 0 ? "R180" : "MX"}]
    if {$orient ne $expected} { fail "[$inst getName] is $orient, not $expected" }
    set drop [expr {[$die yMax] - [[$inst getBBox] yMax]}]
    if {$drop < 0 || $drop >= $m4_pitch} { fail "[$inst getName] stands [um $drop] um below the north edge" }
    incr index
}

# MACRO PINS
# The router reaches an SRAM pin (a 24 nm square on M4) only along an M4 track through its centre.
foreach inst $macros {
    set off_track 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] found x y
        if {$found && ($y - $m4_origin) % $m4_pitch != 0} { incr off_track }
    }
    if {$off_track} { fail "[$inst getName] has $off_track signal pins off the M4 tracks" }
}

# KEEP-OUTS
# Each pin channel is covered by a placement blockage and holds no cell.
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
for {set pair 0} {2 * $pair + 1 < [llength $macros]} {incr pair} {
    set left [[lindex $macros [expr {2 * $pair}]] getBBox]
    set right [[lindex $macros [expr {2 * $pair + 1}]] getBBox]
    set x_low [$left xMax]
    set x_high [$right xMin]
    set y_low [$left yMin]
    set covered 0
    foreach box $blockages {
        if {[$box xMin] <= $x_low && [$box xMax] >= $x_high && [$box yMin] <= $y_low && [$box yMax] >= [$die yMax]} { set covered 1 }
    }
    if {!$covered} { fail "pin channel [um $x_low] to [um $x_high] um has no placement blockage" }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low} {
            fail "[$inst getName] lies in the pin channel at [um $x_low] um"
            break
        }
    }
}

# PINS
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { return {} }
    set box [$bterm getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set last_x -1
set previous ""
foreach name $south_pins {
    set box [pin_box $name]
    if {$box eq ""} { fail "port $name is missing"; continue }
    lassign $box x_low y_low x_high y_high
    if {$y_low != [$die yMin]} { fail "$name is not on the south edge" }
    set x [expr {($x_low + $x_high) / 2.0}]
    if {$x <= $last_x} { fail "$name is not east of $previous" }
    set last_x $x
    set previous $name
}
lassign [pin_box clk] x_low y_low x_high y_high
# clk stands on the M5 track nearest the south centre, with its shape touching the centre.
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_origin [lindex [$m5_grid getGridX] 0]
set m5_pitch [expr {[lindex [$m5_grid getGridX] 1] - $m5_origin}]
set nearest_track [expr {$m5_origin + round(($centre - $m5_origin) / $m5_pitch) * $m5_pitch}]
if {($x_low + $x_high) / 2.0 != $nearest_track || $x_low > $centre || $x_high < $centre} {
    fail "clk at [um $x_low] to [um $x_high] um, not on the M5 track at [um $nearest_track] um touching the centre [um $centre] um"
}
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]}]
foreach name $side_pins {
    set west [pin_box west_$name]
    set east [pin_box east_$name]
    if {$west eq "" || $east eq ""} { fail "port west_$name or east_$name is missing"; continue }
    if {[lindex $west 0] != [$die xMin]} { fail "west_$name is not on the west edge" }
    if {[lindex $east 2] != [$die xMax]} { fail "east_$name is not on the east edge" }
    set west_y [expr {([lindex $west 1] + [lindex $west 3]) / 2.0}]
    set east_y [expr {([lindex $east 1] + [lindex $east 3]) / 2.0}]
    if {abs($west_y - $east_y) >= $m4_pitch} { fail "east_$name is [um [expr {abs($east_y - $west_y)}]] um off its west twin" }
}
set placed_ports [llength [$block getBTerms]]
set planned_ports [expr {[llength $south_pins] + 2 * [llength $side_pins]}]
if {$placed_ports != $planned_ports + 2} { fail "$placed_ports ports, the plan has $planned_ports and two supplies" }

# LAYERS
# Signals route on M1 to M7 by the flow's settings. Supply wires are rails on M1 and M2 and straps
# on M8 and M9; between them only the short pads of via stacks.
set settings [read [open $::env(FLOW_CONFIG)]]
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![regexp -line "^export\\s+$key\\s*=\\s*M(\\d)\\s*$" $settings -> level]} {
        fail "flow settings give no $key"
    } elseif {$level < 1 || $level > 7} {
        fail "$key is M$level, outside M1 to M7"
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            set length [expr {max([$wire getDX], [$wire getDY])}]
            if {$layer ni {M1 M2 M8 M9} && $length > 2 * $dbu} {
                fail "supply wire of [$net getName] on $layer, [um $length] um long"
                break
            }
        }
    }
}

# SCAN
# Every flop but the reset synchroniser's is a scan flop, and eight chains run from west_scan[i]
# through SI and QN to the D pin of u_ctrl/u_lockup_i, covering each scan flop once.
set scan_flops 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match "SDF*" $master_name]} { incr scan_flops }
    if {[string match "DFF*" $master_name] && ![regexp {^u_reset_sync[./]} [$inst getName]]} {
        fail "[$inst getName] is a plain flop"
    }
}
if {$scan_flops == 0} { fail "no scan flops" }
# Repair may buffer a scan connection, so the trace passes buffers and inverter pairs.
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend loads {*}[scan_loads [$output getNet]] }
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "west_scan\[$chain\]"] getNet]
    set length 0
    set ended 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        set next "NULL"
        foreach iterm [scan_loads $net] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "D" && [regexp "^u_ctrl\[./\]u_lockup_$chain\$" [$inst getName]]} { set ended 1 }
            if {$pin eq "SI"} {
                if {$next ne "NULL"} { fail "chain $chain forks at [$net getName]" }
                set next [[$inst findITerm QN] getNet]
                incr length
            }
        }
        if {$ended} break
        set net $next
    }
    if {!$ended} { fail "chain $chain does not reach u_ctrl/u_lockup_$chain after $length flops" }
    puts "scan chain $chain: $length flops"
    incr chained $length
}
if {$chained != $scan_flops} { fail "the chains hold $chained of $scan_flops scan flops" }

if {[llength $failures]} {
    puts "FLOORPLAN CHECK FAILED"
    foreach text [lrange $failures 0 49] { puts "  $text" }
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
