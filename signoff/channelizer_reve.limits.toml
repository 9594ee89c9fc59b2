include = "signoff/channelizer.limits.toml"

# Rev E, Rev D's function, clock and die within Rev C's power

[[goal]]
figure = "period_ns"
max = 8.0                          # 125 MHz, twice 62.5 MS/s

[[goal]]
figure = "die_area_um2"
max = 2700000                      # Rev C's outline, under the Rev C bound

[[goal]]
figure = "power_mw"
max = 101.9                        # Rev C's workload power, the chip's supply budget
