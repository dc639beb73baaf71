# Notchback-DDT: the specification's limits for the one flat level

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # twice the 32,000-cell estimate, a ceiling

[limits]
ir_drop_pct = 1.6                  # 2% per rail at 1.25 times the highest mode's power, taken at the tracking workload

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Clocks by mode

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist", "tap"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func", "mbist", "tap"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["tck"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Port budgets by interface and mode

[[timing.port]]
name = ["pil_*"]
modes = ["func", "mbist", "tap"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["rpt_*"]
modes = ["func", "mbist", "tap"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["ahb_*"]
modes = ["func", "mbist", "tap"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["tap_*"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drivers and loads

[[timing.port]]
name = ["core_clk", "fabric_clk", "tck"]
driver = "sg13g2_buf_8"
load_ff = 50.0

[[timing.port]]
name = ["pil_*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["rpt_*", "ahb_*"]
driver = "sg13g2_buf_4"
load_ff = 30.0

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 50.0

# Throughput and macros

[[goal]]
figure = "bench_symbol_cycles"     # FIGURE symbol_cycles: last bin of a symbol accepted to its last path update
max = 108000

[[goal]]
figure = "macro_area_um2"          # thirteen 512x32 banks and the 64x64 state RAM
min = 1086800

# Outline, fixed at RTL freeze: a 3:2 die at 53% starting utilization (2,291.52 x 1,538.46 um)

[[goal]]
figure = "die_area_um2"
min = 3490000
max = 3526000

[[goal]]
figure = "die_aspect"              # width over height of the die
value = "die_width_um / die_height_um"
min = 1.485
max = 1.515
