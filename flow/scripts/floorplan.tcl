source [file dirname [info script]]/open.tcl
read_constraints
require_constrained

# core area from the synthesized cells and macros at the target utilization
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
set utilization [expr {$::env(EBP_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# rectangle 1.25 times taller than wide; the width snaps to the site and the
# M5 pitch, the height to the row and the M4 pitch
set aspect $::env(EBP_ASPECT_RATIO)
set width [expr {0.432 * round(sqrt($core_area / $aspect) / 0.432)}]
set height [expr {2.16 * round($width * $aspect / 2.16)}]
set margin $::env(EBP_CORE_MARGIN)
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $::env(EBP_PLATFORM)/openRoad/make_tracks.tcl

puts [format "outline: core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
    $width $height $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
write_stage
