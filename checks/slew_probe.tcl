# pins over the slew limit of EBP_SDC on a database and its extraction, with
# scan_en free as in the repair's rounds. EBP_PROBE_EXPECT is "over" for the
# planted fault, which must show some, or "clean" after the round, which
# must show none
source [file dirname [info script]]/../flow/scripts/eco_open.tcl
source [file dirname [info script]]/../flow/scripts/eco_slew.tcl

set nets [eco_slew_nets]
set pins [llength [concat {*}[dict values $nets]]]
dict for {net loads} $nets {
    puts "probe: [llength $loads] pins of $net over the limit"
}
set patches [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] eco_slew_*]]
puts "probe: [dict size $nets] nets with $pins pins over the slew limit, $patches slew buffers in the database"

switch -- $::env(EBP_PROBE_EXPECT) {
    over {
        if {$pins == 0} {
            puts "probe: FAIL no pin is over the tightened limit, so the round would not be exercised"
            exit 1
        }
    }
    clean {
        if {$pins > 0 || $patches == 0} {
            puts "probe: FAIL $pins pins still over the limit after the round, $patches slew buffers"
            exit 1
        }
        puts "probe: pass"
    }
    default {
        error "EBP_PROBE_EXPECT must be over or clean"
    }
}
