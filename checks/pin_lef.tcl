lassign $argv lef_path tech_path west_path east_path
set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc read_text {path} {
    if {![file readable $path]} {
        puts "FAIL cannot read $path"
        exit 1
    }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# pitch of every routing layer
set pitches {}
set layer ""
foreach line [split [read_text $tech_path] \n] {
    if {[regexp {^LAYER (\S+)} $line -> layer]} continue
    if {$layer ne "" && [regexp {^\s*PITCH ([0-9.]+)} $line -> pitch]} {
        dict set pitches $layer $pitch
    }
    if {[regexp {^END } $line]} {
        set layer ""
    }
}

# pins of the abstract on the west and east edges
set width ""
set abstract {west {} east {}}
set pin ""
foreach line [split [read_text $lef_path] \n] {
    if {[regexp {^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;} $line -> width height]} continue
    if {[regexp {^  PIN (\S+)} $line -> pin]} continue
    if {[regexp {^  END (\S+)} $line -> name] && $name eq $pin} {
        set pin ""
        continue
    }
    if {$pin eq ""} continue
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} continue
    if {![regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} continue
    if {$width eq ""} {
        puts "FAIL $lef_path has no size ahead of its pins"
        exit 1
    }
    if {$x0 == 0} {
        set edge west
    } elseif {abs($x1 - $width) < 0.0005} {
        set edge east
    } else {
        continue
    }
    dict lappend abstract $edge [list $pin $layer [format %.3f [expr {($y0 + $y1) / 2.0}]]]
}

# each pin order file against the abstract, line by line, and every pin of a
# layer on one track grid of that layer's pitch
foreach edge {west east} path [list $west_path $east_path] {
    set listed {}
    set origins {}
    foreach line [split [string trim [read_text $path]] \n] {
        if {[string match #* $line]} continue
        if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]]
                || ![string is integer -strict [lindex $line 3]]} {
            fail "$path: cannot read '$line'"
            continue
        }
        lassign $line name layer centre track
        lappend listed [list $name $layer [format %.3f $centre]]
        if {![dict exists $pitches $layer]} {
            fail "$path: $name on $layer, which has no pitch"
            continue
        }
        set origin [format %.3f [expr {$centre - $track * [dict get $pitches $layer]}]]
        dict set origins $layer $origin 1
    }
    dict for {layer found} $origins {
        if {[dict size $found] != 1} {
            fail "$path: the tracks on $layer do not share one grid ([join [dict keys $found] {, }] um)"
        }
    }
    set expected [lsort -real -index 2 [dict get $abstract $edge]]
    if {![llength $listed]} {
        fail "$path lists no pins"
        continue
    }
    if {[llength $listed] != [llength $expected]} {
        fail "$path lists [llength $listed] pins, the abstract has [llength $expected] on the $edge edge"
    }
    set mismatches 0
    foreach mine $listed theirs $expected {
        if {$mine ne $theirs} {
            if {[incr mismatches] <= 10} {
                fail "$path: '[join $mine]' where the abstract has '[join $theirs]'"
            }
        }
    }
    if {$mismatches > 10} {
        fail "$path: [expr {$mismatches - 10}] more mismatches"
    }
    if {!$mismatches && [llength $listed] == [llength $expected]} {
        puts "PASS $edge edge: [llength $listed] pins in the order, layers and positions of $lef_path"
    }
}
exit [expr {$failures > 0}]
