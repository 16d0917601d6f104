source [file join [file dirname [file normalize [info script]]] views_libraries.tcl]
read_liberty $::env(LIBERTY)

# WRAPPER
# A top times each input of the model as the constraints' driving cell into the pin's capacitance.
# One copy of the model in a wrapper with the block's ports gives that arrival and slew at every pin.
set stream [open $::env(NETLIST)]
set text [read $stream 200000]
close $stream
set declarations [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?\S+;} $text]
if {![llength $declarations]} { error "no port declarations in $::env(NETLIST)" }
set names [lmap line $declarations { string trimright [lindex $line end] ";" }]
set wrapper $::env(DRIVE).wrapper.v
set stream [open $wrapper w]
puts $stream "module wrapper ([join $names {, }]);"
foreach line $declarations { puts $stream "  [string trim $line]" }
puts $stream "  mimodet block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design wrapper
file delete $wrapper

# CONSTRAINTS
# The block's own, but for the design name.
set stream [open $::env(SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $stream] \n] {^current_design }]
close $stream
set copy $::env(DRIVE).sdc
set stream [open $copy w]
puts $stream [join $lines \n]
close $stream
read_sdc $copy
file delete $copy
set clock_ports [lmap pin [get_property [get_clocks clk] sources] { get_full_name $pin }]
set inputs [lmap port [all_inputs] { expr {[get_full_name $port] in $clock_ports ? [continue] : $port} }]
set_input_delay 0 -clock clk $inputs
# The pin's capacitance stands for the whole port net, so the inputs take no load of their own.
set_load 0 $inputs

# ARRIVAL AND SLEW AT EACH PIN
# They are read on the model's pin, since the port's own arrival leaves out the driving cell.
# A port's slack is asked first, since it brings the timing up to date, which asking for an arrival
# alone does not.
set stream [open $::env(DRIVE) w]
set count 0
foreach port $inputs {
    get_property $port slack_max
    set pin [get_pins block/[get_full_name $port]]
    foreach check {max min} {
        foreach edge {rise fall} {
            set arrival [get_property $pin arrival_${check}_$edge]
            set slew [get_property $pin slew_${check}_$edge]
            if {$arrival eq "" || abs($arrival) > 1e20 || $slew eq ""} continue
            puts $stream [format "%s\t%s\t%s\t%.3f\t%.3f" [get_full_name $port] $check $edge $arrival $slew]
            incr count
        }
    }
}
puts $stream "end\t$count"
close $stream
puts "drive at $corner: $count arrivals"
