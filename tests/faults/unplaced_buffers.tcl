# three buffers of the final database lose their placement, as if an ECO had
# inserted them unplaced
read_db build/ebp/eco/6_final.odb
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus NONE
    if {[incr count] == 3} break
}
puts "buffers unplaced: $count"
write_db build/ebp/eco/6_final.odb
