source [file join [file dirname [info script]] load_layout.tcl]

set limit [require_env UTILISATION_LIMIT]

proc box_area {box} {
    expr {double([$box dx]) * [$box dy] / ($::dbu * $::dbu)}
}

# AREAS
# Areas count over the outline (die): the rows leave out the SRAM band and a strip one row high
# along the south edge.
set core [box_area [$block getDieArea]]
set cells 0.0
set macros 0.0
set physical 0.0
set outside {}
set core_box [$block getDieArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set physical [expr {$physical + $area}]
    } else {
        set cells [expr {$cells + $area}]
    }
    if {![$inst isPlaced]} {
        lappend outside "[$inst getName] (not placed)"
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
        [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        lappend outside [$inst getName]
    }
}
if {$core <= 0} { error "no die area in $::env(DEF)" }

# The outline is sized for cells and SRAMs together, so that is the figure held to the limit.
set outline [expr {($cells + $macros) / $core}]
set free [expr {$cells / ($core - $macros)}]
puts [format "outline %.1f um2, SRAMs %.1f um2, standard cells %.1f um2, taps and fill %.1f um2" $core $macros $cells $physical]
puts [format "utilisation of the outline by cells and SRAMs: %.1f%%" [expr {100 * $outline}]]
puts [format "utilisation of the area beside the SRAMs by cells: %.1f%%" [expr {100 * $free}]]

set failures {}
if {$outline > $limit} {
    lappend failures [format "utilisation %.1f%% above %.1f%%" [expr {100 * $outline}] [expr {100 * $limit}]]
}
if {[llength $outside]} {
    lappend failures "[llength $outside] instances not placed inside the outline, such as [lrange $outside 0 4]"
}
check_result utilisation $failures
