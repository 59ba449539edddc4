read_db $::env(EBP_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# layer and cut resistances as sign-off reads them (ohm a square, ohm a cut)
set ohms {
    M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
    M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
}

# instance power from sign-off's table, with [power.macro_mw] on each macro
set watts [dict create]
set table [open $::env(EBP_POWER)]
gets $table
while {[gets $table line] >= 0} {
    set fields [split $line \t]
    dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $table
set macro_mw [expr {[info exists ::env(EBP_MACRO_MW)] ? $::env(EBP_MACRO_MW) : {}}]

set total 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $watts $name]} continue
    set power [dict get $watts $name]
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
        set power [expr {$power + [dict get $macro_mw $master] * 1e-3}]
    }
    psm::set_inst_power $inst [sta::cmd_scene] $power
    set total [expr {$total + $power}]
}
puts [format "instance power %.3f mW" [expr {$total * 1e3}]]

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# source points of the sign-off configuration
set config [open $::env(EBP_CONFIG)]
set text [read $config]
close $config
set pad [expr {[info exists ::env(EBP_PAD)] ? $::env(EBP_PAD) : 0}]

# a point is fed over 1 um square; a pad feeds whatever of the net's strap
# lies under its square
proc source_boxes {net layer x y pad} {
    set half [expr {round(($pad > 0 ? $pad : 1.0) / 2.0 * $::dbu)}]
    set x [expr {round($x * $::dbu)}]
    set y [expr {round($y * $::dbu)}]
    set square [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    if {$pad == 0} {
        return [list $square]
    }
    set boxes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            set x0 [expr {max([$box xMin], [lindex $square 0])}]
            set y0 [expr {max([$box yMin], [lindex $square 1])}]
            set x1 [expr {min([$box xMax], [lindex $square 2])}]
            set y1 [expr {min([$box yMax], [lindex $square 3])}]
            if {$x0 < $x1 && $y0 < $y1} {
                lappend boxes [list $x0 $y0 $x1 $y1]
            }
        }
    }
    return $boxes
}

# the solver feeds a net over its block pins, so the M9 pins become wires and
# the sources become the only pins
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$net getBTerms] 0]
    set pin [odb::dbBPin_create $port]
    set start [string first "sources.$name =" $text]
    if {$start < 0} {
        error "no sources.$name in $::env(EBP_CONFIG)"
    }
    set list [string range $text $start [string first "\n\]" $text $start]]
    set count 0
    foreach {-> layer x y} [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $list] {
        set boxes [source_boxes $net $layer $x $y $pad]
        if {$boxes eq ""} {
            error "source ($x, $y) of $name is on none of its $layer wires"
        }
        foreach box $boxes {
            odb::dbBox_create $pin [$tech findLayer $layer] {*}$box
            incr count
        }
    }
    $pin setPlacementStatus FIRM
    puts "$name: $count source boxes, pad $pad um"
}

# each case makes its layers nearly ideal (LAYER) or scales them (LAYER=FACTOR); the drop is given at the worst pin,
# at the worst pin of the first case and at the worst standard cell
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
set cases [expr {[info exists ::env(EBP_CASES)] ? $::env(EBP_CASES) : {baseline {}}}]
set out $::env(EBP_OUT)
foreach name $::env(EBP_NETS) {
    set reference ""
    foreach {label ideal} $cases {
        dict for {layer value} $ohms {
            [$tech findLayer $layer] setResistance $value
        }
        foreach item $ideal {
            lassign [split $item =] layer scale
            if {$scale eq ""} {
                set scale 1e-4
            }
            [$tech findLayer $layer] setResistance [expr {[dict get $ohms $layer] * $scale}]
        }
        psm::clear_solvers
        set file $out.$name.$label.csv
        analyze_power_grid -net $name -voltage_file $file

        set worst ""
        set cell ""
        set pins [dict create]
        set csv [open $file]
        gets $csv
        while {[gets $csv line] >= 0} {
            lassign [split $line ,] inst term layer x y volts
            set drop [expr {$name eq "VSS" ? $volts : 0.7 - $volts}]
            dict set pins $inst $drop
            if {$worst eq "" || $drop > [lindex $worst 0]} {
                set worst [list $drop $inst $x $y]
            }
            if {$inst ni $macros && ($cell eq "" || $drop > [lindex $cell 0])} {
                set cell [list $drop $inst $x $y]
            }
        }
        close $csv
        if {$reference eq ""} {
            set reference [lindex $worst 1]
        }
        lassign $worst drop inst x y
        puts [format "RESULT %s %-10s worst %.2f mV (%.2f%%) at %s (%s, %s); %s %.2f mV; cells %.2f mV at %s (%s, %s)" \
            $name $label [expr {$drop * 1e3}] [expr {$drop / 0.7 * 100}] $inst $x $y \
            $reference [expr {[dict get $pins $reference] * 1e3}] \
            [expr {[lindex $cell 0] * 1e3}] {*}[lrange $cell 1 3]]
    }
}
