# Timing at both corners with a built tree, clock arrivals, limits and cell counts.
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach flavour {L R SL} {
        foreach library [list INVBUF_${flavour}VT_${tag}_nldm_220122.lib.gz SIMPLE_${flavour}VT_${tag}_nldm_211120.lib.gz \
            AO_${flavour}VT_${tag}_nldm_211120.lib.gz OA_${flavour}VT_${tag}_nldm_211120.lib.gz SEQ_${flavour}VT_${tag}_nldm_220123.lib] {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_$library
        }
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
switch $::env(PARASITICS) {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extraction {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        set spef [file rootname $::env(ODB)].spef
        write_spef $spef
        foreach corner {slow fast} { read_spef -corner $corner $spef }
    }
}

puts "STAGE REPORT"
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# CLOCK ARRIVALS
# Insertion delay and skew at each corner, and how far the registers on port paths lie from the
# mean arrival that the port budgets count from.
foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1
    report_clock_skew -setup -corner $corner -digits 1
    report_clock_skew -hold -corner $corner -digits 1
}
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set port_registers {}
# scan_en reaches every scan flop, but no mode of sign-off times it.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode rst_n}} { lappend data_inputs $port }
}
foreach inst [get_fanout -from $data_inputs -endpoints_only -only_cells] { lappend port_registers [get_full_name $inst] }
foreach inst [get_fanin -to [all_outputs] -startpoints_only -only_cells] { lappend port_registers [get_full_name $inst] }
dict for {corner pins} [::clock_arrival::sinks clk] {
    set mean [::clock_arrival::mean $pins]
    set worst 0.0
    set worst_pin ""
    dict for {pin arrival} $pins {
        if {[get_full_name [$pin instance]] ni $port_registers} continue
        if {abs($arrival - $mean) > $worst} {
            set worst [expr {abs($arrival - $mean)}]
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "clock %s: mean arrival %.1f ps over %d registers; a port register lies %.1f ps from it (%s)" \
        $corner $mean [dict size $pins] $worst $worst_pin]
}

set block [ord::get_db_block]
set counts [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        dict incr counts macros
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        dict incr counts physical
    } else {
        dict incr counts cells
        if {[regexp {_ASAP7_75t_SL$} $name]} { dict incr counts slvt }
    }
}
dict for {key value} $counts { puts [format "count %-10s %d" $key $value] }
puts [format "slvt share %.1f%%" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
