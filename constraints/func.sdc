# CLOCK
create_clock -name clk -period 740.7 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds scan shift off in every flop and clock gate.
set_case_analysis 0 [get_ports scan_en]
# Functional mode takes the reset through the synchroniser, not its test bypass.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] interface.sdc]
