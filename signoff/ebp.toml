include = "signoff/ebp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ebp/1_synth.v"
odb = "build/ebp/6_final.odb"
gds = "build/ebp/6_final.gds"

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
