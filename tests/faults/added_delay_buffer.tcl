# three delay buffers more at the root of the control clock's chain, as a
# tree repair that ran its matching twice would leave. One buffer (24 ps at
# SS) stayed within the check's 30 ps on run 11's layout, whose control
# clock is 6.9 ps below clk at SS, so the fault adds three.
read_db build/ebp/eco/6_final.odb
set block [ord::get_db_block]
set port [$block findNet ctl_clk]
if {[$block findInst ctl_clk_delay_1] eq "NULL"} {
    error "ctl_clk has no delay buffers"
}

set loads {}
foreach load [$port getITerms] {
    if {[$load isInputSignal]} {
        lappend loads $load
    }
}
set box [[$block findBTerm ctl_clk] getBBox]
set driver $port
for {set index 1} {$index <= 3} {incr index} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ctl_clk_delay_extra_$index]
    set net [odb::dbNet_create $block ctl_clk_chain_extra_$index]
    $net setSigType CLOCK
    $buffer setLocation [expr {[$box xMin] + ($index - 1) * [ord::microns_to_dbu 1.08]}] \
        [expr {[$box yMin] - [ord::microns_to_dbu 4.0]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $driver
    [$buffer findITerm Y] connect $net
    set driver $net
}
foreach load $loads {
    $load disconnect
    $load connect $driver
}
puts "control clock: three delay buffers more, ctl_clk_delay_extra_1 to 3"
write_db build/ebp/eco/6_final.odb
