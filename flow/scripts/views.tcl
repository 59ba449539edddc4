source [file dirname [info script]]/open.tcl
set views $::env(EBP_VIEWS)
set corner $::env(EBP_CORNERS)

# abstract, netlist and parasitics once, from the slow session; the kit has
# one set of extraction rules, so both corners share the extraction
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/ebp.lef
    write_verilog $views/ebp.v
    extract_parasitics -ext_model_file $::env(EBP_PLATFORM)/rcx_patterns.rules
    write_spef $views/ebp.spef
}

# one corner in the session, so that its model holds that corner's delays alone
set ::clock_tree_built 1
set ::timing_view 1
read_constraints
read_spef $views/ebp.spef
write_timing_model -library_name ebp_$corner -cell_name ebp $views/ebp_$corner.lib
