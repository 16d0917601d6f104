# PORT REGISTERS
# Held at their pins through global placement only; legalisation may now move them.
foreach inst $::port_registers { $inst setPlacementStatus PLACED }

source [file join [file dirname [file normalize [info script]]] scan_stitch.tcl]

# PORT BUFFERS
# Port buffering passes over inputs under case analysis, and layout holds test_mode at 0, so its
# buffer is put in here.
insert_buffer -net test_mode -buffer_cell BUFx2_ASAP7_75t_L -buffer_name input_test_mode -net_name test_mode_buffered
