# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows, and upright straps on M9, which are the block's supply pins.
# The rails join the straps through via stacks of one cut column (M8 carries only their landing),
# which leave the routing layers under them nearly free. Horizontal M8 straps would run along the
# rails and join nothing, and pdngen refuses the rails between them (PDN-0179). The M9 pitch puts
# at least two straps of each net over every 16.72 um SRAM.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 3.2 -pitch 8.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1

# SRAM GRID
# The SRAMs' M4 supply stripes join the M9 straps that cross them through via stacks.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 2
