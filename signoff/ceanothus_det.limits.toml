# CEANOTHUS-DET top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 30000                  # twice the planned 15,000

[limits]
ir_drop_pct = 2.0              # top share of 3% per rail; the engine takes 1%

[routing]
top_layer = "M7"

[power]
corner = "SS"                  # drop targets hold at SS, 0.63 V, 100 C
macro_mw.fakeregfile_128x64 = 3.0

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
name = "clk_wr"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.05]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "ingest_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 1.78]
output_ns = [0.0, 1.78]

[[timing.port]]
name = "write_bus_*"
modes = ["func"]
input_ns = [0.0, 0.83]
output_ns = [0.0, 0.83]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# four passes per sector at 1.6 Gb/s per track: 6.4e9 / 450e6 = 14.222, rounded up
[[goal]]
figure = "bench_llr_pairs_per_d2_cycle"
min = 14.23

# outline at RTL freeze: 453.8 um by 283.5 um (1.60 to 1), engine channels under 12 um
[[goal]]
figure = "die_area_um2"
max = 128700
