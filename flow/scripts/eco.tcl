source [file dirname [info script]]/open.tcl
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# timing on the hand-off parasitics; extracting here would drop the
# router's patches from the database that this stage writes
read_spef $::env(EBP_SPEF)
report_corners

# fill out, then setup and hold repair between incremental routes; cells
# that were there stay where they are
remove_fillers
set kept {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend kept $inst
    }
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -setup_margin 0
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -allow_setup_violations
set_case_analysis 0 [get_ports scan_en]
foreach inst $kept {
    $inst setPlacementStatus LOCKED
}
legalize
foreach inst $kept {
    $inst setPlacementStatus PLACED
}

# nets of new and resized cells are routed again from scratch
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend added $inst
    }
}
set touched {}
foreach inst $added {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    odb::dbWire_destroy [$net getWire]
}
puts "eco: [llength $added] cells added or resized, [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route \
    -output_drc $::env(EBP_REPORTS)/6_eco_drc.rpt -verbose 1

set lifted [lift_blockages]
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
restore_blockages $lifted
global_connect
require_supplies
estimate_parasitics -global_routing
report_corners

set final [file rootname $::env(EBP_OUT)]
write_db $final.odb
write_def $final.def
write_verilog $final.v
