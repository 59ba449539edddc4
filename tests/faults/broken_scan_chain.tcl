# one scan flop loses its scan input, as if the stitch had skipped a pin
read_db build/ebp/eco/6_final.odb
set block [ord::get_db_block]

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}

# the first flop by name that is fed straight from the previous flop of its chain
set names {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        lappend names [$inst getName]
    }
}
set victim ""
foreach name [lsort $names] {
    set input [[$block findInst $name] findITerm SI]
    if {[$input getNet] eq "NULL"} continue
    set driver [driver_of [$input getNet]]
    if {$driver ne "" && [[$driver getMTerm] getName] eq "QN" && [[$driver getInst] findITerm SI] ne "NULL"} {
        set victim $input
        break
    }
}
if {$victim eq ""} {
    error "no scan flop is fed straight from another"
}
puts "scan input of [[$victim getInst] getName] left open"
$victim disconnect
write_db build/ebp/eco/6_final.odb
