# CEANOTHUS-DET engine partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000                  # twice the planned 26,000

[limits]
ir_drop_pct = 1.0              # engine share of 3% per rail; the top takes 2%

[routing]
top_layer = "M6"

[power]
corner = "SS"                  # drop targets hold at SS, 0.63 V, 100 C

[[timing.clock]]
name = "clk_ch"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0333]

[[timing.clock]]
name = "clk_d2"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.0667]

[[timing.clock]]
name = "clk_d4"
modes = ["func"]
period_ns = 4.444
uncertainty_ns = [0.008, 0.1333]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# outline at RTL freeze: 101.25 um square die around a 99.09 um core at 58% start
[[goal]]
figure = "die_area_um2"
max = 10260
