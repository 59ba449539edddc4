# probe of the repair's pin access check (flow/scripts/eco_hold.tcl) on a
# routed database (EBP_IN). The check must find no pin without an access
# point as the database stands. Then bad inputs, each on its own and
# without legalization: a second copy of a scan flip-flop (EBP_PROBE_CELL)
# placed on it, its mirror image placed on it, the flip-flop moved off its
# row by half a row (none of these took its access points away in the first
# trial on run 11's final layout, since the router's analysis works on each
# kind of cell in its orientation and track offset), and a cell whose only
# pin nothing can reach, joined to the flip-flop's scan input net. Prints
# "probe: pass" only if the clean database passes and the check names the
# unreachable pin.
source [file dirname [info script]]/../flow/scripts/open.tcl
source [file dirname [info script]]/../flow/scripts/eco_hold.tcl
set block [ord::get_db_block]
remove_fillers
# a cell whose only pin no via and no wire can reach: an M1 pin under V1
# and M2 obstructions over the whole cell, with M1 obstructions around it.
# Its master is made before the router's first analysis, which keeps the
# masters that it read (a master made later stopped it with map::at)
set site [[lindex [$block getRows] 0] getSite]
set lib [[[$block findInst $::env(EBP_PROBE_CELL)] getMaster] getLib]
set tech [ord::get_db_tech]
set blocked [odb::dbMaster_create $lib PROBE_BLOCKED]
$blocked setType CORE
$blocked setSite $site
set width [expr {4 * [$site getWidth]}]
set height [$site getHeight]
$blocked setWidth $width
$blocked setHeight $height
set term [odb::dbMTerm_create $blocked A INPUT SIGNAL]
set shape [odb::dbMPin_create $term]
set m1 [$tech findLayer M1]
set x0 [expr {$width / 2 - 9}]
set x1 [expr {$width / 2 + 9}]
odb::dbBox_create $shape $m1 $x0 [expr {$height / 4}] $x1 [expr {3 * $height / 4}]
foreach layer {V1 M2} {
    odb::dbBox_create $blocked [$tech findLayer $layer] 0 0 $width $height
}
odb::dbBox_create $blocked $m1 0 0 [expr {$x0 - 18}] $height
odb::dbBox_create $blocked $m1 [expr {$x1 + 18}] 0 $width $height
odb::dbBox_create $blocked $m1 [expr {$x0 - 18}] 0 [expr {$x1 + 18}] [expr {$height / 4 - 18}]
odb::dbBox_create $blocked $m1 [expr {$x0 - 18}] [expr {3 * $height / 4 + 18}] [expr {$x1 + 18}] $height
$blocked setFrozen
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

# the blocked cell, placed in the flip-flop's row beside it and joined to
# its scan input's net
set probe [odb::dbInst_create $block $blocked probe_blocked]
[$probe findITerm A] connect [[$inst findITerm SI] getNet]
$probe setOrient [$inst getOrient]
$probe setLocation [expr {[[$inst getBBox] xMax] + 2 * [$site getWidth]}] $y
$probe setPlacementStatus PLACED
# the router's analysis stops on such a pin (DRT-0073); the check takes
# the pin's name from its log and returns it, and should the check itself
# stop, its error must name the pin
set failed [catch {eco_pins_without_access} result]
if {$failed} {
    set names [regexp -all -inline {No access point for \S+} $result]
    puts "probe blocked cell: the check stopped ($result)"
    set blocked_caught [expr {[lsearch -exact $names "No access point for probe_blocked/A"] >= 0}]
} else {
    set names [lmap pin $result {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}]
    puts "probe blocked cell: [llength $result] pins without an access point: [lrange $names 0 9]"
    set blocked_caught [expr {[lsearch -exact $names probe_blocked/A] >= 0}]
}
odb::dbInst_destroy $probe

puts "probe: $caught of 3 placements of the flip-flop named its pins; the blocked cell [expr {$blocked_caught ? "was" : "was not"}] named"
puts [expr {[llength $clean] == 0 && $blocked_caught ? "probe: pass" : "probe: fail"}]
