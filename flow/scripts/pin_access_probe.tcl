# probe of the repair's pin access check (flow/scripts/eco_hold.tcl) on a
# routed database (EBP_IN): the check must find no pin without an access
# point as the database stands, and must stop with an error once an
# obstruction on V1 and M2 covers one scan input (EBP_PROBE_PIN). Prints
# "probe: pass" only if both hold.
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/eco_hold.tcl
set block [ord::get_db_block]
remove_fillers
set before [eco_snapshot]
set clean [eco_pins_without_access]
puts "probe: [llength $clean] pins without an access point as written"

set pin [$block findITerm $::env(EBP_PROBE_PIN)]
if {$pin eq "NULL"} {
    error "probe: no pin $::env(EBP_PROBE_PIN)"
}
set box [$pin getBBox]
set tech [ord::get_db_tech]
foreach layer {V1 M2} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {[$box xMin] - 20}] [expr {[$box yMin] - 20}] [expr {[$box xMax] + 20}] [expr {[$box yMax] + 20}]
}
set failed [catch {eco_place_for_access $before probe} message]
puts "probe: check on the obstructed pin [expr {$failed ? "stopped: $message" : "passed"}]"
if {[llength $clean] == 0 && $failed && [string match "*without an access point*" $message]} {
    puts "probe: pass"
} else {
    puts "probe: fail"
}
