source [file dirname [info script]]/open.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells: rails on M1 and M2, straps on M5 to M7, and the M8 and M9
# straps, which carry nothing else; the block's supply pins are its M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.4

# M8 and M9 sit on the bump pattern: VDD at 20 + 40j and VSS at 40 + 40j on
# M8, VDD at 10 + 40i and VSS at 30 + 40i on M9, from the die's corner
add_pdn_stripe -grid core -layer M8 -width 1.0 -spacing 19.0 -pitch 40 -starts_with POWER \
    -offset [expr {20.0 - $core_y0}]
add_pdn_stripe -grid core -layer M9 -width 1.0 -spacing 19.0 -pitch 40 -starts_with POWER \
    -offset [expr {10.0 - $core_x0}]

# pdngen's default via arrays break the cut spacing from V6 up, so those
# connections get the deck's cut pitch
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories: M5 straps across their M4 supply stripes, joined to the M6 straps
define_pdn_grid -name memories -macro -voltage_domains CORE \
    -cells {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeram7_64x256} \
    -halo [lrepeat 4 $::env(EBP_MACRO_HALO)]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.2
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
pdngen

require_supplies
write_stage
