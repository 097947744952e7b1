// =============================================================================
// axi_cfg.sv   AXI4-Lite configuration slave and clk_est bridge
// =============================================================================
module axi_cfg
  import tical_pkg::POS_W;
  import tical_pkg::FIELDS;
(
  input  logic                    clk_cfg,
  input  logic                    rst_cfg_n,
  input  logic                    clk_smp,
  input  logic                    clk_est,
  input  logic                    rst_est_n,

  // Foreign resets, already synchronised
  input  logic                    est_in_reset,
  input  logic                    cfg_in_reset_est,

  // AXI4-Lite slave
  // Addresses are word aligned, so bits [1:0] are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]             s_axi_awaddr,
  input  logic                    s_axi_awvalid,
  output logic                    s_axi_awready,
  input  logic [31:0]             s_axi_wdata,
  input  logic [3:0]              s_axi_wstrb,
  input  logic                    s_axi_wvalid,
  output logic                    s_axi_wready,
  output logic [1:0]              s_axi_bresp,
  output logic                    s_axi_bvalid,
  input  logic                    s_axi_bready,
  input  logic [15:0]             s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    s_axi_arvalid,
  output logic                    s_axi_arready,
  output logic [31:0]             s_axi_rdata,
  output logic [1:0]              s_axi_rresp,
  output logic                    s_axi_rvalid,
  input  logic                    s_axi_rready,

  // Capture configuration and status
  output logic                    cap_en,
  output logic [POS_W-1:0]        sf_len,
  output logic [POS_W-1:0]        sf_offset,
  output logic [FIELDS-1:0]       field_enable,
  output logic [FIELDS-1:0]       field_last,
  output logic [FIELDS*POS_W-1:0] field_start,
  output logic [FIELDS*7-1:0]     field_words,
  output logic [FIELDS*8-1:0]     field_stride,
  output logic [FIELDS*12-1:0]    field_repeat,
  output logic [FIELDS*POS_W-1:0] field_spacing,
  output logic [FIELDS*12-1:0]    field_sym_base,
  output logic [FIELDS-1:0]       field_store,
  output logic [FIELDS*12-1:0]    field_sym_incr,
  output logic                    overrun_clear,
  input  logic [15:0]             overrun_count,

  // Coefficient bank, clk_smp
  output logic                    swap_en,
  input  logic                    swap_pending,
  input  logic [15:0]             swap_count,
  output logic                    coef_wr,
  output logic [3:0]              coef_wr_sub,
  output logic [1:0]              coef_wr_field,
  output logic [17:0]             coef_wr_data,
  output logic [3:0]              coef_rd_sub,
  output logic [1:0]              coef_rd_field,
  input  logic [17:0]             coef_rd_data,
  input  logic                    coef_taken,

  // Estimator control, clk_est
  output logic                    hold,
  output logic                    clear,
  output logic [3:0]              forget_shift,
  output logic [15:0]             sym_step,
  input  logic                    rls_idle,
  input  logic                    ref_busy,
  input  logic                    set_pending,
  input  logic [17:0]             timing_phase,
  input  logic [31:0]             updates,
  input  logic [7:0]              worst_latency,
  input  logic [15:0]             sets,

  // Estimator state read port, clk_est
  output logic                    rd_req,
  output logic [7:0]              rd_addr,
  input  logic                    rd_ack,
  input  logic [63:0]             rd_data,

  // Memory host ports, clk_est
  output logic [1:0]              sym_host_ce,
  output logic [1:0]              table_host_ce,
  output logic                    host_we,
  output logic [7:0]              host_addr,
  output logic [31:0]             sym_host_wdata,
  output logic [255:0]            table_host_wdata,
  input  logic [31:0]             sym0_rdata,
  input  logic [31:0]             sym1_rdata,
  input  logic [255:0]            pulse_rdata,
  input  logic [255:0]            deriv_rdata
);

  localparam logic [1:0] RESP_OKAY    = 2'b00;
  localparam logic [1:0] RESP_SLVERR  = 2'b10;
  localparam logic [7:0] TIMEOUT_LAST = 8'd255;

  // ---------------------------------------------------------------------------
  // AXI transaction sequencer
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    EXECUTE,
    COEF_WRITE,
    BRIDGE_WAIT,
    RESPOND
  } state_t;

  state_t      state_q;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [1:0]  resp_q;
  logic [31:0] rdata_q;
  logic        write_q;
  logic [15:2] addr_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;

  // Coefficient access toward clk_smp
  logic        coef_wr_cfg_q;
  logic [17:0] coef_wr_data_q;

  // Bridge request, payload held while bridge_req_q is high
  logic        bridge_req_q;
  logic        bridge_write_q;
  logic [15:2] bridge_addr_q;
  logic [31:0] bridge_wdata_q;
  logic [3:0]  bridge_wstrb_q;
  logic [7:0]  timeout_q;
  logic        stale_q;

  logic        bridge_ack;
  logic        ack_sync;
  logic [1:0]  bridge_resp;
  logic [31:0] bridge_rdata;

  // Decode
  logic        is_local;
  logic        is_coef;
  logic        coef_defined;
  logic        regs_write;
  logic [31:0] regs_rdata;
  logic [31:0] coef_current;
  logic [17:0] coef_merged;

  assign is_local     = addr_q[15:12] == 4'h0;
  assign is_coef      = is_local && addr_q[11:8] == 4'h2;
  assign coef_defined = addr_q[3:2] != 2'b11;
  assign regs_write   = state_q == EXECUTE && write_q && is_local && !is_coef;

  assign coef_current = (addr_q[3:2] == 2'b10) ? {14'd0, coef_rd_data} : {16'd0, coef_rd_data[15:0]};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      coef_merged[8*b +: 8] = wstrb_q[b] ? wdata_q[8*b +: 8] : coef_current[8*b +: 8];
    end
    coef_merged[17:16] = wstrb_q[2] ? wdata_q[17:16] : coef_current[17:16];
  end

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      state_q        <= IDLE;
      awready_q      <= 1'b0;
      wready_q       <= 1'b0;
      arready_q      <= 1'b0;
      bvalid_q       <= 1'b0;
      rvalid_q       <= 1'b0;
      resp_q         <= RESP_OKAY;
      rdata_q        <= '0;
      write_q        <= 1'b0;
      addr_q         <= '0;
      coef_wr_cfg_q  <= 1'b0;
      bridge_req_q   <= 1'b0;
      timeout_q      <= '0;
      stale_q        <= 1'b0;
    end else begin
      case (state_q)
        // Write first when both are pending
        IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            awready_q <= 1'b1;
            wready_q  <= 1'b1;
            state_q   <= WRITE_ACCEPT;
          end else if (s_axi_arvalid) begin
            arready_q <= 1'b1;
            state_q   <= READ_ACCEPT;
          end
        end

        WRITE_ACCEPT: begin
          awready_q <= 1'b0;
          wready_q  <= 1'b0;
          write_q   <= 1'b1;
          addr_q    <= s_axi_awaddr[15:2];
          wdata_q   <= s_axi_wdata;
          wstrb_q   <= s_axi_wstrb;
          state_q   <= EXECUTE;
        end

        READ_ACCEPT: begin
          arready_q <= 1'b0;
          write_q   <= 1'b0;
          addr_q    <= s_axi_araddr[15:2];
          state_q   <= EXECUTE;
        end

        EXECUTE: begin
          resp_q  <= RESP_OKAY;
          rdata_q <= '0;
          bvalid_q <= write_q;
          rvalid_q <= !write_q;
          state_q  <= RESPOND;

          if (is_local && !is_coef && !write_q) begin
            rdata_q <= regs_rdata;
          end

          // The coefficient bank registers the read data and coef_taken at
          // the clk_smp edge inside this clk_cfg cycle. A write goes to the
          // bank whatever its state, and the bank decides.
          if (is_coef && coef_defined && write_q) begin
            coef_wr_data_q <= coef_merged;
            coef_wr_cfg_q  <= 1'b1;
            bvalid_q       <= 1'b0;
            state_q        <= COEF_WRITE;
          end else if (is_coef && !coef_taken) begin
            resp_q <= RESP_SLVERR;
          end else if (is_coef && coef_defined) begin
            rdata_q <= coef_current;
          end

          if (!is_local && (est_in_reset || stale_q)) begin
            resp_q <= RESP_SLVERR;
          end else if (!is_local) begin
            bridge_write_q <= write_q;
            bridge_addr_q  <= addr_q;
            bridge_wdata_q <= wdata_q;
            bridge_wstrb_q <= wstrb_q;
            bridge_req_q   <= !ack_sync;
            timeout_q      <= '0;
            bvalid_q       <= 1'b0;
            rvalid_q       <= 1'b0;
            state_q        <= BRIDGE_WAIT;
          end
        end

        // coef_taken tells whether the bank wrote at the clk_smp edge inside
        // this cycle.
        COEF_WRITE: begin
          coef_wr_cfg_q <= 1'b0;
          bvalid_q      <= 1'b1;
          state_q       <= RESPOND;
          if (!coef_taken) begin
            resp_q <= RESP_SLVERR;
          end
        end

        // A time-out answers SLVERR but leaves the request up, so the
        // handshake still completes when clk_est runs again.
        BRIDGE_WAIT: begin
          timeout_q <= timeout_q + 8'd1;
          if (est_in_reset) begin
            bridge_req_q <= 1'b0;
            resp_q       <= RESP_SLVERR;
            bvalid_q     <= write_q;
            rvalid_q     <= !write_q;
            state_q      <= RESPOND;
          end else if (bridge_req_q && ack_sync) begin
            bridge_req_q <= 1'b0;
            resp_q       <= bridge_resp;
            rdata_q      <= write_q ? '0 : bridge_rdata;
            bvalid_q     <= write_q;
            rvalid_q     <= !write_q;
            state_q      <= RESPOND;
          end else if (timeout_q == TIMEOUT_LAST) begin
            stale_q      <= 1'b1;
            resp_q       <= RESP_SLVERR;
            bvalid_q     <= write_q;
            rvalid_q     <= !write_q;
            state_q      <= RESPOND;
          end else if (!bridge_req_q && !ack_sync) begin
            bridge_req_q <= 1'b1;
          end
        end

        RESPOND: begin
          if ((bvalid_q && s_axi_bready) || (rvalid_q && s_axi_rready)) begin
            bvalid_q <= 1'b0;
            rvalid_q <= 1'b0;
            state_q  <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase

      // Stale request, cleared by its late acknowledge or by a clk_est reset
      if (stale_q && (ack_sync || est_in_reset)) begin
        bridge_req_q <= 1'b0;
      end
      if (stale_q && !bridge_req_q && !ack_sync) begin
        stale_q <= 1'b0;
      end
    end
  end

  assign s_axi_awready = awready_q;
  assign s_axi_wready  = wready_q;
  assign s_axi_arready = arready_q;
  assign s_axi_bvalid  = bvalid_q;
  assign s_axi_bresp   = resp_q;
  assign s_axi_rvalid  = rvalid_q;
  assign s_axi_rresp   = resp_q;
  assign s_axi_rdata   = rdata_q;

  // ---------------------------------------------------------------------------
  // Local registers
  // ---------------------------------------------------------------------------
  logic overrun_clear_cfg;

  axi_regs u_regs (
    .clk           (clk_cfg),
    .rst_n         (rst_cfg_n),
    .write         (regs_write),
    .write_addr    (addr_q[11:2]),
    .write_data    (wdata_q),
    .write_strobe  (wstrb_q),
    .read_addr     (addr_q[11:2]),
    .read_data     (regs_rdata),
    .est_in_reset  (est_in_reset),
    .swap_pending  (swap_pending),
    .bridge_stale  (stale_q),
    .overrun_count (overrun_count),
    .swap_count    (swap_count),
    .cap_en        (cap_en),
    .swap_en       (swap_en),
    .sf_len        (sf_len),
    .sf_offset     (sf_offset),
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
    .overrun_clear (overrun_clear_cfg)
  );

  // ---------------------------------------------------------------------------
  // Pulses into clk_smp
  // ---------------------------------------------------------------------------
  // A clk_cfg pulse spans two clk_smp cycles. Its rising edge is detected in
  // clk_smp so the bank sees one write and the capture unit one clear.
  logic coef_wr_seen_q;
  logic overrun_clear_seen_q;

  always_ff @(posedge clk_smp) begin
    coef_wr_seen_q       <= coef_wr_cfg_q;
    overrun_clear_seen_q <= overrun_clear_cfg;
  end

  assign coef_wr       = coef_wr_cfg_q & ~coef_wr_seen_q;
  assign overrun_clear = overrun_clear_cfg & ~overrun_clear_seen_q;
  assign coef_wr_sub   = addr_q[7:4];
  assign coef_wr_field = addr_q[3:2];
  assign coef_wr_data  = coef_wr_data_q;
  assign coef_rd_sub   = addr_q[7:4];
  assign coef_rd_field = addr_q[3:2];

  // ---------------------------------------------------------------------------
  // Bridge, clk_est side
  // ---------------------------------------------------------------------------
  sync_2ff #(.WIDTH(1)) u_sync_ack (
    .clk (clk_cfg),
    .d   (bridge_ack),
    .q   (ack_sync)
  );

  est_bridge u_est_bridge (
    .clk            (clk_est),
    .rst_n          (rst_est_n),
    .cfg_in_reset   (cfg_in_reset_est),
    .req            (bridge_req_q),
    .req_write      (bridge_write_q),
    .req_addr       (bridge_addr_q),
    .req_wdata      (bridge_wdata_q),
    .req_wstrb      (bridge_wstrb_q),
    .ack            (bridge_ack),
    .ack_resp       (bridge_resp),
    .ack_rdata      (bridge_rdata),
    .hold           (hold),
    .clear          (clear),
    .forget_shift   (forget_shift),
    .sym_step       (sym_step),
    .rls_idle       (rls_idle),
    .ref_busy       (ref_busy),
    .set_pending    (set_pending),
    .timing_phase   (timing_phase),
    .updates        (updates),
    .worst_latency  (worst_latency),
    .sets           (sets),
    .rd_req         (rd_req),
    .rd_addr        (rd_addr),
    .rd_ack         (rd_ack),
    .rd_data        (rd_data),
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

endmodule
