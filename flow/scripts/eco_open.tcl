# the opening of a session of the routed-database repair that works on the
# flow's extraction of the last round (EBP_SPEF): the design with its tree
# built, the constraints, and that extraction read into each corner
source [file dirname [info script]]/open.tcl
set ::clock_tree_built 1
read_constraints
foreach corner $::env(EBP_CORNERS) {
    read_spef -corner $corner $::env(EBP_SPEF)
}
report_corners
