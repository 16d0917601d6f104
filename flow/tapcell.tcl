# TAPS
# Rows are cut round the macros by their halo; row pieces under 14 um (the pin channels) get
# no taps, so they are dropped, and the channels are blocked for cells in the floorplan.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
    -row_min_width 14
