include = "signoff/channelizer.limits.toml"

# Rev D, Rev C's function and die at 125 MHz

[[goal]]
figure = "period_ns"
max = 8.0                          # 125 MHz, twice 62.5 MS/s

[[goal]]
figure = "die_area_um2"
max = 2700000                      # Rev C's outline, under the Rev C bound
