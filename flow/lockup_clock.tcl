# LOCK-UP LATCH CLOCKS
# Procedures for cts_post.tcl. Each lock-up latch opens on the falling clock edge and drives its
# east_scan pin against the chain's 260 ps output budget, which counts from the registers' mean
# clock arrival. The latch therefore has to take its clock ahead of that mean, but no further
# than the 30 ps that a port register may lie from it. The tree's levels differ by about 30 ps,
# so no fixed level serves every layout: a tap net up the latch's branch and a chain of one or two
# small buffers are chosen for each latch by its measured arrival.

namespace eval lockup_clock {
    variable block [ord::get_db_block]
    variable dbu [$block getDbUnitsPerMicron]
    # The buffer chains tried on each tap, from the fastest.
    variable chains {
        {BUFx2_ASAP7_75t_SL}
        {BUFx2_ASAP7_75t_L}
        {BUFx2_ASAP7_75t_R}
        {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
        {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L}
        {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L}
        {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R}
    }
}

# The lock-up latches, in name order.
proc lockup_clock::latches {} {
    variable block
    set found {}
    foreach inst [$block getInsts] {
        if {[regexp {^u_ctrl[./]u_lockup_[0-9]+$} [$inst getName]]} { lappend found $inst }
    }
    if {![llength $found]} { utl::error FLW 940 "cts: no lock-up latch found" }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc lockup_clock::prefix {latch} { return "[string map {. _ / _} [$latch getName]]_clock" }

# The nets above a tree net, nearest first, through buffers only, up to the clock port's net.
proc lockup_clock::ancestors {net depth} {
    set found {}
    while {[llength $found] < $depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
        lappend found $net
    }
    return $found
}

# The latch's own cell and its port buffer are set to the fastest pair: the SLVT x1 latch into an
# SLVT BUFx6f at the pin. Sign-off wants a buffer between every port and its logic. Timed on the
# routed layout of commit 3bb7ba8 at SS, an x2 or x3 latch was 1 to 4 ps slower into the buffer,
# and a BUFx2, BUFx4f, BUFx8 or BUFx12f 1 to 6 ps slower than the BUFx6f.
proc lockup_clock::fast_output {latch} {
    variable block
    set q_net [[$latch findITerm Q] getNet]
    set loads {}
    foreach iterm [$q_net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || [llength [$q_net getBTerms]]
        || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        utl::error FLW 942 "cts: [$latch getName] does not drive one port buffer"
    }
    set buffer [[lindex $loads 0] getInst]
    if {![llength [[[$buffer findITerm Y] getNet] getBTerms]]} {
        utl::error FLW 941 "cts: [$buffer getName] after [$latch getName] drives no pin"
    }
    foreach {inst cell} [list $latch DLLx1_ASAP7_75t_SL $buffer BUFx6f_ASAP7_75t_SL] {
        set master [[$block getDataBase] findMaster $cell]
        if {$master eq "NULL"} { utl::error FLW 943 "cts: no cell $cell" }
        $inst swapMaster $master
    }
    return $buffer
}

# Hangs the latch's clock pin on a tap net behind a chain of buffers beside the latch.
proc lockup_clock::hang {latch tap chain} {
    variable dbu
    set clock_pin [$latch findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} { $clock_pin disconnect }
    $clock_pin connect $tap
    lassign [$latch getLocation] x y
    set prefix [prefix $latch]
    foreach cell $chain {
        insert_buffer -buffer_cell $cell -load_pins [get_pins [$latch getName]/CLK] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name ${prefix}_buffer -net_name $prefix
    }
    # The chain's nets are clock nets: routed as such, and no stage swaps their drivers' Vt.
    set net [$clock_pin getNet]
    while {[string match ${prefix}* [$net getName]]} {
        $net setSigType CLOCK
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Takes the latch's own buffers off again and leaves its clock pin unconnected.
proc lockup_clock::unhang {latch} {
    set prefix [prefix $latch]
    set clock_pin [$latch findITerm CLK]
    set net [$clock_pin getNet]
    $clock_pin disconnect
    while {$net ne "NULL" && [string match ${prefix}* [$net getName]]} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![string match ${prefix}_buffer* [$driver getName]]} {
            utl::error FLW 944 "cts: [$net getName] is not driven by a buffer of [$latch getName]"
        }
        set above [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $above
    }
}

# Clock arrival of a rising edge at a pin at one corner, midway between early and late, in ps.
proc lockup_clock::arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        utl::error FLW 945 "cts: no rising clock arrival at [get_full_name $pin]: $text"
    }
    expr {($early + $late) / 2.0}
}

# Gives each latch the tap and chain whose arrival lies nearest the target gap from the registers'
# mean at the slow corner. A first round tries every option on all latches at once. On the first
# layout of release 1.2 that misled: with all eight latches on one tap, u_lockup_5 read -18.2 ps,
# and alone on it -45.7 ps, because the shared tap then carried a single chain. So each latch is
# then tried again alone, option by option, with the others on their choice and the mean taken
# again, in two passes.
proc lockup_clock::hang_option {latch nets level chain} {
    unhang $latch
    hang $latch [lindex $nets [expr {min($level, [llength $nets] - 1)}]] $chain
}

proc lockup_clock::slow_mean {} {
    estimate_parasitics -placement
    ::clock_arrival::mean [dict get [::clock_arrival::sinks clk] slow]
}

proc lockup_clock::choose {taps mean target limit} {
    variable chains
    set latches [dict keys $taps]
    set best {}
    set depth [tcl::mathfunc::max {*}[lmap latch $latches { llength [dict get $taps $latch] }]]
    for {set level 0} {$level < $depth} {incr level} {
        foreach chain $chains {
            foreach latch $latches { hang_option $latch [dict get $taps $latch] $level $chain }
            estimate_parasitics -placement
            foreach latch $latches {
                set nets [dict get $taps $latch]
                if {$level >= [llength $nets]} continue
                set gap [expr {[arrival [get_pins [$latch getName]/CLK] slow] - $mean}]
                set miss [expr {abs($gap - $target)}]
                if {![dict exists $best $latch] || $miss < [lindex [dict get $best $latch] 0]} {
                    dict set best $latch [list $miss $gap $level $chain]
                }
            }
        }
    }
    foreach latch $latches {
        lassign [dict get $best $latch] miss gap level chain
        hang_option $latch [dict get $taps $latch] $level $chain
    }

    for {set pass 0} {$pass < 2} {incr pass} {
        set mean [slow_mean]
        foreach latch $latches {
            set nets [dict get $taps $latch]
            set choice {}
            for {set level 0} {$level < [llength $nets]} {incr level} {
                foreach chain $chains {
                    hang_option $latch $nets $level $chain
                    estimate_parasitics -placement
                    set gap [expr {[arrival [get_pins [$latch getName]/CLK] slow] - $mean}]
                    set miss [expr {abs($gap - $target)}]
                    if {$choice eq {} || $miss < [lindex $choice 0]} { set choice [list $miss $gap $level $chain] }
                }
            }
            dict set best $latch $choice
            lassign $choice miss gap level chain
            hang_option $latch $nets $level $chain
        }
    }

    set mean [slow_mean]
    foreach latch $latches {
        lassign [dict get $best $latch] miss gap level chain
        set tap [lindex [dict get $taps $latch] $level]
        set gap [expr {[arrival [get_pins [$latch getName]/CLK] slow] - $mean}]
        # Timing repair times the latch against the flow's constraints, which credit the common
        # clock path, and would size it and its port buffer down; the standalone budget, which
        # credits none, needs them as they are.
        $latch setDoNotTouch 1
        foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
            if {[$iterm isInputSignal]} { [$iterm getInst] setDoNotTouch 1 }
        }
        puts [format "cts: %s on %s behind %s, %.1f ps from the mean at the slow corner" \
            [$latch getName] [$tap getName] [join $chain " and "] $gap]
        if {abs($gap) > $limit} {
            utl::error FLW 946 [format "cts: %s lies %.1f ps from the mean, beyond %.1f ps" [$latch getName] $gap $limit]
        }
    }
}
