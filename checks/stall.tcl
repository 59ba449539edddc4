source [file dirname [info script]]/open.tcl

# the stall register of the consume stage and the accumulators of the lanes
proc registers {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            lappend found [string map {\\ {}} [$inst getName]]
        }
    }
    return $found
}
set stall [registers {^consume\.stall($|\$|\\?\[)}]
set accumulators [registers {^accumulate\.lane\\?\[[0-9]+\\?\]\.unit\.sum($|\$|\\?\[)}]
if {![llength $stall] || ![llength $accumulators]} {
    puts "FAIL found [llength $stall] stall registers and [llength $accumulators] accumulator flops"
    exit 1
}
set stall_clock [get_pins [lmap name $stall {string cat $name /CLK}]]
set accumulator_clock [get_pins [lmap name $accumulators {string cat $name /CLK}]]
set accumulator_data [get_pins [lmap name $accumulators {string cat $name /D}]]

proc path_ends {side args} {
    return [find_timing_paths {*}$args -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
}

# worst slack of every endpoint that the stall register or the accumulators
# take part in
proc slacks {} {
    global stall_clock accumulator_clock accumulator_data
    set found {}
    foreach side {max min} {
        foreach {group selection} [list stall [list -from $stall_clock] from [list -from $accumulator_clock] \
            to [list -to $accumulator_data]] {
            foreach path_end [path_ends $side {*}$selection] {
                dict set found "$group $side [get_full_name [$path_end pin]]" [$path_end slack]
            }
        }
    }
    return $found
}
proc same_slacks {before after} {
    if {[dict size $before] != [dict size $after]} {
        return 0
    }
    dict for {key slack} $before {
        if {![dict exists $after $key] || abs([dict get $after $key] - $slack) > 1e-15} {
            return 0
        }
    }
    return 1
}

# exceptions: each one applied in turn, and any that changes a path of the
# stall register or the accumulators is reported
set failures 0
if {[llength $exceptions]} {
    set before [slacks]
    foreach exception $exceptions {
        apply_exception $exception
        set after [slacks]
        if {![same_slacks $before $after]} {
            puts "FAIL exception touches the stall register or the accumulators: [describe_exception $exception]"
            incr failures
        } else {
            puts "exception clear of the stall register and the accumulators: [describe_exception $exception]"
        }
        set before $after
    }
} else {
    puts "timing exceptions in the SDC: none"
}

# every endpoint of the stall, its worst slack and the buffers and
# inverters on its worst path
puts "stall register: [join $stall]"
foreach side {max min} {
    set ends [path_ends $side -from $stall_clock]
    set worst ""
    set depth -1
    foreach path_end $ends {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
        set cells {}
        foreach pin [lrange [[$path_end path] pins] 1 end] {
            set name [get_full_name [$pin instance]]
            if {$name in $stall} break
            dict set cells $name [get_name [[$pin instance] cell]]
        }
        set buffers [llength [lsearch -all -regexp [dict values $cells] {^(BUF|INV|HB)}]]
        if {$buffers > $depth} {
            set depth $buffers
            set deepest [get_full_name [$path_end pin]]
            set depth_cells [dict size $cells]
        }
    }
    if {$worst eq ""} {
        puts "FAIL the stall register reaches no timed endpoint"
        exit 1
    }
    set gates [llength [lsearch -all -glob [lmap path_end $ends {get_name [[[$path_end pin] instance] cell]}] ICG*]]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set slack [expr {[$worst slack] * 1e12}]
    puts [format "%s %s: %d endpoints (%d clock gate enables), worst slack %.1f ps at %s" $corner $check \
        [llength $ends] $gates $slack [get_full_name [$worst pin]]]
    puts [format "%s %s: at most %d buffers and inverters on a worst path, %d cells in all, to %s" \
        $corner $check $depth $depth_cells $deepest]
    if {$slack < 0} {
        puts "FAIL stall $check slack is negative at $corner"
        incr failures
    }
}

if {$failures} {
    exit 1
}
puts "PASS stall path at $corner"
