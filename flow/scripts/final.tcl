source [file dirname [info script]]/open.tcl
set ::clock_tree_built 1
read_constraints

# every gap in the rows gets a filler; decaps stay out, since cells added
# after routing can break spacing to the wires
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
require_supplies
check_placement -verbose

set final [file rootname $::env(EBP_OUT)]
write_db $final.odb
write_def $final.def
write_verilog $final.v
write_sdc -no_timestamp $final.sdc
