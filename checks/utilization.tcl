read_db $::env(EBP_DB)
set block [ord::get_db_block]
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# instances by kind, with their areas
set kinds {}
foreach kind {logic flops gates buffers taps fill macros} {
    dict set kinds $kind {0 0.0}
}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[string match TAPCELL* $name]} {
        set kind taps
    } elseif {[regexp {^(FILLER|DECAP)} $name]} {
        set kind fill
    } else {
        set kind logic
        switch -glob $name {
            SDF* - DFF* { set kind flops }
            ICG* { set kind gates }
            BUF* - INV* - HB* { set kind buffers }
        }
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
    lassign [dict get $kinds $kind] count total
    dict set kinds $kind [list [incr count] [expr {$total + [um [$master getWidth]] * [um [$master getHeight]]}]]
}

set box [$block getCoreArea]
set core [expr {[um [$box dx]] * [um [$box dy]]}]
if {$core <= 0} {
    puts "FAIL $::env(EBP_DB) has no core area"
    exit 1
}
puts [format "core: %.1f by %.1f um, %.0f um2" [um [$box dx]] [um [$box dy]] $core]
set standard {0 0.0}
dict for {kind figures} $kinds {
    lassign $figures count total
    puts [format "%-8s %6d  %9.1f um2  %5.1f%% of the core" $kind $count $total [expr {100.0 * $total / $core}]]
    if {$kind in {logic flops gates buffers}} {
        set standard [list [expr {[lindex $standard 0] + $count}] [expr {[lindex $standard 1] + $total}]]
    }
}
lassign $standard cells cell_area
lassign [dict get $kinds macros] macros macro_area
lassign [dict get $kinds taps] taps tap_area
set free [expr {$core - $macro_area}]
puts [format "standard cells: %d, %.1f um2" $cells $cell_area]
puts [format "utilization: %.1f%% of the core (cells, taps and macros), %.1f%% of the area beside the macros (cells and taps)" \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core}] [expr {100.0 * ($cell_area + $tap_area) / $free}]]

if {$unplaced} {
    puts "FAIL $unplaced standard cells are not placed"
    exit 1
}
puts "PASS utilization"
