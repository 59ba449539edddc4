source [file dirname [info script]]/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives nothing"
}

# every flip-flop becomes the scan flop of its size and threshold; the scan
# flop has other pins than the plain one, so it is a new instance under the
# old name. Until the chains are stitched its scan input reads its own
# output, so that no timing endpoint is left open.
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL|R)$} $master -> size vt]} {
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
        if {[dict get $nets QN] eq "NULL"} {
            dict set nets QN [odb::dbNet_create $block ${name}_QN]
        }
        dict for {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SI] connect [dict get $nets QN]
        [$flop findITerm SE] connect $scan_enable
        incr flops
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
        error "[$inst getName] is a $master, which has no scan twin"
    }
}
global_connect
puts "scan flip-flops: $flops"
write_stage
