read_db $::env(ODB)
set block [ord::get_db_block]
set work $::env(VIEWS_WORK)

# ABSTRACTS
# The first blocks each layer in use over the whole block, the second keeps the shapes; the LEF
# script takes pins and the routing layers from the first and the supply straps' surroundings
# from the second.
write_abstract_lef -bloat_occupied_layers $work/occupied.lef
write_abstract_lef $work/detailed.lef

# NETLISTS
# Physical-only cells are those without a signal pin: taps and fill.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical} continue
    set signals 0
    foreach mterm [$master getMTerms] { incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}] }
    if {!$signals} { lappend physical [$master getName] }
}
puts "physical-only cells: [lsort $physical]"
write_verilog -remove_cells $physical $::env(VIEWS_DIR)/mimodet.v
write_verilog -include_pwr_gnd $::env(VIEWS_DIR)/mimodet_physical.v
