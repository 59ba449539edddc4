source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/plan.tcl

proc ports {args} {
    set names {}
    foreach pattern $args {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        if {![llength $matched]} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# west and east pins alternate between M4 and M6, north and south pins
# between M5 and M7, each on a track of its layer
set tracks {M4 {0.012 0.048} M6 {0.016 0.064} M5 {0.012 0.048} M7 {0.016 0.064}}
proc place_edge_pin {name edge layer along} {
    global die_x1 die_y1 tracks pin_order
    lassign [dict get $tracks $layer] offset pitch
    set along [expr {$offset + $pitch * round(($along - $offset) / $pitch)}]
    set width [expr {$layer in {M4 M5} ? 0.024 : 0.032}]
    switch $edge {
        west  { set location [list 0.096 $along] }
        east  { set location [list [expr {$die_x1 - 0.096}] $along] }
        south { set location [list $along 0.096] }
        north { set location [list $along [expr {$die_y1 - 0.096}]] }
    }
    set size [expr {$edge in {west east} ? [list 0.192 $width] : [list $width 0.192]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    lappend pin_order [format "%-20s %-5s %-3s %9.3f" $name $edge $layer $along]
}

# evenly spread from one coordinate to another along the edge
proc place_pins {names edge from to} {
    set layers [expr {$edge in {west east} ? {M4 M6} : {M5 M7}}]
    set pitch [expr {($to - $from) / max(1, [llength $names] - 1)}]
    if {$pitch < 0.096} {
        error [format "%d pins do not fit %.2f um of the %s edge" [llength $names] [expr {$to - $from}] $edge]
    }
    set position $from
    set index 0
    foreach name $names {
        place_edge_pin $name $edge [lindex $layers [expr {$index % 2}]] $position
        set position [expr {$position + $pitch}]
        incr index
    }
}

# pass-through bus straight across the band, bit i at one height and on one
# layer on both edges
set pass_in [ports pt_in_valid pt_in_data*]
set pass_out [ports pt_out_valid pt_out_data*]
set pass_pitch [expr {min(0.144, ($band_y1 - $band_y0 - 4.0) / [llength $pass_in])}]
set y [expr {($band_y0 + $band_y1 - $pass_pitch * [llength $pass_in]) / 2.0}]
set index 0
foreach in $pass_in out $pass_out {
    set layer [lindex {M4 M6} [expr {$index % 2}]]
    place_edge_pin $in west $layer $y
    place_edge_pin $out east $layer $y
    set y [expr {$y + $pass_pitch}]
    incr index
}

# index streams, west, beside the unpacker and the tag macro
place_pins [ports s_idx_* s_off_*] west [expr {$band_y1 + 2}] [expr {$core_y1 - 2}]

# pooled output, east, level with the lane channels
place_pins [ports m_out_*] east [expr {$band_y1 + 2}] [expr {$core_y1 - 2}]

# AXI4 read master, south: the address channel toward the miss tracker in the
# south-west, then the read data under the staging macros
place_pins [ports m_axi_ar* m_axi_rvalid m_axi_rready m_axi_rid* m_axi_rresp*] south \
    [expr {$core_x0 + 2}] [expr {$core_x0 + 14}]
place_pins [ports m_axi_rdata*] south [expr {$core_x0 + 16}] [expr {$core_x1 - 2}]

# north: scan inputs, AXI4-Lite write side, clocks and resets in the middle,
# AXI4-Lite read side, scan enable and outputs
set north [ports scan_in* s_ctl_aw* s_ctl_w* s_ctl_b* clk ctl_clk rst_n ctl_rst_n \
    s_ctl_ar* s_ctl_r* scan_en scan_out*]
place_pins $north north [expr {$core_x0 + 2}] [expr {$core_x1 - 2}]

# every port has its pin; the order goes to the neighbours
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        error "port [$bterm getName] has no pin"
    }
}
set file [open $::env(EBP_REPORTS)/pin_order.txt w]
puts $file [join $pin_order \n]
close $file
write_stage
