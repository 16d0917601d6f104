source [file join [file dirname [info script]] kit.tcl]

proc require_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

proc require_file {path} {
    if {![file exists $path]} { error "missing $path" }
    return $path
}

proc check_result {name failures} {
    if {[llength $failures]} {
        foreach failure $failures { puts "$name: $failure" }
        puts "$name: FAIL"
        exit 1
    }
    puts "$name: PASS"
}

# LAYOUT
read_layout_views
read_def [require_file [require_env DEF]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIMING
# Only for the checks that time the clock: libraries of one corner, the mode's SDC, and the
# extracted parasitics, or placement estimates where none exist.
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
    foreach lib [kit_liberty $corner] { read_liberty [require_file $lib] }
    # The port budgets count from the mean arrival once the tree is built.
    set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]
    read_sdc [require_file [require_env SDC]]
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        read_spef [require_file $::env(SPEF)]
    } else {
        puts "no SPEF: parasitics estimated from placement"
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement
    }
    set_propagated_clock [all_clocks]
}
