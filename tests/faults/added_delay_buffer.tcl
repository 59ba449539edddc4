# one delay buffer more at the root of the control clock's chain, as a second
# pass of the tree repair would leave
read_db build/ebp/eco/6_final.odb
set block [ord::get_db_block]
set port [$block findNet ctl_clk]
if {[$block findInst ctl_clk_delay_1] eq "NULL"} {
    error "ctl_clk has no delay buffers"
}

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ctl_clk_delay_extra]
set net [odb::dbNet_create $block ctl_clk_chain_extra]
$net setSigType CLOCK
set box [[$block findBTerm ctl_clk] getBBox]
$buffer setLocation [$box xMin] [expr {[$box yMin] - [ord::microns_to_dbu 4.0]}]
$buffer setPlacementStatus PLACED
foreach load [$port getITerms] {
    if {[$load isInputSignal]} {
        $load disconnect
        $load connect $net
    }
}
[$buffer findITerm A] connect $port
[$buffer findITerm Y] connect $net
puts "control clock: one delay buffer more, ctl_clk_delay_extra"
write_db build/ebp/eco/6_final.odb
