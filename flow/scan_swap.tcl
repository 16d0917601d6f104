set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Each plain flop becomes its scan twin (SDFH for DFFHQN, SDFL for DFFLQN) of the same drive and
# flavour. Both store D inverted on QN, so the function stays; SI and SE are added, and the chains
# invert from flop to flop. The reset synchroniser's flops stay plain and out of the chains.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
set without_twin {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match "DFF*" $master_name]} continue
    if {[regexp {^u_reset_sync[./]} [$inst getName]]} {
        lappend kept [$inst getName]
        continue
    }
    if {![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavour]} {
        lappend without_twin "[$inst getName] ($master_name)"
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_$flavour]
    if {$scan_master eq "NULL"} {
        lappend without_twin "[$inst getName] ($master_name)"
        continue
    }
    # The scan twin has two more pins, so it is a new instance that takes over the flop's
    # connections and name.
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

puts "scan swap: $swapped flops swapped, [llength $kept] kept plain: [join $kept {, }]"
if {[llength $without_twin]} {
    utl::warn FLW 910 "scan swap: [llength $without_twin] flops have no scan twin: [join [lrange $without_twin 0 19] {, }]"
}
