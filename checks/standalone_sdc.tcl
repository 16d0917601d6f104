source [file join [file dirname [file normalize [info script]]] kit.tcl]

proc fail {message} {
    puts "standalone_sdc: FAIL: $message"
    exit 1
}

foreach name {NETLIST SPEF SDC CORNER MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set tag "$mode $corner"
foreach name {NETLIST SPEF SDC} {
    if {![file isfile $::env($name)] || [file size $::env($name)] == 0} { fail "missing $::env($name)" }
}

# FILE OF THIS MODE AND CORNER
# The views name the mode and the corner of the registers' mean in the file's first lines.
set stream [open $::env(SDC)]
set head [read $stream 400]
close $stream
if {![regexp {^# mimodet, (\S+) mode, standalone\.} $head -> sdc_mode] || $sdc_mode ne $mode} {
    fail "$::env(SDC) is not the standalone file of the $mode mode"
}
if {![regexp {clock arrival at (\S+) } $head -> sdc_corner] || $sdc_corner ne $corner} {
    fail "$::env(SDC) is not the standalone file of $corner"
}

# DESIGN
foreach library [kit_liberty $corner] {
    if {![file isfile $library]} { fail "missing library $library" }
    if {[catch {read_liberty $library} message]} { fail "read_liberty $library: $message" }
}
if {[catch {read_verilog $::env(NETLIST)} message]} { fail "read_verilog: $message" }
if {[catch {link_design mimodet} message] || [llength [get_cells -quiet *]] == 0} { fail "link_design: $message" }
if {[catch {read_spef $::env(SPEF)} message]} { fail "read_spef: $message" }
if {[catch {read_sdc $::env(SDC)} message]} { fail "read_sdc: $message" }

# CONSTRAINTS AS READ
set clock [get_clocks -quiet clk]
if {$clock eq ""} { fail "no clock clk in $::env(SDC)" }
if {![get_property $clock is_propagated]} { fail "clk is not propagated in $::env(SDC)" }
puts [format "standalone_sdc %s: clk period %.1f ps, propagated" $tag [get_property $clock period]]

# PARASITICS
# The SPEF leaves out nets without wires, such as unused outputs. A driver without parasitics that
# has loads would be timed without its wire, which fails.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no annotation report: $annotation"
}
set loaded {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    if {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        fail "unknown pin in the annotation report: $name"
    }
    if {$net in {"" NULL}} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend loaded $name }
}
puts "standalone_sdc $tag: $unannotated drivers without parasitics, [llength $loaded] of them with loads"
set failures {}
if {$partial} { lappend failures "$partial drivers with partial parasitics" }
if {[llength $loaded]} { lappend failures "[llength $loaded] loaded nets without parasitics ([lrange $loaded 0 4])" }

# UNCONSTRAINED ENDPOINTS AND OTHER SETUP PROBLEMS
# Each problem of check_setup is a line of its own, followed by indented names. The lines go to
# the log indented, apart from the session's own warnings.
sta::redirect_string_begin
check_setup -verbose
set problems [string trim [sta::redirect_string_end]]
set unconstrained 0
foreach line [split $problems \n] {
    if {$line eq ""} continue
    puts "    $line"
    if {[string is space [string index $line 0]]} continue
    if {[regexp {There are (\d+) unconstrained endpoints} $line -> unconstrained]} {
        lappend failures "$unconstrained unconstrained endpoints"
    } else {
        lappend failures "check_setup: $line"
    }
}
puts "standalone_sdc $tag: $unconstrained unconstrained endpoints"

# SLACK
# Each search's path ends are released before the next search, and the reports wait for both.
# Sessions that kept them across searches aborted in OpenSTA 3.1.0.
set failed_checks {}
foreach check {max min} {
    set name [dict get {max setup min hold} $check]
    set ends [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} { fail "no $name path" }
    set end [lindex $ends 0]
    # Path ends give their slack in seconds.
    set slack [expr {[$end slack] * 1e12}]
    set endpoint [get_full_name [$end pin]]
    unset ends end
    set violators [sta::endpoint_violation_count $check]
    puts [format "standalone_sdc %s: %s %+.2f ps at %s, endpoints below zero: %d" $tag $name $slack $endpoint $violators]
    if {$slack < 0} {
        lappend failures [format "%s %+.2f ps" $name $slack]
        lappend failed_checks $check
    }
}

# WORST PATHS
foreach check $failed_checks {
    report_checks -path_delay $check -slack_max 0 -format full_clock_expanded -fields {slew cap fanout} -digits 2
    report_checks -path_delay $check -slack_max 0 -group_path_count 20 -endpoint_path_count 1 -format end -digits 2
}

if {[llength $failures]} { fail [join $failures ", "] }
puts "standalone_sdc $tag: PASS"
