source [file join [file dirname [info script]] kit.tcl]

foreach name {VIEW CORNER PAIR FIGURES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set view $::env(VIEW)
set corner $::env(CORNER)
if {$view ni {flat model}} { error "VIEW is flat or model, not $view" }

# DESIGN
foreach lib [kit_liberty $corner] { read_liberty $lib }
if {$view eq "flat"} {
    read_verilog $::env(NETLIST)
} else {
    read_liberty $::env(LIBERTY)
}
read_verilog $::env(PAIR)
link_design mimodet_pair
if {$view eq "flat"} {
    foreach copy {copy_a copy_b} { read_spef -path $copy $::env(SPEF) }
    read_spef $::env(PAIR_SPEF)
}

# CLOCK
set period 740.7
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
# Both pairs take the block's derates, as a top sets them for all of its cells, so the driving
# cells on the outer ports are derated in both. The router writes the model's setup and hold arcs
# derated and its delay arcs underated (each clock-to-output read 1.05 times shorter than flat at
# SS), so the model cell keeps the delay derate and has its checks held at 1.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {$view eq "flat"} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
} else {
    set models [get_lib_cells */mimodet]
    if {[llength $models] != 1} { error "no single model cell mimodet in $::env(LIBERTY)" }
    foreach side {-early -late} { set_timing_derate $side 1.0 -cell_check $models }
}

# OUTER PORTS
# Port figures are taken against the clock port, since a model has no register to count the
# budgets from. A figure is independent of the delay given, which only moves the slack.
set inputs [lmap port [all_inputs] { expr {[get_name $port] in {clk scan_en test_mode} ? [continue] : $port} }]
set outputs [all_outputs]
# rst_n's one-period bound ignores the clock tree, which no setup arc of a model can hold, so both
# pairs time it as the synchroniser's own setup against the clock port. The bound travels in the
# hand-off constraints. The synchroniser resamples rst_n, so there is no hold figure.
set_false_path -hold -from [get_ports rst_n]

set figures [open $::env(FIGURES) w]
set count 0
proc figure {kind name value} {
    puts $::figures [format "%s\t%s\t%.2f" $kind $name $value]
    incr ::count
}
proc ps {seconds} { expr {$seconds * 1e12} }

# INPUT REQUIREMENTS
# Setup is how long before the capturing edge an input must settle, hold how long after the
# launching edge it must stay.
# A port's own slack is that of its worst path, which one search gives for every port at once.
set_input_delay 0 -clock clk $inputs
foreach port $inputs {
    set name [get_full_name $port]
    foreach {check kind} {max input_setup min input_hold} {
        set slack [get_property $port slack_$check]
        if {$slack eq "" || abs($slack) > 1e20} continue
        figure $kind $name [expr {$check eq "max" ? $period - $slack : -$slack}]
    }
}

# INPUT TO OUTPUT
foreach check {max min} {
    foreach end [find_timing_paths -from $inputs -to $outputs -unconstrained -path_delay $check \
                     -group_path_count 100000 -endpoint_path_count 100000] {
        figure through_$check "[get_full_name [get_property $end startpoint]]>[get_full_name [$end pin]]" \
            [ps [$end data_arrival_time]]
    }
}
unset_input_delay -clock clk $inputs

# CLOCK TO OUTPUT
set_output_delay 0 -clock clk $outputs
foreach port $outputs {
    set pin [sta::get_port_pin $port]
    foreach {check kind} {max output_max min output_min} {
        set times [lmap edge {rise fall} { get_property $pin arrival_${check}_$edge }]
        set times [lmap time $times { expr {$time eq "" || abs($time) > 1e20 ? [continue] : $time} }]
        if {[llength $times] == 0} continue
        figure $kind [get_full_name $port] [tcl::mathfunc::$check {*}$times]
    }
}

# ACROSS THE ABUTMENT
# Each of copy_b's west pins is judged on its own, in the flat pair a pin of the hierarchy and in
# the model pair a pin of the model.
foreach pin [get_pins {copy_b/west_*}] {
    set name [get_full_name $pin]
    set group [expr {[string match copy_b/west_scan* $name] ? "scan" : "chain"}]
    foreach {check kind} {max setup min hold} {
        set ends [find_timing_paths -through $pin -path_delay $check -group_path_count 1]
        if {[llength $ends] == 0} continue
        figure abut_${group}_$kind $name [ps [[lindex $ends 0] slack]]
    }
}

puts $figures "end\t$count"
close $figures
puts "liberty_match $view $corner: $count figures"
