# one scan flop of a chain becomes its negative-edge twin, which the netlist
# trace cannot tell apart
read_db build/ebp/eco/6_final.odb
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
    if {[string match SDFHx1_* [[$inst getMaster] getName]]} {
        lappend names [$inst getName]
    }
}
set inst [$block findInst [lindex [lsort $names] 0]]
set twin [[ord::get_db] findMaster [string map {SDFH SDFL} [[$inst getMaster] getName]]]
if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
    error "no negative-edge twin for [$inst getName]"
}
puts "[$inst getName] is now a [$twin getName]"
write_db build/ebp/eco/6_final.odb
