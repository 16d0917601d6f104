set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/floorplan.tcl
source $flow_dir/pins.tcl
source $flow_dir/scan_swap.tcl

# REPAIR SETTINGS
# Settings of the tool set's own repair, where it has some, are kept in the database from here on,
# so that placement, the repair after the clock tree and routing all see them.
if {[info exists ::env(REPAIR_SETTINGS)] && $::env(REPAIR_SETTINGS) ne ""} { source $::env(REPAIR_SETTINGS) }
