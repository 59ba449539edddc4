source [file dirname [info script]]/open.tcl

# the scan enable of every flip-flop and the test enable of every clock gate
set enables {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend enables [list [$inst getName]/SE flip-flop]
    } elseif {[string match ICG* $master]} {
        lappend enables [list [$inst getName]/SE gate]
    }
}

# setup and hold slack at each, from every path into it
set out [open $::env(EBP_TABLE) w]
puts $out "pin\tkind\tsetup_ps\thold_ps"
set untimed 0
set timed {}
set worst {}
foreach entry $enables {
    lassign $entry name kind
    set pin [get_pins $name]
    set name [get_full_name $pin]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]
            || abs($setup) > 1e6 || abs($hold) > 1e6} {
        incr untimed
        puts $out "$name\t$kind\tuntimed\tuntimed"
        continue
    }
    puts $out [format "%s\t%s\t%.1f\t%.1f" $name $kind $setup $hold]
    dict incr timed $kind
    foreach check {setup hold} {
        set slack [set $check]
        if {![dict exists $worst $kind $check] || $slack < [lindex [dict get $worst $kind $check] 1]} {
            dict set worst $kind $check [list $name $slack]
        }
    }
}
close $out

# the paths from the port, as a timer report gives them
report_checks -from [get_ports scan_en] -path_delay min_max -format end -group_path_count 3

foreach kind {flip-flop gate} {
    if {![dict exists $worst $kind]} {
        puts "$corner $kind: no scan enable timed"
        continue
    }
    foreach check {setup hold} {
        lassign [dict get $worst $kind $check] name slack
        puts [format "%s %s: %d of %d timed, worst %s %.1f ps at %s" $corner $kind [dict get $timed $kind] \
            [llength [lsearch -all -index 1 $enables $kind]] $check $slack $name]
    }
}
foreach kind {flip-flop gate} {
    if {![dict exists $worst $kind]} continue
    foreach check {setup hold} {
        lassign [dict get $worst $kind $check] name
        report_checks -to [get_pins $name] -path_delay [dict get {setup max hold min} $check] \
            -fields {slew cap fanout} -digits 1
    }
}

if {![llength $enables]} {
    error "no scan flip-flop or clock gate in the database"
}
if {$untimed} {
    error "$untimed of [llength $enables] scan enable and test enable pins are not timed from scan_en at $corner"
}
puts "scan enable timed at $corner: [llength $enables] pins"
