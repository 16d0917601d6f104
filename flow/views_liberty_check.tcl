proc fail {message} {
    puts "views_liberty_check: FAIL: $message"
    exit 1
}

if {![info exists ::env(LIBERTY)] || ![file exists $::env(LIBERTY)]} { fail "LIBERTY is not set or missing" }
if {[catch {read_liberty $::env(LIBERTY)} message]} { fail "read_liberty: $message" }
set cell [get_lib_cells -quiet mimodet/mimodet]
if {$cell eq ""} { fail "no cell mimodet in $::env(LIBERTY)" }

# ARCS BY PORT
set roles [dict create setup setup hold hold "Reg Clk to Q" output "Latch D to Q" output]
set counts [dict create]
foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    set kind [expr {[dict exists $roles $role] ? [dict get $roles $role] : "other"}]
    dict incr counts [[$arc_set to] name],$kind
}
proc count {port kind} {
    expr {[dict exists $::counts $port,$kind] ? [dict get $::counts $port,$kind] : 0}
}

set no_arcs [expr {[info exists ::env(NO_ARCS)] ? $::env(NO_ARCS) : ""}]
set no_hold [expr {[info exists ::env(NO_HOLD)] ? $::env(NO_HOLD) : ""}]
set clocks {clk}
set failures {}
set ports 0
puts [format "%-18s %-6s %5s %5s %6s %5s" port dir setup hold output other]
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
    set bus [$iterator next]
    if {[$bus is_pwr_gnd]} continue
    set members [list $bus]
    if {[$bus is_bus]} {
        set members {}
        set bits [$bus member_iterator]
        while {[$bits has_next]} { lappend members [$bits next] }
        $bits finish
    }
    foreach port $members {
        incr ports
        set name [$port name]
        set direction [get_property $port direction]
        set setup [count $name setup]
        set hold [count $name hold]
        set output [count $name output]
        set other [count $name other]
        puts [format "%-18s %-6s %5d %5d %6d %5d" $name $direction $setup $hold $output $other]
        if {$name in $clocks || $name in $no_arcs} {
            if {$setup + $hold + $output} { lappend failures "$name has data arcs" }
        } elseif {$direction eq "input"} {
            if {!$setup} { lappend failures "$name has no setup arc" }
            if {!$hold && $name ni $no_hold} { lappend failures "$name has no hold arc" }
        } elseif {!$output} {
            lappend failures "$name has no clock-to-output arc"
        }
    }
}
$iterator finish
puts "$ports ports, [llength [$cell timing_arc_sets]] arc sets"

# INSERTION DELAY
# A wrapper that clocks one copy shows the clock tree delay that the Liberty carries.
set wrapper [file rootname $::env(LIBERTY)].wrapper.v
set stream [open $wrapper w]
puts $stream "module wrapper (input clk);\n  mimodet block (.clk(clk));\nendmodule"
close $stream
read_verilog $wrapper
link_design wrapper
file delete $wrapper
create_clock -name clk -period 740.7 [get_ports clk]
set_propagated_clock [all_clocks]
with_output_to_variable latency { report_clock_latency -include_internal_latency -digits 1 }
if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $latency -> early late]} {
    fail "no clock latency in:\n$latency"
}
puts "insertion delay in the Liberty (ideal clock edge): early $early ps, late $late ps"
if {$late <= 0} { lappend failures "no insertion delay on the clock pin" }

if {[llength $failures]} {
    foreach failure $failures { puts "views_liberty_check: $failure" }
    fail "[llength $failures] ports miss arcs"
}
puts "views_liberty_check: PASS"
