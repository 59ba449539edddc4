# cells on the setup misses at SS get their SLVT twin, best gain first, by a
# plain swap of the master. The LVT and SLVT masters differ only in their
# implant layers, so the wires still end on the pins and no net is routed
# again. The resizer's threshold move is not used: it needs the global
# router's incremental mode, whose update during repair_timing deletes the
# wires of every net of a swapped cell (21 nets open in run 07). Outside
# eco.tcl the incremental mode must therefore stay closed. Inside eco.tcl the
# swapped cells count as resized, and their nets are routed again there.
# OpenSTA's total negative slack is wrong after these swaps in the same
# session (-6,116 ps in the trial on run 05, 0 ps when its result was read
# again), so the result must be timed in a new session.
proc eco_vt_twin {inst} {
    set master [$inst getMaster]
    if {![regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_SL name]} {
        return NULL
    }
    foreach pattern $::env(EBP_DONT_USE) {
        if {[string match $pattern $name]} {
            return NULL
        }
    }
    set twin [[ord::get_db] findMaster $name]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]
            || [get_lib_cells -quiet */$name] eq ""} {
        return NULL
    }
    return $twin
}

proc eco_vt_worst_path {endpoint} {
    return [lindex [find_timing_paths -to $endpoint -path_delay max -scenes slow] 0]
}

proc eco_vt_setup_slack {endpoint} {
    return [expr {[[eco_vt_worst_path $endpoint] slack] * 1e12}]
}

# worst hold slack on a cell's pins at either corner, which for a register
# includes its own hold check
proc eco_vt_hold_slack {cell} {
    set worst 1e6
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_min]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc eco_vt_repair {margin} {
    set swapped {}
    set tried {}

    # the swaps free the path ends, so only their pins are kept
    set endpoints {}
    foreach end [find_timing_paths -path_delay max -scenes slow -slack_max $margin \
            -group_path_count 1000 -endpoint_path_count 1] {
        lappend endpoints [$end pin]
    }
    foreach endpoint $endpoints {
        set name [get_full_name $endpoint]
        set slack [eco_vt_setup_slack $endpoint]
        set start $slack
        while {$slack < $margin} {

            # trial swap of every candidate on the data path
            set path [[eco_vt_worst_path $endpoint] path]
            set first [[$path start_path] pin]
            set best ""
            set best_slack $slack
            foreach pin [$path pins] {
                if {[get_property $pin direction] eq "output"} {
                    set cell [get_cells -of_objects $pin]
                    set inst [sta::sta_to_db_inst $cell]
                    set twin [eco_vt_twin $inst]
                    if {$twin ne "NULL" && ![$inst isDoNotTouch] && ![dict exists $tried [$inst getName]]} {
                        set master [$inst getMaster]
                        $inst swapMaster $twin
                        set trial [eco_vt_setup_slack $endpoint]
                        $inst swapMaster $master
                        if {$trial > $best_slack} {
                            set best $cell
                            set best_slack $trial
                        }
                    }
                }
                if {$pin eq $first} break
            }
            if {$best eq ""} break

            # keep the swap unless it opens or deepens a hold miss at the cell
            set inst [sta::sta_to_db_inst $best]
            set master [$inst getMaster]
            set hold [eco_vt_hold_slack $best]
            $inst swapMaster [eco_vt_twin $inst]
            dict set tried [$inst getName] 1
            set now [eco_vt_hold_slack $best]
            if {$now < 0 && $now < $hold} {
                $inst swapMaster $master
                puts [format "eco_vt: %s stays %s, hold %.1f ps" [$inst getName] [$master getName] $now]
                continue
            }
            lappend swapped [$inst getName]
            set slack [eco_vt_setup_slack $endpoint]
            puts [format "eco_vt: %s becomes %s, %s at %.1f ps" [$inst getName] [[$inst getMaster] getName] \
                $name $slack]
        }
        puts [format "eco_vt: %s from %.1f to %.1f ps" $name $start $slack]
    }
    puts "eco_vt: [llength $swapped] cells to SLVT"
    return $swapped
}
