suppress_message ORD 2011
read_lef $::env(EBP_TECH_LEF)
foreach lef $::env(EBP_LEFS) {
    read_lef $lef
}
read_verilog $::env(EBP_NETLIST)
link_design ebp
set block [ord::get_db_block]

# scan flops are the cells with a scan input
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        dict set flops $inst 0
    }
}

# the scan stops one net reaches through buffers and inverters: the scan
# input of a flop or a scan output port, with the inversions on the way
proc stops {net} {
    set found {}
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inversions]
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$port getName]]} {
                lappend found [list port [$port getName] $inversions]
            }
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            set name [[$pin getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$name eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output [expr {$inversions + ($kind eq "INV")}]
                }
            }
        }
    }
    return $found
}

# walk each chain from its input port to its output port
set failures 0
set report [open $::env(EBP_CHAINS) w]
set chains [llength [lsearch -all -glob [lmap port [$block getBTerms] {$port getName}] {scan_in\[*\]}]]
if {!$chains} {
    puts "FAIL the netlist has no scan_in port"
    exit 1
}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set inversions 0
    set end ""
    while {$end eq ""} {
        set next [stops $net]
        if {[llength $next] != 1} {
            set last [expr {$length ? "flop $length ([$flop getName])" : "scan_in\[$chain\]"}]
            puts "FAIL chain $chain: [llength $next] scan stops after $last"
            set end error
            break
        }
        lassign [lindex $next 0] kind target count
        incr inversions $count
        if {$kind eq "port"} {
            set end $target
            break
        }
        set flop $target
        if {[dict get $flops $flop]} {
            puts "FAIL chain $chain: [$flop getName] is reached twice"
            set end error
            break
        }
        dict set flops $flop 1
        incr length
        incr inversions
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            puts "FAIL chain $chain: [$flop getName] has no output net"
            set end error
            break
        }
    }
    if {$end eq "error"} {
        incr failures
        continue
    }
    if {$end ne "scan_out\[$chain\]"} {
        puts "FAIL chain $chain ends at $end"
        incr failures
        continue
    }
    puts [format "chain %2d: %4d flops, %4d inversions" $chain $length $inversions]
    puts $report "$chain $length $inversions"
}
close $report

set loose [llength [lmap {flop seen} $flops {expr {$seen ? [continue] : $flop}}]]
puts "scan flops: [dict size $flops], on no chain: $loose"
if {$loose} {
    incr failures
}
if {$failures} {
    exit 1
}
