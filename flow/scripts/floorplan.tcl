source [file dirname [info script]]/open.tcl
read_constraints
require_constrained

# synthesized area of the cells and macros, for the utilization it gives
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# the outline is fixed at the RTL freeze, so that a later netlist cannot move
# it: a die of 164.160 x 205.200 um, 1.25 times taller than wide, and a core
# of 159.840 x 200.880 um inside the margin; the core width is a multiple of
# the site and the M5 pitch (0.432 um), its height of the row and the M4
# pitch (2.16 um); the synthesized netlist fills 54.5% of it
set die_width 164.160
set die_height 205.200
set margin $::env(EBP_CORE_MARGIN)
set width [expr {$die_width - 2 * $margin}]
set height [expr {$die_height - 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $::env(EBP_PLATFORM)/openRoad/make_tracks.tcl

puts [format "outline: core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
    $width $height $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
write_stage
