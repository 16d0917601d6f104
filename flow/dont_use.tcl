# Applies the one don't-use list (flow/dont_use.cells, exported as DONT_USE_CELLS) to the session.
# The floorplan sources it ahead of its repair, the ECO and the Vt recovery on the routed database.
if {![info exists ::env(DONT_USE_CELLS)] || [llength $::env(DONT_USE_CELLS)] < 4} {
    error "dont_use.tcl: DONT_USE_CELLS is not set from flow/dont_use.cells"
}
set_dont_use $::env(DONT_USE_CELLS)
puts "dont_use: [llength $::env(DONT_USE_CELLS)] patterns"
