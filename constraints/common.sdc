# =============================================================================
# common.sdc   Clocks, port environment and derates
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk_smp  -period 1000     [get_ports clk_smp]
create_clock -name clk_cfg  -period 2000     [get_ports clk_cfg]
create_clock -name clk_est  -period 1250     [get_ports clk_est]
create_clock -name clk_fec  -period 1111.111 [get_ports clk_fec]
create_clock -name scan_clk -period 10000    [get_ports scan_clk]

# Setup margin, 3% of each period
set_clock_uncertainty -setup 30     [get_clocks clk_smp]
set_clock_uncertainty -setup 60     [get_clocks clk_cfg]
set_clock_uncertainty -setup 37.5   [get_clocks clk_est]
set_clock_uncertainty -setup 33.334 [get_clocks clk_fec]
set_clock_uncertainty -setup 300    [get_clocks scan_clk]

# Hold margin
set_clock_uncertainty -hold 8 [get_clocks {clk_smp clk_cfg clk_est clk_fec scan_clk}]

# clk_smp and clk_cfg are timed as related clocks, and the chip may deliver
# them up to 25 ps apart at the pins in either direction. Each margin between
# them carries that skew on top of the capturing clock's own.
set_clock_uncertainty -setup 85 -from [get_clocks clk_smp] -to [get_clocks clk_cfg]
set_clock_uncertainty -setup 55 -from [get_clocks clk_cfg] -to [get_clocks clk_smp]
set_clock_uncertainty -hold  33 -from [get_clocks clk_smp] -to [get_clocks clk_cfg]
set_clock_uncertainty -hold  33 -from [get_clocks clk_cfg] -to [get_clocks clk_smp]

# -----------------------------------------------------------------------------
# Port environment
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram7_* */fakeregfile_*}]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# The three port resets are asynchronous to every clock. Each is bounded from
# the port without clock latency, and its hold check is dropped, because the
# release is retimed by the reset synchroniser of each domain that sees it.
set resets [get_ports {rst_smp_n rst_cfg_n rst_est_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
