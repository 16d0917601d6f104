proc fail {message} {
    puts "views_sdc_check: FAIL: $message"
    exit 1
}

source [file join [file dirname [file normalize [info script]]] views_libraries.tcl]
read_verilog $::env(NETLIST)
link_design mimodet

# STANDALONE
set stream [open $::env(SDC)]
set text [read $stream]
close $stream
foreach word {source at_mean_arrival -reference_pin clock_tree_built} {
    if {[string first $word $text] >= 0} { fail "$::env(SDC) uses $word" }
}
if {[catch {read_sdc $::env(SDC)} message]} { fail "read_sdc: $message" }

# WHAT IT SETS
report_clock_properties
set delays [regexp -all -line {^set_input_delay } $text]
set outputs [regexp -all -line {^set_output_delay } $text]
puts "[llength [all_inputs]] inputs, [llength [all_outputs]] outputs, $delays input delays, $outputs output delays"
if {!$delays || !$outputs} { fail "no port budgets in $::env(SDC)" }
puts "views_sdc_check: PASS"
