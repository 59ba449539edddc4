include = "signoff/ebp.limits.toml"
design = "design.json"
patience = 4

# ctl_clk comes from the same source as clk, and each of its rising edges
# coincides with one of clk's
related_clocks = [["clk", "ctl_clk"]]

# the layout's folder: build/ebp from the flow, build/ebp/eco after the
# routed-database repair (-D layout=build/ebp/eco)
[vars]
layout = "build/ebp"

[files]
synth = "build/ebp/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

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
