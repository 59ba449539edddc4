read_db $::env(EBP_DB)

# standard cells by threshold; macros and cells without signal pins (taps,
# fill) are counted apart
set counts {L 0 SL 0 R 0}
set macros 0
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    set signal 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            set signal 1
        }
    }
    if {!$signal} {
        incr physical
        continue
    }
    if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt]} {
        puts "FAIL [$inst getName] is a [$master getName], of no known threshold"
        exit 1
    }
    dict incr counts $vt
}

set cells [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
if {$cells == 0} {
    puts "FAIL $::env(EBP_DB) holds no standard cells"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "standard cells: %d (LVT %d, SLVT %d, RVT %d), besides %d macros and %d taps or fill" \
    $cells [dict get $counts L] [dict get $counts SL] [dict get $counts R] $macros $physical]
puts [format "SLVT share: %.2f%% (limit %s%%)" $share $::env(EBP_SLVT_LIMIT)]
if {$share > $::env(EBP_SLVT_LIMIT)} {
    puts "FAIL SLVT share above the limit"
    exit 1
}
puts "PASS SLVT share"
