source [file dirname [info script]]/open.tcl

if {!$tree_built} {
    puts "FAIL no clock tree in $::env(EBP_DB): clk drives [direct_sinks clk] and ctl_clk [direct_sinks ctl_clk] cells straight from its port"
    exit 1
}
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        puts "FAIL [get_name $clock] is still ideal after reading the SDC"
        exit 1
    }
}

report_worst_slack -max
report_worst_slack -min

# latency of the rising edge at a clock pin, midway between early and late
proc latency {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "\\m$clock \\^ \\(clock prop\\)" [$path tag]]} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
}

# flip-flop clock pins; macro clock pins apart
set means {}
foreach clock {clk ctl_clk} {
    set flops {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_name [[$pin instance] cell]]
        if {[string match ICG* $cell] || ![string match *_ASAP7_75t_* $cell]} continue
        set time [latency $pin $clock]
        if {$time eq ""} {
            puts "FAIL [get_full_name $pin] has no propagated arrival of $clock"
            exit 1
        }
        lappend flops $time
    }
    set count [llength $flops]
    if {!$count} {
        puts "FAIL $clock clocks no flip-flop"
        exit 1
    }
    set minimum [tcl::mathfunc::min {*}$flops]
    set maximum [tcl::mathfunc::max {*}$flops]
    set mean [expr {[tcl::mathop::+ {*}$flops] / $count}]
    dict set means $clock $mean
    puts [format "%s %-7s %5d flops: insertion min %.1f, mean %.1f, max %.1f ps, skew %.1f ps" \
        $corner $clock $count $minimum $mean $maximum [expr {$maximum - $minimum}]]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach term [$inst getITerms] {
            set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/[[$term getMTerm] getName]"]
            if {$pin eq "" || ![sta::is_clock $pin]} continue
            set time [latency $pin $clock]
            if {$time ne ""} {
                puts [format "%s %-7s macro %s: insertion %.1f ps" $corner $clock [get_full_name $pin] $time]
            }
        }
    }
}

# the control clock's tree against the core clock's
set failures 0
set difference [expr {[dict get $means ctl_clk] - [dict get $means clk]}]
puts [format "%s ctl_clk mean insertion minus clk's: %.1f ps (limit %s ps)" $corner $difference $::env(EBP_CLOCK_MATCH)]
if {abs($difference) > $::env(EBP_CLOCK_MATCH)} {
    puts "FAIL the clock trees' mean insertion delays differ by more than $::env(EBP_CLOCK_MATCH) ps at $corner"
    incr failures
}

# slew at every pin of the clock trees, from the ports through buffers,
# inverters and clock gates to the clock pins, when the SDC limits it
if {[llength $clock_slew_limits]} {
    set limit [tcl::mathfunc::min {*}$clock_slew_limits]
    set queue [lmap port {clk ctl_clk} {[$block findBTerm $port] getNet}]
    set seen {}
    set names {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach term [$net getITerms] {
            set inst [$term getInst]
            set master [$inst getMaster]
            lappend names "[string map {\\ {}} [$inst getName]]/[[$term getMTerm] getName]"
            if {![$term isInputSignal] || [$master isBlock]} continue
            if {[string match ICG* [$master getName]] || ![$master isSequential]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    set worst 0.0
    set over 0
    foreach pin [get_pins $names] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} {
            incr over
        }
    }
    puts [format "%s clock slew: %d pins, worst %.1f ps at %s, %d over the limit of %s ps" \
        $corner [llength $names] $worst $worst_pin $over $limit]
    if {$over} {
        puts "FAIL clock slew over the limit at $corner"
        incr failures
    }
} else {
    puts "$corner clock slew: the SDC sets no limit on clock paths"
}

if {$failures} {
    exit 1
}
puts "PASS clock trees at $corner"
