# ---------------------------------------------------------------------------
# det_engine.toml : sign-off configuration of the engine partition
# ---------------------------------------------------------------------------
include = "signoff/det_engine.limits.toml"
design = "designs/det_engine.json"

# The engine holds 52,000 cells, so every tool gets four times its usual
# time before a check counts as timed out.
patience = 4

[files]
synth = "build/det_engine/synth.v"
odb = "build/det_engine/6_final.odb"
gds = "build/det_engine/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/det_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/det_engine_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/det_engine_capture.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis by the project's own scan stage"

# Divider flops
[[timing.offset]]
name = ["u_clocks.div2$_DFF_P_", "u_clocks.div4$_DFF_P_"]
reason = "The two divider flops make the divided clocks, so they sit on the free clk_ch root ahead of the gates and muxes as part of the tree, as the specification's clock tree budget places them. Every other register of the free root is clocked at the leaves' mean. The free scan chain passes through the divider flops, so the scan ports may meet them."

# Engine port budgets, from the specification's split of each window: 60% to the top
[[timing.port]]
name = ["ch_reset", "divider_hold", "run", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.667]

[[timing.port]]
name = ["running", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.667]

[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 1.333]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.666]

[[timing.port]]
name = ["llr_*", "status_*"]
modes = ["func"]
output_ns = [0.0, 2.666]

[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Coverage
[[coverage.exclude]]
module = "interpolator"
text = ["if (shifted < -16'sd128)", "end else if (shifted > 16'sd127)"]
reason = "6-bit samples and the coefficient tables of 3 to 5 taps keep the interpolation sum within 45 of zero, so the clamp of i at -128 and 127 is never reached"
