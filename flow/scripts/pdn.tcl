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

# M8 and M9 carry nothing else, so they form a dense mesh of 1.5 um straps
# under the bump array: VDD centred at 20 + 5j (M8) and 10 + 5i (M9) from the
# die's corner, VSS 2.5 um beyond each. The deck allows at most 2 um of width
# and asks 1 um of spacing between wide straps.
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -starts_with POWER \
    -offset [expr {fmod(20.0 - $core_y0, 5.0)}]
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -starts_with POWER \
    -offset [expr {fmod(10.0 - $core_x0, 5.0)}]

# pdngen's default via arrays break the cut spacing from V6 up, so those
# connections get the deck's cut pitch
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114 -max_rows 6 -max_columns 6

# memories: M5 straps across their M4 supply stripes, joined to the M6
# straps. The queue register file's few supply stripes took the worst drop of
# the block (3.4% on VDD with the mesh above and M5 at 5.4 um), so its M5
# straps are five times denser.
define_pdn_grid -name register_file -macro -voltage_domains CORE \
    -cells {fakeregfile_128x64} -halo [lrepeat 4 $::env(EBP_MACRO_HALO)]
add_pdn_stripe -grid register_file -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid register_file -layers {M4 M5}
add_pdn_connect -grid register_file -layers {M5 M6}
define_pdn_grid -name memories -macro -voltage_domains CORE \
    -cells {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} \
    -halo [lrepeat 4 $::env(EBP_MACRO_HALO)]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.2
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
pdngen

require_supplies
write_stage
