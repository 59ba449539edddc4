# procedures of the routed-database repair's rounds (flow/scripts/eco.sh).
# The flow's extraction uses sign-off's cut resistances and equalled
# sign-off's slack on run 09's routed database (-231.0 ps at SS, -14.0 ps
# hold at FF). extract_parasitics drops the detailed router's patch wires
# from the database in memory (run 10: 21,657 Min_Area markers on M2 at
# sign-off, 0 after each detailed route), so a session that extracts writes
# only the SPEF, and the next session reads the database with that SPEF.
# In run 09 the first round's 10 ps of hold margin on one scan input was lost
# when its neighbourhood was routed again (-6.3 ps at FF at sign-off), so
# each hold endpoint still under the margin gets buffers of its own ahead of
# the pin, and their nets are routed again
proc eco_extract {spef} {
    set tech [ord::get_db_tech]
    set saved {}
    foreach {layer resistance} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
        set cut [$tech findLayer $layer]
        lappend saved $cut [$cut getResistance]
        $cut setResistance $resistance
    }
    extract_parasitics -ext_model_file $::env(EBP_PLATFORM)/rcx_patterns.rules
    foreach {cut resistance} $saved {
        $cut setResistance $resistance
    }
    write_spef $spef
    puts "eco: extracted into $spef"
}

# endpoints under the margin at either corner, with scan_en free
proc eco_hold_endpoints {margin} {
    set found {}
    unset_case_analysis [get_ports scan_en]
    foreach corner $::env(EBP_CORNERS) {
        foreach path [find_timing_paths -path_delay min -slack_max $margin \
                -group_path_count 500 -endpoint_path_count 1 -scenes $corner] {
            set pin [$path pin]
            set name [get_full_name $pin]
            set slack [expr {[$path slack] * 1e12}]
            if {![dict exists $found $name] || $slack < [dict get $found $name]} {
                dict set found $name $slack
            }
        }
    }
    set_case_analysis 0 [get_ports scan_en]
    return $found
}

# a hold buffer ahead of a pin costs setup at SS; a pin with under 40 ps of
# setup there gets none (1 if it has room)
proc eco_setup_room {pin slack} {
    set setup [find_timing_paths -path_delay max -to $pin -scenes slow]
    if {$setup ne "" && [$setup slack] * 1e12 < 40.0} {
        puts [format "eco: %s at %.1f ps hold has only %.1f ps of setup at slow and gets no buffer" \
            [get_full_name $pin] $slack [expr {[$setup slack] * 1e12}]]
        return 0
    }
    return 1
}

# returns the number of buffers inserted; each buffer at FF gives about
# 8 ps, so an endpoint gets one for every 8 ps that it lacks
proc eco_hold_patch {endpoints margin} {
    set count 0
    dict for {name slack} $endpoints {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts "eco: hold endpoint $name is a port and gets no buffer"
            continue
        }
        if {![eco_setup_room $pin $slack]} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$inst getLocation] x y
        set needed [expr {max(1, int(ceil(($margin - $slack) / 8.0)))}]
        for {set index 0} {$index < $needed} {incr index} {
            incr count
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name eco_late_hold_$count -net_name eco_late_hold_net_$count
        }
        puts [format "eco: %s at %.1f ps gets %d buffers" $name $slack $needed]
    }
    return $count
}

# placement and master of every cell before the repair
proc eco_snapshot {} {
    set before {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $before
}
# the legalizer may move any cell, since locked neighbours left no room for
# upsized cells (run 04); it also takes back the mirroring of cells that it
# leaves in place (28,500 in a trial on run 02), so those get their
# orientation back. The band's partial blockage, if any, stays out as in the
# final stage. Cells named in PADDED keep one site more than the placement
# stages' padding on each side; the others get none, as in run 11: with the
# placement stages' padding on every cell, a trial on run 11's final layout
# moved 3,457 cells for 24 new buffers (28 without it) and its incremental
# global route had not ended after 30 minutes.
proc eco_legalize {before label {padded {}}} {
    set block [ord::get_db_block]
    lift_blockages
    set_placement_padding -global -left 0 -right 0
    if {[llength $padded]} {
        set padding [expr {$::env(EBP_CELL_PADDING) + 1}]
        set_placement_padding -instances [get_cells $padded] -left $padding -right $padding
    }
    detailed_placement
    set restored 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        lassign [dict get $before $name] master location orient
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient ne [$inst getOrient]} {
            $inst setOrient $orient
            $inst setLocation {*}$location
            incr restored
        }
    }
    puts "eco $label: $restored cells mirrored back"
    check_placement -verbose
}

# signal pins without an access point of the detailed router's pin access
# analysis. In a clean run of release 1.0's commit the repair's route
# stopped in its second iteration on a scan input without one (DRT-1231),
# so every pin is checked before routing
# runs a command and, should it fail, fails with its log's error lines,
# since OpenROAD's Tcl error holds only the message's number
proc eco_logged {args} {
    unset -nocomplain ::eco_log
    if {[catch {tee -variable ::eco_log $args} message]} {
        set lines {}
        if {[info exists ::eco_log]} {
            set lines [lsearch -all -inline -regexp [split $::eco_log \n] {ERROR}]
        }
        error [join [concat $lines [list $message]] "; "]
    }
}

