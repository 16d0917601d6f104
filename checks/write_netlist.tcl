source [file join [file dirname [info script]] kit.tcl]

foreach name {DEF NETLIST} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
if {![file exists $::env(DEF)]} { error "missing layout $::env(DEF)" }

read_layout_views
read_def $::env(DEF)

# Taps, fill and decap have no logic pins, so they are left out of the simulated netlist.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
