proc fail {message} {
    puts "views_lef_check: FAIL: $message"
    exit 1
}

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
if {[catch {read_lef $::env(LEF)} message]} { fail "read_lef: $message" }
set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster mimodet]
    if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} { fail "no macro mimodet in $::env(LEF)" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "mimodet %.3f x %.3f um" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# PINS
# Every port of the netlist is a pin with a shape; the supplies are on the strap layers only.
set stream [open $::env(NETLIST)]
set header [read $stream 200000]
close $stream
set failures {}
set signals 0
set layers [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes 0
    foreach pin [$mterm getMPins] {
        foreach box [$pin getGeometry] {
            incr shapes
            dict set layers $name [[$box getTechLayer] getName] 1
        }
    }
    if {!$shapes} { lappend failures "pin $name has no shape" }
    switch [$mterm getSigType] {
        POWER - GROUND {
            set on [lsort [dict keys [dict get $layers $name]]]
            if {$on ne [lsort $::env(STRAPS)]} { lappend failures "supply pin $name is on $on" }
            dict set supplies [$mterm getSigType] $name
        }
        default { incr signals }
    }
}
foreach use {POWER GROUND} {
    if {![info exists supplies] || ![dict exists $supplies $use]} { lappend failures "no $use pin" }
}
set expected 0
foreach {- msb lsb} [regexp -all -inline {\n\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?\S+;} $header] {
    incr expected [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
}
puts "$signals signal pins, $expected port bits in the netlist"
if {$signals != $expected} { lappend failures "$signals signal pins for $expected port bits" }

# OBSTRUCTIONS
set covered {}
foreach box [$master getObstructions] {
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        lappend covered [[$box getTechLayer] getName]
    }
}
foreach layer $::env(OBSTRUCT) {
    if {$layer ni $covered} { lappend failures "$layer is not blocked over the outline" }
}
foreach layer $::env(STRAPS) {
    if {$layer in $covered} { lappend failures "strap layer $layer is blocked over the outline" }
}

if {[llength $failures]} {
    foreach failure $failures { puts "views_lef_check: $failure" }
    fail "[llength $failures] faults"
}
puts "views_lef_check: PASS"
