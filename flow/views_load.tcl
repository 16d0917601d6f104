source [file join [file dirname [file normalize [info script]]] views_libraries.tcl]

# ROUTED DESIGN
read_db $::env(ODB)
read_spef $::env(SPEF)
set block [ord::get_db_block]
