source [file dirname [info script]]/open.tcl
read_constraints
require_constrained

# electrical repair, then legal rows
estimate_parasitics -placement
repair_design
set_placement_padding -global -left $::env(EBP_CELL_PADDING) -right $::env(EBP_CELL_PADDING)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_stage
