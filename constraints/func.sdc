# =============================================================================
# func.sdc   Functional mode constraints
# =============================================================================
source constraints/common.sdc

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Functional mode: the OCC and test muxes select each domain's own clock, and
# every scan flop takes its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The mode switch of each root has its test arm closed and its functional arm
# open once test_mode has been low for 10 ns with the clocks running, which
# the controller testbench asserts. The functional latch is held too, because
# its data arrival through B1 would otherwise reach every clock sink and
# mix with the clock arrivals.
set_case_analysis 0 [get_pins u_occ_smp.u_test_latch/Q]
set_case_analysis 0 [get_pins u_occ_est.u_test_latch/Q]
set_case_analysis 0 [get_pins u_tmux_cfg.u_test_latch/Q]
set_case_analysis 0 [get_pins u_tmux_fec.u_test_latch/Q]
set_case_analysis 1 [get_pins u_occ_smp.u_func_latch/Q]
set_case_analysis 1 [get_pins u_occ_est.u_func_latch/Q]
set_case_analysis 1 [get_pins u_tmux_cfg.u_func_latch/Q]
set_case_analysis 1 [get_pins u_tmux_fec.u_func_latch/Q]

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
# clk_cfg: AXI4-Lite, chain 6
# -----------------------------------------------------------------------------
set cfg_edge    [at_mean_arrival clk_cfg]
set axi_inputs  [get_ports -filter "direction == input"  s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]

set_input_delay  {*}$cfg_edge -max 1000 $axi_inputs
set_input_delay  {*}$cfg_edge -min 0    $axi_inputs
set_output_delay {*}$cfg_edge -max 1000 $axi_outputs
set_output_delay {*}$cfg_edge -min 0    $axi_outputs

set_input_delay  {*}$cfg_edge -max 800  [get_ports {scan_in[6]}]
set_input_delay  {*}$cfg_edge -min 0    [get_ports {scan_in[6]}]
set_output_delay {*}$cfg_edge -max 800  [get_ports {scan_out[6]}]
set_output_delay {*}$cfg_edge -min 0    [get_ports {scan_out[6]}]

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
# clk_fec: pass-through bus, chain 7
# -----------------------------------------------------------------------------
set fec_edge [at_mean_arrival clk_fec]

set_input_delay  {*}$fec_edge -max 600     [get_ports {fec_in_data*}]
set_input_delay  {*}$fec_edge -min 0       [get_ports {fec_in_data*}]
set_output_delay {*}$fec_edge -max 600     [get_ports {fec_out_data*}]
set_output_delay {*}$fec_edge -min 0       [get_ports {fec_out_data*}]

set_input_delay  {*}$fec_edge -max 444.445 [get_ports {scan_in[7]}]
set_input_delay  {*}$fec_edge -min 0       [get_ports {scan_in[7]}]
set_output_delay {*}$fec_edge -max 444.445 [get_ports {scan_out[7]}]
set_output_delay {*}$fec_edge -min 0       [get_ports {scan_out[7]}]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
# clk_est is asynchronous to clk_smp and clk_cfg, and every path between them
# ends on a synchroniser or on data held stable by a synchronised handshake.
# Each is bounded to one clk_smp period without clock latency, and its hold
# check is dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_est] -to [get_clocks clk_smp]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_est]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_est] -to [get_clocks clk_cfg]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_est]
set_false_path -hold -from [get_clocks clk_est] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_est]
set_false_path -hold -from [get_clocks clk_est] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_est]
