# SRAM CLOCKS
# Each SRAM's clock gate goes on the register tree beside it: on the net that feeds the nearest
# leaf buffer, found by tracing from the clock port through buffers only. A BUFx12 drives the
# SRAM's clock pin (26 fF), which the gate alone drives with over 300 ps of slew. The SRAMs then
# come last on the tree, some 60 ps after the registers' mean at SS, which their 50 ps input hold
# can use.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set leaves {}
set visited [dict create]
set pending [list $clock_net]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master_name [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $master_name]} {
            lappend pending [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[regexp {^(SDF|DFF)} $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    if {!$registers} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set leaf_buffer [$iterm getInst]
        if {![string match BUF* [[$leaf_buffer getMaster] getName]]} continue
        set parent [[$leaf_buffer findITerm A] getNet]
        if {$parent eq $clock_net} continue
        lassign [$leaf_buffer getLocation] leaf_x leaf_y
        lappend leaves [list $parent $leaf_x $leaf_y]
    }
}
if {![llength $leaves]} { utl::error FLW 931 "cts: no register leaf found on the clock tree" }

foreach entry $::sram_clocks {
    lassign $entry sram gate gated_net
    lassign [$gate getLocation] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    [$gate findITerm CLK] connect $best
    set clock_pin [$sram findITerm clk]
    $clock_pin connect $gated_net
    set name [string map {. _} [$sram getName]]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins [$sram getName]/clk] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${name}_clock_buffer -net_name ${name}_clock
    puts [format "cts: %s on %s, %.1f um from its leaf buffer" [$gate getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
estimate_parasitics -placement

# LOCK-UP LATCHES
# Each latch, into an SLVT BUFx6f at its east_scan pin, takes its clock from a tap up its branch
# behind one or two buffers, chosen by its arrival at the slow corner: 22 ps ahead of the
# registers' mean in this stage's estimate, which routing moved to 26 to 28 ps, inside the 30 ps
# that a port register may lie from it (flow/lockup_clock.tcl). On the layout of commit 3bb7ba8 a
# fixed tap one level up put the latches 13 to 18 ps ahead, and east_scan missed the standalone
# budget, which has no common clock path to credit, by up to 9.9 ps at SS.
source [file join [file dirname [info script]] lockup_clock.tcl]
set sinks [::clock_arrival::sinks clk]
if {![dict exists $sinks slow]} { utl::error FLW 947 "cts: no clock arrivals at the slow corner" }
set mean [::clock_arrival::mean [dict get $sinks slow]]
set taps {}
foreach latch [lockup_clock::latches] {
    lockup_clock::fast_output $latch
    dict set taps $latch [lockup_clock::ancestors [[$latch findITerm CLK] getNet] 3]
    if {![llength [dict get $taps $latch]]} { utl::error FLW 948 "cts: [$latch getName] has no tap above its leaf" }
}
lockup_clock::choose $taps $mean -22.0 26.0
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
