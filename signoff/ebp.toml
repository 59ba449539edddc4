include = "signoff/ebp.limits.toml"
design = "design.json"
patience = 4

# ctl_clk comes from the same source as clk, and each of its rising edges
# coincides with one of clk's
related_clocks = [["clk", "ctl_clk"]]

# the layout's folder: build/ebp/eco after the routed-database repair, the
# final layout; build/ebp straight from the flow (-D layout=build/ebp)
[vars]
layout = "build/ebp/eco"

[files]
synth = "build/ebp/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]"]
reason = "every read fetches one 64-byte row, so the read address is 64-byte aligned"

[[allow]]
what = "constant_output"
names = ["s_ctl_bresp", "s_ctl_rresp"]
reason = "every register access completes with OKAY, unmapped addresses included"

[[allow]]
what = "unread_input"
names = ["s_ctl_awaddr[0]", "s_ctl_awaddr[1]", "s_ctl_araddr[0]", "s_ctl_araddr[1]"]
reason = "registers are 32 bits wide and written whole, so address bits 1 and 0 are ignored"

[[allow]]
what = "unread_input"
names = ["m_axi_rresp[0]"]
reason = "OKAY and EXOKAY both mark a good row, and SLVERR and DECERR both an error, so only bit 1 is read"

[[allow]]
what = "unread_input"
names = ["s_idx_tkeep[1]", "s_idx_tkeep[2]", "s_idx_tkeep[3]", "s_idx_tkeep[5]", "s_idx_tkeep[6]", "s_idx_tkeep[7]"]
reason = "an index is present when the first byte qualifier of its 32-bit half is high, and the others are ignored"

