# =============================================================================
# shift.sdc   Scan shift mode constraints
# =============================================================================
source constraints/common.sdc

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Shift mode: the OCC and test muxes pass scan_clk to every domain, and every
# scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# scan_clk: every port
# -----------------------------------------------------------------------------
# The tester drives and strobes every data port on scan_clk, so each gets 40%
# of its period.
set scan_edge    [at_mean_arrival scan_clk]
set scan_inputs  [get_ports {smp_in_data* smp_in_valid frame_strobe fec_in_data* scan_in*}]
set scan_outputs [get_ports {smp_out_data* smp_out_valid fec_out_data* scan_out*}]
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
