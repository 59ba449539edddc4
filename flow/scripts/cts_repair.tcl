source [file dirname [info script]]/open.tcl
read_constraints
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the tree builder balances a clock gate's branch against the free ones only
# coarsely: in run 09 the registers behind the lane gates saw the edge up to
# 88 ps before the mean at SS (118.5 ps of skew), and 15 of them on port
# paths stood 49.4 ps from it, over sign-off's 47.15 ps. Registers more than
# 25 ps ahead of the mean at the slow corner therefore move, leaf by leaf,
# onto a delay buffer of their own on their leaf net, a round at a time until
# none is early or a round gains nothing
proc early_clock_pins {limit} {
    lassign [::clock_arrival::measure clk] name pins means
    set mean [dict get $means slow]
    set early {}
    set times {}
    dict for {pin corners} $pins {
        set time [dict get $corners slow]
        lappend times $time
        if {$time < $mean - $limit * 1e-12} {
            lappend early [sta::sta_to_db_pin $pin]
        }
    }
    puts [format "clk at slow: %d registers, insertion %.1f to %.1f ps, mean %.1f ps; %d more than %.0f ps early" \
        [llength $times] [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}] \
        [expr {$mean * 1e12}] [llength $early] $limit]
    return $early
}

proc lift_clock_pins {pins round} {
    set block [ord::get_db_block]
    set groups {}
    foreach pin $pins {
        dict lappend groups [$pin getNet] $pin
    }
    set count 0
    dict for {net members} $groups {
        set size [llength $members]
        if {$size <= 8} {
            set master BUFx2_ASAP7_75t_L
        } elseif {$size <= 24} {
            set master BUFx4_ASAP7_75t_L
        } else {
            set master BUFx8_ASAP7_75t_L
        }
        set sum_x 0
        set sum_y 0
        foreach pin $members {
            lassign [[$pin getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set name clock_lift_${round}_[incr count]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        $buffer setLocation [expr {$sum_x / $size}] [expr {$sum_y / $size}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        foreach pin $members {
            $pin disconnect
            $pin connect $output
        }
    }
    return $count
}

set early [early_clock_pins 25.0]
for {set round 1} {$round <= 6 && [llength $early]} {incr round} {
    set buffers [lift_clock_pins $early $round]
    estimate_parasitics -placement
    set previous [llength $early]
    set early [early_clock_pins 25.0]
    puts "clock lift round $round: $buffers delay buffers for $previous registers"
    if {[llength $early] >= $previous} {
        error "delay buffers no longer lift the early registers"
    }
}

# the control tree is a fraction of the core tree, so a chain of buffers
# goes ahead of its root until the mean arrivals are within half the plan's
# 30 ps, taken as the average of the two corners' gaps: the chain is LVT and
# the core tree SLVT, so the gap is not the same at both corners. With the
# gap taken at the slow corner alone, the tree of run 13's placement with the
# gates planned ended 12.2 ps apart at SS and 30.2 ps at FF (tree stage)
proc arrival_gap {} {
    set sum 0.0
    foreach corner $::env(EBP_CORNERS) {
        set sum [expr {$sum + [mean_clock_arrival clk $corner] - [mean_clock_arrival ctl_clk $corner]}]
    }
    expr {$sum / [llength $::env(EBP_CORNERS)]}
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
# the platform bars the HB delay cells with every *xp* cell, but for hold
# they give about 30 ps at FF in the area of a BUFx2 (11 ps): in a trial on
# run 10's placement they cut the tree stage's hold buffers from 7,959 to
# 3,336 and the global route's overflow from 270 to 0
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 30
set_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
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
