source [file join [file dirname [info script]] kit.tcl]

foreach name {NETLIST PAIR SPEF PAIR_SPEF CORNER MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set corner $::env(CORNER)
set mode $::env(MODE)

# DESIGN
foreach lib [kit_liberty $corner] { read_liberty $lib }
read_verilog $::env(NETLIST)
read_verilog $::env(PAIR)
link_design mimodet_pair
foreach copy {copy_a copy_b} {
    read_spef -path $copy $::env(SPEF)
}
# The timer keeps a net's parasitics under its driver, so a copy's port nets driven from outside
# it would be left bare. Their wires are joined into nets of the pair and read last.
read_spef $::env(PAIR_SPEF)

# CLOCK
set period [dict get {func 740.7 shift 5000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [get_clocks clk]

# MODE
# In shift mode the scan flops are held in shift at their SE pins, not at scan_en: the timer passes
# no rising edge through a clock gate whose SE is held at 1, which would leave the gated flops untimed.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} else {
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
    if {[llength $scan_flops] == 0} { error "no scan flops" }
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# BOUNDARY AND DERATES
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# OUTER PORTS
# The outer ports keep the block's budgets, counted from the registers' mean clock arrival as in
# the block's own constraints; only the abutment is judged here.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {[lsearch $outside -reference_pin] < 0} { error "no mean clock arrival for the outer ports" }
set chain_inputs [get_ports {west_*}]
set chain_outputs [get_ports {east_*}]
set stream_inputs [get_ports -quiet {a_* b_*} -filter "direction == input"]
set stream_outputs [get_ports -quiet {a_* b_*} -filter "direction == output"]
set_input_delay {*}$outside -max 300 [concat $stream_inputs [get_ports {scan_en test_mode rst_n}]]
set_input_delay {*}$outside -min 0 [concat $stream_inputs [get_ports {scan_en test_mode rst_n}]]
set_output_delay {*}$outside -max 300 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs
set_input_delay {*}$outside -max 260 $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set_output_delay {*}$outside -max 260 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs
# rst_n is asynchronous and resampled by the synchronisers.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ACROSS THE ABUTMENT
set failures {}
puts [format "%-6s %-6s %-6s %-6s %12s" mode corner group check "slack (ps)"]
# Paths are taken through copy_b's west pins: the timer finds none through a net that only joins
# hierarchical pins.
foreach group {chain scan} {
    set pins [get_pins [expr {$group eq "chain" ? {copy_b/west_slot copy_b/west_stall copy_b/west_chunk*} : {copy_b/west_scan*}}]]
    foreach check {max min} {
        set ends [find_timing_paths -through $pins -path_delay $check -group_path_count 1 -sort_by_slack]
        if {[llength $ends] == 0} {
            lappend failures "no $check path across the abutment through the $group pins"
            continue
        }
        # Path ends give their slack in seconds.
        set slack [expr {[[lindex $ends 0] slack] * 1e12}]
        puts [format "%-6s %-6s %-6s %-6s %12.1f" $mode $corner $group [dict get {max setup min hold} $check] $slack]
        if {$slack < 0} {
            lappend failures [format "%s %s across the abutment: %.1f ps" $group [dict get {max setup min hold} $check] $slack]
            report_checks -through $pins -path_delay $check -format full_clock_expanded -fields {slew cap fanout}
        }
    }
}

# INSIDE EACH COPY
# Paths that start and end in one copy are the block's own, and must read as sign-off reads the
# block: the worst of each is printed beside its endpoint for comparison with sign-off's report.
set registers [all_registers -cells]
foreach copy {copy_a copy_b} {
    set own [lmap cell $registers { expr {[string match $copy/* [get_full_name $cell]] ? $cell : [continue]} }]
    if {[llength $own] == 0} { error "no registers in $copy" }
    foreach check {max min} {
        set ends [find_timing_paths -from $own -to $own -path_delay $check -group_path_count 1 -sort_by_slack]
        if {[llength $ends] == 0} {
            lappend failures "no $check path inside $copy"
            continue
        }
        set end [lindex $ends 0]
        puts [format "%-6s %-6s %-6s %-6s %12.1f  %s" $mode $corner $copy [dict get {max setup min hold} $check] \
            [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]]
    }
}

# WHOLE PAIR, FOR REFERENCE
# The outer ports count from the mean arrival over both copies, so the pair's worst path can be
# an outer port's that the block alone reads differently.
report_worst_slack -max
report_worst_slack -min

if {[llength $failures]} {
    foreach failure $failures { puts "flat_two_copy: $failure" }
    puts "flat_two_copy $mode $corner: FAIL"
    exit 1
}
puts "flat_two_copy $mode $corner: PASS"
