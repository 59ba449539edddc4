# a stage's fingerprint, so that two runs of one commit can be compared stage
# by stage: cells and nets, a hash of the placement without names (master,
# location, orientation and status of every cell, sorted), a hash of the
# names with their placement, the number of nets with wires and the size of
# their encoding, the worst setup and hold slack of each loaded corner where the
# constraints are read, and a hash of the written database. It is printed to
# the log and written beside the database as NAME.fingerprint.
proc ebp_sha256 {text} {
    set path [file join [pwd] [format ".fingerprint.%d.tmp" [pid]]]
    set file [open $path w]
    fconfigure $file -translation binary -encoding utf-8
    puts -nonewline $file $text
    close $file
    set sum [lindex [exec sha256sum $path] 0]
    file delete $path
    return [string range $sum 0 15]
}

proc ebp_fingerprint {label database {out ""}} {
    set block [ord::get_db_block]
    set places {}
    set names {}
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        set line "[[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
        lappend places $line
        lappend names "[$inst getName] $line"
    }
    # the wire's own length reaches Tcl only as a pointer, so the routing is
    # counted by its encoding: wire elements (opcodes) and data words
    set elements 0
    set words 0
    set routed 0
    set nets 0
    foreach net [$block getNets] {
        incr nets
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr routed
            incr elements [$wire count]
            incr words [$wire length]
        }
    }
    set fields [list "cells [llength $places]" "nets $nets" \
        "placement [ebp_sha256 [join [lsort $places] \n]]" \
        "names [ebp_sha256 [join [lsort $names] \n]]" \
        "wires on $routed nets, $elements elements, $words words"]
    if {[llength [sta::all_clocks]] > 0} {
        foreach corner $::env(EBP_CORNERS) {
            foreach {side check} {max setup min hold} {
                set path [lindex [find_timing_paths -path_delay $side -scenes $corner] 0]
                if {$path ne ""} {
                    lappend fields [format "%s %s %.1f ps" $check $corner [expr {[$path slack] * 1e12}]]
                }
            }
        }
    }
    lappend fields "database [string range [lindex [exec sha256sum $database] 0] 0 15]"
    set text "fingerprint $label: [join $fields {, }]"
    puts $text
    if {$out eq ""} {
        set out [file rootname $database].fingerprint
    }
    set file [open $out w]
    puts $file $text
    close $file
}
