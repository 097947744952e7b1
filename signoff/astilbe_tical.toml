# =============================================================================
# astilbe_tical.toml   Sign-off configuration of the block
# =============================================================================
include        = "signoff/astilbe_tical.limits.toml"
design         = "design.json"
patience       = 3
related_clocks = [["clk_smp", "clk_cfg"]]

# The flow folder and the layout's variant are variables, so that another
# run can be judged with -D flow=build/NAME, and the routed database before
# the ECO with -D variant=base.
[vars]
flow    = "build/flow"
variant = "eco"
synth   = "base"

[files]
synth = "$flow/results/asap7/astilbe_tical/$synth/1_2_yosys.v"
odb   = "$flow/results/asap7/astilbe_tical/$variant/6_final.odb"
gds   = "$flow/results/asap7/astilbe_tical/$variant/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------
# The kit's fakeregfile model has other ports and the 64x256 model is empty,
# so each macro is simulated from the project's own model.
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_axi_cfg.bridge_req_q", "u_axi_cfg.u_est_bridge.ack", "u_capture.cap_full",
          "u_ref_gen.cap_release", "u_coef_post.set_pending", "u_coef_bank.set_ack"]
reason = "four-phase request and acknowledge levels, each into a two-flop synchroniser of the receiving domain"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_smp_n", "rst_cfg_n", "rst_est_n"]
reason = "each port reset is released through its own domain's reset synchroniser and reaches the asynchronous domains through two-flop synchronisers, and clk_cfg sees the clk_smp reset only as the coefficient bank's flag coef_taken (u_coef_bank.taken_q), a clk_smp flop behind the bank's own two-flop synchroniser of the domain reset, timed to clk_cfg as a related clock"

[[crossing]]
scheme = "qualified"
from   = ["u_capture.desc_q"]
reason = "the buffer descriptor is held while the buffer's full flag is set, and clk_est reads it after the synchronised flag"

[[crossing]]
scheme = "qualified"
from   = ["u_coef_post.shadow_set"]
reason = "the shadow coefficient set is held while the request is high, and clk_smp copies it after the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_axi_cfg.bridge_addr_q", "u_axi_cfg.bridge_wdata_q", "u_axi_cfg.bridge_write_q", "u_axi_cfg.bridge_wstrb_q"]
reason = "the bridge request payload is held while the request is high, and clk_est takes it after the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_axi_cfg.u_est_bridge.ack_rdata", "u_axi_cfg.u_est_bridge.ack_resp"]
reason = "the bridge response is held while the acknowledge is high, and clk_cfg takes it after the synchronised acknowledge"

# Test modes
[[crossing]]
scheme = "other"
modes  = ["shift", "capture"]
from   = ["rst_smp_n", "rst_cfg_n", "rst_est_n"]
reason = "test_mode bypasses the reset synchronisers so that the tester drives each domain's reset, and holds it steady around every scan_clk and OCC pulse"

[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["u_axi_cfg.*"]
to     = ["u_coef_bank.*", "u_capture.*", "u_axi_cfg.*_seen_q"]
reason = "in capture the clk_cfg flops run on scan_clk, which the tester keeps from rising until 10 ns after scan_en falls, when both clk_smp OCC pulses have passed, so these paths are not captured at speed"

[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["u_coef_bank.*", "u_capture.*"]
to     = ["u_axi_cfg.*"]
reason = "in capture the clk_cfg flops run on scan_clk, which the tester keeps from rising until 10 ns after scan_en falls, when both clk_smp OCC pulses have passed, so these paths are not captured at speed"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

# -----------------------------------------------------------------------------
# Ports that the protocol leaves idle
# -----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2) only, so bit 0 of each response is always low"

[[allow]]
what   = "latch"
names  = ["u_occ_smp.u_func_latch", "u_occ_smp.u_test_latch", "u_occ_est.u_func_latch", "u_occ_est.u_test_latch",
          "u_tmux_cfg.u_func_latch", "u_tmux_cfg.u_test_latch", "u_tmux_fec.u_func_latch", "u_tmux_fec.u_test_latch"]
reason = "each arm of a mode switch takes its enable from a latch that is open only while that arm's clock is low, so the AO22 never sees an enable change in a high phase"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word at a word-aligned address, so the byte offset bits are not decoded"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
[power]
workload = "test=workload"
