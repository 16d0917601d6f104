# Port order on the edges, shared by pins.tcl and check_floorplan.tcl.
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# South edge, west to east: the front-end buffer's order, with the clock group between the
# channel and vector groups and clk in its centre.
set channel_pins [concat [bus_bits chan_tdata 192] chan_tuser chan_tlast chan_tvalid chan_tready]
set vector_pins [concat [bus_bits vec_tdata 96] vec_tlast vec_tvalid vec_tready]
set decision_pins [concat [bus_bits dec_tdata 24] dec_tuser dec_tlast dec_tvalid dec_tready]
set west_of_clock [concat $channel_pins test_mode scan_en]
set east_of_clock [concat rst_n $vector_pins $decision_pins]
set south_pins [concat $west_of_clock clk $east_of_clock]

# West and east edges, south to north; each name takes west_ and east_ in front.
set side_pins {scan[0] chunk[0] scan[1] chunk[1] scan[2] chunk[2] scan[3] chunk[3]
               scan[4] chunk[4] scan[5] chunk[5] scan[6] slot scan[7] stall}
