# the flow's extraction of a routed round of the repair into EBP_SPEF_OUT;
# the session writes no database, since extraction drops the router's patch
# wires from the one in memory (flow/scripts/eco_hold.tcl)
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/eco_hold.tcl
eco_extract $::env(EBP_SPEF_OUT)
