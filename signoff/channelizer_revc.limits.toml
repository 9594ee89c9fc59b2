include = "signoff/channelizer.limits.toml"

# Rev C, the Rev B3 function in a smaller die

[[goal]]
figure = "period_ns"
max = 8.51                         # Rev B's 117.5 MHz

[[goal]]
figure = "die_area_um2"
max = 2700000                      # 8% under Rev A's 2,934,375 um2, 3:2
