source [file dirname [info script]]/open.tcl
set ::clock_tree_built 1
read_constraints
set reports $::env(EBP_REPORTS)

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $reports/5_route_drc.rpt -save_guide_updates -verbose 1

estimate_parasitics -global_routing
report_corners
write_stage
