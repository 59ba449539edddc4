read_db $::env(EBP_DB)

# taps, fill and decaps have no signal pins and no model
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set signal 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            set signal 1
            break
        }
    }
    if {!$signal} {
        dict set physical [$master getName] 1
    }
}
write_verilog -remove_cells [dict keys $physical] $::env(EBP_NETLIST)
