# one round of the routed-database repair on the flow's extraction of the
# last round (EBP_SPEF). In run 10 the second round's 13 buffers at the
# staging memory's data pins left a neighbouring pin of that edge at -4.0 ps
# at FF once its nets were routed again, so the rounds go on, each with 6 ps
# of margin, until the worst hold endpoint has 1 ps and no pin is over the
# slew limit, or round 4 has been routed. A round with nothing to do writes
# no database. Slew is checked with scan_en free: in run 14 the first round's
# buffers and routing took the scan enable pins of 9 of the AXI4 input
# register's gates from 284.5 ps to 330.4 ps at FF (limit 320 ps), and the
# flow's extraction of that round gave the same 330.4 ps as sign-off's.
source [file dirname [info script]]/eco_open.tcl
set_case_analysis 0 [get_ports scan_en]
source [file dirname [info script]]/eco_hold.tcl
source [file dirname [info script]]/eco_slew.tcl

set round $::env(EBP_ROUND)
set endpoints [eco_hold_endpoints 6.0]
set worst [expr {[dict size $endpoints] ? [tcl::mathfunc::min {*}[dict values $endpoints]] : 6.0}]
puts [format "eco: %d hold endpoints under 6 ps before round %d, worst %.1f ps" [dict size $endpoints] $round $worst]
unset_case_analysis [get_ports scan_en]
set slew [dict size [eco_slew_nets]]
set_case_analysis 0 [get_ports scan_en]
puts "eco: $slew nets with pins over the slew limit before round $round"
if {$worst >= 1.0 && $slew == 0} {
    puts "eco: round $round is not needed"
} else {
    # insert_buffer stops with a floating-point exception unless the
    # legalizer has run in the session; eco_route gives every cell that it
    # leaves in place its orientation back from the snapshot
    set before [eco_snapshot]
    global_route -start_incremental
    lift_blockages
    detailed_placement
    unset_case_analysis [get_ports scan_en]
    eco_slew_patch
    set_case_analysis 0 [get_ports scan_en]
    set buffers [eco_hold_patch $endpoints 6.0]
    puts "eco: $buffers buffers in round $round"
    eco_route $before round$round
    write_db $::env(EBP_OUT)
    ebp_fingerprint eco_round$round $::env(EBP_OUT)
}
