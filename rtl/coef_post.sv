// =============================================================================
// coef_post.sv   Timing phase, skews, gains and offsets per estimate
// =============================================================================
module coef_post
  import tical_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        smp_in_reset,
  input  logic                        clear,

  input  logic                        last_done,

  output logic                        par_hold,
  output logic                        par_req,
  output logic [3:0]                  par_sub,
  input  logic                        par_ack,
  input  logic signed [PARAM_W-1:0]   par_a,
  input  logic signed [PARAM_W-1:0]   par_b,
  input  logic signed [PARAM_W-1:0]   par_c,
  input  logic signed [PARAM_W-1:0]   par_d,

  output logic                        adj_valid,
  output logic signed [ADJ_W-1:0]     adj_value,
  input  logic                        adj_done,

  output logic signed [DELAY_W-1:0]   timing_phase,
  output logic [SUBSTREAMS*COEF_W-1:0] shadow_set,
  output logic                        set_req,
  input  logic                        set_ack,
  output logic [15:0]                 set_count,
  output logic                        set_pending
);

  typedef enum logic [3:0] {
    IDLE,
    FIRST_READ,
    FIRST_SQUARE,
    ADJUST,
    SECOND_READ,
    SECOND_SQUARE,
    DIVIDE,
    ROOT,
    OFFER
  } state_t;

  // ---------------------------------------------------------------------------
  // Acknowledge synchroniser
  // ---------------------------------------------------------------------------
  logic ack_sync;

  sync_2ff #(.WIDTH(1)) u_sync_ack (
    .clk (clk),
    .d   (set_ack),
    .q   (ack_sync)
  );

  // ---------------------------------------------------------------------------
  // Serial squares of a and b
  // ---------------------------------------------------------------------------
  logic [19:0] a_magnitude;
  logic [19:0] b_magnitude;
  logic [19:0] a_square_m_q;
  logic [19:0] b_square_m_q;
  logic [40:0] a_square_q;
  logic [40:0] b_square_q;
  logic [39:0] power;

  function automatic logic [19:0] magnitude_of(input logic signed [PARAM_W-1:0] value);
    logic signed [19:0] scaled;
    scaled = 20'(value >>> 12);
    return scaled[19] ? 20'(-scaled) : 20'(scaled);
  endfunction

  assign a_magnitude = magnitude_of(par_a);
  assign b_magnitude = magnitude_of(par_b);
  assign power       = a_square_q[39:0] + b_square_q[39:0];

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  state_t                    state_q;
  logic                      pending_q;
  logic [3:0]                sub_q;
  logic [4:0]                step_q;
  logic signed [DELAY_W-1:0] timing_q;
  logic signed [DELAY_W-1:0] timing_new_q;
  logic signed [24:0]        delay_sum_q;
  logic [42:0]               power_sum_q [2];
  logic [39:0]               power_q;
  logic [39:0]               remainder_q;
  logic [29:0]               quotient_q;
  logic [4:0]                quotient_bits_q;
  logic [17:0]               root_remainder_q;
  logic [14:0]               root_q;
  logic [29:0]               radicand_q;
  logic                      saturate_q;
  logic                      par_hold_q;
  logic                      par_req_q;
  logic                      adj_valid_q;
  logic                      set_req_q;
  logic [15:0]               set_count_q;

  logic signed [20:0]        total_delay;
  logic signed [24:0]        delay_sum_next;
  logic signed [32:0]        offset_rounded;
  logic [42:0]               own_total;
  logic [40:0]               remainder_shifted;
  logic [19:0]               root_shifted;
  logic [19:0]               root_trial;
  logic signed [20:0]        timing_mean;
  logic                      abandon;

  // A CLEAR abandons the sequence like a clk_smp reset, but a set already
  // offered stays offered until the bank has taken it.
  assign abandon = smp_in_reset || clear;

  assign total_delay       = 21'(timing_q) + 21'(par_d >>> 12);
  assign delay_sum_next    = delay_sum_q + 25'(total_delay);
  assign offset_rounded    = (33'(par_c) + 33'sd4096) >>> 13;
  assign own_total         = power_sum_q[sub_q[3]];
  assign remainder_shifted = {remainder_q, quotient_bits_q[4]};
  assign root_shifted      = {root_remainder_q, radicand_q[29:28]};
  assign root_trial        = {3'd0, root_q, 2'b01};
  assign timing_mean       = 21'(delay_sum_q >>> 4);

  function automatic logic signed [DELAY_W-1:0] saturate_delay(input logic signed [20:0] value);
    if (value > 21'sd131071) begin
      return 18'sd131071;
    end else if (value < -21'sd131072) begin
      return -18'sd131072;
    end
    return 18'(value);
  endfunction

  function automatic logic signed [15:0] saturate_offset(input logic signed [32:0] value);
    if (value > 33'sd32767) begin
      return 16'sd32767;
    end else if (value < -33'sd32768) begin
      return -16'sd32768;
    end
    return 16'(value);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || abandon) begin
      state_q     <= IDLE;
      pending_q   <= 1'b0;
      par_hold_q  <= 1'b0;
      par_req_q   <= 1'b0;
      adj_valid_q <= 1'b0;
      sub_q       <= '0;
      step_q      <= '0;
    end else begin
      if (last_done) begin
        pending_q <= 1'b1;
      end

      case (state_q)
        IDLE: begin
          if (pending_q && !set_req_q && !ack_sync) begin
            pending_q      <= last_done;
            par_hold_q     <= 1'b1;
            par_req_q      <= 1'b1;
            sub_q          <= '0;
            delay_sum_q    <= '0;
            power_sum_q[0] <= '0;
            power_sum_q[1] <= '0;
            state_q        <= FIRST_READ;
          end
        end

        FIRST_READ: begin
          if (par_ack) begin
            par_req_q    <= 1'b0;
            delay_sum_q  <= delay_sum_next;
            a_square_m_q <= a_magnitude;
            b_square_m_q <= b_magnitude;
            a_square_q   <= {21'd0, a_magnitude};
            b_square_q   <= {21'd0, b_magnitude};
            step_q       <= '0;
            state_q      <= FIRST_SQUARE;
          end
        end

        FIRST_SQUARE: begin
          step_q <= step_q + 5'd1;
          if (step_q == 5'd20) begin
            power_q <= power;
          end
          if (step_q == 5'd21) begin
            power_sum_q[sub_q[3]] <= power_sum_q[sub_q[3]] + 43'(power_q);
            sub_q                 <= sub_q + 4'd1;
            if (sub_q == 4'd15) begin
              adj_valid_q  <= 1'b1;
              timing_new_q <= saturate_delay(timing_mean);
              state_q      <= ADJUST;
            end else begin
              par_req_q <= 1'b1;
              state_q   <= FIRST_READ;
            end
          end
        end

        ADJUST: begin
          if (adj_done) begin
            adj_valid_q <= 1'b0;
            par_req_q   <= 1'b1;
            state_q     <= SECOND_READ;
          end
        end

        SECOND_READ: begin
          if (par_ack) begin
            par_req_q    <= 1'b0;
            a_square_m_q <= a_magnitude;
            b_square_m_q <= b_magnitude;
            a_square_q   <= {21'd0, a_magnitude};
            b_square_q   <= {21'd0, b_magnitude};
            step_q       <= '0;
            state_q      <= SECOND_SQUARE;
          end
        end

        SECOND_SQUARE: begin
          step_q <= step_q + 5'd1;
          if (step_q == 5'd20) begin
            power_q <= power;
          end
          if (step_q == 5'd21) begin
            saturate_q      <= (power_q == 40'd0) || ({2'd0, own_total} >= {power_q, 5'd0});
            remainder_q     <= 40'(own_total >> 5);
            quotient_bits_q <= own_total[4:0];
            quotient_q      <= '0;
            step_q          <= '0;
            state_q         <= DIVIDE;
          end
        end

        DIVIDE: begin
          step_q          <= step_q + 5'd1;
          quotient_bits_q <= {quotient_bits_q[3:0], 1'b0};
          if (remainder_shifted >= {1'b0, power_q}) begin
            remainder_q <= 40'(remainder_shifted - {1'b0, power_q});
            quotient_q  <= {quotient_q[28:0], 1'b1};
          end else begin
            remainder_q <= 40'(remainder_shifted);
            quotient_q  <= {quotient_q[28:0], 1'b0};
          end
          if (step_q == 5'd29) begin
            step_q <= '0;
            state_q <= ROOT;
          end
        end

        ROOT: begin
          step_q <= step_q + 5'd1;
          if (step_q == 5'd0) begin
            radicand_q       <= quotient_q;
            root_q           <= '0;
            root_remainder_q <= '0;
          end else if (step_q <= 5'd15) begin
            radicand_q <= {radicand_q[27:0], 2'b00};
            if (root_shifted >= root_trial) begin
              root_remainder_q <= 18'(root_shifted - root_trial);
              root_q           <= {root_q[13:0], 1'b1};
            end else begin
              root_remainder_q <= 18'(root_shifted);
              root_q           <= {root_q[13:0], 1'b0};
            end
          end
          if (step_q == 5'd16) begin
            sub_q <= sub_q + 4'd1;
            if (sub_q == 4'd15) begin
              state_q <= OFFER;
            end else begin
              par_req_q <= 1'b1;
              state_q   <= SECOND_READ;
            end
          end
        end

        OFFER: begin
          par_hold_q <= 1'b0;
          state_q    <= IDLE;
        end

        default: begin
          state_q <= IDLE;
        end
      endcase

      // Serial squares: add the multiplicand for a one in the low half, then shift
      if (state_q == FIRST_SQUARE || state_q == SECOND_SQUARE) begin
        if (step_q < 5'd20) begin
          a_square_q <= {(a_square_q[40:20] + (a_square_q[0] ? {1'b0, a_square_m_q} : 21'd0)),
                         a_square_q[19:0]} >> 1;
          b_square_q <= {(b_square_q[40:20] + (b_square_q[0] ? {1'b0, b_square_m_q} : 21'd0)),
                         b_square_q[19:0]} >> 1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Offer handshake
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || smp_in_reset) begin
      set_req_q <= 1'b0;
    end else if (state_q == OFFER && !clear) begin
      set_req_q <= 1'b1;
    end else if (ack_sync) begin
      set_req_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Held timing phase and set count
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timing_q    <= '0;
      set_count_q <= '0;
    end else if (!abandon) begin
      if (state_q == ADJUST && adj_done) begin
        timing_q <= timing_new_q;
      end
      if (state_q == OFFER) begin
        set_count_q <= set_count_q + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shadow set, without reset
  // ---------------------------------------------------------------------------
  logic [15:0] gain_value;

  assign gain_value = saturate_q ? 16'h7FFF : {1'b0, root_q};

  for (genvar s = 0; s < SUBSTREAMS; s++) begin : g_shadow
    always_ff @(posedge clk) begin
      if (state_q == FIRST_READ && par_ack && sub_q == 4'(s)) begin
        shadow_set[COEF_W*s+GAIN_W +: OFFSET_W]          <= saturate_offset(offset_rounded);
        shadow_set[COEF_W*s+GAIN_W+OFFSET_W +: DELAY_W]  <= saturate_delay(total_delay);
      end
      if (state_q == ROOT && step_q == 5'd16 && sub_q == 4'(s)) begin
        shadow_set[COEF_W*s +: GAIN_W] <= gain_value;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign par_hold     = par_hold_q;
  assign par_req      = par_req_q;
  assign par_sub      = sub_q;
  assign adj_valid    = adj_valid_q;
  assign adj_value    = 19'(timing_new_q) - 19'(timing_q);
  assign timing_phase = timing_q;
  assign set_req      = set_req_q;
  assign set_count    = set_count_q;
  assign set_pending  = set_req_q;

endmodule
