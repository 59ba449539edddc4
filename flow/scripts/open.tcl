# technology and libraries
read_lef $::env(EBP_TECH_LEF)
foreach lef $::env(EBP_LEFS) {
    read_lef $lef
}
define_corners {*}$::env(EBP_CORNERS)
foreach corner $::env(EBP_CORNERS) {
    foreach lib [concat $::env(EBP_[string toupper $corner]_LIBS) $::env(EBP_MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
}

# design
if {[file extension $::env(EBP_IN)] eq ".odb"} {
    read_db $::env(EBP_IN)
} else {
    read_verilog $::env(EBP_IN)
    link_design ebp
}

# parasitics estimate; the platform leaves M8 and M9 without resistance, which
# stops the power grid analysis
source $::env(EBP_PLATFORM)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# estimates calibrated to sign-off's extraction of run 05's routed database
# on its 50 worst setup paths: the global route's layer values read 25 ps
# optimistic and the placement's wire values 82 ps, so the first are raised
# by 10% in resistance and 5% in capacitance and the second by 43% and 22%
foreach {layer resistance capacitance} {
    M1 7.04175E-02 1e-10
    M2 4.62311E-02 1.84542E-01
    M3 3.63251E-02 1.53955E-01
    M4 2.03083E-02 1.89434E-01
    M5 1.93005E-02 1.71593E-01
    M6 1.18619E-02 1.76146E-01
    M7 1.25311E-02 1.47030E-01
} {
    set_layer_rc -layer $layer -resistance [expr {1.10 * $resistance}] -capacitance [expr {1.05 * $capacitance}]
}
set_wire_rc -signal -resistance [expr {1.43 * 3.23151E-02}] -capacitance [expr {1.22 * 1.73323E-01}]

# the tree's wires run on M5 and up, whose resistance is a third of the
# platform's default estimate
set_wire_rc -clock -resistance 1.93005E-02 -capacitance 1.71593E-01
set_dont_use $::env(EBP_DONT_USE)

# signals on M1 to M7 (the router starts from M2), clocks from M4; M8 and M9
# carry only the power grid
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $::env(EBP_SIGNAL_LAYERS) -clock $::env(EBP_CLOCK_LAYERS)
    set_global_routing_layer_adjustment $::env(EBP_SIGNAL_LAYERS) 0.25
}

# a constraint that matches nothing only warns in OpenSTA, so any warning
# while reading the SDC stops the flow
proc read_constraints {} {
    tee -quiet -variable messages [list read_sdc $::env(EBP_SDC)]
    puts $messages
    if {[regexp {WARNING|ERROR} $messages]} {
        error "$::env(EBP_SDC) does not read cleanly"
    }
}

# unconstrained endpoints, unclocked registers and missing port delays
proc require_constrained {} {
    tee -quiet -variable messages {check_setup -verbose}
    puts $messages
    if {[string trim $messages] ne ""} {
        error "check_setup is not clean"
    }
}

# every supply pin on its net, and every cell and macro joined to the grid
proc require_supplies {} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
                error "[$inst getName]/[[$pin getMTerm] getName] is on no supply net"
            }
        }
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# the legalizer and the tree builder take a partial blockage for a hard one,
# so partial blockages are lifted while they run and put back afterwards
proc lift_blockages {} {
    set lifted {}
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {![$blockage isSoft] && [$blockage getMaxDensity] < 100} {
            set box [$blockage getBBox]
            lappend lifted [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$blockage getMaxDensity]
            odb::dbBlockage_destroy $blockage
        }
    }
    return $lifted
}

proc restore_blockages {lifted} {
    foreach {box density} $lifted {
        create_blockage -region [lmap value $box {ord::dbu_to_microns $value}] -max_density $density
    }
}

proc legalize {} {
    set lifted [lift_blockages]
    detailed_placement
    optimize_mirroring
    check_placement -verbose
    restore_blockages $lifted
}

source [file dirname [info script]]/fingerprint.tcl

proc write_stage {} {
    write_db $::env(EBP_OUT)
    ebp_fingerprint [file rootname [file tail $::env(EBP_OUT)]] $::env(EBP_OUT)
}

# worst setup and hold slack at each corner, and the total of each
proc report_corners {} {
    foreach corner $::env(EBP_CORNERS) {
        foreach {side check} {max setup min hold} {
            set path [lindex [find_timing_paths -path_delay $side -scenes $corner] 0]
            if {$path eq ""} continue
            puts [format "%s %s: worst slack %.1f ps at %s" $check $corner \
                [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
        }
    }
    report_tns -max
    report_tns -min
}
