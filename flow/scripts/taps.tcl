source [file dirname [info script]]/open.tcl

# taps and end caps on every row segment, the macro rows' short segments too
tapcell -distance $::env(EBP_TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L
write_stage
