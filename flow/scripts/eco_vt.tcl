# Threshold-only repair of the repaired layout, on sign-off's parasitics of
# that layout. The kit's LVT, SLVT and RVT cells share their outlines and
# pins, so swapping a cell's threshold moves no cell and no wire: the routing
# stays as it is, and only the GDS is streamed again. Setup misses get SLVT
# cells from the resizer's threshold move alone. Hold misses are left: a walk
# of the short paths that gave their cells RVT twins crashed OpenSTA
# (a graph table index out of range) after the resizer's swaps, so the hold
# misses that remain stand in the pending list.
source [file dirname [info script]]/open.tcl
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

read_spef -corner slow $::env(EBP_SPEF_SS)
read_spef -corner fast $::env(EBP_SPEF_FF)

set setup_margin 5.0

proc eco_vt_report {label} {
    puts "eco_vt: $label"
    report_corners
}

set before {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set before [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight] \
        [$inst getLocation] [$inst getOrient]]
}
eco_vt_report before

# the resizer's cell swaps mark their nets for the global router, which
# crashes unless its incremental mode is open on a routed database; it is
# never closed, so no net is routed again
global_route -start_incremental

# setup: the resizer's threshold move and nothing else
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_pin_swap \
    -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp
eco_vt_report "after setup"

# no cell may have moved or changed its outline
set vt 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "eco_vt: $name is new"
    }
    lassign [dict get $before $name] master width height location orient
    set now [$inst getMaster]
    if {[$now getWidth] != $width || [$now getHeight] != $height || [$inst getLocation] ne $location \
            || [$inst getOrient] ne $orient} {
        error "eco_vt: $name moved or changed its outline"
    }
    if {[$now getName] ne $master} {
        incr vt
    }
}
if {[llength [$block getInsts]] != [dict size $before]} {
    error "eco_vt: cells were removed"
}
puts "eco_vt: $vt cells changed threshold, none moved"
report_check_types -max_slew -max_capacitance -violators

set final [file rootname $::env(EBP_OUT)]
write_db $final.odb
write_def $final.def
write_verilog $final.v
write_sdc -no_timestamp $final.sdc
