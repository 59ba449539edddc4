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

# clock trees in SLVT, whose buffers are a fifth faster than LVT at the slow
# corner; the band's partial blockage would push its registers' leaf
# buffers out of the band.
#
# The builder makes a register tree of the ungated flip-flops and a gate tree
# to the clock gates. Only the clock nets are listed, so it builds no tree
# below a gate: the gates stage gave each gate a compact group of registers
# that it drives itself. Built below the gates as well (run 13's tree), every
# gate's net got three BUFx12 buffers of its own and the deepest gated branch
# set the latency that the builder padded every other branch to. The builder
# hangs the gates four to a leaf buffer, by default within 176 um; within
# 40 um the latest gated register came 6 ps earlier on run 13's placement
# with the gates planned (tree stage, SS: 312.7 against 319.0 ps).
#
# The builder's dummy loads, which it hangs on leaf buffers to even out their
# load, were 833 cells and 2.73 mW of the clock tree's 15.97 mW at TT on run
# 14's final layout. Left out on the same placement the tree stage read
# 256.8 to 312.1 ps (mean 277.1) against 259.8 to 312.7 ps (mean 278.4)
# with them, 2,794 hold buffers against 2,856, and the global route 0
# overflows, setup -72.8 against -42.6 ps at SS on the one path from
# lookup.result_match to tracker.slot_readers, whose clock edges were the
# same within 3 ps in both.
estimate_parasitics -placement
set lifted [lift_blockages]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    -sink_clustering_enable -apply_ndr none -clk_nets {clk ctl_clk} \
    -macro_clustering_max_diameter 40 -dont_use_dummy_load
restore_blockages $lifted
set_propagated_clock [all_clocks]

# the port's own driver is weak and the tree's roots sit near the die's
# centre, so a strong buffer at the pin drives the trunk
proc insert_clock_buffer {net master name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    return $output
}
set box [[$block findBTerm clk] getBBox]
set port [$block findNet clk]
set loads {}
foreach pin [$port getITerms] {
    if {[$pin isInputSignal]} {
        lappend loads $pin
    }
}
set trunk [insert_clock_buffer $port BUFx16f_ASAP7_75t_SL clk_root [$box xMin] \
    [expr {[$box yMin] - [ord::microns_to_dbu 4.0]}]]
foreach pin $loads {
    $pin disconnect
    $pin connect $trunk
}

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

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}

proc parent_net {net} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return ""
    }
    return [[[$driver getInst] findITerm A] getNet]
}

# each memory pin gets a buffer of its own beside it, on the net that feeds
# its nearest register leaf, so that it sees the edge as early as those
# registers do rather than at the end of a long leaf wire
set count 0
foreach {pin root} $memory_pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance inf
    foreach net [leaf_nets $root] {
        lassign [[[driver_of $net] getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set source [parent_net $best]
    if {$source eq ""} {
        error "no net above [$best getName]"
    }
    set leaf [insert_clock_buffer $source BUFx8_ASAP7_75t_SL memory_clock_[incr count] \
        [expr {$pin_x - [ord::microns_to_dbu 3.0]}] $pin_y]
    $pin connect $leaf
    puts [format "%s/%s on a buffer from %s" [[$pin getInst] getName] [[$pin getMTerm] getName] [$source getName]]
}

legalize
estimate_parasitics -placement

write_stage
