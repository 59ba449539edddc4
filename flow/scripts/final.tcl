source [file dirname [info script]]/open.tcl
set ::clock_tree_built 1
read_constraints

# every gap in the rows gets a filler of its neighbours' threshold; decaps
# stay out, since cells added after routing can break spacing to the wires
# the band's partial blockage served placement alone, and every later
# placement check takes it for a hard one, so it stays out from here on
lift_blockages
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect
require_supplies

# cells by threshold, fill and taps aside
set thresholds {L 0 SL 0 R 0}
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match FILLER* $name] || [string match TAPCELL* $name]} continue
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> vt]} {
        dict incr thresholds $vt
    }
}
set cells [tcl::mathop::+ {*}[dict values $thresholds]]
puts [format "cells: %d, LVT %d, SLVT %d (%.1f%%), RVT %d" $cells [dict get $thresholds L] \
    [dict get $thresholds SL] [expr {100.0 * [dict get $thresholds SL] / $cells}] [dict get $thresholds R]]
report_design_area

set final [file rootname $::env(EBP_OUT)]
write_db $final.odb
ebp_fingerprint final $final.odb
write_def $final.def
write_verilog $final.v
write_sdc -no_timestamp $final.sdc
