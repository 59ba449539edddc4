source [file dirname [info script]]/open.tcl
read_constraints
require_constrained

# electrical repair, then legal rows; scan_en is held for timing but its
# tree must still meet slew and capacitance, so repair sees it free
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_placement_padding -global -left $::env(EBP_CELL_PADDING) -right $::env(EBP_CELL_PADDING)
legalize
global_connect
require_supplies
write_stage
