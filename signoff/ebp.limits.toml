# embedding-bag pooling unit, flat hard macro on asap7
kind = "block"
kit = "asap7"

# ceiling: twice the estimate of 48,000 placed cells
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.028]

# scan shift mode
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# index streams, west
[[timing.port]]
name = "s_off_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_idx_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# pass-through bus, west in and east out
[[timing.port]]
name = "pt_in_*"
modes = ["func"]
input_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pt_out_*"
modes = ["func"]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# axi4 read master, south
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# pooled output, east
[[timing.port]]
name = "m_out_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# axi4-lite on the control clock, north
[[timing.port]]
name = "s_ctl_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clocks, resets and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# macro power assumed for the drop analysis
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_64x256 = 3.0
fakeram7_256x32 = 1.0
fakeregfile_128x64 = 1.0

# sustained run at 64 lanes
[[goal]]
figure = "bench_rows_per_cycle"
min = 0.8

# outline fixed at the RTL freeze: the die of the 54% floorplan, height 1.25
# times the width, may not grow
[[goal]]
figure = "die_area_um2"
max = 33952
