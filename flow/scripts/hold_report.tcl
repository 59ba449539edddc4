source [file dirname [info script]]/open.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# sign-off's parasitics when given, the placement estimate otherwise
if {[info exists ::env(EBP_SPEF_SS)] && [info exists ::env(EBP_SPEF_FF)]} {
    read_spef -corner slow $::env(EBP_SPEF_SS)
    read_spef -corner fast $::env(EBP_SPEF_FF)
} else {
    estimate_parasitics -placement
}

# hold repair sees the shift paths, so the report does too
unset_case_analysis [get_ports scan_en]

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# start point and slack of the worst hold path into a pin over both
# corners; a path object lives only until the next search, so its facts are
# taken at once
proc worst_start {pin} {
    set worst ""
    foreach corner $::env(EBP_CORNERS) {
        set path [lindex [find_timing_paths -path_delay min -to $pin -scenes $corner] 0]
        if {$path ne "" && ($worst eq "" || [$path slack] < [lindex $worst 1])} {
            set worst [list [$path pin] [$path slack] [get_property $path startpoint]]
        }
    }
    return $worst
}

proc port_group {name} {
    foreach {pattern group} {pt_* pass-through m_axi_* axi s_ctl_* control scan_* scan} {
        if {[string match $pattern $name]} {
            return $group
        }
    }
    return other
}

# the kind of an endpoint, from its pin and the start of its worst hold path
proc endpoint_kind {pin} {
    if {[catch {get_property $pin is_port} is_port] || $is_port} {
        return "output port ([port_group [get_full_name $pin]])"
    }
    set cell [get_cells -of_objects $pin]
    set pin_name [get_property $pin lib_pin_name]
    if {[string match fake* [get_property [get_lib_cells -of_objects $cell] name]]} {
        return "macro input"
    }
    if {$pin_name eq "SI"} {
        return "scan input"
    }
    if {$pin_name ne "D"} {
        return "other pin ($pin_name)"
    }
    set worst [worst_start $pin]
    if {$worst eq ""} {
        return "unconstrained D"
    }
    set start [lindex $worst 2]
    if {[get_property $start is_port]} {
        return "input port to register ([port_group [get_full_name $start]])"
    }
    if {[string match passthrough.* [get_full_name $start]] && [string match passthrough.* [get_full_name $pin]]} {
        return "pass-through stage"
    }
    return "register to register"
}

# launch and capture clock arrivals of a hold path at the fast corner; a
# path from a port starts at its input delay. The path's own facts are read
# before the launch pin's arrival, whose query frees the path.
proc path_clocks {path} {
    set start [get_property $path startpoint]
    set facts [list [expr {[$path slack] * 1e12}] \
        [get_property [lindex [get_property $path points] 0] arrival] \
        [expr {[$path target_clk_delay] * 1e12}] [expr {[$path data_required_time] * 1e12}] \
        [get_full_name $start] [get_full_name [$path pin]]]
    if {![get_property $start is_port]} {
        set cell [get_full_name [get_cells -of_objects $start]]
        foreach name {CLK clk} {
            set clock_pin [get_pins -quiet $cell/$name]
            if {$clock_pin ne ""} {
                lset facts 1 [get_property $clock_pin arrival_min_rise]
                break
            }
        }
    }
    return $facts
}

proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the endpoints that a buffer reaches through buffers alone; a buffer ahead
# of a gate serves the endpoints behind the gate, up to four gates deep
proc buffer_loads {inst} {
    set found {}
    set queue [list [[$inst getFirstOutput] getNet]]
    set gates {}
    set depth 0
    set seen {}
    while {[llength $queue] || [llength $gates]} {
        if {![llength $queue]} {
            set queue $gates
            set gates {}
            incr depth
        }
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                set worst [worst_start [get_ports [$port getName]]]
                if {$worst ne ""} {
                    lappend found [lindex $worst 0]
                }
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[is_buffer [$iterm getInst]]} {
                lappend queue [[[$iterm getInst] getFirstOutput] getNet]
            } elseif {![$master isSequential] && ![$master isBlock] && $depth < 4} {
                lappend gates [[[$iterm getInst] getFirstOutput] getNet]
            } else {
                lappend found [sta_pin $iterm]
            }
        }
    }
    return $found
}

# hold buffers by the kind of endpoint that they serve
set kinds {}
set buffer_count {}
set served {}
set buffers 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]] && ![string match eco_hold_* [$inst getName]]} continue
    incr buffers
    set inst_kinds {}
    foreach pin [buffer_loads $inst] {
        set name [get_full_name $pin]
        if {![dict exists $kinds $name]} {
            dict set kinds $name [endpoint_kind $pin]
        }
        set kind [dict get $kinds $name]
        dict set inst_kinds $kind 1
        dict set served $kind $name $pin
    }
    set kind [expr {[dict size $inst_kinds] == 1 ? [lindex [dict keys $inst_kinds] 0] : "shared"}]
    if {![dict size $inst_kinds]} {
        set kind "no load"
    }
    dict incr buffer_count $kind
}
puts [format "hold buffers: %d of %d cells" $buffers [llength [$block getInsts]]]
foreach kind [lsort [dict keys $buffer_count]] {
    set endpoints [expr {[dict exists $served $kind] ? [dict size [dict get $served $kind]] : 0}]
    puts [format "hold buffers %-42s %5d, endpoints %5d" $kind: [dict get $buffer_count $kind] $endpoints]
}

# endpoints short of the repair's 10 ps margin, by kind and corner
set margin 10.0
foreach corner $::env(EBP_CORNERS) {
    set ends [lmap path [find_timing_paths -path_delay min -slack_max $margin \
            -group_path_count 100000 -endpoint_path_count 1 -scenes $corner] {
        list [$path pin] [expr {[$path slack] * 1e12}]
    }]
    set short {}
    foreach end $ends {
        lassign $end pin slack
        set name [get_full_name $pin]
        if {![dict exists $kinds $name]} {
            dict set kinds $name [endpoint_kind $pin]
        }
        dict lappend short [dict get $kinds $name] $slack
    }
    if {![dict size $short]} {
        puts [format "under %.0f ps hold %s: no endpoint" $margin $corner]
    }
    foreach kind [lsort [dict keys $short]] {
        set slacks [dict get $short $kind]
        puts [format "under %.0f ps hold %s %-40s %5d, worst %6.1f ps" $margin $corner $kind: \
            [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
    }
}

# clock arrivals on the worst hold paths of each kind of buffered endpoint
set worst_count 20
foreach kind [lsort [dict keys $served]] {
    set paths {}
    foreach pin [dict values [dict get $served $kind]] {
        set path [lindex [find_timing_paths -path_delay min -to $pin -scenes fast] 0]
        if {$path ne ""} {
            lappend paths [path_clocks $path]
        }
    }
    if {![llength $paths]} continue
    set worst_paths [lrange [lsort -real -index 0 $paths] 0 $worst_count-1]
    set skews [lmap item $worst_paths {expr {[lindex $item 2] - [lindex $item 1]}}]
    puts [format "skew fast %-40s worst %5.1f ps: launch %5.1f capture %5.1f required %5.1f ps, %s to %s" \
        $kind: {*}[lindex $worst_paths 0]]
    puts [format "skew fast %-40s worst %d paths: capture minus launch mean %5.1f ps, largest %5.1f ps" \
        $kind: [llength $skews] [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}] [tcl::mathfunc::max {*}$skews]]
}

set_case_analysis 0 [get_ports scan_en]
