// =============================================================================
// ref_gen.sv   Reference and derivative for every captured sample
// =============================================================================
module ref_gen
  import tical_pkg::*;
#(
  localparam int DESC_W = 56
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          smp_in_reset,

  input  logic                          hold,
  input  logic [DELAY_W-1:0]            timing_phase,
  input  logic [15:0]                   sym_step,
  output logic                          busy,

  // Entry, word index and start position are not needed for the reference.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CAP_BUFFERS*DESC_W-1:0] cap_desc,
  input  logic [CAP_BUFFERS*64-1:0]     cap_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [CAP_BUFFERS-1:0]        cap_full,
  output logic [CAP_BUFFERS-1:0]        cap_release,
  output logic [CAP_BUFFERS-1:0]        cap_ren,
  output logic [6:0]                    cap_raddr,

  output logic                          sym0_ce,
  output logic                          sym1_ce,
  output logic [7:0]                    sym_addr,
  input  logic [31:0]                   sym0_rdata,
  input  logic [31:0]                   sym1_rdata,

  output logic                          table_ce,
  output logic [5:0]                    table_addr,
  input  logic [255:0]                  pulse_rdata,
  input  logic [255:0]                  deriv_rdata,

  output logic                          upd_valid,
  input  logic                          upd_ready,
  output logic [3:0]                    upd_sub,
  output logic [SAMPLE_W-1:0]           upd_y,
  output logic signed [REF_W-1:0]       upd_ri,
  output logic signed [REF_W-1:0]       upd_rq,
  output logic signed [REF_W-1:0]       upd_di,
  output logic signed [REF_W-1:0]       upd_dq,
  output logic signed [17:0]            upd_residual,
  output logic                          upd_last
);

  localparam int T_W = 44;
  localparam logic [T_W-1:0] ROUND = T_W'(1) << 25;

  logic stop;

  assign stop = !rst_n || smp_in_reset;

  // ===========================================================================
  // Buffer sequence
  // ===========================================================================
  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    WORDS
  } buffer_state_t;

  logic [CAP_BUFFERS-1:0] full_sync;
  logic [CAP_BUFFERS-1:0] release_q;
  buffer_state_t          state_q;
  logic [1:0]             ring_q;
  logic                   take_buffer;

  sync_2ff #(
    .WIDTH (CAP_BUFFERS)
  ) u_sync_full (
    .clk (clk),
    .d   (cap_full),
    .q   (full_sync)
  );

  assign take_buffer = (state_q == IDLE) && full_sync[ring_q] && !release_q[ring_q] && !hold;

  // Descriptor fields and latched timing
  logic              last_q;
  logic [6:0]        words_q;
  logic              store_q;
  logic [T_W-1:0]    step_round_q;
  logic [15:0]       sym_step_q;
  logic [T_W-1:0]    multiplicand_q;
  logic [24:0]       stride_part_q;
  logic [24:0]       word_step_q;
  logic [3:0]        setup_count_q;
  logic [T_W-1:0]    t_word_q;
  logic [6:0]        word_q;
  logic              word_go;
  logic              word_end;
  logic              active_q;
  logic [2:0]        queue_count_q;

  always_ff @(posedge clk) begin
    if (take_buffer) begin
      last_q       <= cap_desc[ring_q*DESC_W + 52];
      words_q      <= cap_desc[ring_q*DESC_W + 45 +: 7];
      store_q      <= cap_desc[ring_q*DESC_W];
      step_round_q <= {12'd0, sym_step, 16'd0} + ROUND;
    end
  end

  // Start position and word step: T * SYM_STEP and 2 * STRIDE * SYM_STEP by
  // shift and add, one multiplier bit a cycle. The position starts at
  // sym_addr - 7 whole symbols, so its integer part is the window base.
  always_ff @(posedge clk) begin
    if (take_buffer) begin
      sym_step_q     <= sym_step;
      multiplicand_q <= T_W'(signed'(timing_phase));
      stride_part_q  <= {16'd0, cap_desc[ring_q*DESC_W + 37 +: 8], 1'b0};
      word_step_q    <= '0;
      t_word_q       <= {cap_desc[ring_q*DESC_W + 1 +: 12] - 12'd7, 32'd0};
      setup_count_q  <= 4'd0;
    end else if (state_q == SETUP) begin
      if (sym_step_q[setup_count_q]) begin
        t_word_q    <= t_word_q + multiplicand_q;
        word_step_q <= word_step_q + stride_part_q;
      end
      multiplicand_q <= multiplicand_q << 1;
      stride_part_q  <= stride_part_q << 1;
      setup_count_q  <= setup_count_q + 4'd1;
    end else if (word_end) begin
      t_word_q <= t_word_q + {3'd0, word_step_q, 16'd0};
    end
  end

  // Reciprocal of SYM_STEP, one quotient bit a cycle in SETUP
  // floor((2^32 - 1) / m) with m the normalised SYM_STEP equals
  // floor((2^(17+h) - 1) / SYM_STEP), so the division runs on SYM_STEP itself.
  // Its first quotient bit is always 1 and leaves 2^(h+1) - 1 - SYM_STEP.
  logic [15:0] step_fill;
  logic [16:0] trial;
  logic [15:0] remainder_q;
  logic [16:0] reciprocal_q;
  logic [3:0]  step_msb_q;

  always_comb begin
    step_fill = sym_step;
    step_fill = step_fill | (step_fill >> 1);
    step_fill = step_fill | (step_fill >> 2);
    step_fill = step_fill | (step_fill >> 4);
    step_fill = step_fill | (step_fill >> 8);
  end

  assign trial = {remainder_q, 1'b1} - {1'b0, sym_step_q};

  always_ff @(posedge clk) begin
    if (take_buffer) begin
      remainder_q  <= sym_step ^ step_fill;
      reciprocal_q <= 17'd1;
    end else if (state_q == SETUP) begin
      remainder_q  <= trial[16] ? {remainder_q[14:0], 1'b1} : trial[15:0];
      reciprocal_q <= {reciprocal_q[15:0], !trial[16]};
    end
  end

  // Leading one of SYM_STEP
  function automatic logic [3:0] highest_bit(input logic [15:0] value);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 1; i < 16; i++) begin
      if (value[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  always_ff @(posedge clk) begin
    if (state_q == SETUP) begin
      step_msb_q <= highest_bit(sym_step_q);
    end
  end

  always_ff @(posedge clk) begin
    if (stop) begin
      state_q <= IDLE;
      ring_q  <= 2'd0;
      word_q  <= 7'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (take_buffer) begin
            state_q <= SETUP;
          end
        end
        SETUP: begin
          word_q <= 7'd0;
          if (setup_count_q == 4'd15) begin
            state_q <= WORDS;
          end
        end
        default: begin
          if (word_end) begin
            word_q <= word_q + 7'd1;
            if (word_q == words_q) begin
              state_q <= IDLE;
              ring_q  <= ring_q + 2'd1;
            end
          end
        end
      endcase
    end
  end

  // ===========================================================================
  // Word steps
  // ===========================================================================
  // Each word runs two sample times of twelve steps. A word starts only with
  // room for both of its pairs in the queue, so a started word never waits on
  // the estimator and busy falls at every word boundary.
  localparam logic [3:0] LAST_STEP = 4'd11;

  logic [3:0]  step_q;
  logic        half_q;

  assign word_go  = (state_q == WORDS) && !active_q && !hold && (queue_count_q <= 3'd2);
  assign word_end = active_q && half_q && (step_q == LAST_STEP);

  always_ff @(posedge clk) begin
    if (stop) begin
      active_q <= 1'b0;
      step_q   <= 4'd0;
      half_q   <= 1'b0;
    end else if (word_go) begin
      active_q <= 1'b1;
      step_q   <= 4'd0;
      half_q   <= 1'b0;
    end else if (active_q) begin
      if (step_q == LAST_STEP) begin
        step_q   <= 4'd0;
        half_q   <= !half_q;
        active_q <= !half_q;
      end else begin
        step_q <= step_q + 4'd1;
      end
    end
  end

  assign busy = active_q;

  // Buffer word
  logic [49:0] beat_q;

  always_comb begin
    for (int i = 0; i < CAP_BUFFERS; i++) begin
      cap_ren[i] = active_q && !half_q && (step_q == 4'd0) && (ring_q == 2'(i));
    end
  end

  assign cap_raddr = word_q;

  always_ff @(posedge clk) begin
    if (active_q && !half_q && (step_q == 4'd1)) begin
      beat_q <= {cap_rdata[ring_q*64 + 58 +: 2], cap_rdata[ring_q*64 +: 48]};
    end
  end

  // Symbol position of the sample
  logic [T_W-1:0]     t_round;
  logic [17:0]        t_sample;
  logic [3:0]         window_offset_q;
  logic [5:0]         phase_q;
  logic [7:0]         sym_addr_q;
  logic signed [25:0] delta_q;

  assign t_round  = t_word_q + (half_q ? step_round_q : ROUND);
  assign t_sample = t_round[T_W-1:26];

  always_ff @(posedge clk) begin
    if (active_q && (step_q == 4'd0)) begin
      window_offset_q <= t_sample[9:6];
      phase_q         <= t_sample[5:0];
      sym_addr_q      <= t_sample[17:10];
      delta_q         <= {!t_round[25], t_round[24:0]};
    end
    if (active_q && (step_q == 4'd1)) begin
      sym_addr_q <= sym_addr_q + 8'd1;
    end
  end

  // Symbol window, two store words
  logic [31:0] store_rdata;
  logic [31:0] low_word_q;
  logic [31:0] window_q;

  assign sym0_ce     = active_q && !store_q && ((step_q == 4'd1) || (step_q == 4'd2));
  assign sym1_ce     = active_q && store_q && ((step_q == 4'd1) || (step_q == 4'd2));
  assign sym_addr    = sym_addr_q;
  assign store_rdata = store_q ? sym1_rdata : sym0_rdata;

  always_ff @(posedge clk) begin
    if (active_q && (step_q == 4'd2)) begin
      low_word_q <= store_rdata;
    end
    if (active_q && (step_q == 4'd3)) begin
      window_q <= 32'({store_rdata, low_word_q} >> {window_offset_q, 1'b0});
    end
  end

  // Pulse and derivative rows, four taps a pass
  // The row is read again for every pass, so the sums never rely on the macro
  // holding its output. The selected taps are registered at the macro output.
  logic        sum_enable;
  logic        sum_first;
  logic [1:0]  group;
  logic [7:0]  window_group;
  logic [63:0] pulse_taps_q;
  logic [63:0] deriv_taps_q;
  logic [3:0]  sign_i_q;
  logic [3:0]  sign_q_q;

  assign table_ce     = active_q && (step_q >= 4'd3) && (step_q <= 4'd6);
  assign table_addr   = phase_q;
  assign group        = 2'(step_q - 4'd4);
  assign window_group = window_q[group*8 +: 8];
  assign sum_enable   = active_q && (step_q >= 4'd7) && (step_q <= 4'd10);
  assign sum_first    = (step_q == 4'd7);

  always_ff @(posedge clk) begin
    pulse_taps_q <= pulse_rdata[group*64 +: 64];
    deriv_taps_q <= deriv_rdata[group*64 +: 64];
    for (int k = 0; k < 4; k++) begin
      sign_i_q[k] <= window_group[2*k];
      sign_q_q[k] <= window_group[2*k+1];
    end
  end

  logic signed [REF_W-1:0] sum_ri;
  logic signed [REF_W-1:0] sum_rq;
  logic signed [REF_W-1:0] sum_di;
  logic signed [REF_W-1:0] sum_dq;

  ref_sum u_sum_ri (.clk(clk), .enable(sum_enable), .first(sum_first), .taps(pulse_taps_q), .negate(sign_i_q), .result(sum_ri));
  ref_sum u_sum_rq (.clk(clk), .enable(sum_enable), .first(sum_first), .taps(pulse_taps_q), .negate(sign_q_q), .result(sum_rq));
  ref_sum u_sum_di (.clk(clk), .enable(sum_enable), .first(sum_first), .taps(deriv_taps_q), .negate(sign_i_q), .result(sum_di));
  ref_sum u_sum_dq (.clk(clk), .enable(sum_enable), .first(sum_first), .taps(deriv_taps_q), .negate(sign_q_q), .result(sum_dq));

  // ===========================================================================
  // Position residual
  // ===========================================================================
  // e = delta * rec / 2^(17+h), rounded, by radix-4 Booth digits of rec in
  // steps 1 to 9, least significant first. product_q keeps
  // floor(partial product / 4^k), so after the ninth digit it holds the
  // product over 2^16 and the dropped bits lie below every rounding point.
  logic [17:0]        booth_q;
  logic [2:0]         digit;
  logic               negative;
  logic               double;
  logic               zero;
  logic signed [27:0] multiple;
  logic signed [27:0] product_shifted;
  logic signed [27:0] product_q;
  logic signed [27:0] product_scaled;
  logic signed [28:0] residual_rounded;
  logic signed [17:0] residual_q;

  assign digit           = booth_q[2:0];
  assign negative        = digit[2] && !(digit[1] && digit[0]);
  assign double          = (digit == 3'b011) || (digit == 3'b100);
  assign zero            = (digit == 3'b000) || (digit == 3'b111);
  assign multiple        = zero ? 28'sd0 : (double ? 28'(delta_q) <<< 1 : 28'(delta_q));
  assign product_shifted = product_q >>> 2;

  always_ff @(posedge clk) begin
    if (active_q && (step_q == 4'd0)) begin
      booth_q   <= {reciprocal_q, 1'b0};
      product_q <= 28'sd0;
    end else if (active_q && (step_q >= 4'd1) && (step_q <= 4'd9)) begin
      booth_q   <= booth_q >> 2;
      product_q <= product_shifted + (multiple ^ {28{negative}}) + 28'(negative);
    end
  end

  assign product_scaled   = product_q >>> step_msb_q;
  assign residual_rounded = (29'(product_scaled) + 29'sd1) >>> 1;

  always_ff @(posedge clk) begin
    if (active_q && (step_q == 4'd10)) begin
      if (residual_rounded > 29'sd131071) begin
        residual_q <= 18'sh1FFFF;
      end else if (residual_rounded < -29'sd131072) begin
        residual_q <= 18'sh20000;
      end else begin
        residual_q <= 18'(residual_rounded);
      end
    end
  end

  // ===========================================================================
  // Update queue
  // ===========================================================================
  // One entry holds the pair of updates of one sample time: the I sample and
  // the Q sample taken at that time.
  localparam int QUEUE = 4;

  localparam int PAIR_W = 4*REF_W + 18 + 2*SAMPLE_W + 3 + 2 + 1 + 1;

  typedef struct packed {
    logic signed [REF_W-1:0] ri;
    logic signed [REF_W-1:0] rq;
    logic signed [REF_W-1:0] di;
    logic signed [REF_W-1:0] dq;
    logic signed [17:0]      residual;
    logic [SAMPLE_W-1:0]     y_i;
    logic [SAMPLE_W-1:0]     y_q;
    logic [2:0]              sub;
    logic [1:0]              buffer;
    logic                    final_pair;
    logic                    last;
  } pair_t;

  logic [PAIR_W-1:0] queue_q [QUEUE];
  logic [PAIR_W-1:0] pair_d;
  pair_t             head;
  logic [1:0]        write_q;
  logic [1:0]        read_q;
  logic              second_q;
  logic              push;
  logic              pop;
  logic              accept;

  assign push   = active_q && (step_q == LAST_STEP);
  assign head   = pair_t'(queue_q[read_q]);
  assign accept = upd_valid && upd_ready;
  assign pop    = accept && second_q;

  assign pair_d = {sum_ri,
                   sum_rq,
                   sum_di,
                   sum_dq,
                   residual_q,
                   half_q ? beat_q[23:12] : beat_q[11:0],
                   half_q ? beat_q[47:36] : beat_q[35:24],
                   beat_q[49:48],
                   half_q,
                   ring_q,
                   half_q && (word_q == words_q),
                   last_q};

  always_ff @(posedge clk) begin
    if (push) begin
      queue_q[write_q] <= pair_d;
    end
  end

  always_ff @(posedge clk) begin
    if (stop) begin
      write_q       <= 2'd0;
      read_q        <= 2'd0;
      second_q      <= 1'b0;
      queue_count_q <= 3'd0;
    end else begin
      if (push) begin
        write_q <= write_q + 2'd1;
      end
      if (accept) begin
        second_q <= !second_q;
      end
      if (pop) begin
        read_q <= read_q + 2'd1;
      end
      if (push && !pop) begin
        queue_count_q <= queue_count_q + 3'd1;
      end else if (pop && !push) begin
        queue_count_q <= queue_count_q - 3'd1;
      end
    end
  end

  assign upd_valid    = (queue_count_q != 3'd0);
  assign upd_sub      = {second_q, head.sub};
  assign upd_y        = second_q ? head.y_q : head.y_i;
  assign upd_ri       = head.ri;
  assign upd_rq       = head.rq;
  assign upd_di       = head.di;
  assign upd_dq       = head.dq;
  assign upd_residual = head.residual;
  assign upd_last     = second_q && head.final_pair && head.last;

  // ===========================================================================
  // Buffer release
  // ===========================================================================
  always_ff @(posedge clk) begin
    for (int i = 0; i < CAP_BUFFERS; i++) begin
      if (stop) begin
        release_q[i] <= 1'b0;
      end else if (pop && head.final_pair && (head.buffer == 2'(i))) begin
        release_q[i] <= 1'b1;
      end else if (!full_sync[i]) begin
        release_q[i] <= 1'b0;
      end
    end
  end

  assign cap_release = release_q;

endmodule
