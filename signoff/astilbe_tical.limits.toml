# =============================================================================
# astilbe_tical.limits.toml   Specification limits for Astilbe-TICAL
# =============================================================================
kind  = "block"
kit   = "asap7"
cells = 100000                  # planned size, corrected at the first synthesis

[limits]
ir_drop_pct = 3.0               # static drop per rail

[routing]
top_layer        = "M7"         # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power]
macro_mw = { fakeregfile_128x64 = 2.5, fakeram7_256x32 = 1.5, fakeram7_64x256 = 3.0 }

[timing]
max_delay_ns = 1.0              # every crossing bound within the fastest period

# -----------------------------------------------------------------------------
# Clocks: setup uncertainty 3% of period, hold 8 ps
# -----------------------------------------------------------------------------
[[timing.clock]]
name           = ["clk_smp*"]
modes          = ["func", "shift", "capture"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["clk_cfg*"]
modes          = ["func", "shift", "capture"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name           = ["clk_est*"]
modes          = ["func", "shift", "capture"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name           = ["clk_fec*"]
modes          = ["func", "shift", "capture"]
period_ns      = 1.11111
uncertainty_ns = [0.008, 0.033333]

[[timing.clock]]
name           = ["scan_clk*"]
modes          = ["func", "shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = ["*"]
modes          = ["func", "shift", "capture"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

# -----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the port registers
# -----------------------------------------------------------------------------
[[timing.port]]
name     = ["smp_in_*", "frame_strobe"]
modes    = ["func", "capture"]
input_ns = [0.0, 0.45]

[[timing.port]]
name      = ["smp_out_*"]
modes     = ["func", "capture"]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = ["s_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name     = ["fec_in_*"]
modes    = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name      = ["fec_out_*"]
modes     = ["func"]
output_ns = [0.0, 0.6]

# Test access and every other port: 40% of the delay's own clock
[[timing.port]]
name       = ["*"]
modes      = ["func", "shift", "capture"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

# -----------------------------------------------------------------------------
# Estimator throughput (sustained workload) and latency (every run)
# -----------------------------------------------------------------------------
[[goal]]
figure = "estimator_mac_cycles_per_update"
value  = "bench_update_interval * bench_estimator_macs"
max    = 80.0

[[goal]]
figure = "bench_max_update_latency"
max    = 40

[[goal]]
figure = "bench_estimator_macs"
min    = 2
max    = 6

# -----------------------------------------------------------------------------
# Outline at RTL freeze: 1.4:1 rectangle at 52% starting utilisation
# -----------------------------------------------------------------------------
[[goal]]
figure = "die_area_um2"
max    = 36934.0
