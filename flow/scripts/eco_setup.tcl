source [file dirname [info script]]/eco_open.tcl

# the hold rounds route again and buffer, so setup at SS can fall under zero
# after the repair's own estimate had it met (-5.1 ps at the first round's
# extraction in run 10). On the flow's extraction of the last round's
# routing (EBP_SPEF), the cells of the paths still under 5 ps get their SLVT
# twins by a plain master swap, which keeps every wire on its pin, so nothing
# is routed again
source [file dirname [info script]]/eco_vt.tcl
eco_vt_repair 5

# fill as in the final stage
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect
require_supplies

set final [file rootname $::env(EBP_OUT)]
write_db $final.odb
ebp_fingerprint eco_final $final.odb
write_def $final.def
write_verilog $final.v
write_sdc -no_timestamp $final.sdc

# the slew that sign-off will read, for the log: a pin still over the limit
# here had its last chance in the rounds
source [file dirname [info script]]/eco_slew.tcl
puts "eco: [dict size [eco_slew_nets]] nets with pins over the slew limit in the final layout"
