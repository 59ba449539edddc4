source [file dirname [info script]]/eco_open.tcl

# the hold rounds route again and buffer, so setup at SS can fall under zero
# after the repair's own estimate had it met (-5.1 ps at the first round's
# extraction in run 10). On the flow's extraction of the last round's
# routing (EBP_SPEF), the cells of the paths still under the margin below get their SLVT
# twins by a plain master swap, which keeps every wire on its pin, so nothing
# is routed again
source [file dirname [info script]]/eco_vt.tcl

# at_mean_arrival gives the port delays one reference pin for both corners
# of this session, the register nearest the mean at each, while sign-off,
# one corner a session, takes one right at that corner's mean. In run 15 the
# session's pin for clk stood 9.2 ps from the mean at SS (6.1 ps at FF), and
# an input path that this swap left at +8.3 ps read -3.6 ps in sign-off (the
# launch edge is late and derated there). So the swap's margin grows by one
# and a half times the largest offset.
proc eco_reference_offset {} {
    set worst 0.0
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        set clock [lindex [split $key ,] 0]
        set pin $::clock_arrival::chosen($key)
        set means [lindex [::clock_arrival::measure $clock] 2]
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        dict for {corner time} [dict get $rising $clock] {
            set off [expr {abs($time - [dict get $means $corner]) * 1e12}]
            puts [format "eco: %s reference pin %s at %s %.1f ps from the mean" $clock [sta::get_full_name $pin] \
                $corner $off]
            set worst [expr {max($worst, $off)}]
        }
    }
    return $worst
}
set margin [expr {5.0 + 1.5 * [eco_reference_offset]}]
puts [format "eco: SLVT swap to %.1f ps of setup at SS" $margin]
eco_vt_repair $margin

# fill as in the final stage
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect
require_supplies

set final [file rootname $::env(EBP_OUT)]
write_db $final.odb
ebp_fingerprint eco_final $final.odb
write_def $final.def
write_verilog $final.v
write_sdc -no_timestamp $final.sdc

# the slew that sign-off will read, for the log: a pin still over the limit
# here had its last chance in the rounds
source [file dirname [info script]]/eco_slew.tcl
puts "eco: [dict size [eco_slew_nets]] nets with pins over the slew limit in the final layout"
