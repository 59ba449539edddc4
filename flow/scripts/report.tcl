source [file dirname [info script]]/open.tcl
read_constraints
estimate_parasitics -placement
set block [ord::get_db_block]

# cells by kind and threshold
set kinds {macros 0 flops 0 gates 0 buffers 0 logic 0 taps 0}
set thresholds {L 0 SL 0 R 0}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    switch -glob $name {
        TAPCELL* { dict incr kinds taps; continue }
        SDFH* - DFF* { dict incr kinds flops }
        ICG* { dict incr kinds gates }
        BUF* - INV* - HB* { dict incr kinds buffers }
        default {
            if {[$master isBlock]} {
                dict incr kinds macros
                continue
            }
            dict incr kinds logic
        }
    }
    regexp {_ASAP7_75t_(L|SL|R)$} $name -> vt
    dict incr thresholds $vt
}
set cells [expr {[dict get $thresholds L] + [dict get $thresholds SL] + [dict get $thresholds R]}]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts "cells: $cells without taps and macros ($kinds)"
puts [format "threshold: LVT %d, SLVT %d (%.1f%%), RVT %d" [dict get $thresholds L] \
    [dict get $thresholds SL] [expr {100.0 * [dict get $thresholds SL] / $cells}] [dict get $thresholds R]]
puts [format "utilization: %.1f%% of %.0f um2 (cells, taps and macros)" [expr {100.0 * $cell_area / $core_area}] $core_area]

# setup at the slow corner
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
    > $::env(EBP_REPORTS)/setup_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 -format end \
    >> $::env(EBP_REPORTS)/setup_paths.rpt

# the stall: for every stall register of the consume stage, its worst path
# and its worst path to a clock gate enable, with the cells on each
set enables {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend enables [get_pins [$inst getName]/ENA]
    }
}
proc stall_path {register args} {
    set path_end [lindex [find_timing_paths -from [get_pins $register/CLK] -path_delay max -scenes slow {*}$args] 0]
    set endpoint [get_full_name [[$path_end pin] instance]]
    set cells {}
    set buffers {}
    foreach pin [[$path_end path] pins] {
        set cell [$pin instance]
        if {[get_full_name $cell] in [list $register $endpoint ""]} continue
        dict set cells [get_full_name $cell] 1
        if {[regexp {^(BUF|INV)} [get_name [$cell cell]]]} {
            dict set buffers [get_full_name $cell] 1
        }
    }
    return [format "%.1f ps to %s through %d cells, %d of them buffers or inverters" \
        [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end pin]] [dict size $cells] [dict size $buffers]]
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {consume.*stall} $name] && [[$inst getMaster] isSequential]} {
        puts "stall register $name: worst slack [stall_path $name]"
        puts "stall register $name: to the clock gate enables [stall_path $name -to $enables]"
    }
}

# congestion estimate of the global router
global_route -allow_congestion -verbose -congestion_report_file $::env(EBP_REPORTS)/congestion.rpt
