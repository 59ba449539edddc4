set side $::env(EBP_SIDE)
set corner $::env(EBP_CORNER)
set libs [concat $::env(EBP_[string map {ss SLOW ff FAST} $corner]_LIBS)]

proc stop {message} {
    puts "FAIL $message"
    exit 1
}
foreach name {EBP_SDC EBP_FLAT EBP_TOP} {
    if {$::env($name) eq ""} {
        stop "$name is not given"
    }
}

# port groups by prefix; scan_en is held by case analysis in both modes, so
# it starts no timed path
set groups {
    s_off_ {s_off_*} s_idx_ {s_idx_*} pt_in_ {pt_in_*} pt_out_ {pt_out_*} m_out_ {m_out_*}
    m_axi_ {m_axi_*} s_ctl_ {s_ctl_*} resets {rst_n ctl_rst_n} scan {scan_in* scan_out*}
}

# worst setup and hold slack (ps) of the paths from each group's inputs and
# to its outputs
proc group_slacks {} {
    set found {}
    dict for {group patterns} $::groups {
        foreach {direction option} {input -from output -to} {
            set ports [get_ports $patterns -filter "direction == $direction"]
            if {![llength $ports]} continue
            foreach {check delay} {setup max hold min} {
                set worst none
                foreach path [find_timing_paths $option $ports -path_delay $delay -group_path_count 1] {
                    set slack [expr {[$path slack] * 1e12}]
                    if {$worst eq "none" || $slack < $worst} {
                        set worst $slack
                    }
                }
                dict set found "$group [string range $direction 0 end-3] $check" $worst
            }
        }
    }
    return $found
}

if {$side eq "flat"} {
    # the final database with the corner's parasitics, constrained as sign-off
    # reads the SDC (the shared setup holds the exceptions back, so they are
    # applied here)
    if {$::env(EBP_SPEF) eq "" || ![file readable $::env(EBP_SPEF)]} {
        stop "no parasitics for $corner: '$::env(EBP_SPEF)'"
    }
    source [file dirname [info script]]/open.tcl
    if {!$tree_built} {
        stop "$::env(EBP_DB) has no clock tree"
    }
    foreach exception $exceptions {
        apply_exception $exception
    }
    set slacks [group_slacks]
    set file [open $::env(EBP_FLAT) w]
    puts $file $slacks
    close $file

    # a top with the block's ports, one instance of the block, and nothing else
    set directions {}
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] isSpecial]} continue
        set name [$bterm getName]
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> name bit]} {
            dict lappend bits $name $bit
        }
        dict set directions $name [string tolower [$bterm getIoType]]
    }
    set names [lsort -dictionary [dict keys $directions]]
    set file [open $::env(EBP_TOP) w]
    puts $file "module ebp_top ([join $names {, }]);"
    foreach name $names {
        set range ""
        if {[dict exists $bits $name]} {
            set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
        }
        puts $file "  [dict get $directions $name] $range$name;"
    }
    puts $file "  ebp block ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
    puts $file "endmodule"
    close $file
    puts "flat timing at $corner: [dict size $slacks] checks, parasitics $::env(EBP_SPEF)"
    exit 0
}

# the model in the top, constrained by the mode's SDC for the models
foreach name {EBP_MODEL EBP_TOLERANCE} {
    if {$::env($name) eq ""} {
        stop "$name is not given"
    }
}
foreach path [list $::env(EBP_MODEL) $::env(EBP_SDC) $::env(EBP_FLAT) $::env(EBP_TOP)] {
    if {![file readable $path]} {
        stop "cannot read $path"
    }
}
foreach lib [concat $libs $::env(EBP_MODEL)] {
    read_liberty $lib
}
read_verilog $::env(EBP_TOP)
link_design ebp_top
foreach port [get_ports *] {
    if {[llength [get_pins -quiet -of_objects [get_nets [get_full_name $port]]]] != 1} {
        stop "port [get_full_name $port] of the top does not reach the model"
    }
}
read_sdc $::env(EBP_SDC)
set model [group_slacks]
set file [open $::env(EBP_FLAT)]
set flat [read $file]
close $file
if {[catch {dict size $flat}] || [dict size $flat] == 0} {
    stop "cannot read the flat figures in $::env(EBP_FLAT)"
}

# every group and check must be timed on both sides and agree
set tolerance $::env(EBP_TOLERANCE)
set failures 0
set worst 0.0
dict for {key flat_slack} $flat {
    set model_slack [expr {[dict exists $model $key] ? [dict get $model $key] : "none"}]
    if {$flat_slack eq "none" || $model_slack eq "none"} {
        puts [format "FAIL %-18s %s: no path (flat %s, model %s)" $key $corner $flat_slack $model_slack]
        incr failures
        continue
    }
    set difference [expr {$model_slack - $flat_slack}]
    set worst [expr {max($worst, abs($difference))}]
    set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "%s %-18s %s: flat %8.2f ps, model %8.2f ps, difference %+6.2f ps" $verdict $key $corner \
        $flat_slack $model_slack $difference]
}
dict for {key slack} $model {
    if {![dict exists $flat $key]} {
        puts "FAIL $key $corner: timed on the model alone"
        incr failures
    }
}
if {$failures} {
    puts "FAIL model check at $corner: $failures of [dict size $flat] checks, tolerance $tolerance ps"
    exit 1
}
puts [format "PASS model check at %s: %d checks within %s ps (worst %.2f ps)" $corner [dict size $flat] $tolerance $worst]
