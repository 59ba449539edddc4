source [file dirname [info script]]/open.tcl
set ::clock_tree_built 1
read_constraints
set reports $::env(EBP_REPORTS)

# the router's later passes work on a few stubborn markers for a long time,
# so it stops after 30 and leaves what remains to the sign-off count
detailed_route -droute_end_iter 30 \
    -output_drc $reports/5_route_drc.rpt -save_guide_updates -verbose 1

# extraction drops the router's patches, so the database is written first
write_stage
extract_parasitics -ext_model_file $::env(EBP_PLATFORM)/rcx_patterns.rules
report_corners
