# holds the placed design and the flow's settings to the floorplan and scan
# targets; every failure is listed, and any one stops make
read_db $::env(EBP_IN)
set block [ord::get_db_block]
set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# outline: the die 1.25 times taller than wide within one row (0.270 um),
# inside the specification's area, and the synthesized netlist filling 52% to
# 57% of the core
set core [$block getCoreArea]
set width [um [$core dx]]
set height [um [$core dy]]
set die_box [$block getDieArea]
set die_width [um [$die_box dx]]
set die_height [um [$die_box dy]]
puts [format "die %.3f x %.3f um (height %.4f times the width, %.1f um2), core %.3f x %.3f um" \
    $die_width $die_height [expr {$die_height / $die_width}] [expr {$die_width * $die_height}] $width $height]
if {abs($die_height - 1.25 * $die_width) > 0.270 + 1e-6} {
    fail [format "die %.3f x %.3f um is %.3f um from 1.25 times taller than wide, more than one row" \
        $die_width $die_height [expr {abs($die_height - 1.25 * $die_width)}]]
}
if {$die_width * $die_height > 33952.0} {
    fail [format "die of %.1f um2 is over 33,952 um2" [expr {$die_width * $die_height}]]
}
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(EBP_FLOORPLAN)
set synth_area 0
foreach inst [[[$floorplan getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $synth_area / ($width * $height)}]
puts [format "floorplan utilization %.2f%%" $utilization]
if {$utilization < 52.0 || $utilization > 57.0} {
    fail [format "floorplan utilization %.2f%% is outside 52%% to 57%%" $utilization]
}

# macros: cache pairs MY beside R0 in the north half, facing across their
# channel; staging MY and R0 in the south half, facing each other; tag and
# queue MY in the west strip; halos and clearance from the east and west edges
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set ordered {}
    foreach item [lsort -dictionary -index 0 $found] {
        lappend ordered [lindex $item 1]
    }
    return $ordered
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set groups [list \
    [macros_of fakeram_256x128] {MY R0 MY R0} north \
    [macros_of fakeram7_64x256] {MY R0} south \
    [macros_of fakeram7_256x32] {MY} west \
    [macros_of fakeregfile_128x64] {MY} west]
foreach {insts orients side} $groups {
    if {[llength $insts] != [llength $orients]} {
        fail "[llength $insts] macros where [llength $orients] are planned"
        continue
    }
    foreach inst $insts orient $orients {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orient} {
            fail "$name is [$inst getOrient], not $orient"
        }
        if {![$inst isFixed]} {
            fail "$name is not fixed"
        }
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
        if {($side eq "north" && $center < $middle) || ($side eq "south" && $center > $middle)} {
            fail "$name is not in the $side half"
        }
        if {$side eq "west" && [um [expr {[$box xMin] - [$core xMin]}]] > 0.2 * $width} {
            fail "$name is not in the west strip"
        }
        if {[um [expr {[$box xMin] - [$core xMin]}]] < 9.0 || [um [expr {[$core xMax] - [$box xMax]}]] < 9.0} {
            fail "$name stands within 9 um of the east or west edge"
        }
        set halo [$inst getHalo]
        if {$halo eq "NULL" || [um [$halo xMin]] < 2.0 || [um [$halo yMin]] < 2.0} {
            fail "$name has no halo of 2 um"
        }
    }
}
set cache [macros_of fakeram_256x128]
foreach {west east} $cache {
    if {[[$west getBBox] xMax] >= [[$east getBBox] xMin]} {
        fail "[$west getName] and [$east getName] do not face across a channel"
    }
}
set staging [macros_of fakeram7_64x256]
if {[llength $staging] == 2 && [[[lindex $staging 0] getBBox] xMax] >= [[[lindex $staging 1] getBBox] xMin]} {
    fail "the staging macros do not face each other"
}

