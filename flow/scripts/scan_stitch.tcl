source [file dirname [info script]]/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set chains 16

# the clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            error "[$net getName] has no driver"
        }
        switch -glob [[$driver getMaster] getName] {
            ICG* { set net [[$driver findITerm CLK] getNet] }
            BUF* - INV* - HB* { set net [[$driver findITerm A] getNet] }
            default { error "clock of [[$iterm getInst] getName] passes [$driver getName]" }
        }
    }
}

# scan flops by clock
set domains [dict create clk {} ctl_clk {}]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend domains [clock_root [$inst findITerm CLK]] $inst
    }
}
if {[dict size $domains] != 2} {
    error "scan flops are clocked from [dict keys $domains]"
}

# order by location: bands of rows from north to south, alternately east and
# west within a band, so that neighbours in a chain are neighbours on the die
set band [ord::microns_to_dbu $::env(EBP_SCAN_BAND)]
proc serpentine {insts} {
    global band
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {-($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# chain 15 holds the control clock's flops, chains 0 to 14 share the core
# clock's in equal parts
set assignment {}
set core_flops [serpentine [dict get $domains clk]]
set core_chains [expr {$chains - 1}]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend assignment $chain [lrange $core_flops $first $last]
}
lappend assignment [expr {$chains - 1}] [serpentine [dict get $domains ctl_clk]]

# a buffer beside a port, driving the net that it returns
proc port_buffer {name port} {
    global db block
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] $name]
    set box [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 270)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# stitch: scan_in[k], a port buffer, every flop's QN into the next SI, the
# last QN through a port buffer to scan_out[k]; the chains invert at each flop
foreach flop [concat {*}[dict values $domains]] {
    [$flop findITerm SI] disconnect
}
dict for {chain flops} $assignment {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $in_net
    }
    set buffer [port_buffer scan_in_buffer_$chain $in_port]
    [$buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm Y] connect $previous
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    $out_port disconnect
    set buffer [port_buffer scan_out_buffer_$chain $out_port]
    [$buffer findITerm A] connect $previous
    set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    [$buffer findITerm Y] connect $out_net
    $out_port connect $out_net
    puts [format "chain %2d: %4d flops on %s" $chain [llength $flops] \
        [expr {$chain == $chains - 1 ? "ctl_clk" : "clk"}]]
}

# the scan enable gets its port buffer like every other input
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
set buffer [port_buffer scan_en_buffer $enable_port]
set buffered [odb::dbNet_create $block scan_en_buffered]
foreach pin [$enable_net getITerms] {
    $pin connect $buffered
}
[$buffer findITerm A] connect $enable_net
[$buffer findITerm Y] connect $buffered

global_connect
write_stage
