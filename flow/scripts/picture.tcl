# layout picture: macros with their pin edges, cells by kind, pins and the
# pass-through band, drawn into a PNG with Tcl's own zlib
read_db $::env(EBP_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {double($::env(EBP_PICTURE_WIDTH)) / [$die dx]}]
set width $::env(EBP_PICTURE_WIDTH)
set height [expr {int(ceil([$die dy] * $scale))}]

set colors {
    background {24 24 32}   core {44 44 56}     macro {120 120 135} pins {250 210 60}
    flop {70 160 240}       gate {250 90 90}    buffer {140 220 120} logic {200 140 230}
    tap {90 90 100}         port {255 255 255}
}
set row [lrepeat $width {*}[dict get $colors background]]
set image [lrepeat $height $row]

# fill a box given in database units, y up
proc paint {x0 y0 x1 y1 kind} {
    global image scale width height colors
    lassign [dict get $colors $kind] red green blue
    set left [expr {max(0, int($x0 * $scale))}]
    set right [expr {min($width - 1, max($left, int($x1 * $scale) - 1))}]
    set top [expr {max(0, $height - 1 - int($y1 * $scale))}]
    set bottom [expr {min($height - 1, max($top, $height - 1 - int($y0 * $scale)))}]
    for {set y $top} {$y <= $bottom} {incr y} {
        set line [lindex $image $y]
        for {set x $left} {$x <= $right} {incr x} {
            set index [expr {3 * $x}]
            set line [lreplace $line $index [expr {$index + 2}] $red $green $blue]
        }
        lset image $y $line
    }
}

set core [$block getCoreArea]
paint [$core xMin] [$core yMin] [$core xMax] [$core yMax] core
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] macro
        set edge [ord::microns_to_dbu 0.8]
        if {[$inst getOrient] eq "MY"} {
            paint [expr {[$box xMax] - $edge}] [$box yMin] [$box xMax] [$box yMax] pins
        } else {
            paint [$box xMin] [$box yMin] [expr {[$box xMin] + $edge}] [$box yMax] pins
        }
        continue
    }
    switch -glob [$master getName] {
        TAPCELL* { set kind tap }
        SDFH* - DFF* { set kind flop }
        ICG* { set kind gate }
        BUF* - INV* - HB* { set kind buffer }
        default { set kind logic }
    }
    paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] $kind
}
set mark [ord::microns_to_dbu 0.6]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        paint [expr {$x - $mark}] [expr {$y - $mark}] [expr {$x + $mark}] [expr {$y + $mark}] port
    }
}

# PNG: signature, header, one deflated stream of filtered rows, end
proc chunk {type data} {
    set body $type$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set raw ""
foreach line $image {
    append raw [binary format c 0] [binary format c* $line]
}
set file [open $::env(EBP_OUT) wb]
puts -nonewline $file [binary format H* 89504e470d0a1a0a]
puts -nonewline $file [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $file [chunk IDAT [zlib compress $raw 9]]
puts -nonewline $file [chunk IEND ""]
close $file
puts "picture $::env(EBP_OUT): $width x $height pixels"