# no row within a halo of any macro
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [$inst getName] $inst]
    }
}
set macros [lmap item [lsort -index 0 $macros] {lindex $item 1}]
set keep [ord::microns_to_dbu 1.9]
foreach inst $macros {
    set macro [$inst getBBox]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] > [$macro xMin] - $keep && [$box xMin] < [$macro xMax] + $keep
            && [$box yMax] > [$macro yMin] - $keep && [$box yMin] < [$macro yMax] + $keep} {
            fail "row [$row getName] enters the halo of [$inst getName]"
            break
        }
    }
}

# no row in a channel between two macros narrower than EBP_MIN_CHANNEL once
# both halos are taken off, on the geometry that the macro stage cuts by. A
# setting that is missing or under 2 um fails, and the test then runs at 2 um.
set limits {}
foreach setting {EBP_MACRO_HALO EBP_MIN_CHANNEL} {
    set value 2.0
    if {![info exists ::env($setting)]} {
        fail "$setting is not set"
    } elseif {![string is double -strict $::env($setting)] || $::env($setting) < 2.0} {
        fail "$setting is $::env($setting), not at least 2 um"
    } else {
        set value $::env($setting)
    }
    lappend limits [ord::microns_to_dbu $value]
}
lassign $limits halo_dbu min_channel
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        set a [$first getBBox]
        set b [$second getBBox]
        set channels {}
        # stacked
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]} {
            set low [expr {min([$a yMax], [$b yMax])}]
            set high [expr {max([$a yMin], [$b yMin])}]
            lappend channels [expr {$high - $low}] [expr {max([$a xMin], [$b xMin]) - $halo_dbu}] $low \
                [expr {min([$a xMax], [$b xMax]) + $halo_dbu}] $high
        }
        # side by side
        if {[$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            set low [expr {min([$a xMax], [$b xMax])}]
            set high [expr {max([$a xMin], [$b xMin])}]
            lappend channels [expr {$high - $low}] $low [expr {max([$a yMin], [$b yMin]) - $halo_dbu}] \
                $high [expr {min([$a yMax], [$b yMax]) + $halo_dbu}]
        }
        foreach {gap x0 y0 x1 y1} $channels {
            if {$gap <= 0 || $gap - 2 * $halo_dbu >= $min_channel} continue
            set channel [um [expr {$gap - 2 * $halo_dbu}]]
            set rows 0
            foreach row [$block getRows] {
                set box [$row getBBox]
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    fail [format "row %s lies in the %.3f um channel between %s and %s" \
                        [$row getName] $channel [$first getName] [$second getName]]
                    incr rows
                }
            }
            puts [format "%d rows in the %.3f um channel between %s and %s" $rows $channel [$first getName] [$second getName]]
        }
    }
}

# pass-through band at least 28 um tall under a partial blockage
set band_y0 0
foreach inst $staging {
    set band_y0 [expr {max($band_y0, [[$inst getBBox] yMax])}]
}
set band_y1 [$core yMax]
foreach inst $cache {
    set band_y1 [expr {min($band_y1, [[$inst getBBox] yMin])}]
}
if {[um [expr {$band_y1 - $band_y0}]] < 28.0} {
    fail [format "pass-through band is %.1f um tall" [um [expr {$band_y1 - $band_y0}]]]
}
set partial 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$blockage getMaxDensity] < 100 && [$box yMin] >= $band_y0 && [$box yMax] <= $band_y1
              && [$box getDX] >= [$core dx] * 0.9} {
        incr partial
    }
}
if {!$partial} {
    fail "no partial placement blockage over the band"
}

# a soft keep-out in front of the pin edge of every macro
foreach inst $macros {
    set macro [$inst getBBox]
    set found 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$inst getOrient] eq "MY"} {
            set offset [expr {[$box xMin] - [$macro xMax]}]
        } else {
            set offset [expr {[$macro xMin] - [$box xMax]}]
        }
        if {[$blockage isSoft] && $offset >= 0 && $offset <= $halo_dbu
            && [$box yMin] <= [$macro yMin] && [$box yMax] >= [$macro yMax]} {
            set found 1
        }
    }
    if {!$found} {
        fail "[$inst getName] has no soft keep-out in front of its pins"
    }
}

