set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/floorplan.tcl
source $flow_dir/pins.tcl
source $flow_dir/scan_swap.tcl
