# clock leaves whose sinks see a slow edge get a stronger driver of the same
# threshold. In run 03 two leaves with long wires to memory clock pins
# reached 79.2 ps at TT against the specification's 60 ps at registers'
# clock pins.
# The limit is judged at TT; this stage times SS, where the tree's edges are
# 1.47 times slower (113 ps against 77 ps on the worst leaf of run 05's tree
# estimate), so 75 ps at SS leaves about 15% of margin.
set eco_clock_slew_limit 75.0
set eco_clock_sizes {BUFx8 BUFx12f BUFx16f BUFx24}

# worst slew at the clock pins of registers, clock gates and memories on a
# net; the tree's own buffers and its dummy loads are left out
proc eco_clock_leaf_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        if {[string match {[BI][UN][FV]*} [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc eco_clock_repair {} {
    global eco_clock_slew_limit eco_clock_sizes
    set resized 0
    set left 0
    foreach net [concat [get_nets -hierarchical clknet_*] [get_nets -quiet memory_clock_*]] {
        set driver [get_pins -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} continue
        set cell [get_cells -of_objects $driver]
        while {[set slew [eco_clock_leaf_slew $net]] > $eco_clock_slew_limit} {
            set index -1
            if {[regexp {^(BUF[^_]+)_(ASAP7_75t_S?L)$} [get_property $cell ref_name] -> base flavour]} {
                set index [lsearch -exact $eco_clock_sizes $base]
            }
            if {$index < 0 || $index == [llength $eco_clock_sizes] - 1} {
                puts [format "eco: clock net %s keeps %.1f ps behind %s" [get_full_name $net] $slew \
                    [get_property $cell ref_name]]
                incr left
                break
            }
            set size [lindex $eco_clock_sizes [expr {$index + 1}]]_$flavour
            puts [format "eco: clock net %s at %.1f ps, %s becomes %s" [get_full_name $net] $slew \
                [get_full_name $cell] $size]
            replace_cell $cell [lindex [get_lib_cells */$size] 0]
            incr resized
        }
    }
    puts "eco: $resized clock buffer sizes changed, $left clock nets still over the limit"
    return $left
}

# the tree builder can leave a flip-flop on a branch net that also feeds
# tree buffers. In run 10 tracker.response_data[3] hung 46 um from its
# branch buffer and saw 136 ps at TT. Such a flip-flop moves to the nearest
# leaf below the same branch (a net of flip-flops and the tree's dummy
# loads), and both nets are routed again.
proc eco_clock_leaf {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        set master [$inst getMaster]
        set output [$inst getFirstOutput]
        if {![$master isSequential] && ($output eq "NULL" || [$output getNet] eq "NULL")} continue
        if {![$master isSequential] || [string match ICG* [$master getName]]} {
            return 0
        }
    }
    return 1
}

proc eco_clock_rehang {} {
    global eco_clock_slew_limit
    set block [ord::get_db_block]
    set nets {}
    foreach net [$block getNets] {
        if {![string match clknet_* [$net getName]]} continue
        set leaves {}
        set flops {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            set inst [$pin getInst]
            set master [$inst getMaster]
            if {[string match BUF* [$master getName]]} {
                set output [[$inst getFirstOutput] getNet]
                if {$output ne "NULL" && [eco_clock_leaf $output]} {
                    lappend leaves [list $inst $output]
                }
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
                lappend flops $pin
            }
        }
        if {![llength $leaves] || ![llength $flops]} continue
        foreach pin $flops {
            set name "[string map {\\ {}} [[$pin getInst] getName]]/[[$pin getMTerm] getName]"
            set slew [get_property [get_pins $name] slew_max]
            if {$slew <= $eco_clock_slew_limit} continue
            lassign [[$pin getInst] getLocation] x y
            set best ""
            set best_distance inf
            foreach leaf $leaves {
                lassign $leaf buffer output
                lassign [$buffer getLocation] bx by
                set distance [expr {abs($bx - $x) + abs($by - $y)}]
                if {$distance < $best_distance} {
                    set best $output
                    set best_distance $distance
                }
            }
            $pin disconnect
            $pin connect $best
            dict set nets [$net getName] $net
            dict set nets [$best getName] $best
            puts [format "eco: %s at %.1f ps moves from %s to leaf %s, %.1f um away" $name $slew \
                [$net getName] [$best getName] [ord::dbu_to_microns $best_distance]]
        }
    }
    return [dict values $nets]
}
