source [file dirname [info script]]/open.tcl
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# sign-off's parasitics, one file a corner; extracting here would drop the
# router's patches from the database that this stage writes
read_spef -corner slow $::env(EBP_SPEF_SS)
read_spef -corner fast $::env(EBP_SPEF_FF)
report_corners

source [file dirname [info script]]/eco_hold.tcl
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

# hold buffers may not cost setup here: in run 14 an HB4 on m_axi_rvalid,
# ahead of the enables of the AXI4 input register's gates, made their
# clock-gating check miss by 42.4 ps at SS in sign-off
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# on extracted parasitics the resizer leaves a few hold endpoints unrepaired
# (RSZ-0064), so each of those gets a buffer of its own ahead of the pin,
# where setup at SS has room for it (eco_setup_room)
set patch 0
foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 \
            -endpoint_path_count 1 -scenes $corner] {
        set pin [$path pin]
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
        if {![eco_setup_room $pin [expr {[$path slack] * 1e12}]]} continue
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

eco_route $before first $rehung

# the first round's routed database; the hold rounds, the SLVT swap and the
# fill follow in sessions of their own (flow/scripts/eco.sh)
write_db $::env(EBP_OUT)
ebp_fingerprint eco_round1 $::env(EBP_OUT)
