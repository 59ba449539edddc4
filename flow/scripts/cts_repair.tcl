source [file dirname [info script]]/open.tcl
read_constraints
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the control tree is a fraction of the core tree, so a chain of buffers
# goes ahead of its root until the mean arrivals at the slow corner are
# within half the plan's 30 ps
proc arrival_gap {} {
    expr {[mean_clock_arrival clk slow] - [mean_clock_arrival ctl_clk slow]}
}
proc report_arrivals {} {
    foreach clock {clk ctl_clk} {
        foreach corner $::env(EBP_CORNERS) {
            puts [format "mean arrival %s %s: %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
        }
    }
}

# count buffers between the port and the buffers already in the chain
proc add_delay_buffers {count} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set port [$block findNet ctl_clk]
    set box [[$block findBTerm ctl_clk] getBBox]
    set x [$box xMin]
    set y [expr {[$box yMin] - [ord::microns_to_dbu 3.0]}]
    set loads {}
    foreach pin [$port getITerms] {
        if {[$pin isInputSignal]} {
            lappend loads $pin
        }
    }
    for {set index 0} {$index < $count} {incr index} {
        set number [incr ::delay_buffers]
        set buffer [odb::dbInst_create $block $master ctl_clk_delay_$number]
        set net [odb::dbNet_create $block ctl_clk_chain_$number]
        $net setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach load $loads {
            $load disconnect
            $load connect $net
        }
        [$buffer findITerm A] connect $port
        [$buffer findITerm Y] connect $net
        set loads [list [$buffer findITerm A]]
    }
}

report_arrivals
set delay_buffers 0
set gap [arrival_gap]
# the first buffer measures the delay of one, and the rest are counted a
# little short of the gap, since a buffer's delay varies with its load
set count 1
while {$gap > 15.0} {
    add_delay_buffers $count
    estimate_parasitics -placement
    set previous $gap
    set gap [arrival_gap]
    puts [format "control clock: %d delay buffers more, gap %.1f ps" $count $gap]
    if {$previous - $gap < 1.0} {
        error "delay buffers no longer shorten the gap between the clocks"
    }
    set step [expr {($previous - $gap) / $count}]
    set count [expr {max(1, int($gap / (1.5 * $step)))}]
}
if {$gap < -15.0} {
    error [format "the control clock is %.1f ps later than the core clock" [expr {-$gap}]]
}
report_arrivals

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints
require_constrained
estimate_parasitics -placement

# slew and capacitance again with the tree's loads, with scan_en free so that
# its tree is repaired too; run 02's routed scan enable and scan input pins
# were up to 102 ps over the 320 ps limit with no margin here
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# setup at the slow corner with the functional enable held; hold at both
# corners with scan_en free, so that the shift paths are repaired too. In
# run 02 the worst setup path lost 21 ps in legalization and another 68 ps
# from this stage's estimate to the global route, so the setup margin holds
# most of that loss
repair_timing -setup -setup_margin 40 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 30
set_case_analysis 0 [get_ports scan_en]

set_placement_padding -global -left $::env(EBP_CELL_PADDING) -right $::env(EBP_CELL_PADDING)
legalize
global_connect
require_supplies

estimate_parasitics -placement
report_arrivals
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
write_stage
