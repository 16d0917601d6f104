source [file join [file dirname [info script]] load_layout.tcl]

set count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 20}]
set json [require_env JSON]

# WORST SETUP ENDPOINTS
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -format json > $json
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1

# ENDPOINTS NEAR THE LIMIT
# Setup endpoints under 10, 20 and 30 ps of slack, by the unit that holds the endpoint.
set near [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 30] {
    set slack [expr {[$path_end slack] * 1e12}]
    set name [string map {\\ {}} [get_full_name [$path_end pin]]]
    regexp {^([^./]+)} $name -> unit
    regsub {\[[0-9]+\]$} $unit {} unit
    foreach bound {10 20 30} {
        if {$slack < $bound} { dict incr near "$unit $bound" }
    }
}
foreach key [lsort [dict keys $near]] { puts "near $key [dict get $near $key]" }
