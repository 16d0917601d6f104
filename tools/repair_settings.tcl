# REPAIR PRICE
# The router's repair weighs area against period, and at its default price it stopped 77 ps short
# after the clock tree with 1 % of the period costing about 2 % of area. The core has room (68 %
# after routing, 75 % allowed), so speed is priced at 30. The setting stays in the database for
# routing and the ECO.
set_opt_config -area_per_period 30
