# CLOCK
create_clock -name clk -period 740.7 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Layout repairs both modes at once, so scan_en stays free: the scan paths (QN to SI) then get
# hold repair, and the shift paths are timed at the functional period. Sign-off holds each mode
# by case analysis in func.sdc and shift.sdc.
# test_mode only bypasses the reset synchroniser for the tester. That path exists in test mode
# alone, where its bound is the 5 ns shift period and it has no hold check, so layout times the
# functional reset path only.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] interface.sdc]
