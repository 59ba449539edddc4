# probe of the repair's pin access check (flow/scripts/eco_hold.tcl) on a
# routed database (EBP_IN). The check must find no pin without an access
# point as the database stands. Then the bad inputs, each on its own: a
# second copy of a scan flip-flop (EBP_PROBE_CELL) placed on it, its
# mirror image placed on it, and the flip-flop moved off its row by half a
# row, each without legalization. Prints "probe: pass" only if the clean
# database passes and at least one bad input names the flip-flop's pins.
source [file dirname [info script]]/../flow/scripts/open.tcl
source [file dirname [info script]]/../flow/scripts/eco_hold.tcl
set block [ord::get_db_block]
remove_fillers
set clean [eco_pins_without_access]
puts "probe: [llength $clean] pins without an access point as written"

set inst [$block findInst $::env(EBP_PROBE_CELL)]
if {$inst eq "NULL"} {
    error "probe: no cell $::env(EBP_PROBE_CELL)"
}
lassign [$inst getLocation] x y
set orient [$inst getOrient]
set master [$inst getMaster]
set caught 0
proc probe_report {label} {
    global caught
    set missing [eco_pins_without_access]
    set names [lmap pin $missing {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}]
    puts "probe $label: [llength $missing] pins without an access point: [lrange $names 0 9]"
    if {[lsearch -glob $names "$::env(EBP_PROBE_CELL)/*"] >= 0} {
        incr caught
    }
}

# a copy on top of it, joined to the same nets
foreach {label copy_orient} [list copy $orient mirrored [expr {$orient eq "R0" ? "MY" : "R180"}]] {
    set copy [odb::dbInst_create $block $master probe_copy]
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
            [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
        }
    }
    $copy setOrient $copy_orient
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    probe_report $label
    odb::dbInst_destroy $copy
}

# half a row off
$inst setLocation $x [expr {$y + [[[lindex [$block getRows] 0] getSite] getHeight] / 2}]
probe_report "half a row off"
$inst setLocation $x $y

puts "probe: $caught of 3 bad inputs named the flip-flop's pins"
puts [expr {[llength $clean] == 0 && $caught > 0 ? "probe: pass" : "probe: fail"}]
