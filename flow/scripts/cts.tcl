source [file dirname [info script]]/open.tcl
read_constraints
set block [ord::get_db_block]

# the tree builder puts the memories on a macro tree of their own, clocked
# well ahead of the registers, so their clock pins leave the net now and
# join the register tree afterwards
set clock_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_nets [get_full_name $source]
    }
}
set memory_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getName] in $clock_nets} {
            lappend memory_pins $pin [$net getName]
            $pin disconnect
        }
    }
}
if {![llength $memory_pins]} {
    error "no memory clock pin was found on a clock net"
}

# clock trees in LVT; the band's partial blockage would push its
# registers' leaf buffers out of the band
estimate_parasitics -placement
set lifted [lift_blockages]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -balance_levels -sink_clustering_enable -apply_ndr none
restore_blockages $lifted
set_propagated_clock [all_clocks]

# leaf nets of a tree: outputs of buffers reached from the root through
# buffers alone, which drive flip-flops rather than clock gates
proc leaf_nets {root} {
    set block [ord::get_db_block]
    set leaves {}
    set queue [list [$block findNet $root]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set registers 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            set master [[$pin getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                set output [[$pin getInst] getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                incr registers
            }
        }
        if {$registers && [$net getName] ne $root} {
            lappend leaves $net
        }
    }
    return $leaves
}

# each memory clock pin joins the nearest leaf of its own tree
foreach {pin root} $memory_pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance inf
    foreach net [leaf_nets $root] {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    $pin connect $best
    puts [format "%s/%s on %s, %.1f um from its driver" [[$pin getInst] getName] \
        [[$pin getMTerm] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}
estimate_parasitics -placement

write_stage
