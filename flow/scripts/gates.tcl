source [file dirname [info script]]/open.tcl
read_constraints
set block [ord::get_db_block]

# The gated part of the core clock's tree, planned before the tree is built.
# Placement puts a clock gate where its enable logic pulls it, which is not
# always beside its registers: on run 11's and run 13's placements 19 of the 257 gates
# stood more than 15 um from their registers' centroid, lane 9's eight row
# registers lay in two groups 48 um apart, and the AXI4 input register's gate
# fed 518 registers over 120 um through a tree three levels deep below it.
# That branch was the deepest of the tree, and the builder padded every other
# branch to it (on run 12's final layout three delay buffers on the path of
# every ungated register and three or four on every lane gate's).
#
# So each gate's registers are split, by halving the group across its longer
# side at the median, until every group has at most EBP_GATE_GROUP registers
# and spans at most EBP_GATE_SPAN um (width plus height). The first group
# keeps the gate; every other gets a clone of it with the same clock, enable
# and test enable. Each gate then stands at its group's centroid and is sized
# for the group's load, so that it can drive its registers without a tree of
# its own. Gates and registers are found by query: a clock gate is an
# instance of an ICG cell, and its registers are the sequential cells on its
# output net.

set max_group $::env(EBP_GATE_GROUP)
set max_span [ord::microns_to_dbu $::env(EBP_GATE_SPAN)]

proc pin_xy {pin} {
    lassign [[$pin getInst] getLocation] x y
    return [list $x $y]
}

# width and height of the registers' bounding box
proc extent {pins} {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [pin_xy $pin] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# sorted by coordinate, then by name, so that a split repeats exactly
proc halve {pins} {
    lassign [extent $pins] width height
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed [lmap pin $pins {
        list [lindex [pin_xy $pin] $axis] [[$pin getInst] getName] $pin
    }]
    # lsort is stable: by name, then by coordinate
    set sorted [lmap item [lsort -integer -index 0 [lsort -index 1 $keyed]] {lindex $item 2}]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc span {pins} {
    tcl::mathop::+ {*}[extent $pins]
}

proc split_group {pins} {
    if {[llength $pins] <= $::max_group && [span $pins] <= $::max_span} {
        return [list $pins]
    }
    lassign [halve $pins] first second
    return [concat [split_group $first] [split_group $second]]
}

proc centroid {pins} {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [pin_xy $pin] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $pins]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# the gate's size follows its load, so that the gates' delays stay close:
# one step of drive for each four registers (ICGx1 to ICGx5; a scan
# flip-flop's clock pin is about 0.6 fF, and a group's wire up to
# EBP_GATE_SPAN um at about 0.2 fF/um). On run 13's placement, with every
# gate an ICGx2, a gate's registers saw the edge later the more of them it
# drove: 350 ps at 32 registers, 335 ps at 24 (tree stage, SS).
proc gate_master {count} {
    set drive [expr {min(5, max(1, ($count + 3) / 4))}]
    return ICGx${drive}_ASAP7_75t_L
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
if {![llength $gates]} {
    error "no clock gate found"
}

set clones 0
set far 0
set report {}
foreach gate $gates {
    set name [$gate getName]
    set output [[$gate findITerm GCLK] getNet]
    set registers {}
    foreach pin [$output getITerms] {
        if {[$pin isOutputSignal]} continue
        set master [[$pin getInst] getMaster]
        if {![$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} {
            error "$name drives [[$pin getInst] getName] ([$master getName]), which is not a flip-flop"
        }
        lappend registers $pin
    }
    if {![llength $registers]} {
        error "$name drives no register"
    }
    lassign [centroid $registers] cx cy
    lassign [$gate getLocation] gx gy
    set before [expr {abs($gx - $cx) + abs($gy - $cy)}]
    if {$before > [ord::microns_to_dbu 15.0]} {
        incr far
    }
    set groups [split_group $registers]
    set index 0
    foreach group $groups {
        if {$index == 0} {
            set member $gate
            $member swapMaster [[ord::get_db] findMaster [gate_master [llength $group]]]
        } else {
            set member [odb::dbInst_create $block [[ord::get_db] findMaster [gate_master [llength $group]]] \
                ${name}_split$index]
            set net [odb::dbNet_create $block "[$output getName]_split$index"]
            $net setSigType CLOCK
            foreach pin {CLK ENA SE} {
                [$member findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$member findITerm GCLK] connect $net
            foreach pin $group {
                $pin disconnect
                $pin connect $net
            }
            incr clones
        }
        lassign [centroid $group] x y
        set width [[$member getMaster] getWidth]
        $member setLocation [expr {$x - $width / 2}] $y
        $member setPlacementStatus PLACED
        incr index
    }
    lappend report [format "%-50s %4d registers, %5.1f um from their centroid at placement, %d group%s" \
        $name [llength $registers] [ord::dbu_to_microns $before] [llength $groups] \
        [expr {[llength $groups] > 1 ? "s" : ""}]]
}
puts [join $report \n]
puts [format "clock gates: %d, %d of them more than 15 um from their registers' centroid at placement; %d clones" \
    [llength $gates] $far $clones]

legalize

# how far each gate stands from its registers after legalization
set worst 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set registers [lmap pin [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$pin isOutputSignal]} continue
        set pin
    }]
    lassign [centroid $registers] cx cy
    lassign [$inst getLocation] gx gy
    set worst [expr {max($worst, abs($gx - $cx) + abs($gy - $cy))}]
}
puts [format "clock gates after legalization: at most %.1f um from their registers' centroid" \
    [ord::dbu_to_microns $worst]]
set masters {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict incr masters [[$inst getMaster] getName]
    }
}
puts "clock gates by cell: [lsort -stride 2 $masters]"

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_stage
