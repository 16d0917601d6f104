source [file join [file dirname [info script]] load_layout.tcl]

set count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 20}]
set json [require_env JSON]

# WORST SETUP ENDPOINTS
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -format json > $json
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
