# REPAIR PRICE
# The router's repair weighs area against period, and at its default price it stopped 77 ps short
# after the clock tree with 1 % of the period costing about 2 % of area. The core has room (68 %
# after routing, 75 % allowed), so speed is priced at 30. floorplan_stage.tcl sources this, and
# the setting stays in the database for placement, the repair after the tree and routing.
set_opt_config -area_per_period 30
