set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pin_reach [expr {round(15.0 * $dbu)}]

# PORT REGISTERS
# Every stream port and every chain input is registered within about 15 um of its pin, and each
# lock-up latch stands at its east_scan pin. A port's registers are those that it reaches through
# buffers, inverters and at most two other gates, through the fewest gates. A port that reaches
# more than two that way (a valid or a ready that enables a whole word) is left to the placer,
# since the word's own registers sit at their pins. The registers are fixed at their pins for global placement only, so that the logic
# behind them is placed around them, and are legalised with the rest afterwards.
proc is_register {inst} {
    regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]
}

proc is_buffer {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc port_registers {bterm} {
    set direction [$bterm getIoType]
    set found {}
    set seen {}
    set front [list [list [$bterm getNet] 0]]
    while {[llength $front] > 0} {
        set next {}
        foreach entry $front {
            lassign $entry net gates
            foreach iterm [$net getITerms] {
                if {$direction eq "INPUT" && ![$iterm isInputSignal]} continue
                if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock] || [dict exists $seen [$inst getId]]} continue
                dict set seen [$inst getId] 1
                if {[is_register $inst]} {
                    if {$direction eq "INPUT" && [[$iterm getMTerm] getName] ne "D"} continue
                    dict lappend found $gates $inst
                    continue
                }
                set cost [expr {[is_buffer $inst] ? $gates : $gates + 1}]
                if {$cost > 2} continue
                foreach other [$inst getITerms] {
                    set other_net [$other getNet]
                    if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} continue
                    if {$direction eq "INPUT" && [$other isOutputSignal]} { lappend next [list $other_net $cost] }
                    if {$direction eq "OUTPUT" && [$other isInputSignal]} { lappend next [list $other_net $cost] }
                }
            }
        }
        set front $next
    }
    if {[dict size $found] == 0} { return {} }
    return [dict get $found [lindex [lsort -integer [dict keys $found]] 0]]
}

# The chain passes each signal through one register, which is placed at the west input, so the
# register of an east output goes to its west twin's pin. west_scan enters the flop that the scan
# stitch puts first in its chain.
set placed_ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name in {clk scan_en test_mode}} continue
    if {[string match west_scan* $name]} continue
    set registers [port_registers $bterm]
    if {[llength $registers] == 0 || [llength $registers] > 2} {
        puts "place: $name reaches [llength $registers] registers, left to the placer"
        continue
    }
    set pin $bterm
    if {[regexp {^east_(slot|stall|chunk.*)$} $name -> signal]} { set pin [$block findBTerm west_$signal] }
    lappend placed_ports [list $pin $registers]
}

# FREE SITES
# Rows within reach of a pin, with the fixed cells (taps) in them as taken intervals.
set ::rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::rows [lsort -integer -index 2 $::rows]
set row_height [expr {[lindex $::rows 0 4] - [lindex $::rows 0 2]}]
set ::site_width [[[lindex $::rows 0 0] getSite] getWidth]
set ::taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set row_index [expr {[$box yMin] / $row_height}]
    dict lappend ::taken $row_index [list [$box xMin] [$box xMax]]
}

# Nearest free x in a row for a cell of the given width, or -1.
proc free_x {row_index target width} {
    lassign [lindex $::rows $row_index] row x_min y_min x_max
    set intervals [expr {[dict exists $::taken $row_index] ? [lsort -integer -index 0 [dict get $::taken $row_index]] : {}}]
    set best -1
    set candidates [list [expr {$x_min + (($target - $x_min) / $::site_width) * $::site_width}]]
    foreach interval $intervals {
        lappend candidates [lindex $interval 1] [expr {[lindex $interval 0] - $width}]
    }
    foreach x $candidates {
        set x [expr {max($x_min, min($x_max - $width, $x))}]
        set x [expr {$x_min + (($x - $x_min) / $::site_width) * $::site_width}]
        set clear 1
        foreach interval $intervals {
            if {$x < [lindex $interval 1] && $x + $width > [lindex $interval 0]} { set clear 0; break }
        }
        if {$clear && ($best < 0 || abs($x - $target) < abs($best - $target))} { set best $x }
    }
    return $best
}

set ::port_registers {}
set moved 0
foreach entry $placed_ports {
    lassign $entry bterm registers
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach inst $registers {
        if {[$inst isFixed]} continue
        set width [[$inst getMaster] getWidth]
        set best {}
        for {set row_index 0} {$row_index < [llength $::rows]} {incr row_index} {
            set row_y [lindex $::rows $row_index 2]
            if {abs($row_y + $row_height / 2 - $pin_y) > $pin_reach} continue
            set x [free_x $row_index [expr {$pin_x - $width / 2}] $width]
            if {$x < 0} continue
            set cost [expr {abs($x + $width / 2 - $pin_x) + abs($row_y + $row_height / 2 - $pin_y)}]
            if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $row_index $x] }
        }
        if {$best eq {} || [lindex $best 0] > $pin_reach} {
            utl::error FLW 940 "place: no free site within reach of [$bterm getName] for [$inst getName]"
        }
        lassign $best cost row_index x
        set row [lindex $::rows $row_index 0]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [lindex $::rows $row_index 2]
        $inst setPlacementStatus FIRM
        dict lappend ::taken $row_index [list $x [expr {$x + $width}]]
        lappend ::port_registers $inst
        incr moved
    }
}
puts "place: [llength $placed_ports] ports, $moved registers fixed at their pins for global placement"
