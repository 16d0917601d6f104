# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5 and above (19 ohm/um).
set_wire_rc -clock -layer M5

# SRAM CLOCKS
# Each SRAM is clocked through a clock gate of its own. The tree builder would put the SRAMs on a
# macro tree that runs well ahead of the registers, so the SRAM and its gate leave the clock net
# while the tree is built, and cts_post.tcl hangs the gate on the register tree beside it. The
# gate is moved to the mouth of the pin channel, just under the macro band, so that it and the
# SRAM's clock buffer stand beside the clock pin; legalisation after the tree gives it a row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    set gated_net [$clock_pin getNet]
    set gate NULL
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
        utl::error FLW 930 "[$inst getName] has no clock gate of its own"
    }
    lappend ::sram_clocks [list $inst $gate $gated_net]
    $clock_pin disconnect
    [$gate findITerm CLK] disconnect

    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set gate_width [[$gate getMaster] getWidth]
    set bottom [[$inst getBBox] yMin]
    set y [expr {$bottom - round(2.0 * $dbu) - 2 * $row_height}]
    set y [expr {$y - $y % $row_height}]
    $gate setLocation [expr {$pin_x - $gate_width / 2}] $y
}
puts "cts: [llength $::sram_clocks] SRAMs and their clock gates off the clock net"
