# Carpinus-NMS sign-off limits of the 1.6 GHz speed grade, from the specification
kind = "block"
kit = "asap7"

# size setting: sign-off allows 1.5 times it, 169,500 synthesized cells,
# twice the planned 85,000
cells = 113000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x256 = 3.0

# functional clock: 1.6 GHz, a quarter of the 6,400 MT/s fabric rate
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.025]

# scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# box input, west edge: the decode heads abut
[[timing.port]]
name = ["box_in_*"]
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]

# object output, east edge: the fabric port is across the die
[[timing.port]]
name = ["obj_out_*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

# feature bus in, north edge
[[timing.port]]
name = ["fbus_in_*"]
modes = ["func"]
input_ns = [0.0, 0.330]

# feature bus out, south edge
[[timing.port]]
name = ["fbus_out_*"]
modes = ["func"]
output_ns = [0.0, 0.330]

# scan ports in functional mode: held to the tightest interface budget
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# frame of 1,024 candidates, 32 survivors and 32 tracks: 36,000 cycles at
# five lanes; six lanes are faster, so the bound holds as it stands
[[goal]]
figure = "bench_frame_cycles"
max = 36000

# no larger than the outline fixed at RTL freeze of the first release:
# 3:2 core of 268.92 x 179.28 um at 62% starting utilization, in a
# 273.24 x 183.60 um die
[[goal]]
figure = "die_area_um2"
max = 50167
