# every LVT logic cell swapped to its SLVT twin, as a repair with SLVT
# unlocked would do
read_db build/ebp/eco/6_final.odb
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {![regexp {^(.*_ASAP7_75t_)L$} [$master getName] -> stem]} continue
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "logic cells swapped to SLVT: $swapped"
write_db build/ebp/eco/6_final.odb
