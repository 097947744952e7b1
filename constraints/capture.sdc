# =============================================================================
# capture.sdc   At-speed capture mode constraints
# =============================================================================
source constraints/common.sdc

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Capture mode: the OCCs pass their two-pulse clk_smp and clk_est bursts, the
# clk_cfg and clk_fec domains capture on scan_clk, and every scan flop takes
# its D input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The mode switch of each root holds these values once test_mode has been
# steady for 10 ns with the clocks running, which the controller testbench
# asserts. The functional arm is then closed and the test arm open.
set_case_analysis 0 [get_pins u_occ_smp.u_func_latch/Q]
set_case_analysis 0 [get_pins u_occ_est.u_func_latch/Q]
set_case_analysis 0 [get_pins u_tmux_cfg.u_func_latch/Q]
set_case_analysis 0 [get_pins u_tmux_fec.u_func_latch/Q]
set_case_analysis 1 [get_pins u_occ_smp.u_test_and/Y]
set_case_analysis 1 [get_pins u_occ_est.u_test_and/Y]
set_case_analysis 1 [get_pins u_tmux_cfg.u_test_and/Y]
set_case_analysis 1 [get_pins u_tmux_fec.u_test_and/Y]
set_case_analysis 1 [get_pins u_occ_smp.u_test_latch/Q]
set_case_analysis 1 [get_pins u_occ_est.u_test_latch/Q]
set_case_analysis 1 [get_pins u_tmux_cfg.u_test_latch/Q]
set_case_analysis 1 [get_pins u_tmux_fec.u_test_latch/Q]

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# clk_smp: sample bus, frame strobe, chains 0 to 3
# -----------------------------------------------------------------------------
set smp_edge    [at_mean_arrival clk_smp]
set smp_inputs  [get_ports {smp_in_data* smp_in_valid frame_strobe}]
set smp_outputs [get_ports {smp_out_data* smp_out_valid}]
set smp_chains  {0 1 2 3}

set_input_delay  {*}$smp_edge -max 450 $smp_inputs
set_input_delay  {*}$smp_edge -min 0   $smp_inputs
set_output_delay {*}$smp_edge -max 400 $smp_outputs
set_output_delay {*}$smp_edge -min 0   $smp_outputs

foreach chain $smp_chains {
    set_input_delay  {*}$smp_edge -max 400 [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$smp_edge -min 0   [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$smp_edge -max 400 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$smp_edge -min 0   [get_ports "scan_out\[$chain\]"]
}

# -----------------------------------------------------------------------------
# clk_est: chains 4 and 5
# -----------------------------------------------------------------------------
set est_edge   [at_mean_arrival clk_est]
set est_chains {4 5}

foreach chain $est_chains {
    set_input_delay  {*}$est_edge -max 500 [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$est_edge -min 0   [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$est_edge -max 500 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$est_edge -min 0   [get_ports "scan_out\[$chain\]"]
}

# -----------------------------------------------------------------------------
# scan_clk: AXI4-Lite, pass-through bus, chains 6 and 7
# -----------------------------------------------------------------------------
# The clk_cfg and clk_fec flops capture on scan_clk, so their ports take 40%
# of its period.
set scan_edge    [at_mean_arrival scan_clk]
set scan_inputs  [get_ports {fec_in_data* scan_in[6] scan_in[7]}]
set scan_outputs [get_ports {fec_out_data* scan_out[6] scan_out[7]}]
set axi_inputs   [get_ports -filter "direction == input"  s_axi_*]
set axi_outputs  [get_ports -filter "direction == output" s_axi_*]

set_input_delay  {*}$scan_edge -max 4000 $scan_inputs
set_input_delay  {*}$scan_edge -min 0    $scan_inputs
set_input_delay  {*}$scan_edge -max 4000 $axi_inputs
set_input_delay  {*}$scan_edge -min 0    $axi_inputs
set_output_delay {*}$scan_edge -max 4000 $scan_outputs
set_output_delay {*}$scan_edge -min 0    $scan_outputs
set_output_delay {*}$scan_edge -max 4000 $axi_outputs
set_output_delay {*}$scan_edge -min 0    $axi_outputs

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
# clk_est stays asynchronous to clk_smp and to the clk_cfg flops, now on
# scan_clk. Each crossing is bounded to one clk_smp period without clock
# latency, and its hold check is dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_est]  -to [get_clocks clk_smp]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_smp]  -to [get_clocks clk_est]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_est]  -to [get_clocks scan_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_est]
set_false_path -hold -from [get_clocks clk_est]  -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp]  -to [get_clocks clk_est]
set_false_path -hold -from [get_clocks clk_est]  -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_est]

# The clk_cfg to clk_smp paths, timed as related clocks in functional mode,
# start or end on scan_clk here. The tester gives scan_clk no rising edge from
# the fall of scan_en until 10 ns after it, when both clk_smp OCC pulses have
# passed, so these paths are bounded like a crossing instead of being timed
# across two unbalanced trees.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_smp]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_smp]  -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp]  -to [get_clocks scan_clk]
