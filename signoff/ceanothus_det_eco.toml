# ---------------------------------------------------------------------------
# ceanothus_det_eco.toml : sign-off configuration of the release 1.2 ECO
# ---------------------------------------------------------------------------
include = "signoff/ceanothus_det.limits.toml"
design = "designs/ceanothus_det_eco.json"
patience = 4

[files]
synth = "build/ceanothus_det_eco/1_synth.v"
odb = "build/ceanothus_det_eco/6_final.odb"
gds = "build/ceanothus_det_eco/6_final.gds"

# Layout of release 1.1, which the ECO starts from
[frozen]
start = "build/ceanothus_det/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco12_*",
          "u_clock_reset.engine_ch_reset[1]$_DFF_P_",
          "u_clock_reset.engine_ch_reset[2]$_DFF_P_",
          "u_clock_reset.engine_ch_reset[3]$_DFF_P_",
          "u_clock_reset.engine_ch_reset[4]$_DFF_P_",
          "u_clock_reset.engine_ch_reset[5]$_DFF_P_",
          "u_clock_reset.engine_ch_reset[6]$_DFF_P_",
          "u_clock_reset.engine_ch_reset[7]$_DFF_P_",
          "u_clock_reset.engine_divider_hold[1]$_DFF_P_",
          "u_clock_reset.engine_divider_hold[2]$_DFF_P_",
          "u_clock_reset.engine_divider_hold[3]$_DFF_P_",
          "u_clock_reset.engine_divider_hold[4]$_DFF_P_",
          "u_clock_reset.engine_divider_hold[5]$_DFF_P_",
          "u_clock_reset.engine_divider_hold[6]$_DFF_P_",
          "u_clock_reset.engine_divider_hold[7]$_DFF_P_",
          "place7420"]
reason = "the ECO adds its cells under eco12_ names and the engine-stage copies 1 to 7 under their registers' names, and removes place7420, which fed only engines 5 to 7 from the merged stage register"

# Plan of the ECO, from the specification's section on release 1.2
[[goal]]
figure = "cells_added"
max = 1355

[[goal]]
figure = "cells_removed"
max = 5

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5600

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ceanothus_det_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ceanothus_det_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ceanothus_det_capture.sdc"]

# Macros
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "det_engine"
lef = "build/det_engine/views/det_engine.lef"
gds = "build/det_engine/6_final.gds"
lib = { slow = "build/det_engine/views/det_engine_func_ss.lib", typical = "build/det_engine/views/det_engine_func_tt.lib", fast = "build/det_engine/views/det_engine_func_ff.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops and chains are inserted after synthesis by the project's own scan stage"

# Port budgets of the interface document for the ports the requirements leave open
[[timing.port]]
name = ["phase_west", "phase_east"]
modes = ["func"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.333]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Coverage
[[coverage.exclude]]
module = "interpolator"
text = ["if (shifted < -16'sd128)", "end else if (shifted > 16'sd127)"]
reason = "6-bit samples and the coefficient tables of 3 to 5 taps keep the interpolation sum within 45 of zero, so the clamp of i at -128 and 127 is never reached"

# Structure
[[allow]]
what = "constant_output"
names = ["prdata[24]", "prdata[25]", "prdata[26]", "prdata[27]", "prdata[28]", "prdata[29]", "prdata[30]", "prdata[31]"]
reason = "no register has a field above bit 23, and bits that are not listed read as 0 (interface, section 6)"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.config_echo_q", "u_apb_regs.config_request_q", "u_apb_regs.config_valid", "u_apb_regs.status_echo_q", "u_apb_regs.status_request_q"]
reason = "request and acknowledge of the configuration and status handshakes between pclk and clk_d4, each through a two-stage sync_cell"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.u_sync_rst.stage1_q"]
reason = "asynchronous channel reset into its two-stage synchronizer on clk_ch"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_clock_reset.u_sync_preset.stage1_q"]
reason = "asynchronous APB reset into its two-stage synchronizer on pclk"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_sync_preset.q"]
reason = "the synchronized APB reset reaches the clk_d4 side only through its own synchronizer, u_apb_regs.u_sync_apb_reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.status_snapshot_q"]
to = ["u_apb_regs.status_q"]
reason = "status word held on clk_d4 and taken on pclk only after the synchronized status acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.config_hold_q"]
to = ["u_apb_regs.clear_length_error", "u_apb_regs.config_q"]
reason = "configuration word held on pclk and taken on clk_d4 only by config_capture, which follows from the synchronized request"
