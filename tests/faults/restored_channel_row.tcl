# the row between the queue register file and the tag macro comes back whole,
# which is what run 10's flow left there and what EBP_MIN_CHANNEL=0 would leave
read_db build/ebp/3_place.odb
set block [ord::get_db_block]

proc macro_of {master} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            return $inst
        }
    }
    error "no instance of $master"
}
set queue [macro_of fakeregfile_128x64]
set tag [macro_of fakeram7_256x32]
set halo [[$queue getHalo] xMin]
set low [expr {[[$queue getBBox] yMax] + $halo}]
set high [expr {[[$tag getBBox] yMin] - $halo}]

# the kept piece west of the channel runs on to the halo of the next macro east
set piece ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $low && [$box yMax] <= $high && [$box xMax] <= [[$queue getBBox] xMin]} {
        set piece $row
    }
}
if {$piece eq ""} {
    error "no row between the halos of [$queue getName] and [$tag getName]"
}
set box [$piece getBBox]
set east [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    set macro [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$macro xMin] > [[$tag getBBox] xMax]
        && [$macro yMin] - $halo < [$box yMax] && [$macro yMax] + $halo > [$box yMin]} {
        set east [expr {min($east, [$macro xMin] - $halo)}]
    }
}
set name [regsub {_w$} [$piece getName] {}]
set site [$piece getSite]
set step [$piece getSpacing]
set orient [$piece getOrient]
set sites [expr {($east - [$box xMin]) / $step}]
odb::dbRow_destroy $piece
set row [odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites $step]
puts "row $name restored from [ord::dbu_to_microns [$box xMin]] to [ord::dbu_to_microns [[$row getBBox] xMax]] um"
write_db build/ebp/3_place.odb