proc eco_pins_without_access {} {
    set missing {}
    # the analysis itself stops on a pin that no access point of its kind of
    # cell reaches (DRT-0073, seen on the pin access probe's blocked cell);
    # the error names only the message, so the pin is read from the log
    if {[catch {eco_logged pin_access} message]} {
        if {![regexp {No access point for (\S+) } $message -> name]} {
            error $message
        }
        set pin [[ord::get_db_block] findITerm $name]
        if {$pin eq "NULL"} {
            error $message
        }
        puts "eco: the router's pin access analysis stopped: $message"
        return [list $pin]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net isSpecial] || [[$pin getMTerm] getSigType] in {POWER GROUND}} continue
            if {[llength [$pin getPrefAccessPoints]] == 0} {
                lappend missing $pin
            }
        }
    }
    return $missing
}

# the cells in a row beside an instance, within a micron of it
proc eco_row_neighbours {inst} {
    set box [$inst getBBox]
    set margin [ord::microns_to_dbu 1.0]
    set found {}
    foreach other [[ord::get_db_block] getInsts] {
        if {$other eq $inst} continue
        set near [$other getBBox]
        if {[$near yMin] == [$box yMin] && [$near xMax] >= [$box xMin] - $margin && [$near xMin] <= [$box xMax] + $margin} {
            lappend found $other
        }
    }
    return $found
}

# every pin gets an access point before the route starts: a pin without one
# is reported with its row neighbours, which of them the repair changed and
# how far each stands, and that instance is legalized again with one more
# site of padding on each side; after three placements the stage stops
# before routing
proc eco_place_for_access {before label} {
    eco_legalize $before $label
    set padded {}
    for {set attempt 1} {1} {incr attempt} {
        set missing [eco_pins_without_access]
        puts "eco $label: [llength $missing] signal pins without an access point after placement $attempt"
        if {[llength $missing] == 0} {
            return
        }
        foreach pin $missing {
            set inst [$pin getInst]
            set name [$inst getName]
            lassign [$inst getLocation] x y
            set state [expr {[dict exists $before $name] && [dict get $before $name] eq \
                [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ? "unchanged" : "changed"}]
            puts [format "eco %s: no access point for %s/%s, %s %s at (%.3f, %.3f) %s" $label $name \
                [[$pin getMTerm] getName] $state [[$inst getMaster] getName] \
                [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]]
            foreach other [eco_row_neighbours $inst] {
                set other_name [$other getName]
                set other_state [expr {[dict exists $before $other_name] && [dict get $before $other_name] eq \
                    [list [[$other getMaster] getName] [$other getLocation] [$other getOrient]] ? "unchanged" : "changed"}]
                set gap [expr {max([[$other getBBox] xMin] - [[$inst getBBox] xMax], [[$inst getBBox] xMin] - [[$other getBBox] xMax])}]
                puts [format "eco %s:   beside it %s %s %s %s, gap %.3f um" $label $other_name $other_state \
                    [[$other getMaster] getName] [$other getOrient] [ord::dbu_to_microns $gap]]
            }
            lappend padded $name
        }
        if {$attempt == 3} {
            error "eco $label: [llength $missing] signal pins without an access point after three placements"
        }
        eco_legalize $before $label [lsort -unique $padded]
    }
}

# every net of a new, resized or moved cell is routed again
proc eco_route {before label {nets {}}} {
    set block [ord::get_db_block]
    eco_place_for_access $before $label

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne \
                [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            lappend changed $inst
        }
    }
    set touched {}
    foreach inst $changed {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            dict set touched [$net getName] $net
        }
    }
    foreach net [dict values $touched] {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco $label: [llength $changed] cells added, resized or moved, [dict size $touched] nets routed again"
    set unrouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }
    puts "eco $label: $unrouted signal nets without wires before routing"
    global_route -end_incremental
    eco_detailed_route $label 1
}

# the detailed route. Should it still stop on a pin without an access point
# (DRT-1231) although the check above found none, that pin's cell and its row
# neighbours are reported, every net of theirs is routed globally and in
# detail again, and the route runs once more; a second stop ends the stage
proc eco_detailed_route {label attempt} {
    set failed [catch {eco_logged detailed_route -droute_end_iter 30 \
        -output_drc $::env(EBP_REPORTS)/6_eco_${label}_drc.rpt -verbose 1} message]
    if {!$failed} {
        return
    }
    if {$attempt > 1 || ![regexp {Pin (\S+) does not have access point} $message -> name]} {
        error $message
    }
    puts "eco $label: the router stopped on $name without an access point ($message)"
    set pin [[ord::get_db_block] findITerm $name]
    if {$pin eq "NULL"} {
        error "eco $label: no pin $name to route again"
    }
    set inst [$pin getInst]
    set cells [concat [list $inst] [eco_row_neighbours $inst]]
    global_route -start_incremental
    set nets {}
    foreach cell $cells {
        puts [format "eco %s:   %s %s %s at (%.3f, %.3f)" $label [$cell getName] [[$cell getMaster] getName] \
            [$cell getOrient] {*}[lmap value [$cell getLocation] {ord::dbu_to_microns $value}]]
        foreach other [$cell getITerms] {
            set net [$other getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $nets] {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco $label: [dict size $nets] nets of those cells routed again"
    global_route -end_incremental
    eco_detailed_route $label [expr {$attempt + 1}]
}
