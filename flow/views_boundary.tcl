source [file join [file dirname [file normalize [info script]]] views_libraries.tcl]
read_verilog $::env(NETLIST)
link_design mimodet
read_spef $::env(SPEF)

# CONSTRAINTS
# The block's own, with the driving cells on the data inputs held back for the second timing.
set stream [open $::env(SDC)]
set lines [split [read $stream] \n]
close $stream
set drivers {}
set kept {}
foreach line $lines {
    if {[regexp {^set_driving_cell .*get_ports \{([^\}]+)\}\]$} $line -> port] && $port ne "clk"} {
        lappend drivers $line
    } else {
        lappend kept $line
    }
}
set copy $::env(BOUNDARY).sdc
set stream [open $copy w]
puts $stream [join $kept \n]
close $stream
read_sdc $copy
file delete $copy
set clock_ports [lmap pin [get_property [get_clocks clk] sources] { get_full_name $pin }]
if {$clock_ports ne "clk"} { error "the clock is not on port clk alone: $clock_ports" }
set inputs [lmap port [all_inputs] { expr {[get_full_name $port] in $clock_ports ? [continue] : $port} }]
# The pin's capacitance stands for the whole port net, so the inputs take no load of their own.
set_load 0 $inputs

proc port_slacks {} {
    set slacks [dict create]
    foreach port $::inputs {
        foreach check {max min} {
            set slack [get_property $port slack_$check]
            if {$slack eq "" || abs($slack) > 1e20} continue
            dict set slacks [get_full_name $port] $check $slack
        }
    }
    return $slacks
}

# IDEAL EDGE AT THE PIN
# The top's arrival and slew at each pin as an ideal edge into the port net, which is how the
# model's tables are made.
set stream [open $::env(DRIVE)]
set drive_lines [split [string trim [read $stream]] \n]
close $stream
if {![regexp {^end\t(\d+)$} [lindex $drive_lines end] -> expected] || $expected != [llength $drive_lines] - 1} {
    error "$::env(DRIVE) is cut short"
}
set_input_delay 0 -clock clk $inputs
foreach line [lrange $drive_lines 0 end-1] {
    lassign [split $line \t] name check edge arrival slew
    set_input_delay $arrival -clock clk -$check -$edge [get_ports $name]
    set_input_transition $slew -$check -$edge [get_ports $name]
}
set ideal [port_slacks]

# DRIVING CELL INTO THE PORT NET
foreach line $drivers { eval $line }
set_input_delay 0 -clock clk $inputs
set driven [port_slacks]

# CORRECTIONS
# The model's setup arc on a pin takes the setup slack that the driven port loses against the
# ideal edge, and its hold arc the hold slack.
set stream [open $::env(BOUNDARY) w]
set count 0
foreach port $inputs {
    set name [get_full_name $port]
    foreach check {max min} kind {setup hold} {
        if {![dict exists $ideal $name $check] || ![dict exists $driven $name $check]} continue
        puts $stream [format "%s\t%s\t%.2f" $kind $name [expr {[dict get $ideal $name $check] - [dict get $driven $name $check]}]]
        incr count
    }
}
puts $stream "end\t$count"
close $stream
puts "boundary at $corner: $count corrections"
