# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE GRID
# Rails on M1 and M2 along the rows and upright straps on M9, which are the block's supply pins.
# The rails reach M9 through via stacks of two cut columns every 4.32 um of each net: a stack of
# single cuts from M2 to M9 has about 100 ohm, and at 8 um with one column the drop at the flow's
# default activity reached 129 mV (20%) against 49 mV. M8 carries no strap. One over the rows would
# leave the rails under it with no via along the whole die, because pdngen keeps every stack clear
# of an M8 strap by the strap's wide-metal spacing (PDN-0179). Over the macro band the SRAM grid's
# halos cut an M8 strap down to pieces in the pin channels, and with the 5.92 um channels of release
# 1.2 pdngen left none of them.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M9 pitch of each net is half the width step of the outline, so it divides the width and the
# next copy in the row continues the pattern: VDD at 1.0 um plus 4.32 um steps, VSS half a pitch on.
set strap_pitch 4.32
if {[[$block getDieArea] dx] % round($strap_pitch * $dbu) != 0} {
    utl::error FLW 950 "pdn: the M9 pitch of $strap_pitch um does not divide the width"
}
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing [expr {$strap_pitch / 2 - 0.8}] -pitch $strap_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
# Cut arrays take the pitch of the deck's spacing rules only with -cut_pitch. At the default the
# V6 cuts stand 34 nm apart (45 nm needed) and V8 cuts break the GDS wire check, and one pitch of
# 114 nm keeps every cut layer of a stack clear.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}

# SRAM GRID
# The SRAMs' M4 supply stripes join the M9 straps that cross them through via stacks.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 2 -cut_pitch {0.114 0.114}
