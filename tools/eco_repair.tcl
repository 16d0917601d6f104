# ROUTED REPAIR
# eco.tcl sources this in place of its own repair and routing of the change. The router's routed
# repair extracts, repairs, routes and extracts again round by round, takes back a round that
# loses, and near a narrow miss also shortens late nets and moves the clocks of late registers.
# Speed keeps the price that repair_settings.tcl gave it after the clock tree.
set_opt_config -area_per_period 30
repair_routed_timing -setup_margin 5 -hold_margin 0 -all_gains \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
