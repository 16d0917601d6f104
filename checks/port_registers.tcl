source [file join [file dirname [info script]] load_layout.tcl]

set reach [expr {[info exists ::env(PORT_REACH_UM)] ? $::env(PORT_REACH_UM) : 15.0}]

# A port's register is the nearest one that it reaches through buffers, inverters and at most two
# other gates: forward from an input to a D pin, backward from an output to a register's output.
proc is_register {inst} {
    regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]
}

proc is_buffer {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc reached_registers {bterm} {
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
                    if {$direction eq "INPUT" && [[$iterm getMTerm] getName] ni {D SI}} continue
                    lappend found $inst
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
    return $found
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Distance from a pin to the nearest of the registers, and that register.
proc nearest {bterm registers} {
    lassign [centre [$bterm getBBox]] pin_x pin_y
    set best {}
    foreach inst $registers {
        lassign [centre [$inst getBBox]] x y
        set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $::dbu}]
        if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $inst] }
    }
    return $best
}

# PORTS
# Every port with a register is held to the reach, which leaves out clk, scan_en and test_mode. A
# chain output's register is placed at its west twin, so it is held to the reach of the twin's pin.
set failures {}
set held 0
set rows {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name in {clk scan_en test_mode}} continue
    set registers [reached_registers $bterm]
    if {[llength $registers] == 0} {
        lappend failures "$name reaches no register through buffers and two gates"
        continue
    }
    lassign [nearest $bterm $registers] distance register
    set from_pin $name
    if {[regexp {^east_(slot|stall|chunk.*)$} $name -> signal]} {
        set twin [$block findBTerm west_$signal]
        if {$twin eq "NULL"} {
            lappend failures "$name has no west twin"
            continue
        }
        set from_pin west_$signal
        set distance [lindex [nearest $twin [list $register]] 0]
    }
    incr held
    puts [format "%-16s %-16s %8.1f um  %s" $name $from_pin $distance [$register getName]]
    if {$distance > $reach} {
        lappend failures [format "%s: register %s lies %.1f um from %s, over %.1f um" \
            $name [$register getName] $distance $from_pin $reach]
    }
}
puts "port registers: $held ports held to $reach um"
check_result "port registers" $failures
