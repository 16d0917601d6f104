source [file join [file dirname [info script]] load_layout.tcl]

set limit [expr {[info exists ::env(PORT_SKEW_LIMIT)] ? $::env(PORT_SKEW_LIMIT) : 30.0}]
set clock [get_clocks clk]
set rise [lindex [$clock waveform] 0]

# Clock arrival midway between early and late, as the port budgets count it.
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($early) > 1e20 || abs($late) > 1e20} { return "" }
    expr {($early + $late) / 2 - $::rise}
}

set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_masters [[$inst getMaster] getName] }
}
set macro_masters [lsort -unique $macro_masters]

proc is_flop {pin} {
    set cell [get_property [$pin instance] ref_name]
    expr {$cell ni $::macro_masters && ![string match ICG* $cell]}
}

# MEAN OVER THE REGISTERS
# Rising-edge flip-flops only: SRAMs and clock gates are no sinks of the register tree.
set total 0.0
set count 0
foreach pin [all_registers -edge_triggered -rise_clock clk -clock_pins] {
    if {![is_flop $pin]} continue
    set time [latency $pin]
    if {$time eq ""} { error "no clock arrival at [get_full_name $pin]" }
    set total [expr {$total + $time}]
    incr count
}
if {$count == 0} { error "no clocked flip-flops" }
set mean [expr {$total / $count}]

# REGISTERS ON PORT PATHS
# Every register that a data port reaches or that reaches a data port, in either mode. The clock,
# the reset and the mode pins are left out.
set data_inputs [get_ports {chan_* vec_* dec_tready west_*}]
set data_outputs [get_ports {chan_tready vec_tready dec_tdata* dec_tuser dec_tlast dec_tvalid east_*}]
set port_cells {}
foreach cell [sta::get_fanout -from $data_inputs -endpoints_only -only_cells] { dict set port_cells [get_full_name $cell] input }
foreach cell [sta::get_fanin -to $data_outputs -startpoints_only -only_cells] { dict set port_cells [get_full_name $cell] output }

set failures {}
set checked 0
set widest 0.0
set widest_name ""
dict for {name port} $port_cells {
    foreach pin [get_pins -quiet $name/*] {
        if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} continue
        set time [latency $pin]
        if {$time eq ""} {
            lappend failures "no clock arrival at $name"
            continue
        }
        incr checked
        set gap [expr {$time - $mean}]
        if {abs($gap) > abs($widest)} {
            set widest $gap
            set widest_name "$name ($port side)"
        }
        if {abs($gap) > $limit} {
            lappend failures [format "%s (%s side): %.1f ps from the mean" $name $port $gap]
        }
    }
}
if {$checked == 0} { error "no registers on port paths" }

puts [format "corner %s, mean clock arrival %.1f ps over %d flip-flops" $corner $mean $count]
puts [format "%d registers on port paths, widest %.1f ps at %s" $checked $widest $widest_name]
if {[llength $failures] > 20} {
    set failures [concat [lrange $failures 0 19] [list "and [expr {[llength $failures] - 20}] more"]]
}
check_result port_skew $failures
