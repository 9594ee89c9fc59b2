kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # twice the planned 32,000 cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

# Clocks, by mode

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.85                   # 113 MHz, twice the sample rate
uncertainty_ns = [0.05, 0.2655]    # hold 50 ps, setup 3% of 8.85 ns

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 25.0                   # APB, 40 MHz
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift, 25 MHz
uncertainty_ns = [0.05, 1.2]

# Port budgets, by interface and mode

[[timing.port]]
name = ["s_*"]
modes = ["func"]
input_ns = [0.0, 3.4]              # west, front-end samples

[[timing.port]]
name = ["m_*"]
modes = ["func"]
input_ns = [0.0, 4.3]              # east, m_ready takes the east budget
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 11.0]             # north, 11 ns of the 25 ns period
output_ns = [0.0, 11.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]            # any other timed port, such as a reset
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# Throughput, from the workload run's FIGURE lines

[[goal]]
figure = "bench_forward_points_per_512_cycles"
min = 512

[[goal]]
figure = "bench_inverse_points_per_512_cycles"
min = 200

# Outline, fixed at RTL freeze

[[goal]]
figure = "die_area_um2"
max = 2934375                      # 2098.08 um by 1398.60 um, 3:2 at 56%
