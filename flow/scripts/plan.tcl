# macro rows, lane channels and the pass-through band, shared by the pin,
# macro and check scripts; x runs east and y north, in um, and the nominal
# figures are those of a 154.3 by 192.8 um core

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [master_size fakeram_256x128] cache_w cache_h
lassign [master_size fakeram7_64x256] staging_w staging_h
lassign [master_size fakeram7_256x32] tag_w tag_h
lassign [master_size fakeregfile_128x64] queue_w queue_h
set halo $::env(EBP_MACRO_HALO)

# x goes to the next site east, y to the nearest M4 track, so that macro
# pins sit on tracks
proc site_up {x} {
    global core_x0
    return [expr {$core_x0 + 0.054 * ceil(($x - $core_x0) / 0.054 - 1e-6)}]
}
proc on_track {y} {
    return [expr {0.048 * round($y / 0.048)}]
}

# columns: west strip with the tag and queue macros 12 um in, the first cache
# pair from 26 um, two 24 um lane channels, the pairs back to back across two
# halos, and the east strip; a wider core widens the channels and the east
# strip alike
set extra [expr {($core_x1 - $core_x0 - 154.3) / 3.0}]
set channel [expr {24.0 + $extra}]
set west_x [site_up [expr {$core_x0 + 12.0}]]
set cache_x [site_up [expr {$core_x0 + 26.0}]]
lappend cache_x [site_up [expr {[lindex $cache_x end] + $cache_w + $channel}]]
lappend cache_x [site_up [expr {[lindex $cache_x end] + $cache_w + 2 * $halo}]]
lappend cache_x [site_up [expr {[lindex $cache_x end] + $cache_w + $channel}]]
set channel_x0 [list [expr {[lindex $cache_x 0] + $cache_w}] [expr {[lindex $cache_x 2] + $cache_w}]]
set channel_x1 [list [lindex $cache_x 1] [lindex $cache_x 3]]
set east_strip [expr {$core_x1 - [lindex $cache_x 3] - $cache_w}]

# rows: AXI4 input registers below the staging macros from 8 um, the band
# from the staging tops to the cache row at 90 um, the register file above
# it; a taller core adds to the north strip
set staging_y0 [on_track [expr {$core_y0 + 8.0}]]
set staging_y1 [expr {$staging_y0 + $staging_h}]
set cache_y0 [on_track [expr {$core_y0 + 90.0}]]
set cache_y1 [expr {$cache_y0 + $cache_h}]
set band_y0 $staging_y1
set band_y1 $cache_y0

if {$channel < 16.0 || $east_strip < 9.0 || $cache_y1 > $core_y1 - 8.0} {
    error [format "core of %.1f by %.1f um is too small for the macro plan" \
        [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
}
