set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM

# LIBRARIES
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

# ROUTED DESIGN
read_db $::env(ODB_IN)
read_sdc $::env(SDC_IN)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
source [file join [file dirname [file normalize [info script]]] dont_use.tcl]
define_process_corner -ext_model_index 0 X
set spef [file rootname $::env(ODB_OUT)].spef

# Timing reads extracted wires only through a SPEF, so reports extract, write and read one.
proc report_extracted {title} {
    upvar platform_dir platform_dir spef spef
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} { read_spef -corner $corner $spef }
    puts $title
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    report_check_types -max_slew -max_capacitance -violators
}

report_extracted "ECO BEFORE"

# REPAIR
# A repair hook of the tool set's own, where there is one, takes the place of the steps below.
set block [ord::get_db_block]
if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) ne ""} {
    remove_fillers
    source $::env(ECO_REPAIR)
} else {
    # Cells that stay are locked, so that only new and resized cells move in legalisation.
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    # Repair reads the extracted wires of the SPEF; nets that it changes are estimated anew.
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 10
    repair_timing -hold -hold_margin 0
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # ROUTING OF THE CHANGE
    # Nets whose pins were added, resized or moved lose their wires, and both routers take them anew.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc [file rootname $::env(ODB_OUT)]_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

report_extracted "ECO AFTER"

source [file join [file dirname [info script]] vt_recover.tcl]
puts "VT RECOVERY AFTER"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db $::env(ODB_OUT)
write_sdc $::env(SDC_OUT)
