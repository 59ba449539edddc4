# load pins still over the slew limit after repair_design. On sign-off's
# parasitics of run 05 it left the scan enable of tracker.response_data
# (72 SE pins on one BUFx24 net, up to 336 ps at SS): the driver was already
# the largest buffer, and the far pins' slew comes from the wire. Those pins
# of each net get a buffer of their own at their centre.
proc eco_slew_violators {} {
    tee -quiet -variable report {report_check_types -max_slew -violators}
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    return [lsort -unique $pins]
}

# tie cells' nets carry a constant, whose slew means nothing
proc eco_slew_constant {net} {
    foreach pin [[sta::sta_to_db_net $net] getITerms] {
        if {[$pin isOutputSignal] && [string match TIE* [[[$pin getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# the pins over the limit, by net, leaving out constants
proc eco_slew_nets {} {
    set nets {}
    foreach name [eco_slew_violators] {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "input"} continue
        set net [get_nets -of_objects $pin]
        if {[eco_slew_constant $net]} continue
        dict lappend nets [get_full_name $net] $pin
    }
    return $nets
}

proc eco_slew_patch {} {
    set nets [eco_slew_nets]
    set patch 0
    dict for {name pins} $nets {
        set x 0.0
        set y 0.0
        foreach pin $pins {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
            set x [expr {$x + [ord::dbu_to_microns $px]}]
            set y [expr {$y + [ord::dbu_to_microns $py]}]
        }
        set n [llength $pins]
        incr patch
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $name] -load_pins $pins \
            -location [list [expr {$x / $n}] [expr {$y / $n}]] \
            -buffer_name eco_slew_$patch -net_name eco_slew_net_$patch
        puts "eco: $n pins of $name behind eco_slew_$patch"
    }
    set left [llength [eco_slew_violators]]
    puts "eco: $patch slew buffers, $left pins still over the slew limit"
    return $left
}
