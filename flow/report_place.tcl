# Placement figures at the slow corner: setup slack with ideal clocks, utilisation and cell counts.
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM
foreach flavour {L R SL} {
    foreach library [list INVBUF_${flavour}VT_SS_nldm_220122.lib.gz SIMPLE_${flavour}VT_SS_nldm_211120.lib.gz \
        AO_${flavour}VT_SS_nldm_211120.lib.gz OA_${flavour}VT_SS_nldm_211120.lib.gz SEQ_${flavour}VT_SS_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$library
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_db $::env(ODB)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

puts "PLACE REPORT"
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# FUNCTIONAL MODE
# The layout constraints leave scan_en free, so the figures above include the scan enable tree at
# the functional period. Held at 0 as in the functional mode, it leaves the functional paths.
set_case_analysis 0 [get_ports scan_en]
puts "functional mode"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
check_placement -verbose

set block [ord::get_db_block]
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macros
    } elseif {[string match "TAPCELL*" $name]} {
        dict incr counts taps
    } else {
        dict incr counts cells
        if {[string match "SDF*" $name]} { dict incr counts scan_flops }
        if {[string match "DFF*" $name]} { dict incr counts plain_flops }
        if {[string match "ICG*" $name]} { dict incr counts clock_gates }
        if {[regexp {_ASAP7_75t_SL$} $name]} { dict incr counts slvt }
    }
}
dict for {key value} $counts { puts [format "count %-12s %d" $key $value] }
puts [format "slvt share %.1f%%" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
