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
        set setup [find_timing_paths -path_delay max -to $pin -scenes slow]
        if {$setup ne "" && [$setup slack] * 1e12 < 40.0} {
            puts [format "eco: %s at %.1f ps hold has only %.1f ps of setup at slow and gets no buffer" \
                $name $slack [expr {[$setup slack] * 1e12}]]
            continue
        }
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
# locked neighbours left no room for the upsized cells, so legalization may
# move any cell, and every net of a new, resized or moved cell is routed
# again; the band's partial blockage, if any, stays out as in the final stage
proc eco_route {before label {nets {}}} {
    set block [ord::get_db_block]
    lift_blockages
    detailed_placement

    # the legalizer also takes back the mirroring of cells that it leaves in
    # place (28,500 in a trial on run 02), so those get their orientation back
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
    detailed_route -droute_end_iter 30 \
        -output_drc $::env(EBP_REPORTS)/6_eco_${label}_drc.rpt -verbose 1
}
