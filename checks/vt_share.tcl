source [file join [file dirname [info script]] load_layout.tcl]

set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 0.32}]

# COUNT BY FLAVOUR
# Taps, fill and decap carry no logic and are left out, as are the SRAMs.
set counts [dict create L 0 R 0 SL 0]
set physical 0
set other {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr physical
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        lappend other $name
        continue
    }
    dict incr counts $flavour
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} { error "no standard cells in $::env(DEF)" }
puts [format "%-6s %8s %7s" flavour cells share]
foreach flavour {L R SL} {
    puts [format "%-6s %8d %6.1f%%" ${flavour}VT [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
puts "left out: $physical taps, fill and decap"

set failures {}
if {[llength $other]} {
    lappend failures "[llength $other] cells of no known flavour, such as [lrange [lsort -unique $other] 0 4]"
}
set share [expr {double([dict get $counts SL]) / $total}]
if {$share > $limit} {
    lappend failures [format "SLVT on %.1f%% of %d cells, above %.0f%%" [expr {100 * $share}] $total [expr {100 * $limit}]]
}
check_result vt_share $failures
