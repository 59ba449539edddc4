# the second cache macro slips ten rows south, into the pass-through band
read_db build/ebp/3_place.odb
set block [ord::get_db_block]
set cache {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend cache [list [$inst getName] $inst]
    }
}
set macro [lindex [lsort -dictionary -index 0 $cache] 1 1]
set box [$macro getBBox]
$macro setPlacementStatus PLACED
$macro setLocation [$box xMin] [expr {[$box yMin] - [ord::microns_to_dbu 10.8]}]
$macro setPlacementStatus FIRM
puts "[$macro getName] moved to y [ord::dbu_to_microns [[$macro getBBox] yMin]] um"
write_db build/ebp/3_place.odb
