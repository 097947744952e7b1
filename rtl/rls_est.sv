// =============================================================================
// rls_est.sv   Per-sub-stream RLS estimator, EST_MACS / 2 lanes
// =============================================================================
module rls_est
  import tical_pkg::*;
#(
  parameter int MACS = EST_MACS
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       hold,
  input  logic                       clear,
  input  logic [3:0]                 forget_shift,
  input  logic                       smp_in_reset,

  input  logic                       upd_valid,
  output logic                       upd_ready,
  input  logic [3:0]                 upd_sub,
  input  logic signed [SAMPLE_W-1:0] upd_y,
  input  logic signed [REF_W-1:0]    upd_ri,
  input  logic signed [REF_W-1:0]    upd_rq,
  input  logic signed [REF_W-1:0]    upd_di,
  input  logic signed [REF_W-1:0]    upd_dq,
  input  logic signed [17:0]         upd_residual,
  input  logic                       upd_last,

  input  logic                       rd_req,
  input  logic [7:0]                 rd_addr,
  output logic                       rd_ack,
  output logic [63:0]                rd_data,

  input  logic                       par_hold,
  input  logic                       par_req,
  input  logic [3:0]                 par_sub,
  output logic                       par_ack,
  output logic signed [PARAM_W-1:0]  par_a,
  output logic signed [PARAM_W-1:0]  par_b,
  output logic signed [PARAM_W-1:0]  par_c,
  output logic signed [PARAM_W-1:0]  par_d,

  input  logic                       adj_valid,
  input  logic signed [ADJ_W-1:0]    adj_value,
  output logic                       adj_done,

  output logic                       idle,
  output logic [31:0]                update_count,
  output logic [7:0]                 worst_latency,
  output logic                       upd_done,
  output logic                       last_done,

  output logic                       cov_wen,
  output logic [6:0]                 cov_waddr,
  output logic [63:0]                cov_wdata,
  output logic [63:0]                cov_wmask,
  output logic                       cov_ren,
  output logic [6:0]                 cov_raddr,
  input  logic [63:0]                cov_rdata,

  output logic                       par_wen,
  output logic [6:0]                 par_waddr,
  output logic [63:0]                par_wdata,
  output logic [63:0]                par_wmask,
  output logic                       par_ren,
  output logic [6:0]                 par_raddr,
  input  logic [63:0]                par_rdata
);

  localparam int LANE_COUNT = MACS / 2;

  if ((MACS % 2) != 0 || MACS < 2 || MACS > 6) begin : g_macs_check
    $error("EST_MACS must be 2, 4 or 6");
  end

  // ---------------------------------------------------------------------------
  // Slot frame
  // ---------------------------------------------------------------------------
  logic [5:0] frame_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_q <= '0;
    end else if (frame_q == 6'(EST_FRAME - 1)) begin
      frame_q <= '0;
    end else begin
      frame_q <= frame_q + 6'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Clear sweep
  // ---------------------------------------------------------------------------
  logic       sweep_q;
  logic [6:0] sweep_addr_q;
  logic       sweep_start;
  logic       param_busy_q;
  logic       adjust_busy_q;

  // A sweep start flushes the lanes and drops a parameter read or phase
  // adjustment in the same edge, so no write from before it lands after it.
  assign sweep_start = smp_in_reset || clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_q      <= 1'b1;
      sweep_addr_q <= '0;
    end else begin
      if (sweep_start) begin
        sweep_q      <= 1'b1;
        sweep_addr_q <= '0;
      end else if (sweep_q) begin
        sweep_q      <= (sweep_addr_q != 7'd127);
        sweep_addr_q <= sweep_addr_q + 7'd1;
      end
    end
  end

  logic [63:0] sweep_cov_word;
  logic [63:0] sweep_par_word;

  always_comb begin
    case (sweep_addr_q[2:0])
      3'd0:    sweep_cov_word = {32'd0, EST_P0};
      3'd2:    sweep_cov_word = {32'd0, EST_P0};
      3'd3:    sweep_cov_word = {EST_P0, 32'd0};
      3'd4:    sweep_cov_word = {EST_P0, 32'd0};
      default: sweep_cov_word = '0;
    endcase
    sweep_par_word = '0;
    if (sweep_addr_q[2:0] == 3'd0) begin
      sweep_par_word = sweep_addr_q[6] ? {32'h1000_0000, 32'd0} : {32'd0, 32'h1000_0000};
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic [LANE_COUNT-1:0]      lane_start;
  logic [LANE_COUNT-1:0]      lane_busy;
  logic [LANE_COUNT-1:0]      lane_active;
  logic [LANE_COUNT-1:0]      lane_done;
  logic [LANE_COUNT-1:0]      lane_done_last;
  logic [LANE_COUNT-1:0]      lane_conflict;
  logic [LANE_COUNT-1:0]      lane_slot;
  logic [LANE_COUNT-1:0]      lane_cov_ren;
  logic [LANE_COUNT-1:0]      lane_par_ren;
  logic [LANE_COUNT-1:0]      lane_cov_wen;
  logic [LANE_COUNT-1:0]      lane_par_wen;
  logic [6:0]                 lane_cov_raddr [LANE_COUNT];
  logic [6:0]                 lane_par_raddr [LANE_COUNT];
  logic [6:0]                 lane_cov_waddr [LANE_COUNT];
  logic [6:0]                 lane_par_waddr [LANE_COUNT];
  logic [63:0]                lane_cov_wdata [LANE_COUNT];
  logic [63:0]                lane_par_wdata [LANE_COUNT];
  logic [3:0]                 lane_sub [LANE_COUNT];
  logic                       accept;
  logic signed [47:0]         lane_recip_s [LANE_COUNT];
  logic [3:0]                 lane_recip_shift [LANE_COUNT];
  logic [LANE_COUNT-1:0]      lane_recip_select;
  logic [23:0]                inv;
  logic [LANE_COUNT-1:0]      lane_writeback_select;
  logic signed [47:0]         lane_product0 [LANE_COUNT];
  logic signed [47:0]         lane_product1 [LANE_COUNT];
  logic signed [31:0]         lane_base0 [LANE_COUNT];
  logic signed [31:0]         lane_base1 [LANE_COUNT];
  logic [LANE_COUNT-1:0]      lane_parameter;
  logic [LANE_COUNT-1:0]      lane_hold_growth;
  logic signed [31:0]         result0;
  logic signed [31:0]         result1;

  for (genvar j = 0; j < LANE_COUNT; j++) begin : g_lane
    localparam int SLOT = (EST_FRAME * j) / LANE_COUNT;

    assign lane_slot[j]     = (frame_q == 6'(SLOT));
    assign lane_start[j]    = accept && lane_slot[j];
    assign lane_conflict[j] = lane_busy[j] && (lane_sub[j] == upd_sub);

    rls_lane u_lane (
      .clk                 (clk),
      .rst_n               (rst_n),
      .flush               (sweep_start),
      .start               (lane_start[j]),
      .start_sub           (upd_sub),
      .start_y             (upd_y),
      .start_ri            (upd_ri),
      .start_rq            (upd_rq),
      .start_di            (upd_di),
      .start_dq            (upd_dq),
      .start_residual      (upd_residual),
      .start_last          (upd_last),
      .start_shift         (forget_shift),
      .recip_s             (lane_recip_s[j]),
      .recip_shift         (lane_recip_shift[j]),
      .recip_select        (lane_recip_select[j]),
      .inv                 (inv),
      .writeback_select    (lane_writeback_select[j]),
      .writeback_product0  (lane_product0[j]),
      .writeback_product1  (lane_product1[j]),
      .writeback_base0     (lane_base0[j]),
      .writeback_base1     (lane_base1[j]),
      .writeback_parameter (lane_parameter[j]),
      .writeback_hold_growth (lane_hold_growth[j]),
      .writeback_result0   (result0),
      .writeback_result1   (result1),
      .busy                (lane_busy[j]),
      .busy_sub            (lane_sub[j]),
      .active              (lane_active[j]),
      .done                (lane_done[j]),
      .done_last           (lane_done_last[j]),
      .cov_ren             (lane_cov_ren[j]),
      .cov_raddr           (lane_cov_raddr[j]),
      .cov_rdata           (cov_rdata),
      .cov_wen             (lane_cov_wen[j]),
      .cov_waddr           (lane_cov_waddr[j]),
      .cov_wdata           (lane_cov_wdata[j]),
      .par_ren             (lane_par_ren[j]),
      .par_raddr           (lane_par_raddr[j]),
      .par_rdata           (par_rdata),
      .par_wen             (lane_par_wen[j]),
      .par_waddr           (lane_par_waddr[j]),
      .par_wdata           (lane_par_wdata[j])
    );
  end

  // ---------------------------------------------------------------------------
  // Shared reciprocal and write-back channels
  // ---------------------------------------------------------------------------
  // The lane slots keep the reciprocal inputs (cycle 15 of each lane, held to
  // cycle 16) and the write-back windows (cycles 28 to 34) of different lanes
  // apart, so one reciprocal and one pair of channels serve every lane.
  // Both selects are registered from a lane's decode one cycle ahead, so no
  // program counter decode sits in front of the shared units.
  logic [$clog2(LANE_COUNT+1)-1:0] recip_lane_q;
  logic [LANE_COUNT-1:0]           writeback_select_q;
  logic signed [47:0]              recip_s;
  logic [3:0]                      recip_shift;
  logic signed [47:0]              product0;
  logic signed [47:0]              product1;
  logic signed [31:0]              base0;
  logic signed [31:0]              base1;
  logic                            parameter_term;
  logic                            hold_growth;
  logic [3:0]                      writeback_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recip_lane_q       <= '0;
      writeback_select_q <= '0;
    end else begin
      writeback_select_q <= lane_writeback_select;
      for (int j = 0; j < LANE_COUNT; j++) begin
        if (lane_recip_select[j]) begin
          recip_lane_q <= ($clog2(LANE_COUNT+1))'(j);
        end
      end
    end
  end

  always_comb begin
    recip_s         = '0;
    recip_shift     = '0;
    product0        = '0;
    product1        = '0;
    base0           = '0;
    base1           = '0;
    parameter_term  = 1'b0;
    hold_growth     = 1'b0;
    writeback_shift = '0;
    for (int j = 0; j < LANE_COUNT; j++) begin
      if (recip_lane_q == ($clog2(LANE_COUNT+1))'(j)) begin
        recip_s     = lane_recip_s[j];
        recip_shift = lane_recip_shift[j];
      end
      if (writeback_select_q[j]) begin
        product0        = lane_product0[j];
        product1        = lane_product1[j];
        base0           = lane_base0[j];
        base1           = lane_base1[j];
        parameter_term  = lane_parameter[j];
        hold_growth     = lane_hold_growth[j];
        writeback_shift = lane_recip_shift[j];
      end
    end
  end

  rls_recip u_recip (
    .clk          (clk),
    .s_acc        (recip_s),
    .forget_shift (recip_shift),
    .inv          (inv)
  );

  rls_writeback u_writeback0 (
    .clk            (clk),
    .product        (product0),
    .base           (base0),
    .parameter_term (parameter_term),
    .forget_shift   (writeback_shift),
    .hold_growth    (hold_growth),
    .result         (result0)
  );

  rls_writeback u_writeback1 (
    .clk            (clk),
    .product        (product1),
    .base           (base1),
    .parameter_term (parameter_term),
    .forget_shift   (writeback_shift),
    .hold_growth    (hold_growth),
    .result         (result1)
  );

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------
  assign upd_ready = rst_n && (|lane_slot) && !hold && !sweep_q && !sweep_start && !par_hold
                   && !param_busy_q && !adjust_busy_q && !(|lane_conflict);
  assign accept    = upd_valid && upd_ready;

  // ---------------------------------------------------------------------------
  // Parameter reads
  // ---------------------------------------------------------------------------
  logic       lanes_quiet;
  logic [1:0] param_step_q;
  logic [3:0] param_sub_q;
  logic       param_ack_q;
  logic       param_read;

  assign lanes_quiet = !(|lane_active) && !sweep_q && !sweep_start;
  assign param_read  = param_busy_q && (param_step_q <= 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n || sweep_start) begin
      param_busy_q <= 1'b0;
      param_step_q <= '0;
      param_ack_q  <= 1'b0;
    end else begin
      param_ack_q <= param_busy_q && (param_step_q == 2'd2);
      if (param_busy_q) begin
        param_step_q <= param_step_q + 2'd1;
        param_busy_q <= (param_step_q != 2'd2);
      end else if (par_req && !param_ack_q && lanes_quiet && !accept && !adjust_busy_q) begin
        param_busy_q <= 1'b1;
        param_step_q <= '0;
        param_sub_q  <= par_sub;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (param_busy_q && param_step_q == 2'd1) begin
      par_a <= par_rdata[31:0];
      par_b <= par_rdata[63:32];
    end
    if (param_busy_q && param_step_q == 2'd2) begin
      par_c <= par_rdata[31:0];
      par_d <= par_rdata[63:32];
    end
  end

  assign par_ack = param_ack_q;

  // ---------------------------------------------------------------------------
  // Phase adjustment
  // ---------------------------------------------------------------------------
  logic [4:0]               adjust_count_q;
  logic signed [ADJ_W-1:0]  adjust_value_q;
  logic                     adjust_done_q;
  logic                     adjust_read;
  logic                     adjust_write_q;
  logic [3:0]               adjust_write_sub_q;
  logic signed [31:0]       adjust_word_q;
  logic signed [47:0]       adjusted;

  assign adjust_read = adjust_busy_q && (adjust_count_q <= 5'd15);
  assign adjusted    = 48'(signed'(par_rdata[63:32])) - (48'(adjust_value_q) <<< 12);

  always_ff @(posedge clk) begin
    if (!rst_n || sweep_start) begin
      adjust_busy_q  <= 1'b0;
      adjust_count_q <= '0;
      adjust_done_q  <= 1'b0;
      adjust_write_q <= 1'b0;
    end else begin
      adjust_done_q  <= adjust_busy_q && (adjust_count_q == 5'd17);
      adjust_write_q <= adjust_busy_q && (adjust_count_q >= 5'd1) && (adjust_count_q <= 5'd16);
      if (adjust_busy_q) begin
        adjust_count_q <= adjust_count_q + 5'd1;
        adjust_busy_q  <= (adjust_count_q != 5'd17);
      end else if (adj_valid && !adjust_done_q && lanes_quiet && !accept && !param_busy_q) begin
        adjust_busy_q  <= 1'b1;
        adjust_count_q <= '0;
        adjust_value_q <= adj_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    adjust_write_sub_q <= 4'(adjust_count_q - 5'd1);
    if (adjusted > 48'sh0000_7FFF_FFFF) begin
      adjust_word_q <= 32'sh7FFF_FFFF;
    end else if (adjusted < -48'sh0000_8000_0000) begin
      adjust_word_q <= -32'sh8000_0000;
    end else begin
      adjust_word_q <= 32'(adjusted);
    end
  end

  assign adj_done = adjust_done_q;

  // ---------------------------------------------------------------------------
  // State reads for the bridge
  // ---------------------------------------------------------------------------
  logic       read_pending_q;
  logic       read_issued_q;
  logic       read_ack_q;
  logic [7:0] read_addr_q;
  logic       read_cov_free;
  logic       read_par_free;
  logic       read_issue;

  assign read_cov_free = !(|lane_cov_ren) && !sweep_q;
  assign read_par_free = !(|lane_par_ren) && !param_read && !adjust_read && !sweep_q;
  assign read_issue    = read_pending_q && (read_addr_q[7] ? read_cov_free : read_par_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
      read_issued_q  <= 1'b0;
      read_ack_q     <= 1'b0;
      read_addr_q    <= '0;
    end else begin
      read_issued_q <= read_issue;
      read_ack_q    <= read_issued_q;
      if (read_issue) begin
        read_pending_q <= 1'b0;
      end else if (rd_req && !read_pending_q && !read_issued_q && !read_ack_q) begin
        read_pending_q <= 1'b1;
        read_addr_q    <= rd_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued_q) begin
      rd_data <= read_addr_q[7] ? cov_rdata : par_rdata;
    end
  end

  assign rd_ack = read_ack_q;

  // ---------------------------------------------------------------------------
  // Memory ports
  // ---------------------------------------------------------------------------
  always_comb begin
    cov_ren   = (|lane_cov_ren) || read_issue;
    cov_raddr = read_addr_q[6:0];
    par_ren   = (|lane_par_ren) || param_read || adjust_read || read_issue;
    par_raddr = read_addr_q[6:0];
    if (param_read) begin
      par_raddr = {param_sub_q, 2'd0, param_step_q[0]};
    end
    if (adjust_read) begin
      par_raddr = {adjust_count_q[3:0], 3'd1};
    end
    for (int j = 0; j < LANE_COUNT; j++) begin
      if (lane_cov_ren[j]) begin
        cov_raddr = lane_cov_raddr[j];
      end
      if (lane_par_ren[j]) begin
        par_raddr = lane_par_raddr[j];
      end
    end
  end

  always_comb begin
    cov_wen   = sweep_q || (|lane_cov_wen);
    cov_waddr = sweep_addr_q;
    cov_wdata = sweep_cov_word;
    cov_wmask = {64{1'b1}};
    par_wen   = sweep_q || adjust_write_q || (|lane_par_wen);
    par_waddr = sweep_addr_q;
    par_wdata = sweep_par_word;
    par_wmask = {64{1'b1}};
    if (!sweep_q) begin
      for (int j = 0; j < LANE_COUNT; j++) begin
        if (lane_cov_wen[j]) begin
          cov_waddr = lane_cov_waddr[j];
          cov_wdata = lane_cov_wdata[j];
        end
        if (lane_par_wen[j]) begin
          par_waddr = lane_par_waddr[j];
          par_wdata = lane_par_wdata[j];
        end
      end
      if (adjust_write_q) begin
        par_waddr = {adjust_write_sub_q, 3'd1};
        par_wdata = {adjust_word_q, 32'd0};
        par_wmask = {{32{1'b1}}, 32'd0};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_count <= '0;
    end else if (|lane_done) begin
      update_count <= update_count + 32'd1;
    end
  end

  // Latency monitor
  // Updates complete in accept order, so a small queue of accept times pairs
  // each completion with its own start. The queue is emptied in the edge that
  // flushes the lanes, so no completion can pop an empty queue.
  logic [7:0] stamp_q;
  logic [7:0] accept_stamp_q [4];
  logic [1:0] stamp_head_q;
  logic [1:0] stamp_tail_q;
  logic [7:0] latency;

  assign latency = stamp_q - accept_stamp_q[stamp_head_q];

  always_ff @(posedge clk) begin
    stamp_q <= stamp_q + 8'd1;
    if (accept) begin
      accept_stamp_q[stamp_tail_q] <= stamp_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sweep_start) begin
      stamp_head_q  <= '0;
      stamp_tail_q  <= '0;
      worst_latency <= '0;
    end else begin
      if (accept) begin
        stamp_tail_q <= stamp_tail_q + 2'd1;
      end
      if (|lane_done) begin
        stamp_head_q <= stamp_head_q + 2'd1;
        if (latency > worst_latency) begin
          worst_latency <= latency;
        end
      end
    end
  end

  assign upd_done  = |lane_done;
  assign last_done = |lane_done_last;
  assign idle      = !(|lane_active) && !sweep_q && !param_busy_q && !adjust_busy_q;

endmodule
