# one hold round of the routed-database repair on the flow's extraction of
# the last round (EBP_SPEF). In run 10 the second round's 13 buffers at the
# staging memory's data pins left a neighbouring pin of that edge at -4.0 ps
# at FF once its nets were routed again, so the rounds go on, each with 6 ps
# of margin, until the worst hold endpoint has 1 ps or round 4 has been
# routed. A round with nothing to do writes no database.
source [file dirname [info script]]/eco_open.tcl
set_case_analysis 0 [get_ports scan_en]
source [file dirname [info script]]/eco_hold.tcl

set round $::env(EBP_ROUND)
set endpoints [eco_hold_endpoints 6.0]
set worst [expr {[dict size $endpoints] ? [tcl::mathfunc::min {*}[dict values $endpoints]] : 6.0}]
puts [format "eco: %d hold endpoints under 6 ps before round %d, worst %.1f ps" [dict size $endpoints] $round $worst]
if {$worst >= 1.0} {
    puts "eco: round $round is not needed"
} else {
    # insert_buffer stops with a floating-point exception unless the
    # legalizer has run in the session; eco_route gives every cell that it
    # leaves in place its orientation back from the snapshot
    set before [eco_snapshot]
    global_route -start_incremental
    lift_blockages
    detailed_placement
    set buffers [eco_hold_patch $endpoints 6.0]
    puts "eco: $buffers buffers in round $round"
    eco_route $before round$round
    write_db $::env(EBP_OUT)
    ebp_fingerprint eco_round$round $::env(EBP_OUT)
}
