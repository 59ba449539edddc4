source [file dirname [info script]]/open.tcl
read_constraints
require_constrained

# synthesis buffers go, every port that switches gets its own buffer
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

set options [list -density $::env(EBP_PLACE_DENSITY) \
    -pad_left $::env(EBP_CELL_PADDING) -pad_right $::env(EBP_CELL_PADDING)]
if {$::env(EBP_ROUTABILITY_DRIVEN)} {
    lappend options -routability_driven
}
global_placement -timing_driven {*}$options

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_stage
