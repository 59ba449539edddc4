source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/plan.tcl

# macros by master, in the order of the index in their instance names
proc macros_of {master count} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names] != $count} {
        error "expected $count instances of $master, found [llength $names]"
    }
    return [lsort -dictionary $names]
}
set cache [macros_of fakeram_256x128 4]
set staging [macros_of fakeram7_64x256 2]
set tag [macros_of fakeram7_256x32 1]
set queue [macros_of fakeregfile_128x64 1]

# cache data: macro k holds elements 16k to 16k+15, so macros 2p and 2p+1 feed
# lane channel p; the west one is mirrored so both pin edges face the channel
foreach name $cache x $cache_x orientation {MY R0 MY R0} {
    place_macro -macro_name $name -location [list $x $cache_y0] -orientation $orientation -exact
}

# staging: macro h holds elements 32h to 32h+31 and stands centered below
# channel h; the two face the column between them
set middle0 [expr {([lindex $channel_x0 0] + [lindex $channel_x1 0]) / 2.0}]
set middle1 [expr {([lindex $channel_x0 1] + [lindex $channel_x1 1]) / 2.0}]
place_macro -macro_name [lindex $staging 0] -location [list [site_up [expr {$middle0 - $staging_w / 2}]] $staging_y0] \
    -orientation MY -exact
place_macro -macro_name [lindex $staging 1] -location [list [site_up [expr {$middle1 - $staging_w / 2}]] $staging_y0] \
    -orientation R0 -exact

# tag and queue in the west strip, 2 um inside the cache row, pins east
# toward the lookup and the consume stage
place_macro -macro_name $tag -location [list $west_x [on_track [expr {$cache_y1 - 2.0 - $tag_h}]]] -orientation MY -exact
place_macro -macro_name $queue -location [list $west_x [on_track [expr {$cache_y0 + 2.0}]]] -orientation MY -exact

# halos: no rows within one halo of a macro, and no short row beside one
set macros [concat $cache $staging $tag $queue]
set halo_dbu [ord::microns_to_dbu $halo]
foreach name $macros {
    odb::dbBox_create [$block findInst $name] $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(EBP_ROW_MIN_WIDTH)

# no rows in a channel between two macros that is narrower than
# EBP_MIN_CHANNEL once both halos are taken off. In run 10 the single row
# left between the queue register file and the tag macro (4.4 um apart, 2 um
# halos) reached the grid only through a 32 nm piece of M6 that the grid
# generator had clipped between the two macros' grids, and read 5.82% of VDD
# drop. Row pieces outside the channel are kept if they are wide enough.
proc cut_channel_rows {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set min_width [ord::microns_to_dbu $::env(EBP_ROW_MIN_WIDTH)]
    set cut 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        set site [$row getSite]
        set step [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        set y [$box yMin]
        set pieces {}
        set left_sites [expr {($x0 - [$box xMin]) / $step}]
        if {$left_sites * $step >= $min_width} {
            lappend pieces ${name}_w [$box xMin] $left_sites
        }
        set right_x [expr {[$box xMin] + $step * int(ceil(double($x1 - [$box xMin]) / $step))}]
        set right_sites [expr {([$box xMax] - $right_x) / $step}]
        if {$right_sites * $step >= $min_width} {
            lappend pieces ${name}_e $right_x $right_sites
        }
        odb::dbRow_destroy $row
        foreach {piece x sites} $pieces {
            odb::dbRow_create $block $piece $site $x $y $orient HORIZONTAL $sites $step
        }
        incr cut
        puts [format "channel %.3f %.3f %.3f %.3f: row %s cut, %d pieces kept" [ord::dbu_to_microns $x0] \
            [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] $name [expr {[llength $pieces] / 3}]]
    }
    return $cut
}
set min_channel [ord::microns_to_dbu $::env(EBP_MIN_CHANNEL)]
set channel_rows 0
foreach first $macros {
    foreach second $macros {
        if {[string compare $first $second] >= 0} continue
        set a [[$block findInst $first] getBBox]
        set b [[$block findInst $second] getBBox]
        # stacked: the x spans overlap and a gap lies between them in y
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]} {
            set low [expr {min([$a yMax], [$b yMax])}]
            set high [expr {max([$a yMin], [$b yMin])}]
            if {$high > $low && $high - $low - 2 * $halo_dbu < $min_channel} {
                incr channel_rows [cut_channel_rows [expr {max([$a xMin], [$b xMin]) - $halo_dbu}] $low \
                    [expr {min([$a xMax], [$b xMax]) + $halo_dbu}] $high]
            }
        }
        # side by side: the y spans overlap and a gap lies between them in x
        if {[$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            set low [expr {min([$a xMax], [$b xMax])}]
            set high [expr {max([$a xMin], [$b xMin])}]
            if {$high > $low && $high - $low - 2 * $halo_dbu < $min_channel} {
                incr channel_rows [cut_channel_rows $low [expr {max([$a yMin], [$b yMin]) - $halo_dbu}] \
                    $high [expr {min([$a yMax], [$b yMax]) + $halo_dbu}]]
            }
        }
    }
}
puts "macros: $channel_rows rows cut in channels under $::env(EBP_MIN_CHANNEL) um"

# keep-outs: a partial blockage over the band keeps tracks for the through
# wires, and the global placer leaves a strip clear in front of each pin
# edge for the hold buffers that the macro inputs need
create_blockage -region [list $core_x0 [expr {$band_y0 + $halo}] $core_x1 [expr {$band_y1 - $halo}]] \
    -max_density $::env(EBP_BAND_DENSITY)
set strip $::env(EBP_PIN_KEEPOUT)
foreach name $macros {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    if {[$inst getOrient] eq "MY"} {
        create_blockage -soft -region [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $strip}] $y1]
    } else {
        create_blockage -soft -region [list [expr {$x0 - $halo - $strip}] $y0 [expr {$x0 - $halo}] $y1]
    }
}

# every macro inside the core, clear of the others by two halos, with its
# signal pins on M4 tracks
set boxes {}
foreach name $macros {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $rect x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        error "$name lies outside the core"
    }
    foreach {other other_rect} $boxes {
        lassign $other_rect u0 v0 u1 v1
        set gap [expr {max($u0 - $x1, $x0 - $u1, $v0 - $y1, $y0 - $v1)}]
        if {$gap < [ord::microns_to_dbu [expr {2 * $halo}]] - 1} {
            error "$name and $other stand [ord::dbu_to_microns $gap] um apart"
        }
    }
    lappend boxes $name $rect
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set center [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
        if {($center - 12) % 48} {
            error "pin [$iterm getName] of $name is off the M4 tracks"
        }
    }
    puts [format "%-40s %-20s %-3s %8.3f %8.3f" $name [[$inst getMaster] getName] [$inst getOrient] \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]]
}
write_stage
