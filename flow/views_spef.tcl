source [file join [file dirname [file normalize [info script]]] read_layout.tcl]

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance. They take the platform's via values
# (setRC.tcl, in kohm there), and V9, which it leaves out, takes V8's, as in sign-off's extraction.
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
