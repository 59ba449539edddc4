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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains are stitched after placement"

# bumps on a staggered 40 um pitch over each rail's own M9 straps, every
# point inside the core: VDD at (10 + 40i, 20 + 40j), VSS at (30 + 40i, 40 + 40j)
[power]
workload = "test=workload"
sources.VDD = [
    ["M9", 10.0, 20.0], ["M9", 50.0, 20.0], ["M9", 90.0, 20.0], ["M9", 130.0, 20.0],
    ["M9", 10.0, 60.0], ["M9", 50.0, 60.0], ["M9", 90.0, 60.0], ["M9", 130.0, 60.0],
    ["M9", 10.0, 100.0], ["M9", 50.0, 100.0], ["M9", 90.0, 100.0], ["M9", 130.0, 100.0],
    ["M9", 10.0, 140.0], ["M9", 50.0, 140.0], ["M9", 90.0, 140.0], ["M9", 130.0, 140.0],
    ["M9", 10.0, 180.0], ["M9", 50.0, 180.0], ["M9", 90.0, 180.0], ["M9", 130.0, 180.0],
]
sources.VSS = [
    ["M9", 30.0, 40.0], ["M9", 70.0, 40.0], ["M9", 110.0, 40.0], ["M9", 150.0, 40.0],
    ["M9", 30.0, 80.0], ["M9", 70.0, 80.0], ["M9", 110.0, 80.0], ["M9", 150.0, 80.0],
    ["M9", 30.0, 120.0], ["M9", 70.0, 120.0], ["M9", 110.0, 120.0], ["M9", 150.0, 120.0],
    ["M9", 30.0, 160.0], ["M9", 70.0, 160.0], ["M9", 110.0, 160.0], ["M9", 150.0, 160.0],
    ["M9", 30.0, 200.0], ["M9", 70.0, 200.0], ["M9", 110.0, 200.0], ["M9", 150.0, 200.0],
]
