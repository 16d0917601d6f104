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

# LOCK-UP LATCHES
# Each lock-up latch opens on the falling edge and drives east_scan[i] against a 260 ps budget
# from the registers' mean arrival, which the half period leaves short by some 10 ps. Its clock
# pin moves from its leaf net to the net that feeds that leaf, one level up the tree, behind a
# BUFx2 of its own. Straight on that net the latches came 36 to 38 ps before the mean at SS,
# beyond the 30 ps that port registers may lie from it. The buffer is SLVT: in LVT the outputs
# missed the standalone budget, which has no common clock path to credit, by 2.1 ps at SS.
foreach inst [$block getInsts] {
    if {![regexp {^u_ctrl[./]u_lockup_[0-9]+$} [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set leaf_buffer NULL
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
    }
    if {$leaf_buffer eq "NULL" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} continue
    set parent [[$leaf_buffer findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    set name [string map {. _ / _} [$inst getName]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins [$inst getName]/CLK] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${name}_clock_buffer -net_name ${name}_clock
    puts "cts: [$inst getName] on [$parent getName] behind ${name}_clock_buffer"
}
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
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
