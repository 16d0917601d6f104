source [file join [file dirname [file normalize [info script]]] views_load.tcl]

# CONSTRAINTS
# The functional mode's standalone constraints of this corner, without a driving cell on the
# clock port, whose delay a timing model can count into every arc. The router's model came out
# the same with and without it at SS, so this only guards against a writer that does.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# INSERTION DELAY
# Late arrival of the rising edge at every register and SRAM clock pin, from an ideal clock port.
set rise [lindex [[get_clocks clk] waveform] 0]
set total 0.0
set count 0
set longest -1e30
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e20} continue
    set delay [expr {$arrival - $rise}]
    set total [expr {$total + $delay}]
    incr count
    if {$delay > $longest} {
        set longest $delay
        set longest_pin [get_full_name $pin]
    }
}
if {!$count} { error "no clock arrival at any register" }
puts [format "insertion delay at %s: %.1f ps mean over %d clock pins, %.1f ps longest at %s" \
    $corner [expr {$total / $count}] $count $longest $longest_pin]

# PORTS ON SRAM PATHS
# The SRAM's view is typical only, so arcs whose paths start or end at an SRAM are estimates.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams [$inst getName] }
}
set on_sram {}
set ports 0
foreach port [all_inputs] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    incr ports
    foreach cell [sta::get_fanout -from $port -endpoints_only -only_cells] {
        if {[get_full_name $cell] in $srams} { lappend on_sram [get_full_name $port]; break }
    }
}
foreach port [all_outputs] {
    incr ports
    foreach cell [sta::get_fanin -to $port -startpoints_only -only_cells] {
        if {[get_full_name $cell] in $srams} { lappend on_sram [get_full_name $port]; break }
    }
}
puts "ports with a path to or from an SRAM: [llength $on_sram] of $ports [lsort -dictionary $on_sram]"

# TIMING MODEL
write_timing_model -library_name mimodet -cell_name mimodet $::env(LIBERTY)
