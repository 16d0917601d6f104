# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports *]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it carries twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SOUTH STREAMS
set stream_inputs [get_ports {chan_tdata[*] chan_tuser chan_tlast chan_tvalid vec_tdata[*] vec_tlast vec_tvalid dec_tready}]
set stream_outputs [get_ports {chan_tready vec_tready dec_tdata[*] dec_tuser dec_tlast dec_tvalid}]
set_input_delay {*}$outside -max 300 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 300 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# CHAIN
set chain_inputs [get_ports {west_slot west_stall west_chunk[*] west_scan[*]}]
set chain_outputs [get_ports {east_slot east_stall east_chunk[*] east_scan[*]}]
set_input_delay {*}$outside -max 260 $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set_output_delay {*}$outside -max 260 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# CONTROL
set control_inputs [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$outside -max 300 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# RESET
# rst_n is asynchronous to clk and enters through the two-flop synchroniser u_reset_sync.
# Its paths keep a one-period bound in place of the clocked setup check.
set_max_delay -ignore_clock_latency [get_property [get_clocks clk] period] -from [get_ports rst_n]
# The synchroniser resamples rst_n, so there is no hold requirement on it.
set_false_path -hold -from [get_ports rst_n]
