source [file dirname [info script]]/open.tcl
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# sign-off's parasitics, one file a corner; extracting here would drop the
# router's patches from the database that this stage writes
read_spef -corner slow $::env(EBP_SPEF_SS)
read_spef -corner fast $::env(EBP_SPEF_FF)
report_corners

# placement and master of every cell before the repair
proc eco_snapshot {} {
    set before {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $before
}
remove_fillers
set before [eco_snapshot]

# the clock leaves' edges first, then slew, then setup, then hold, with
# scan_en free except for setup. Buffer removal crashes the resizer (signal
# 11 in stitchTrees) on extracted parasitics, so it is left out.
global_route -start_incremental
source [file dirname [info script]]/eco_clock.tcl
set rehung [eco_clock_rehang]
eco_clock_repair
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
source [file dirname [info script]]/eco_slew.tcl
eco_slew_patch
report_check_types -max_slew -max_capacitance -violators
# with 5 ps of margin run 05 still missed setup by 3.8 ps and hold by 4.1 ps
# once the touched nets were routed again, hence 15 and 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 15 -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -allow_setup_violations
set_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# on extracted parasitics the resizer leaves a few hold endpoints unrepaired
# (RSZ-0064), so each of those gets a buffer of its own ahead of the pin
set patch 0
foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 \
            -endpoint_path_count 1 -scenes $corner] {
        set pin [$path pin]
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
        set net [get_nets -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        lassign [$inst getLocation] x y
        incr patch
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_hold_$patch -net_name eco_hold_net_$patch
    }
}
puts "eco: $patch hold buffers ahead of single pins"
set_case_analysis 0 [get_ports scan_en]

# setup misses that the resizer left get SLVT twins on their worst paths
source [file dirname [info script]]/eco_vt.tcl
eco_vt_repair 15
report_corners

# locked neighbours left no room for the upsized cells, so legalization may
# move any cell, and every net of a new, resized or moved cell is routed
# again; the band's partial blockage, if any, stays out as in the final stage
proc eco_route {before label {nets {}}} {
    set block [ord::get_db_block]
    lift_blockages
    detailed_placement

    # the legalizer also takes back the mirroring of cells that it leaves in
    # place (28,500 in a trial on run 02), so those get their orientation back
    set restored 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        lassign [dict get $before $name] master location orient
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient ne [$inst getOrient]} {
            $inst setOrient $orient
            $inst setLocation {*}$location
            incr restored
        }
    }
    puts "eco $label: $restored cells mirrored back"
    check_placement -verbose

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne \
                [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            lappend changed $inst
        }
    }
    set touched {}
    foreach inst $changed {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            dict set touched [$net getName] $net
        }
    }
    foreach net [dict values $touched] {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco $label: [llength $changed] cells added, resized or moved, [dict size $touched] nets routed again"
    set unrouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }
    puts "eco $label: $unrouted signal nets without wires before routing"
    global_route -end_incremental
    detailed_route -droute_end_iter 30 \
        -output_drc $::env(EBP_REPORTS)/6_eco_${label}_drc.rpt -verbose 1
}
eco_route $before first $rehung

# further rounds on the flow's extraction of the last round's routing. In
# run 10 the second round's 13 buffers at the staging memory's data pins
# left a neighbouring pin of that edge at -4.0 ps at FF once its nets were
# routed again, so the rounds go on, each with 6 ps of margin, until the
# worst hold endpoint has 1 ps or the fourth round has been routed
source [file dirname [info script]]/eco_hold.tcl
eco_extract first
for {set round 2} {$round <= 4} {incr round} {
    set endpoints [eco_hold_endpoints 6.0]
    set worst [expr {[dict size $endpoints] ? [tcl::mathfunc::min {*}[dict values $endpoints]] : 6.0}]
    puts [format "eco: %d hold endpoints under 6 ps before round %d, worst %.1f ps" [dict size $endpoints] $round $worst]
    if {$worst >= 1.0} break
    set before [eco_snapshot]
    global_route -start_incremental
    set buffers [eco_hold_patch $endpoints 6.0]
    puts "eco: $buffers buffers in round $round"
    eco_route $before round$round
    eco_extract round$round
}
write_db [file rootname $::env(EBP_OUT)]_routed.odb

# fill as in the final stage
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect
require_supplies

set final [file rootname $::env(EBP_OUT)]
write_db $final.odb
write_def $final.def
write_verilog $final.v
write_sdc -no_timestamp $final.sdc