[[mode]]
name = "func"
sdc = ["flow/sdc/ebp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ebp_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

# a directed bench of a control reset at each placing of a write's address and
# data handshakes around the reset's first edge (Interface chapter, Reset,
# Control reset); the main bench accepts either outcome for a write with a
# handshake at that edge
[[extra_bench]]
top = "control_reset_tb"
files = ["tests/control_reset_tb.sv"]
plusargs = ["+test=control_reset"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains are stitched after placement"

# the chip's 16 um bump pads every 40 um per rail, fed into the M9 straps
# of each pad's own rail that run under it; see Power in the integration notes
[power]
workload = "test=workload"
# written by tools/bump_sources.py
sources.VDD = [
    ["M9", 5.00, 14.00], ["M9", 5.00, 18.00], ["M9", 5.00, 22.00], ["M9", 5.00, 26.00],
    ["M9", 10.00, 14.00], ["M9", 10.00, 18.00], ["M9", 10.00, 22.00], ["M9", 10.00, 26.00],
    ["M9", 15.00, 14.00], ["M9", 15.00, 18.00], ["M9", 15.00, 22.00], ["M9", 15.00, 26.00],
    ["M9", 5.00, 54.00], ["M9", 5.00, 58.00], ["M9", 5.00, 62.00], ["M9", 5.00, 66.00],
    ["M9", 10.00, 54.00], ["M9", 10.00, 58.00], ["M9", 10.00, 62.00], ["M9", 10.00, 66.00],
    ["M9", 15.00, 54.00], ["M9", 15.00, 58.00], ["M9", 15.00, 62.00], ["M9", 15.00, 66.00],
    ["M9", 5.00, 94.00], ["M9", 5.00, 98.00], ["M9", 5.00, 102.00], ["M9", 5.00, 106.00],
    ["M9", 10.00, 94.00], ["M9", 10.00, 98.00], ["M9", 10.00, 102.00], ["M9", 10.00, 106.00],
    ["M9", 15.00, 94.00], ["M9", 15.00, 98.00], ["M9", 15.00, 102.00], ["M9", 15.00, 106.00],
    ["M9", 5.00, 134.00], ["M9", 5.00, 138.00], ["M9", 5.00, 142.00], ["M9", 5.00, 146.00],
    ["M9", 10.00, 134.00], ["M9", 10.00, 138.00], ["M9", 10.00, 142.00], ["M9", 10.00, 146.00],
    ["M9", 15.00, 134.00], ["M9", 15.00, 138.00], ["M9", 15.00, 142.00], ["M9", 15.00, 146.00],
    ["M9", 5.00, 174.00], ["M9", 5.00, 178.00], ["M9", 5.00, 182.00], ["M9", 5.00, 186.00],
    ["M9", 10.00, 174.00], ["M9", 10.00, 178.00], ["M9", 10.00, 182.00], ["M9", 10.00, 186.00],
    ["M9", 15.00, 174.00], ["M9", 15.00, 178.00], ["M9", 15.00, 182.00], ["M9", 15.00, 186.00],
    ["M9", 45.00, 14.00], ["M9", 45.00, 18.00], ["M9", 45.00, 22.00], ["M9", 45.00, 26.00],
    ["M9", 50.00, 14.00], ["M9", 50.00, 18.00], ["M9", 50.00, 22.00], ["M9", 50.00, 26.00],
    ["M9", 55.00, 14.00], ["M9", 55.00, 18.00], ["M9", 55.00, 22.00], ["M9", 55.00, 26.00],
    ["M9", 45.00, 54.00], ["M9", 45.00, 58.00], ["M9", 45.00, 62.00], ["M9", 45.00, 66.00],
    ["M9", 50.00, 54.00], ["M9", 50.00, 58.00], ["M9", 50.00, 62.00], ["M9", 50.00, 66.00],
    ["M9", 55.00, 54.00], ["M9", 55.00, 58.00], ["M9", 55.00, 62.00], ["M9", 55.00, 66.00],
    ["M9", 45.00, 94.00], ["M9", 45.00, 98.00], ["M9", 45.00, 102.00], ["M9", 45.00, 106.00],
    ["M9", 50.00, 94.00], ["M9", 50.00, 98.00], ["M9", 50.00, 102.00], ["M9", 50.00, 106.00],
    ["M9", 55.00, 94.00], ["M9", 55.00, 98.00], ["M9", 55.00, 102.00], ["M9", 55.00, 106.00],
    ["M9", 45.00, 134.00], ["M9", 45.00, 138.00], ["M9", 45.00, 142.00], ["M9", 45.00, 146.00],
    ["M9", 50.00, 134.00], ["M9", 50.00, 138.00], ["M9", 50.00, 142.00], ["M9", 50.00, 146.00],
    ["M9", 55.00, 134.00], ["M9", 55.00, 138.00], ["M9", 55.00, 142.00], ["M9", 55.00, 146.00],
    ["M9", 45.00, 174.00], ["M9", 45.00, 178.00], ["M9", 45.00, 182.00], ["M9", 45.00, 186.00],
    ["M9", 50.00, 174.00], ["M9", 50.00, 178.00], ["M9", 50.00, 182.00], ["M9", 50.00, 186.00],
    ["M9", 55.00, 174.00], ["M9", 55.00, 178.00], ["M9", 55.00, 182.00], ["M9", 55.00, 186.00],
    ["M9", 85.00, 14.00], ["M9", 85.00, 18.00], ["M9", 85.00, 22.00], ["M9", 85.00, 26.00],
    ["M9", 90.00, 14.00], ["M9", 90.00, 18.00], ["M9", 90.00, 22.00], ["M9", 90.00, 26.00],
    ["M9", 95.00, 14.00], ["M9", 95.00, 18.00], ["M9", 95.00, 22.00], ["M9", 95.00, 26.00],
    ["M9", 85.00, 54.00], ["M9", 85.00, 58.00], ["M9", 85.00, 62.00], ["M9", 85.00, 66.00],
    ["M9", 90.00, 54.00], ["M9", 90.00, 58.00], ["M9", 90.00, 62.00], ["M9", 90.00, 66.00],
    ["M9", 95.00, 54.00], ["M9", 95.00, 58.00], ["M9", 95.00, 62.00], ["M9", 95.00, 66.00],
    ["M9", 85.00, 94.00], ["M9", 85.00, 98.00], ["M9", 85.00, 102.00], ["M9", 85.00, 106.00],
    ["M9", 90.00, 94.00], ["M9", 90.00, 98.00], ["M9", 90.00, 102.00], ["M9", 90.00, 106.00],
    ["M9", 95.00, 94.00], ["M9", 95.00, 98.00], ["M9", 95.00, 102.00], ["M9", 95.00, 106.00],
    ["M9", 85.00, 134.00], ["M9", 85.00, 138.00], ["M9", 85.00, 142.00], ["M9", 85.00, 146.00],
    ["M9", 90.00, 134.00], ["M9", 90.00, 138.00], ["M9", 90.00, 142.00], ["M9", 90.00, 146.00],
    ["M9", 95.00, 134.00], ["M9", 95.00, 138.00], ["M9", 95.00, 142.00], ["M9", 95.00, 146.00],
    ["M9", 85.00, 174.00], ["M9", 85.00, 178.00], ["M9", 85.00, 182.00], ["M9", 85.00, 186.00],
    ["M9", 90.00, 174.00], ["M9", 90.00, 178.00], ["M9", 90.00, 182.00], ["M9", 90.00, 186.00],
    ["M9", 95.00, 174.00], ["M9", 95.00, 178.00], ["M9", 95.00, 182.00], ["M9", 95.00, 186.00],
    ["M9", 125.00, 14.00], ["M9", 125.00, 18.00], ["M9", 125.00, 22.00], ["M9", 125.00, 26.00],
    ["M9", 130.00, 14.00], ["M9", 130.00, 18.00], ["M9", 130.00, 22.00], ["M9", 130.00, 26.00],
    ["M9", 135.00, 14.00], ["M9", 135.00, 18.00], ["M9", 135.00, 22.00], ["M9", 135.00, 26.00],
    ["M9", 125.00, 54.00], ["M9", 125.00, 58.00], ["M9", 125.00, 62.00], ["M9", 125.00, 66.00],
    ["M9", 130.00, 54.00], ["M9", 130.00, 58.00], ["M9", 130.00, 62.00], ["M9", 130.00, 66.00],
    ["M9", 135.00, 54.00], ["M9", 135.00, 58.00], ["M9", 135.00, 62.00], ["M9", 135.00, 66.00],
    ["M9", 125.00, 94.00], ["M9", 125.00, 98.00], ["M9", 125.00, 102.00], ["M9", 125.00, 106.00],
    ["M9", 130.00, 94.00], ["M9", 130.00, 98.00], ["M9", 130.00, 102.00], ["M9", 130.00, 106.00],
    ["M9", 135.00, 94.00], ["M9", 135.00, 98.00], ["M9", 135.00, 102.00], ["M9", 135.00, 106.00],
    ["M9", 125.00, 134.00], ["M9", 125.00, 138.00], ["M9", 125.00, 142.00], ["M9", 125.00, 146.00],
    ["M9", 130.00, 134.00], ["M9", 130.00, 138.00], ["M9", 130.00, 142.00], ["M9", 130.00, 146.00],
    ["M9", 135.00, 134.00], ["M9", 135.00, 138.00], ["M9", 135.00, 142.00], ["M9", 135.00, 146.00],
    ["M9", 125.00, 174.00], ["M9", 125.00, 178.00], ["M9", 125.00, 182.00], ["M9", 125.00, 186.00],
    ["M9", 130.00, 174.00], ["M9", 130.00, 178.00], ["M9", 130.00, 182.00], ["M9", 130.00, 186.00],
    ["M9", 135.00, 174.00], ["M9", 135.00, 178.00], ["M9", 135.00, 182.00], ["M9", 135.00, 186.00],
]
sources.VSS = [
    ["M9", 27.50, 6.00], ["M9", 32.50, 6.00], ["M9", 27.50, 34.00], ["M9", 27.50, 38.00],
    ["M9", 27.50, 42.00], ["M9", 27.50, 46.00], ["M9", 32.50, 34.00], ["M9", 32.50, 38.00],
    ["M9", 32.50, 42.00], ["M9", 32.50, 46.00], ["M9", 27.50, 74.00], ["M9", 27.50, 78.00],
    ["M9", 27.50, 82.00], ["M9", 27.50, 86.00], ["M9", 32.50, 74.00], ["M9", 32.50, 78.00],
    ["M9", 32.50, 82.00], ["M9", 32.50, 86.00], ["M9", 27.50, 114.00], ["M9", 27.50, 118.00],
    ["M9", 27.50, 122.00], ["M9", 27.50, 126.00], ["M9", 32.50, 114.00], ["M9", 32.50, 118.00],
    ["M9", 32.50, 122.00], ["M9", 32.50, 126.00], ["M9", 27.50, 154.00], ["M9", 27.50, 158.00],
    ["M9", 27.50, 162.00], ["M9", 27.50, 166.00], ["M9", 32.50, 154.00], ["M9", 32.50, 158.00],
    ["M9", 32.50, 162.00], ["M9", 32.50, 166.00], ["M9", 27.50, 194.00], ["M9", 27.50, 198.00],
    ["M9", 27.50, 202.00], ["M9", 32.50, 194.00], ["M9", 32.50, 198.00], ["M9", 32.50, 202.00],
    ["M9", 67.50, 6.00], ["M9", 72.50, 6.00], ["M9", 67.50, 34.00], ["M9", 67.50, 38.00],
    ["M9", 67.50, 42.00], ["M9", 67.50, 46.00], ["M9", 72.50, 34.00], ["M9", 72.50, 38.00],
    ["M9", 72.50, 42.00], ["M9", 72.50, 46.00], ["M9", 67.50, 74.00], ["M9", 67.50, 78.00],
    ["M9", 67.50, 82.00], ["M9", 67.50, 86.00], ["M9", 72.50, 74.00], ["M9", 72.50, 78.00],
    ["M9", 72.50, 82.00], ["M9", 72.50, 86.00], ["M9", 67.50, 114.00], ["M9", 67.50, 118.00],
    ["M9", 67.50, 122.00], ["M9", 67.50, 126.00], ["M9", 72.50, 114.00], ["M9", 72.50, 118.00],
    ["M9", 72.50, 122.00], ["M9", 72.50, 126.00], ["M9", 67.50, 154.00], ["M9", 67.50, 158.00],
    ["M9", 67.50, 162.00], ["M9", 67.50, 166.00], ["M9", 72.50, 154.00], ["M9", 72.50, 158.00],
    ["M9", 72.50, 162.00], ["M9", 72.50, 166.00], ["M9", 67.50, 194.00], ["M9", 67.50, 198.00],
    ["M9", 67.50, 202.00], ["M9", 72.50, 194.00], ["M9", 72.50, 198.00], ["M9", 72.50, 202.00],
    ["M9", 107.50, 6.00], ["M9", 112.50, 6.00], ["M9", 107.50, 34.00], ["M9", 107.50, 38.00],
    ["M9", 107.50, 42.00], ["M9", 107.50, 46.00], ["M9", 112.50, 34.00], ["M9", 112.50, 38.00],
    ["M9", 112.50, 42.00], ["M9", 112.50, 46.00], ["M9", 107.50, 74.00], ["M9", 107.50, 78.00],
    ["M9", 107.50, 82.00], ["M9", 107.50, 86.00], ["M9", 112.50, 74.00], ["M9", 112.50, 78.00],
    ["M9", 112.50, 82.00], ["M9", 112.50, 86.00], ["M9", 107.50, 114.00], ["M9", 107.50, 118.00],
    ["M9", 107.50, 122.00], ["M9", 107.50, 126.00], ["M9", 112.50, 114.00], ["M9", 112.50, 118.00],
    ["M9", 112.50, 122.00], ["M9", 112.50, 126.00], ["M9", 107.50, 154.00], ["M9", 107.50, 158.00],
    ["M9", 107.50, 162.00], ["M9", 107.50, 166.00], ["M9", 112.50, 154.00], ["M9", 112.50, 158.00],
    ["M9", 112.50, 162.00], ["M9", 112.50, 166.00], ["M9", 107.50, 194.00], ["M9", 107.50, 198.00],
    ["M9", 107.50, 202.00], ["M9", 112.50, 194.00], ["M9", 112.50, 198.00], ["M9", 112.50, 202.00],
    ["M9", 147.50, 6.00], ["M9", 152.50, 6.00], ["M9", 147.50, 34.00], ["M9", 147.50, 38.00],
    ["M9", 147.50, 42.00], ["M9", 147.50, 46.00], ["M9", 152.50, 34.00], ["M9", 152.50, 38.00],
    ["M9", 152.50, 42.00], ["M9", 152.50, 46.00], ["M9", 147.50, 74.00], ["M9", 147.50, 78.00],
    ["M9", 147.50, 82.00], ["M9", 147.50, 86.00], ["M9", 152.50, 74.00], ["M9", 152.50, 78.00],
    ["M9", 152.50, 82.00], ["M9", 152.50, 86.00], ["M9", 147.50, 114.00], ["M9", 147.50, 118.00],
    ["M9", 147.50, 122.00], ["M9", 147.50, 126.00], ["M9", 152.50, 114.00], ["M9", 152.50, 118.00],
    ["M9", 152.50, 122.00], ["M9", 152.50, 126.00], ["M9", 147.50, 154.00], ["M9", 147.50, 158.00],
    ["M9", 147.50, 162.00], ["M9", 147.50, 166.00], ["M9", 152.50, 154.00], ["M9", 152.50, 158.00],
    ["M9", 152.50, 162.00], ["M9", 152.50, 166.00], ["M9", 147.50, 194.00], ["M9", 147.50, 198.00],
    ["M9", 147.50, 202.00], ["M9", 152.50, 194.00], ["M9", 152.50, 198.00], ["M9", 152.50, 202.00],
]

# hand-off views: the committed text views against the ones just built
[[rebuilt]]
committed = "views/ebp.lef"
built = "build/ebp/views/ebp.lef"

[[rebuilt]]
committed = "views/ebp_slow.lib"
built = "build/ebp/views/ebp_slow.lib"

[[rebuilt]]
committed = "views/ebp_fast.lib"
built = "build/ebp/views/ebp_fast.lib"

[[rebuilt]]
committed = "views/ebp_func.sdc"
built = "build/ebp/views/ebp_func.sdc"

[[rebuilt]]
committed = "views/ebp_shift.sdc"
built = "build/ebp/views/ebp_shift.sdc"

[[rebuilt]]
committed = "views/ebp_west.pins"
built = "build/ebp/views/ebp_west.pins"

[[rebuilt]]
committed = "views/ebp_east.pins"
built = "build/ebp/views/ebp_east.pins"

# planted faults of the project's own checks, run by the release
[[fault]]
name = "broken_scan_chain"
build = "openroad -no_init -no_splash -threads 2 -exit tests/faults/broken_scan_chain.tcl"
command = "make check-scan EBP_DB=build/ebp/eco/6_final.odb"
says = "0 scan stops after flop"
needs = ["build/ebp/eco/6_final.odb"]
release = true

[[fault]]
name = "unreset_write_issue"
patch = "tests/faults/unreset_write_issue.patch"
command = "make check-xprop"
says = "s_ctl_bvalid unknown"
release = true

[[fault]]
name = "flooded_slvt"
build = "openroad -no_init -no_splash -threads 2 -exit tests/faults/flooded_slvt.tcl"
command = "make check-vt EBP_DB=build/ebp/eco/6_final.odb"
says = "FAIL SLVT share above the limit"
needs = ["build/ebp/eco/6_final.odb"]
release = true

[[fault]]
name = "stall_multicycle"
patch = "tests/faults/stall_multicycle.patch"
command = "make check-stall EBP_DB=build/ebp/eco/6_final.odb EBP_SPEF_SS=build/ebp/views/ebp_SS.spef EBP_SPEF_FF=build/ebp/views/ebp_FF.spef"
says = "FAIL exception touches the stall register or the accumulators: set_multicycle_path 2 -setup"
needs = ["build/ebp/eco/6_final.odb", "build/ebp/views/ebp_SS.spef", "build/ebp/views/ebp_FF.spef"]
release = true

[[fault]]
name = "added_delay_buffer"
build = "openroad -no_init -no_splash -threads 2 -exit tests/faults/added_delay_buffer.tcl"
command = "make check-clocks EBP_DB=build/ebp/eco/6_final.odb EBP_SPEF_SS=build/ebp/views/ebp_SS.spef EBP_SPEF_FF=build/ebp/views/ebp_FF.spef"
says = "FAIL the clock trees' mean insertion delays differ by more than 30 ps at ss"
needs = ["build/ebp/eco/6_final.odb", "build/ebp/views/ebp_SS.spef", "build/ebp/views/ebp_FF.spef"]
release = true

[[fault]]
name = "unplaced_buffers"
build = "openroad -no_init -no_splash -threads 2 -exit tests/faults/unplaced_buffers.tcl"
command = "make check-utilization EBP_DB=build/ebp/eco/6_final.odb"
says = "FAIL 3 standard cells are not placed"
needs = ["build/ebp/eco/6_final.odb"]
release = true

[[fault]]
name = "moved_cache_macro"
build = "openroad -no_init -no_splash -threads 2 -exit tests/faults/moved_cache_macro.tcl"
command = "make -o build/ebp/3_place.odb check-floorplan"
says = "FAIL pass-through band is"
needs = ["build/ebp/3_place.odb", "build/ebp/2_1_floorplan.odb"]
release = true

[[fault]]
name = "stretched_die"
build = "openroad -no_init -no_splash -threads 2 -exit tests/faults/stretched_die.tcl"
command = "make -o build/ebp/3_place.odb check-floorplan"
says = "FAIL die 165.456 x 205.200 um is 1.620 um from 1.25 times taller than wide"
needs = ["build/ebp/3_place.odb", "build/ebp/2_1_floorplan.odb"]
release = true

[[fault]]
name = "restored_channel_row"
build = "openroad -no_init -no_splash -threads 2 -exit tests/faults/restored_channel_row.tcl"
command = "make -o build/ebp/3_place.odb check-floorplan"
says = "FAIL row ROW_473_1 lies in the 0.368 um channel between queue_memory.regfile and tag_memory.ram"
needs = ["build/ebp/3_place.odb", "build/ebp/2_1_floorplan.odb"]
release = true

[[fault]]
name = "swapped_west_pins"
patch = "tests/faults/swapped_west_pins.patch"
command = "make check-pins"
says = "where the abstract has 'pt_in_data[100]"
release = true

[[fault]]
name = "wrong_edge_scan_flop"
build = "openroad -no_init -no_splash -threads 2 -exit tests/faults/wrong_edge_scan_flop.tcl"
command = "make check-scan EBP_DB=build/ebp/eco/6_final.odb"
says = "FAIL scan shift:"
needs = ["build/ebp/eco/6_final.odb"]
release = true

[[fault]]
name = "control_reset_edge_write"
patch = "tests/faults/control_reset_edge_write.patch"
command = "make check-control-reset"
says = "address handshake at -1, data at 0: MISS_CAP 5, expected 9"
release = true

[[fault]]
name = "late_write_issue"
patch = "tests/faults/late_write_issue.patch"
command = "make check-control-reset"
says = "address handshake at -1, data at -1: MISS_CAP 9, expected 5"
release = true
