set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set sweep_height [expr {round(3.0 * $dbu)}]
set window_width [expr {round(10.0 * $dbu)}]

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc find_one {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { utl::error FLW 920 "scan stitch: [llength $found] instances match $pattern" }
    return [lindex $found 0]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc reconnect {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# The gate (or the clock port) that drives a flop's clock pin before the tree is built.
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    return [$net getName]
}

# Neighbours on a chain behind different clock gates sit on different branches of the tree, and
# at FF the later capture needed a hold buffer on almost every such link (4,470 buffers on 4,730
# links of release 1.1, against 219 on 13,621 links inside one branch). So each window of a sweep
# takes its flops gate by gate, beginning with the gate that the window before ended with and
# ending with one that the next window has.
proc group_by_domain {row width} {
    if {![llength $row]} { return {} }
    set start [lindex $row 0 1]
    set windows [dict create]
    foreach member $row {
        dict lappend windows [expr {abs([lindex $member 1] - $start) / $width}] $member
    }
    set keys [lsort -integer [dict keys $windows]]
    set order {}
    set last ""
    foreach key $keys {
        set groups [dict create]
        foreach member [dict get $windows $key] { dict lappend groups [lindex $member 3] $member }
        set domains [dict keys $groups]
        if {[dict exists $groups $last]} {
            set domains [linsert [lsearch -all -inline -not -exact $domains $last] 0 $last]
        }
        set next [expr {$key + 1}]
        if {[llength $domains] > 1 && [dict exists $windows $next]} {
            set next_domains [lsort -unique [lmap member [dict get $windows $next] {lindex $member 3}]]
            foreach domain [lrange $domains 1 end] {
                if {[lsearch -exact $next_domains $domain] >= 0} {
                    set domains [concat [lsearch -all -inline -not -exact $domains $domain] [list $domain]]
                    break
                }
            }
        }
        foreach domain $domains { lappend order {*}[dict get $groups $domain] }
        set last [lindex $domains end]
    }
    return $order
}

# FLOPS BY PLACE
set flops {}
foreach inst [$block getInsts] {
    if {[string match "SDF*" [[$inst getMaster] getName]]} {
        lassign [inst_centre $inst] x y
        set clock_driver [clock_domain $inst]
        lappend flops [list $inst $x $y $clock_driver]
    }
}
set flops [lsort -integer -index 2 $flops]
set flop_count [llength $flops]

# CHAINS
# Chain i runs from west_scan[i] to the lock-up latch u_ctrl/u_lockup_i, whose Q drives east_scan[i].
# The flops are cut into eight bands by height, one a chain, in the order of the scan pins on the
# west edge. Inside a band the chain sweeps west to east and back in strips about 3 um high, an odd
# number of them, so that it ends at the east edge beside the lock-up latches.
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "west_scan\[$chain\]"]
    lappend chains [list $chain [[$scan_in getBBox] yMin]]
}
set chains [lsort -integer -index 1 $chains]

