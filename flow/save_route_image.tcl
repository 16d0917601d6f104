source [file join [file dirname [file normalize [info script]]] read_layout.tcl]

# Cells, macros and signal routing; the supply straps would cover the rest.
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    $::env(PNG)
