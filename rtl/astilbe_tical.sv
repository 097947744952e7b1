// =============================================================================
// astilbe_tical.sv   Interleave calibration and fractional-delay front end
// =============================================================================
module astilbe_tical
  import tical_pkg::SAMPLE_W;
  import tical_pkg::LANES;
  import tical_pkg::SUBSTREAMS;
  import tical_pkg::GAIN_W;
  import tical_pkg::OFFSET_W;
  import tical_pkg::DELAY_W;
  import tical_pkg::COEF_W;
  import tical_pkg::REF_W;
  import tical_pkg::CAP_BUFFERS;
  import tical_pkg::FIELDS;
  import tical_pkg::POS_W;
(
  // Clocks and resets
  input  logic          clk_smp,
  input  logic          clk_cfg,
  input  logic          clk_est,
  input  logic          clk_fec,
  input  logic          scan_clk,
  // Each port reset feeds its own reset_sync and the other domains' sync_2ff.
  /* verilator lint_off SYNCASYNCNET */
  input  logic          rst_smp_n,
  input  logic          rst_cfg_n,
  input  logic          rst_est_n,
  /* verilator lint_on SYNCASYNCNET */

  // Samples
  input  logic [47:0]   smp_in_data,
  input  logic          smp_in_valid,
  output logic [47:0]   smp_out_data,
  output logic          smp_out_valid,
  input  logic          frame_strobe,

  // AXI4-Lite
  input  logic [15:0]   s_axi_awaddr,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  output logic [1:0]    s_axi_bresp,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  input  logic [15:0]   s_axi_araddr,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,

  // Soft-bit pass-through
  input  logic [263:0]  fec_in_data,
  output logic [263:0]  fec_out_data,

  // Test
  input  logic          scan_en,
  input  logic          test_mode,
  // The scan stitching connects scan_in and drives scan_out.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]    scan_out
);

  assign scan_out = '0;

  // ===========================================================================
  // Clock roots
  // ===========================================================================
  logic smp_clk;
  logic est_clk;
  logic cfg_clk;
  logic fec_clk;

  occ u_occ_smp (
    .clk       (clk_smp),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_out   (smp_clk)
  );

  occ u_occ_est (
    .clk       (clk_est),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_out   (est_clk)
  );

  clk_test_mux u_tmux_cfg (
    .clk       (clk_cfg),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (cfg_clk)
  );

  clk_test_mux u_tmux_fec (
    .clk       (clk_fec),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (fec_clk)
  );

  // ===========================================================================
  // Resets
  // ===========================================================================
  logic smp_rst_n;
  logic cfg_rst_n;
  logic est_rst_n;

  reset_sync u_rst_smp (
    .clk       (smp_clk),
    .rst_in_n  (rst_smp_n),
    .test_mode (test_mode),
    .rst_out_n (smp_rst_n)
  );

  reset_sync u_rst_cfg (
    .clk       (cfg_clk),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_n)
  );

  reset_sync u_rst_est (
    .clk       (est_clk),
    .rst_in_n  (rst_est_n),
    .test_mode (test_mode),
    .rst_out_n (est_rst_n)
  );

  // Foreign resets
  logic est_seen_smp_n;
  logic est_seen_cfg_n;
  logic smp_seen_est_n;
  logic cfg_seen_est_n;

  sync_2ff #(.WIDTH(1)) u_sync_est_to_smp (
    .clk (smp_clk),
    .d   (rst_est_n),
    .q   (est_seen_smp_n)
  );

  sync_2ff #(.WIDTH(1)) u_sync_est_to_cfg (
    .clk (cfg_clk),
    .d   (rst_est_n),
    .q   (est_seen_cfg_n)
  );

  sync_2ff #(.WIDTH(1)) u_sync_smp_to_est (
    .clk (est_clk),
    .d   (rst_smp_n),
    .q   (smp_seen_est_n)
  );

  sync_2ff #(.WIDTH(1)) u_sync_cfg_to_est (
    .clk (est_clk),
    .d   (rst_cfg_n),
    .q   (cfg_seen_est_n)
  );

  // ===========================================================================
  // Sample path, clk_smp
  // ===========================================================================
  logic                               beat_valid;
  logic [LANES*SAMPLE_W-1:0]          beat_data;
  logic [1:0]                         beat_phase;

  logic [LANES-1:0][3:0][GAIN_W-1:0]   lane_gain;
  logic [LANES-1:0][3:0][OFFSET_W-1:0] lane_offset;
  logic [LANES-1:0][3:0][DELAY_W-1:0]  lane_delay;

  logic [LANES-1:0]                   corr_valid;
  logic [LANES-1:0][1:0]              corr_phase;
  logic [LANES-1:0][SAMPLE_W-1:0]     corr_sample;
  logic [LANES-1:0][3:0][SAMPLE_W-1:0] history;
  // The lanes run in step, so only lane 0's valid goes on.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]                   farrow_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0][SAMPLE_W-1:0]     farrow_sample;

  smp_input u_input (
    .clk          (smp_clk),
    .rst_n        (smp_rst_n),
    .smp_in_valid (smp_in_valid),
    .smp_in_data  (smp_in_data),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_phase   (beat_phase)
  );

  corr_lane u_corr0 (
    .clk           (smp_clk),
    .rst_n         (smp_rst_n),
    .in_valid      (beat_valid),
    .in_phase      (beat_phase),
    .in_sample     (beat_data[0*SAMPLE_W +: SAMPLE_W]),
    .gain_choice   (lane_gain[0]),
    .offset_choice (lane_offset[0]),
    .out_valid     (corr_valid[0]),
    .out_phase     (corr_phase[0]),
    .out_sample    (corr_sample[0])
  );

  corr_lane u_corr1 (
    .clk           (smp_clk),
    .rst_n         (smp_rst_n),
    .in_valid      (beat_valid),
    .in_phase      (beat_phase),
    .in_sample     (beat_data[1*SAMPLE_W +: SAMPLE_W]),
    .gain_choice   (lane_gain[1]),
    .offset_choice (lane_offset[1]),
    .out_valid     (corr_valid[1]),
    .out_phase     (corr_phase[1]),
    .out_sample    (corr_sample[1])
  );

  corr_lane u_corr2 (
    .clk           (smp_clk),
    .rst_n         (smp_rst_n),
    .in_valid      (beat_valid),
    .in_phase      (beat_phase),
    .in_sample     (beat_data[2*SAMPLE_W +: SAMPLE_W]),
    .gain_choice   (lane_gain[2]),
    .offset_choice (lane_offset[2]),
    .out_valid     (corr_valid[2]),
    .out_phase     (corr_phase[2]),
    .out_sample    (corr_sample[2])
  );

  corr_lane u_corr3 (
    .clk           (smp_clk),
    .rst_n         (smp_rst_n),
    .in_valid      (beat_valid),
    .in_phase      (beat_phase),
    .in_sample     (beat_data[3*SAMPLE_W +: SAMPLE_W]),
    .gain_choice   (lane_gain[3]),
    .offset_choice (lane_offset[3]),
    .out_valid     (corr_valid[3]),
    .out_phase     (corr_phase[3]),
    .out_sample    (corr_sample[3])
  );

  // Each converter's even and odd lanes exchange their sample history
  farrow_lane #(.POSITION(0)) u_farrow0 (
    .clk          (smp_clk),
    .rst_n        (smp_rst_n),
    .in_valid     (corr_valid[0]),
    .in_phase     (corr_phase[0]),
    .in_sample    (corr_sample[0]),
    .delay_choice (lane_delay[0]),
    .history_in   (history[1]),
    .history_out  (history[0]),
    .out_valid    (farrow_valid[0]),
    .out_sample   (farrow_sample[0])
  );

  farrow_lane #(.POSITION(1)) u_farrow1 (
    .clk          (smp_clk),
    .rst_n        (smp_rst_n),
    .in_valid     (corr_valid[1]),
    .in_phase     (corr_phase[1]),
    .in_sample    (corr_sample[1]),
    .delay_choice (lane_delay[1]),
    .history_in   (history[0]),
    .history_out  (history[1]),
    .out_valid    (farrow_valid[1]),
    .out_sample   (farrow_sample[1])
  );

  farrow_lane #(.POSITION(0)) u_farrow2 (
    .clk          (smp_clk),
    .rst_n        (smp_rst_n),
    .in_valid     (corr_valid[2]),
    .in_phase     (corr_phase[2]),
    .in_sample    (corr_sample[2]),
    .delay_choice (lane_delay[2]),
    .history_in   (history[3]),
    .history_out  (history[2]),
    .out_valid    (farrow_valid[2]),
    .out_sample   (farrow_sample[2])
  );

  farrow_lane #(.POSITION(1)) u_farrow3 (
    .clk          (smp_clk),
    .rst_n        (smp_rst_n),
    .in_valid     (corr_valid[3]),
    .in_phase     (corr_phase[3]),
    .in_sample    (corr_sample[3]),
    .delay_choice (lane_delay[3]),
    .history_in   (history[2]),
    .history_out  (history[3]),
    .out_valid    (farrow_valid[3]),
    .out_sample   (farrow_sample[3])
  );

  smp_output u_output (
    .clk           (smp_clk),
    .rst_n         (smp_rst_n),
    .lane_valid    (farrow_valid[0]),
    .lane_data     (farrow_sample),
    .smp_out_valid (smp_out_valid),
    .smp_out_data  (smp_out_data)
  );

  // ===========================================================================
  // Coefficient bank, clk_smp
  // ===========================================================================
  logic [SUBSTREAMS*COEF_W-1:0] shadow_set;
  logic                         set_req;
  logic                         set_ack;
  logic                         boundary;
  logic                         swap_en;
  logic                         swap_pending;
  logic [15:0]                  swap_count;
  logic                         coef_wr;
  logic [3:0]                   coef_wr_sub;
  logic [1:0]                   coef_wr_field;
  logic [DELAY_W-1:0]           coef_wr_data;
  logic [3:0]                   coef_rd_sub;
  logic [1:0]                   coef_rd_field;
  logic [DELAY_W-1:0]           coef_rd_data;
  logic                         coef_taken;

  coef_bank u_coef_bank (
    .clk           (smp_clk),
    .rst_n         (smp_rst_n),
    .set_req       (set_req),
    .shadow_set    (shadow_set),
    .set_ack       (set_ack),
    .boundary      (boundary),
    .swap_en       (swap_en),
    .est_in_reset  (~est_seen_smp_n),
    .coef_wr       (coef_wr),
    .coef_wr_sub   (coef_wr_sub),
    .coef_wr_field (coef_wr_field),
    .coef_wr_data  (coef_wr_data),
    .coef_rd_sub   (coef_rd_sub),
    .coef_rd_field (coef_rd_field),
    .coef_rd_data  (coef_rd_data),
    .coef_taken    (coef_taken),
    .swap_pending  (swap_pending),
    .swap_count    (swap_count),
    .lane_gain     (lane_gain),
    .lane_offset   (lane_offset),
    .lane_delay    (lane_delay)
  );

  // ===========================================================================
  // Capture, clk_smp
  // ===========================================================================
  localparam int DESC_W = 56;

  logic                          cap_en;
  logic [POS_W-1:0]              sf_len;
  logic [POS_W-1:0]              sf_offset;
  logic [FIELDS-1:0]             field_enable;
  logic [FIELDS-1:0]             field_last;
  logic [FIELDS*POS_W-1:0]       field_start;
  logic [FIELDS*7-1:0]           field_words;
  logic [FIELDS*8-1:0]           field_stride;
  logic [FIELDS*12-1:0]          field_repeat;
  logic [FIELDS*POS_W-1:0]       field_spacing;
  logic [FIELDS*12-1:0]          field_sym_base;
  logic [FIELDS-1:0]             field_store;
  logic [FIELDS*12-1:0]          field_sym_incr;
  logic                          overrun_clear;
  logic [15:0]                   overrun_count;

  logic [CAP_BUFFERS-1:0]        cap_wen;
  logic [6:0]                    cap_waddr;
  logic [63:0]                   cap_wdata;
  logic [CAP_BUFFERS-1:0]        cap_full;
  logic [CAP_BUFFERS*DESC_W-1:0] cap_desc;
  logic [CAP_BUFFERS-1:0]        cap_release;

  capture u_capture (
    .clk            (smp_clk),
    .rst_n          (smp_rst_n),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_phase     (beat_phase),
    .frame_strobe   (frame_strobe),
    .cap_en         (cap_en),
    .sf_len         (sf_len),
    .sf_offset      (sf_offset),
    .field_enable   (field_enable),
    .field_last     (field_last),
    .field_start    (field_start),
    .field_words    (field_words),
    .field_stride   (field_stride),
    .field_repeat   (field_repeat),
    .field_spacing  (field_spacing),
    .field_sym_base (field_sym_base),
    .field_store    (field_store),
    .field_sym_incr (field_sym_incr),
    .overrun_clear  (overrun_clear),
    .est_in_reset   (~est_seen_smp_n),
    .boundary       (boundary),
    .overrun        (overrun_count),
    .cap_wen        (cap_wen),
    .cap_waddr      (cap_waddr),
    .cap_wdata      (cap_wdata),
    .cap_full       (cap_full),
    .cap_desc       (cap_desc),
    .cap_release    (cap_release)
  );

  // ===========================================================================
  // Capture buffers, written on clk_smp and read on clk_est
  // ===========================================================================
  logic [CAP_BUFFERS-1:0]    cap_ren;
  logic [6:0]                cap_raddr;
  logic [CAP_BUFFERS*64-1:0] cap_rdata;

  cap_buffer u_cap0 (
    .wclk  (smp_clk),
    .wen   (cap_wen[0]),
    .waddr (cap_waddr),
    .wdata (cap_wdata),
    .rclk  (est_clk),
    .ren   (cap_ren[0]),
    .raddr (cap_raddr),
    .rdata (cap_rdata[0*64 +: 64])
  );

  cap_buffer u_cap1 (
    .wclk  (smp_clk),
    .wen   (cap_wen[1]),
    .waddr (cap_waddr),
    .wdata (cap_wdata),
    .rclk  (est_clk),
    .ren   (cap_ren[1]),
    .raddr (cap_raddr),
    .rdata (cap_rdata[1*64 +: 64])
  );

  cap_buffer u_cap2 (
    .wclk  (smp_clk),
    .wen   (cap_wen[2]),
    .waddr (cap_waddr),
    .wdata (cap_wdata),
    .rclk  (est_clk),
    .ren   (cap_ren[2]),
    .raddr (cap_raddr),
    .rdata (cap_rdata[2*64 +: 64])
  );

  cap_buffer u_cap3 (
    .wclk  (smp_clk),
    .wen   (cap_wen[3]),
    .waddr (cap_waddr),
    .wdata (cap_wdata),
    .rclk  (est_clk),
    .ren   (cap_ren[3]),
    .raddr (cap_raddr),
    .rdata (cap_rdata[3*64 +: 64])
  );

  // ===========================================================================
  // Reference generator and its memories, clk_est
  // ===========================================================================
  logic                     hold;
  logic                     clear;
  logic [3:0]               forget_shift;
  logic [15:0]              sym_step;
  logic [DELAY_W-1:0]       timing_phase;
  logic                     ref_busy;

  logic                     ref_sym0_ce;
  logic                     ref_sym1_ce;
  logic [7:0]               ref_sym_addr;
  logic                     ref_table_ce;
  logic [5:0]               ref_table_addr;
  logic [31:0]              sym0_rdata;
  logic [31:0]              sym1_rdata;
  logic [255:0]             pulse_rdata;
  logic [255:0]             deriv_rdata;

  logic [1:0]               sym_host_ce;
  logic [1:0]               table_host_ce;
  logic                     host_we;
  logic [7:0]               host_addr;
  logic [31:0]              sym_host_wdata;
  logic [255:0]             table_host_wdata;

  logic                     upd_valid;
  logic                     upd_ready;
  logic [3:0]               upd_sub;
  logic [SAMPLE_W-1:0]      upd_y;
  logic [REF_W-1:0]         upd_ri;
  logic [REF_W-1:0]         upd_rq;
  logic [REF_W-1:0]         upd_di;
  logic [REF_W-1:0]         upd_dq;
  logic [17:0]              upd_residual;
  logic                     upd_last;

  ref_gen u_ref_gen (
    .clk          (est_clk),
    .rst_n        (est_rst_n),
    .smp_in_reset (~smp_seen_est_n),
    .hold         (hold),
    .timing_phase (timing_phase),
    .sym_step     (sym_step),
    .busy         (ref_busy),
    .cap_desc     (cap_desc),
    .cap_rdata    (cap_rdata),
    .cap_full     (cap_full),
    .cap_release  (cap_release),
    .cap_ren      (cap_ren),
    .cap_raddr    (cap_raddr),
    .sym0_ce      (ref_sym0_ce),
    .sym1_ce      (ref_sym1_ce),
    .sym_addr     (ref_sym_addr),
    .sym0_rdata   (sym0_rdata),
    .sym1_rdata   (sym1_rdata),
    .table_ce     (ref_table_ce),
    .table_addr   (ref_table_addr),
    .pulse_rdata  (pulse_rdata),
    .deriv_rdata  (deriv_rdata),
    .upd_valid    (upd_valid),
    .upd_ready    (upd_ready),
    .upd_sub      (upd_sub),
    .upd_y        (upd_y),
    .upd_ri       (upd_ri),
    .upd_rq       (upd_rq),
    .upd_di       (upd_di),
    .upd_dq       (upd_dq),
    .upd_residual (upd_residual),
    .upd_last     (upd_last)
  );

  sym_store u_sym0 (
    .clk        (est_clk),
    .host_sel   (sym_host_ce[0]),
    .ref_ce     (ref_sym0_ce),
    .ref_addr   (ref_sym_addr),
    .host_ce    (sym_host_ce[0]),
    .host_we    (host_we),
    .host_addr  (host_addr),
    .host_wdata (sym_host_wdata),
    .rdata      (sym0_rdata)
  );

  sym_store u_sym1 (
    .clk        (est_clk),
    .host_sel   (sym_host_ce[1]),
    .ref_ce     (ref_sym1_ce),
    .ref_addr   (ref_sym_addr),
    .host_ce    (sym_host_ce[1]),
    .host_we    (host_we),
    .host_addr  (host_addr),
    .host_wdata (sym_host_wdata),
    .rdata      (sym1_rdata)
  );

  pulse_table u_pulse (
    .clk        (est_clk),
    .host_sel   (table_host_ce[0]),
    .ref_ce     (ref_table_ce),
    .ref_addr   (ref_table_addr),
    .host_ce    (table_host_ce[0]),
    .host_we    (host_we),
    .host_addr  (host_addr[5:0]),
    .host_wdata (table_host_wdata),
    .rdata      (pulse_rdata)
  );

  pulse_table u_deriv (
    .clk        (est_clk),
    .host_sel   (table_host_ce[1]),
    .ref_ce     (ref_table_ce),
    .ref_addr   (ref_table_addr),
    .host_ce    (table_host_ce[1]),
    .host_we    (host_we),
    .host_addr  (host_addr[5:0]),
    .host_wdata (table_host_wdata),
    .rdata      (deriv_rdata)
  );

  // ===========================================================================
  // Estimator and post-processing, clk_est
  // ===========================================================================
  logic        rls_idle;
  logic [31:0] update_count;
  logic [7:0]  worst_latency;
  logic        last_done;
  logic        rd_req;
  logic [7:0]  rd_addr;
  logic        rd_ack;
  logic [63:0] rd_data;
  logic        par_hold;
  logic        par_req;
  logic [3:0]  par_sub;
  logic        par_ack;
  logic [31:0] par_a;
  logic [31:0] par_b;
  logic [31:0] par_c;
  logic [31:0] par_d;
  logic        adj_valid;
  logic [18:0] adj_value;
  logic        adj_done;
  logic [15:0] set_count;
  logic        set_pending;

  logic        cov_wen;
  logic [6:0]  cov_waddr;
  logic [63:0] cov_wdata;
  logic [63:0] cov_wmask;
  logic        cov_ren;
  logic [6:0]  cov_raddr;
  logic [63:0] cov_rdata;
  logic        par_wen;
  logic [6:0]  par_waddr;
  logic [63:0] par_wdata;
  logic [63:0] par_wmask;
  logic        par_ren;
  logic [6:0]  par_raddr;
  logic [63:0] par_rdata;

  rls_est u_rls_est (
    .clk          (est_clk),
    .rst_n        (est_rst_n),
    .hold         (hold),
    .clear        (clear),
    .forget_shift (forget_shift),
    .smp_in_reset (~smp_seen_est_n),
    .upd_valid    (upd_valid),
    .upd_ready    (upd_ready),
    .upd_sub      (upd_sub),
    .upd_y        (upd_y),
    .upd_ri       (upd_ri),
    .upd_rq       (upd_rq),
    .upd_di       (upd_di),
    .upd_dq       (upd_dq),
    .upd_residual (upd_residual),
    .upd_last     (upd_last),
    .rd_req       (rd_req),
    .rd_addr      (rd_addr),
    .rd_ack       (rd_ack),
    .rd_data      (rd_data),
    .par_hold     (par_hold),
    .par_req      (par_req),
    .par_sub      (par_sub),
    .par_ack      (par_ack),
    .par_a        (par_a),
    .par_b        (par_b),
    .par_c        (par_c),
    .par_d        (par_d),
    .adj_valid    (adj_valid),
    .adj_value    (adj_value),
    .adj_done     (adj_done),
    .idle         (rls_idle),
    .update_count (update_count),
    .worst_latency (worst_latency),
    /* verilator lint_off PINCONNECTEMPTY */
    .upd_done     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .last_done    (last_done),
    .cov_wen      (cov_wen),
    .cov_waddr    (cov_waddr),
    .cov_wdata    (cov_wdata),
    .cov_wmask    (cov_wmask),
    .cov_ren      (cov_ren),
    .cov_raddr    (cov_raddr),
    .cov_rdata    (cov_rdata),
    .par_wen      (par_wen),
    .par_waddr    (par_waddr),
    .par_wdata    (par_wdata),
    .par_wmask    (par_wmask),
    .par_ren      (par_ren),
    .par_raddr    (par_raddr),
    .par_rdata    (par_rdata)
  );

  rls_state u_cov (
    .clk   (est_clk),
    .wen   (cov_wen),
    .waddr (cov_waddr),
    .wdata (cov_wdata),
    .wmask (cov_wmask),
    .ren   (cov_ren),
    .raddr (cov_raddr),
    .rdata (cov_rdata)
  );

  rls_state u_par (
    .clk   (est_clk),
    .wen   (par_wen),
    .waddr (par_waddr),
    .wdata (par_wdata),
    .wmask (par_wmask),
    .ren   (par_ren),
    .raddr (par_raddr),
    .rdata (par_rdata)
  );

  coef_post u_coef_post (
    .clk          (est_clk),
    .rst_n        (est_rst_n),
    .smp_in_reset (~smp_seen_est_n),
    .clear        (clear),
    .last_done    (last_done),
    .par_hold     (par_hold),
    .par_req      (par_req),
    .par_sub      (par_sub),
    .par_ack      (par_ack),
    .par_a        (par_a),
    .par_b        (par_b),
    .par_c        (par_c),
    .par_d        (par_d),
    .adj_valid    (adj_valid),
    .adj_value    (adj_value),
    .adj_done     (adj_done),
    .timing_phase (timing_phase),
    .shadow_set   (shadow_set),
    .set_req      (set_req),
    .set_ack      (set_ack),
    .set_count    (set_count),
    .set_pending  (set_pending)
  );

  // ===========================================================================
  // Configuration, clk_cfg
  // ===========================================================================
  axi_cfg u_axi_cfg (
    .clk_cfg          (cfg_clk),
    .rst_cfg_n        (cfg_rst_n),
    .clk_smp          (smp_clk),
    .clk_est          (est_clk),
    .rst_est_n        (est_rst_n),
    .est_in_reset     (~est_seen_cfg_n),
    .cfg_in_reset_est (~cfg_seen_est_n),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .cap_en           (cap_en),
    .sf_len           (sf_len),
    .sf_offset        (sf_offset),
    .field_enable     (field_enable),
    .field_last       (field_last),
    .field_start      (field_start),
    .field_words      (field_words),
    .field_stride     (field_stride),
    .field_repeat     (field_repeat),
    .field_spacing    (field_spacing),
    .field_sym_base   (field_sym_base),
    .field_store      (field_store),
    .field_sym_incr   (field_sym_incr),
    .overrun_clear    (overrun_clear),
    .overrun_count    (overrun_count),
    .swap_en          (swap_en),
    .swap_pending     (swap_pending),
    .swap_count       (swap_count),
    .coef_wr          (coef_wr),
    .coef_wr_sub      (coef_wr_sub),
    .coef_wr_field    (coef_wr_field),
    .coef_wr_data     (coef_wr_data),
    .coef_rd_sub      (coef_rd_sub),
    .coef_rd_field    (coef_rd_field),
    .coef_rd_data     (coef_rd_data),
    .coef_taken       (coef_taken),
    .hold             (hold),
    .clear            (clear),
    .forget_shift     (forget_shift),
    .sym_step         (sym_step),
    .rls_idle         (rls_idle),
    .ref_busy         (ref_busy),
    .set_pending      (set_pending),
    .timing_phase     (timing_phase),
    .updates          (update_count),
    .worst_latency    (worst_latency),
    .sets             (set_count),
    .rd_req           (rd_req),
    .rd_addr          (rd_addr),
    .rd_ack           (rd_ack),
    .rd_data          (rd_data),
    .sym_host_ce      (sym_host_ce),
    .table_host_ce    (table_host_ce),
    .host_we          (host_we),
    .host_addr        (host_addr),
    .sym_host_wdata   (sym_host_wdata),
    .table_host_wdata (table_host_wdata),
    .sym0_rdata       (sym0_rdata),
    .sym1_rdata       (sym1_rdata),
    .pulse_rdata      (pulse_rdata),
    .deriv_rdata      (deriv_rdata)
  );

  // ===========================================================================
  // Soft-bit pass-through, clk_fec
  // ===========================================================================
  fec_pass u_fec_pass (
    .clk          (fec_clk),
    .fec_in_data  (fec_in_data),
    .fec_out_data (fec_out_data)
  );

endmodule
