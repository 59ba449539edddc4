source [file dirname [info script]]/open.tcl
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set reports $::env(EBP_REPORTS)

# the upper layers keep less in reserve than the placement estimate gave
# them; the router's extra passes took over a minute each here without
# clearing the overflow, so what is left goes to the detailed router
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_iterations 5 -allow_congestion -verbose \
    -congestion_report_file $reports/5_1_congestion.rpt

# routing congestion of the pass-through band and the two lane channels,
# from the router's own usage map
proc region_usage {lines name box} {
    lassign $box x0 y0 x1 y1
    set values {}
    foreach line $lines {
        lassign [split $line ,] left bottom right top value
        if {$value eq ""} continue
        set x [expr {($left + $right) / 2.0}]
        set y [expr {($bottom + $top) / 2.0}]
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            lappend values $value
        }
    }
    set values [lsort -real $values]
    set count [llength $values]
    puts [format "routing usage, %s: mean %.1f%%, 90th percentile %.1f%%, max %.1f%% over %d gcells" \
        $name [expr {[tcl::mathop::+ {*}$values] / $count}] \
        [lindex $values [expr {int(0.9 * ($count - 1))}]] [lindex $values end] $count]
}
source [file dirname [info script]]/plan.tcl
gui::dump_heatmap Routing $reports/5_1_routing.csv
set file [open $reports/5_1_routing.csv]
set lines [lrange [split [read $file] \n] 1 end]
close $file
region_usage $lines band [list $core_x0 $band_y0 $core_x1 $band_y1]
foreach x0 $channel_x0 x1 $channel_x1 side {west east} {
    region_usage $lines "$side lane channel" [list $x0 $cache_y0 $x1 $cache_y1]
}
region_usage $lines core [list $core_x0 $core_y0 $core_x1 $core_y1]

# timing on the global routes; repair here re-estimates the routes after
# every move and had not finished a pass after seven minutes, so a miss is left to
# the routed database's repair
estimate_parasitics -global_routing
report_corners

# the kit has no antenna rules, so the check is expected to find nothing
check_antennas -report_file $reports/5_1_antenna.rpt
if {[ant::antenna_violation_count] > 0} {
    repair_antennas
    check_antennas
}
write_stage
