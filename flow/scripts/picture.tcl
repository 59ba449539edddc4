# layout picture: macros with their pin edges, flip-flops by unit, other
# cells dimmed, and the pins, drawn into a PNG with Tcl's own zlib
read_db $::env(EBP_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {double($::env(EBP_PICTURE_WIDTH)) / [$die dx]}]
set width $::env(EBP_PICTURE_WIDTH)
set height [expr {int(ceil([$die dy] * $scale))}]

set colors {
    background {24 24 32}   core {44 44 56}      macro {120 120 135}  pins {250 210 60}
    logic {78 78 92}        tap {60 60 70}       port {255 255 255}   flop {170 170 170}
    unpack {250 160 60}     lookup {250 90 90}   queue {230 210 70}   tracker {90 200 120}
    consume {200 120 230}   accumulate {70 160 240} output {60 220 220} passthrough {255 255 255}
    regs {250 130 190}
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
set flops {}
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
        TAPCELL* - FILLER* { set kind tap }
        SDFH* - DFF* {
            set kind [lindex [split [$inst getName] .] 0]
            if {![dict exists $colors $kind]} {
                set kind flop
            }
        }
        default { set kind logic }
    }
    if {$kind in {logic tap}} {
        paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] $kind
    } else {
        lappend flops [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $kind]
    }
}

# flip-flops last and a little larger, so that the units read over the logic
set grow [ord::microns_to_dbu 0.3]
foreach flop $flops {
    lassign $flop x0 y0 x1 y1 kind
    paint [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}] $kind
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
