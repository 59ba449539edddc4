# the die widens by six sites to run 09's outline of 165.456 x 205.200 um,
# 1.620 um of height away from 1.25 times the width
read_db build/ebp/3_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
$die init [$die xMin] [$die yMin] [expr {[$die xMax] + round([ord::microns_to_dbu 1.296])}] [$die yMax]
$block setDieArea $die
puts "die now [ord::dbu_to_microns [[$block getDieArea] dx]] um wide"
write_db build/ebp/3_place.odb
