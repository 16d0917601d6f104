source [file join [file dirname [file normalize [info script]]] views_load.tcl]

# CONSTRAINTS OF THE MODE
# Port budgets count from the registers' mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# MEAN CLOCK ARRIVAL
# Over the rising-edge registers, as the budgets count it: SRAMs and clock gates are left out.
set rise [lindex [[get_clocks clk] waveform] 0]
set early 0.0
set late 0.0
set count 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $inst -filter "direction == output"] { sta::is_clock $out }]} continue
    set early [expr {$early + [get_property $pin arrival_min_rise] - $rise}]
    set late [expr {$late + [get_property $pin arrival_max_rise] - $rise}]
    incr count
}
if {!$count} { error "no register on clk" }
set early [expr {$early / $count}]
set late [expr {$late / $count}]
set mean [mean_clock_arrival clk]
puts [format "clock arrival at %s over %d registers: early %.2f ps, late %.2f ps, mean %.2f ps" $corner $count $early $late $mean]
if {abs(($early + $late) / 2 - $mean) > 0.5} { error "the registers' arrivals do not give the budgets' mean" }

# STANDALONE COPY
# The written constraints count each budget from a reference register near the mean, whose
# early and late arrivals the timer takes as each check needs. Each budget moves onto the clock
# port by the registers' mean arrival of the same side: an input arrives that much later, and
# an output is required that much later. The supply ports, which the netlist lacks, are left out.
set written $::env(SDC_OUT).written
write_sdc -digits 4 $written
set supplies {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { lappend supplies [$bterm getName] }
}
set clock_ports [lmap pin [get_property [get_clocks clk] sources] { get_full_name $pin }]
set shifts [dict create set_input_delay,-max $late set_input_delay,-min $early \
    set_output_delay,-max [expr {-$early}] set_output_delay,-min [expr {-$late}]]

set source [open $written]
set lines [split [read $source] \n]
close $source
set standalone [open $::env(SDC_OUT) w]
set unclocked [open $::env(SDC_OUT_LIBERTY) w]
set header [format "# mimodet, %s mode, standalone. Port budgets count from the clock port: the registers' mean\n# clock arrival at %s (early %.2f ps, late %.2f ps) is added to input delays and taken from\n# output delays, the early one where the check takes the clock early." \
    [file rootname [file tail $::env(MODE_SDC)]] $corner $early $late]
puts $standalone $header
puts $unclocked "$header\n# The clock port has no driving cell, for the timing model."
# The shift mode holds every scan flop's SE pin at 1 rather than scan_en: OpenSTA passes no rising
# edge through a clock gate whose SE is held at 1, so the file as written left the gated flops,
# over half the registers, unclocked for a chip's timer.
set scan_enable_held {set_case_analysis 1 [get_ports {scan_en}]}
set scan_flops_held {set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]}
set scan_lines 0
set moved 0
foreach line $lines {
    if {$line eq $scan_enable_held} {
        set line $scan_flops_held
        incr scan_lines
    }
    if {[regexp {^# (generated-by|libraries):} $line]} continue
    if {[regexp {get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $supplies} continue
    if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{[^\}]+\}\] (.*)$} $line -> command - value middle rest]} {
        if {![regexp -- {(-max|-min)} $middle -> side]} { error "no -max or -min: $line" }
        set line [format "%s %.4f %s %s" $command [expr {$value + [dict get $shifts $command,$side]}] $middle $rest]
        incr moved
    }
    if {[regexp {at_mean_arrival|reference_pin|^source } $line]} { error "not standalone: $line" }
    puts $standalone $line
    if {[regexp {^set_driving_cell .*get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} continue
    puts $unclocked $line
}
close $standalone
close $unclocked
file delete $written
if {[file rootname [file tail $::env(MODE_SDC)]] eq "shift" && $scan_lines != 1} {
    error "the shift constraints hold scan_en in $scan_lines lines, not one"
}
puts "$moved port budgets moved onto the clock port"
