source [file join [file dirname [file normalize [info script]]] views_libraries.tcl]

# ROUTED DESIGN
read_db $::env(ODB)
read_spef $::env(SPEF)
set block [ord::get_db_block]

# TIMER SETTINGS
# A timer setting of the tool set's own, where there is one, makes arcs read as sign-off reads them.
if {[info exists ::env(TIMER_SETTINGS)] && $::env(TIMER_SETTINGS) ne ""} { source $::env(TIMER_SETTINGS) }
