source [file join [file dirname [info script]] load_layout.tcl]

set limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 380.0}]
set clock [get_clocks clk]
set rise [lindex [$clock waveform] 0]

# SINKS
# Every register and latch clock pin, and the clock pin of every SRAM.
set sinks [all_registers -clock_pins]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams [$inst getName] }
}
set sram_pins [get_pins -quiet [lmap name $srams { string cat $name /clk }]]
if {[llength $sram_pins] != [llength $srams]} { error "found [llength $sram_pins] clock pins of [llength $srams] SRAMs" }
foreach pin $sram_pins {
    if {$pin ni $sinks} { lappend sinks $pin }
}
if {[llength $sinks] == 0} { error "no clock sinks" }

# LATE ARRIVAL OF THE RISING EDGE
set worst -1e30
set worst_pin ""
set worst_sram -1e30
set unclocked {}
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e20} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set delay [expr {$arrival - $rise}]
    if {$delay > $worst} {
        set worst $delay
        set worst_pin [get_full_name $pin]
    }
    if {$pin in $sram_pins && $delay > $worst_sram} { set worst_sram $delay }
}

puts "corner $corner, [llength $sinks] sinks of which [llength $sram_pins] SRAMs"
puts [format "longest insertion delay %.1f ps at %s" $worst $worst_pin]
puts [format "longest insertion delay at an SRAM %.1f ps" $worst_sram]

set failures {}
if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] sinks without a clock arrival, such as [lrange $unclocked 0 4]"
}
if {$worst > $limit} {
    lappend failures [format "insertion delay %.1f ps above %.0f ps" $worst $limit]
}
check_result insertion_delay $failures