# pins by prefix and edge, on M4 to M7; pass-through bit i at one height
# within the band on both edges
set die [$block getDieArea]
set sides {s_off_* west s_idx_* west pt_in_* west pt_out_* east m_out_* east m_axi_* south
           s_ctl_* north scan_* north clk north ctl_clk north rst_n north ctl_rst_n north}
set heights {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "$name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni {M4 M5 M6 M7}} {
        fail "$name is on $layer"
    }
    if {[$box xMin] <= [$die xMin]} {
        set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
    } else {
        set edge north
    }
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    if {$edge ne $wanted} {
        fail "$name is on the $edge edge, not the $wanted edge"
    }
    if {[regexp {^pt_(in|out)_(.*)$} $name -> direction bit]} {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend heights $bit $y
        if {$y < $band_y0 || $y > $band_y1} {
            fail "$name is outside the pass-through band"
        }
    }
}
dict for {bit ys} $heights {
    if {[llength $ys] != 2 || [lindex $ys 0] != [lindex $ys 1]} {
        fail "pt_in_$bit and pt_out_$bit are not at one height"
    }
}

# layers: signals up to M7 in the flow, M8 and M9 for the supply only
foreach setting {EBP_SIGNAL_LAYERS EBP_CLOCK_LAYERS} {
    if {![regexp {^M[1-7]-M[1-7]$} $::env($setting)]} {
        fail "$setting is $::env($setting)"
    }
}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && !$supply && [[$box getTechLayer] getName] in {M8 M9}} {
                fail "signal net [$net getName] has a wire on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach name {VDD VSS} {
    set layers {}
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
    if {![dict exists $layers M8] || ![dict exists $layers M9]} {
        fail "$name has no straps on M8 and M9"
    }
}

# scan: 16 chains from scan_in[k] to scan_out[k] through every scan flop
# once, each on one clock, the core clock's chains within one flop of each other
proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return ""
}
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return none
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set flops [$inst getName] 0
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
        fail "[$inst getName] is a $master, not a scan flop"
    }
}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set clocks {}
    set length 0
    set net $out_net
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            set port [lindex [$net getBTerms] 0]
            if {$port eq "" || [$port getName] ne "scan_in\[$chain\]"} {
                fail "chain $chain does not start at scan_in\[$chain\]"
            }
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            set name [$driver getName]
            if {![dict exists $flops $name] || [dict get $flops $name]} {
                fail "chain $chain passes $name twice or from another chain"
                break
            }
            dict set flops $name 1
            dict set clocks [clock_of $driver] 1
            incr length
            set net [[$driver findITerm SI] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            fail "chain $chain passes [$driver getName], a $master"
            break
        }
        if {$net eq "NULL"} {
            fail "chain $chain is open before $length flops"
            break
        }
    }
    if {[dict size $clocks] != 1} {
        fail "chain $chain mixes [dict keys $clocks]"
    }
    dict lappend lengths [lindex [dict keys $clocks] 0] $length
    puts "chain $chain: $length flops on [dict keys $clocks]"
}
dict for {name used} $flops {
    if {!$used} {
        fail "$name is on no chain"
    }
}
if {[dict exists $lengths clk]} {
    set core_lengths [lsort -integer [dict get $lengths clk]]
    if {[lindex $core_lengths end] - [lindex $core_lengths 0] > 1} {
        fail "core clock chains run from [lindex $core_lengths 0] to [lindex $core_lengths end] flops"
    }
}

if {[llength $failures]} {
    error "[llength $failures] floorplan or scan targets missed"
}
puts [format "floorplan and scan targets met: utilization %.2f%%, core %.2f by %.2f um" $utilization $width $height]