set band 0
foreach entry $chains {
    set chain [lindex $entry 0]
    set first [expr {$band * $flop_count / $chain_count}]
    set last [expr {($band + 1) * $flop_count / $chain_count - 1}]
    set members [lrange $flops $first $last]
    incr band

    # The flop nearest west_scan goes first, so the pin's register lies at the pin. The first flop
    # of the first sweep lay 20 to 22 um from west_scan[1] and west_scan[3] on the first layout of
    # release 1.2, over the 15 um that the port-register rule allows.
    set scan_in [$block findBTerm "west_scan\[$chain\]"]
    set pin_box [$scan_in getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest 0
    set nearest_distance -1
    for {set index 0} {$index < [llength $members]} {incr index} {
        lassign [lindex $members $index] inst x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest_distance < 0 || $distance < $nearest_distance} {
            set nearest $index
            set nearest_distance $distance
        }
    }
    set head [lindex $members $nearest]
    set members [lreplace $members $nearest $nearest]

    set y_low [lindex $members 0 2]
    set y_high [lindex $members end 2]
    set sweeps [expr {max(1, ($y_high - $y_low) / $sweep_height)}]
    if {$sweeps % 2 == 0} { incr sweeps }
    set strip [expr {double($y_high - $y_low + 1) / $sweeps}]
    set order [list $head]
    for {set sweep 0} {$sweep < $sweeps} {incr sweep} {
        set row {}
        foreach member $members {
            if {min($sweeps - 1, int(([lindex $member 2] - $y_low) / $strip)) == $sweep} { lappend row $member }
        }
        set row [lsort -integer -index 1 $row]
        if {$sweep % 2 == 1} { set row [lreverse $row] }
        lappend order {*}[group_by_domain $row $window_width]
    }

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "west_scan\[$chain\]"]
        $scan_in connect $net
    }
    foreach member $order {
        set inst [lindex $member 0]
        reconnect [$inst findITerm SI] $net
        set net [output_net $inst QN]
    }
    set lockup [find_one "^u_ctrl\[./\]u_lockup_$chain\$"]
    reconnect [$lockup findITerm D] $net
    puts "scan stitch: chain $chain has [llength $order] flops in $sweeps sweeps, ending at [$lockup getName]"
}

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate. Loads are grouped by place into leaves of at
# most 24 pins, leaves into branches of at most 12, and a root buffer beside the pin drives the branches.
proc cluster {items cell_size most} {
    set groups [dict create]
    foreach item $items {
        lassign $item object x y
        dict lappend groups "[expr {$x / $cell_size}],[expr {$y / $cell_size}]" $item
    }
    set result {}
    dict for {key members} $groups {
        set members [lsort -integer -index 1 $members]
        for {set start 0} {$start < [llength $members]} {incr start $most} {
            lappend result [lrange $members $start [expr {$start + $most - 1}]]
        }
    }
    return $result
}

proc add_buffer {master_name name members} {
    set block [ord::get_db_block]
    set sum_x 0
    set sum_y 0
    foreach member $members {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    # A net may not share its driver's name, because netlist readers reject a cell and a wire of one name.
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    foreach member $members {
        set object [lindex $member 0]
        if {[string match "*dbITerm*" $object]} {
            reconnect $object $net
        } else {
            reconnect [$object findITerm A] $net
        }
    }
    list $buffer $x $y
}

# Placement buffers scan_en for its fan-out as it buffers any net. That tree is taken out first:
# every pin behind its buffers and inverter pairs goes back on the port's net.
proc scan_enable_sinks {net inverted} {
    set sinks {}
    set repeaters {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master_name -> kind]} {
            lappend repeaters $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [scan_enable_sinks [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]] more_sinks more_repeaters
                    lappend sinks {*}$more_sinks
                    lappend repeaters {*}$more_repeaters
                }
            }
        } else {
            if {$inverted} { utl::error FLW 921 "scan stitch: [$inst getName] takes scan_en inverted" }
            lappend sinks $iterm
        }
    }
    list $sinks $repeaters
}

set scan_enable [[$block findBTerm scan_en] getNet]
lassign [scan_enable_sinks $scan_enable 0] sinks repeaters
set loads {}
foreach iterm $sinks {
    reconnect $iterm $scan_enable
    lassign [inst_centre [$iterm getInst]] x y
    lappend loads [list $iterm $x $y]
}
foreach inst $repeaters {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
}

set leaves {}
set index 0
foreach members [cluster $loads [expr {round(20.0 * $dbu)}] 24] {
    lappend leaves [add_buffer BUFx4f_ASAP7_75t_L scan_en_leaf_$index $members]
    incr index
}
set branches {}
set index 0
foreach members [cluster $leaves [expr {round(80.0 * $dbu)}] 12] {
    lappend branches [add_buffer BUFx8_ASAP7_75t_L scan_en_branch_$index $members]
    incr index
}
set pin_x [[[$block findBTerm scan_en] getBBox] xMin]
set root [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] scan_en_root]
$root setLocation $pin_x [expr {round(1.0 * $dbu)}]
$root setPlacementStatus PLACED
set root_net [odb::dbNet_create $block scan_en_root_net]
[$root findITerm Y] connect $root_net
foreach branch $branches { reconnect [[lindex $branch 0] findITerm A] $root_net }
[$root findITerm A] connect $scan_enable
puts "scan stitch: scan_en drives [llength $loads] pins through [llength $leaves] leaf and [llength $branches] branch buffers, in place of [llength $repeaters] repair cells"
