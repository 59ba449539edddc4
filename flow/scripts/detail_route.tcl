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
# extraction as sign-off does it: the platform's cut resistances on the
# technology, and the parasitics read into each corner on their own
foreach {layer resistance} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $resistance
}
extract_parasitics -ext_model_file $::env(EBP_PLATFORM)/rcx_patterns.rules
set spef [file rootname $::env(EBP_OUT)].spef
write_spef $spef
foreach corner $::env(EBP_CORNERS) {
    read_spef -corner $corner $spef
}
report_corners
