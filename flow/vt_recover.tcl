# VT RECOVERY
# Repair at a high price for speed leaves more SLVT cells than the 32% of instances allowed. The
# kit's Vt flavours of a cell share one footprint and one pin layout, so an SLVT cell with setup
# slack to spare goes back to its LVT twin on the routed database with no new wires. Cells go
# back in order of slack until 28% remain, and any cell on a path that then falls below the worst
# slack before recovery is restored. Sequential cells, cells that drive clock nets and cells with
# under 25 ps of setup slack stay as they are.
set vt_share_target [expr {[info exists ::env(VT_SHARE_TARGET)] ? $::env(VT_SHARE_TARGET) : 0.28}]
set vt_least_slack 25.0
set vt_batch 4000
set block [ord::get_db_block]

proc slvt_share {} {
    set cells 0
    set slvt {}
    foreach inst [$::block getInsts] {
        set name [[$inst getMaster] getName]
        if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL $name]} { lappend slvt $inst }
    }
    return [list $cells $slvt]
}

proc worst_setup_ps {} {
    expr {[sta::worst_slack_cmd max] * 1e12}
}

lassign [slvt_share] cells slvt
set floor [worst_setup_ps]
puts [format "vt: %d of %d cells SLVT (%.1f%%), worst setup %.2f ps" [llength $slvt] $cells \
    [expr {100.0 * [llength $slvt] / $cells}] $floor]

# CANDIDATES
set candidates {}
foreach inst $slvt {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|DLL|DHL|ICG)} $master_name]} continue
    set twin [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master_name]
    if {[[ord::get_db] findMaster $twin] eq "NULL"} continue
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) { if {[string match $pattern $twin]} { set barred 1 } }
    if {$barred} continue
    set slack 1e9
    set clock_driver 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock_driver 1 }
        set pin_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$pin_slack ne "" && $pin_slack < $slack} { set slack $pin_slack }
    }
    if {$clock_driver || $slack < $vt_least_slack} continue
    lappend candidates [list $slack [$inst getName] $master_name $twin]
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "vt: [llength $candidates] SLVT cells with at least $vt_least_slack ps of setup slack"

# SWAPS IN BATCHES
set swapped [dict create]
set next 0
while {$next < [llength $candidates]} {
    set needed [expr {int(ceil([llength $slvt] - [dict size $swapped] - $vt_share_target * $cells))}]
    if {$needed <= 0} break
    set batch [lrange $candidates $next [expr {$next + min($needed, $vt_batch) - 1}]]
    incr next [llength $batch]
    foreach entry $batch {
        lassign $entry slack name master_name twin
        replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
        dict set swapped $name $master_name
    }

    # Cells on a path that fell below the floor go back, until none is left.
    while 1 {
        set restored 0
        foreach path_end [find_timing_paths -path_delay max -slack_max [expr {$floor - 0.05}] \
                -group_path_count 10000 -endpoint_path_count 1] {
            foreach pin [[$path_end path] pins] {
                set name [get_full_name [$pin instance]]
                if {[dict exists $swapped $name]} {
                    replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $swapped $name]] 0]
                    dict unset swapped $name
                    incr restored
                }
            }
        }
        if {!$restored} break
        puts "vt: $restored cells restored"
    }
    puts [format "vt: %d cells swapped so far, worst setup %.2f ps" [dict size $swapped] [worst_setup_ps]]
}

lassign [slvt_share] cells slvt
puts [format "vt: %d cells back to LVT; %d of %d cells SLVT (%.1f%%), worst setup %.2f ps" [dict size $swapped] \
    [llength $slvt] $cells [expr {100.0 * [llength $slvt] / $cells}] [worst_setup_ps]]
