// =============================================================================
// rls_lane.sv   One RLS update lane with two MACs
// =============================================================================
module rls_lane
  import tical_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      flush,

  input  logic                      start,
  input  logic [3:0]                start_sub,
  input  logic signed [SAMPLE_W-1:0] start_y,
  input  logic signed [REF_W-1:0]   start_ri,
  input  logic signed [REF_W-1:0]   start_rq,
  input  logic signed [REF_W-1:0]   start_di,
  input  logic signed [REF_W-1:0]   start_dq,
  input  logic signed [17:0]        start_residual,
  input  logic                      start_last,
  input  logic [3:0]                start_shift,

  output logic signed [47:0]        recip_s,
  output logic [3:0]                recip_shift,
  output logic                      recip_select,
  input  logic [23:0]               inv,

  output logic                      writeback_select,
  output logic signed [47:0]        writeback_product0,
  output logic signed [47:0]        writeback_product1,
  output logic signed [31:0]        writeback_base0,
  output logic signed [31:0]        writeback_base1,
  output logic                      writeback_parameter,
  output logic                      writeback_hold_growth,
  input  logic signed [31:0]        writeback_result0,
  input  logic signed [31:0]        writeback_result1,

  output logic                      busy,
  output logic [3:0]                busy_sub,
  output logic                      active,
  output logic                      done,
  output logic                      done_last,

  output logic                      cov_ren,
  output logic [6:0]                cov_raddr,
  input  logic [63:0]               cov_rdata,
  output logic                      cov_wen,
  output logic [6:0]                cov_waddr,
  output logic [63:0]               cov_wdata,

  output logic                      par_ren,
  output logic [6:0]                par_raddr,
  input  logic [63:0]               par_rdata,
  output logic                      par_wen,
  output logic [6:0]                par_waddr,
  output logic [63:0]               par_wdata
);

  localparam int LAST_CYCLE = EST_FRAME - 1;

  // Covariance term indices
  localparam int P00 = 0;
  localparam int P01 = 1;
  localparam int P02 = 2;
  localparam int P03 = 3;
  localparam int P11 = 4;
  localparam int P12 = 5;
  localparam int P13 = 6;
  localparam int P22 = 7;
  localparam int P23 = 8;
  localparam int P33 = 9;

  // ---------------------------------------------------------------------------
  // Program counter
  // ---------------------------------------------------------------------------
  logic       active_q;
  logic [5:0] cycle_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      active_q <= 1'b0;
      cycle_q  <= '0;
    end else if (start) begin
      active_q <= 1'b1;
      cycle_q  <= '0;
    end else if (active_q) begin
      active_q <= (cycle_q != 6'(LAST_CYCLE));
      cycle_q  <= cycle_q + 6'd1;
    end
  end

  function automatic logic at(input logic [5:0] cycle);
    return active_q && (cycle_q == cycle);
  endfunction

  // ---------------------------------------------------------------------------
  // Update inputs
  // ---------------------------------------------------------------------------
  logic [3:0]                sub_q;
  logic signed [SAMPLE_W-1:0] y_q;
  logic signed [23:0]        ri_q;
  logic signed [23:0]        rq_q;
  logic signed [23:0]        di_q;
  logic signed [23:0]        dq_q;
  logic signed [17:0]        residual_q;
  logic                      last_q;
  logic [3:0]                shift_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sub_q   <= '0;
      last_q  <= 1'b0;
      shift_q <= '0;
    end else if (start) begin
      sub_q   <= start_sub;
      last_q  <= start_last;
      shift_q <= start_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      y_q        <= start_y;
      ri_q       <= 24'(start_ri);
      rq_q       <= 24'(start_rq);
      di_q       <= 24'(start_di);
      dq_q       <= 24'(start_dq);
      residual_q <= start_residual;
    end
  end

  // ---------------------------------------------------------------------------
  // State reads
  // ---------------------------------------------------------------------------
  always_comb begin
    cov_ren   = active_q && (cycle_q <= 6'd4);
    cov_raddr = {sub_q, 3'd0};
    case (cycle_q)
      6'd0:    cov_raddr = {sub_q, 3'd4};
      6'd1:    cov_raddr = {sub_q, 3'd1};
      6'd2:    cov_raddr = {sub_q, 3'd3};
      6'd3:    cov_raddr = {sub_q, 3'd2};
      default: cov_raddr = {sub_q, 3'd0};
    endcase
    par_ren   = active_q && (cycle_q <= 6'd2);
    par_raddr = {sub_q, cycle_q[2:0]};
  end

  logic signed [31:0] cov_q [10];
  logic signed [31:0] theta_q [4];
  logic signed [47:0] y_minus_c_q;
  logic [31:0]        count_q;

  always_ff @(posedge clk) begin
    if (at(1)) begin
      cov_q[P23]  <= cov_rdata[31:0];
      cov_q[P33]  <= cov_rdata[63:32];
      theta_q[0]  <= par_rdata[31:0];
      theta_q[1]  <= par_rdata[63:32];
    end
    if (at(2)) begin
      cov_q[P02]  <= cov_rdata[31:0];
      cov_q[P03]  <= cov_rdata[63:32];
      theta_q[2]  <= par_rdata[31:0];
      theta_q[3]  <= par_rdata[63:32];
      y_minus_c_q <= (48'(y_q) <<< 21) - (48'(signed'(par_rdata[31:0])) <<< 4);
    end
    if (at(3)) begin
      cov_q[P13]  <= cov_rdata[31:0];
      cov_q[P22]  <= cov_rdata[63:32];
      count_q     <= par_rdata[31:0];
    end
    if (at(4)) begin
      cov_q[P11]  <= cov_rdata[31:0];
      cov_q[P12]  <= cov_rdata[63:32];
    end
    if (at(5)) begin
      cov_q[P00]  <= cov_rdata[31:0];
      cov_q[P01]  <= cov_rdata[63:32];
    end
  end

  // ---------------------------------------------------------------------------
  // Operand forms
  // ---------------------------------------------------------------------------
  function automatic logic signed [23:0] stored_operand(input logic signed [31:0] value);
    return 24'(value >>> 8);
  endfunction

  function automatic logic signed [47:0] cov_preload(input logic signed [31:0] value);
    return 48'(value) <<< 4;
  endfunction

  function automatic logic signed [23:0] take(input logic signed [47:0] acc, input int shift);
    logic signed [47:0] shifted;
    shifted = acc >>> shift;
    if (shifted > 48'sd8388607) begin
      return 24'sh7FFFFF;
    end else if (shifted < -48'sd8388608) begin
      return -24'sh800000;
    end
    return 24'(shifted);
  endfunction

  // Operand of d in the error term
  // The residual moves the row's reference to the sample's exact position. The
  // sum is registered in cycle 6 and saturated in place in cycle 7, so neither
  // the adder nor the saturation sits before MAC 1 in cycle 11.
  logic signed [24:0] delay_operand_q;

  always_ff @(posedge clk) begin
    if (at(6)) begin
      delay_operand_q <= 25'(stored_operand(theta_q[3])) + (25'(residual_q) <<< 4);
    end
    if (at(7)) begin
      if (delay_operand_q > 25'sd8388607) begin
        delay_operand_q <= 25'sd8388607;
      end else if (delay_operand_q < -25'sd8388608) begin
        delay_operand_q <= -25'sd8388608;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // MAC programs
  // ---------------------------------------------------------------------------
  logic signed [23:0] delay_ref_q;
  logic signed [23:0] partial_q [4];
  logic signed [23:0] v_q;
  logic signed [23:0] error_q;
  logic signed [23:0] gain_q [4];
  logic signed [47:0] acc0;
  logic signed [47:0] acc1;

  logic               issue0;
  logic               load0;
  logic signed [23:0] a0;
  logic signed [23:0] b0;
  logic signed [47:0] preload0;

  always_comb begin
    issue0   = active_q;
    load0    = 1'b1;
    a0       = '0;
    b0       = '0;
    preload0 = '0;
    case (cycle_q)
      6'd2: begin
        a0 = stored_operand(theta_q[0]);
        b0 = di_q;
      end
      6'd3: begin
        load0 = 1'b0;
        a0    = stored_operand(theta_q[1]);
        b0    = dq_q;
      end
      6'd4: begin
        preload0 = cov_preload(cov_q[P22]);
        a0       = stored_operand(cov_q[P02]);
        b0       = ri_q;
      end
      6'd5: begin
        load0 = 1'b0;
        a0    = stored_operand(cov_q[P12]);
        b0    = rq_q;
      end
      6'd6: begin
        preload0 = cov_preload(cov_q[P02]);
        a0       = stored_operand(cov_q[P00]);
        b0       = ri_q;
      end
      6'd7: begin
        load0 = 1'b0;
        a0    = stored_operand(cov_q[P01]);
        b0    = rq_q;
      end
      6'd10: begin
        preload0 = 48'(partial_q[2]) <<< 12;
        a0       = partial_q[1];
        b0       = rq_q;
      end
      6'd11: begin
        load0 = 1'b0;
        a0    = partial_q[0];
        b0    = ri_q;
      end
      6'd12: begin
        load0 = 1'b0;
        a0    = v_q;
        b0    = delay_ref_q;
      end
      6'd21: begin
        a0 = partial_q[0];
        b0 = inv;
      end
      6'd22: begin
        a0 = partial_q[2];
        b0 = inv;
      end
      6'd25: begin
        a0 = gain_q[0];
        b0 = partial_q[0];
      end
      6'd26: begin
        a0 = gain_q[0];
        b0 = partial_q[2];
      end
      6'd27: begin
        a0 = gain_q[1];
        b0 = partial_q[1];
      end
      6'd28: begin
        a0 = gain_q[1];
        b0 = partial_q[3];
      end
      6'd29: begin
        a0 = gain_q[2];
        b0 = partial_q[3];
      end
      6'd30: begin
        a0 = gain_q[0];
        b0 = error_q;
      end
      6'd31: begin
        a0 = gain_q[2];
        b0 = error_q;
      end
      default: issue0 = 1'b0;
    endcase
  end

  logic               issue1;
  logic               load1;
  logic               negate1;
  logic signed [23:0] a1;
  logic signed [23:0] b1;
  logic signed [47:0] preload1;

  always_comb begin
    issue1   = active_q;
    load1    = 1'b1;
    negate1  = 1'b0;
    a1       = '0;
    b1       = '0;
    preload1 = '0;
    case (cycle_q)
      6'd3: begin
        preload1 = cov_preload(cov_q[P23]);
        a1       = stored_operand(cov_q[P03]);
        b1       = ri_q;
      end
      6'd4: begin
        load1 = 1'b0;
        a1    = stored_operand(cov_q[P13]);
        b1    = rq_q;
      end
      6'd5: begin
        preload1 = cov_preload(cov_q[P12]);
        a1       = stored_operand(cov_q[P11]);
        b1       = rq_q;
      end
      6'd6: begin
        load1 = 1'b0;
        a1    = stored_operand(cov_q[P01]);
        b1    = ri_q;
      end
      6'd8: begin
        preload1 = 48'(partial_q[3]) <<< 14;
        a1       = stored_operand(cov_q[P33]);
        b1       = delay_ref_q;
      end
      6'd9: begin
        preload1 = y_minus_c_q;
        negate1  = 1'b1;
        a1       = stored_operand(theta_q[0]);
        b1       = ri_q;
      end
      6'd10: begin
        load1   = 1'b0;
        negate1 = 1'b1;
        a1      = stored_operand(theta_q[1]);
        b1      = rq_q;
      end
      6'd11: begin
        load1   = 1'b0;
        negate1 = 1'b1;
        a1      = delay_operand_q[23:0];
        b1      = delay_ref_q;
      end
      6'd12: begin
        preload1 = 48'(partial_q[0]) <<< 13;
        a1       = stored_operand(cov_q[P03]);
        b1       = delay_ref_q;
      end
      6'd13: begin
        preload1 = 48'(partial_q[1]) <<< 13;
        a1       = stored_operand(cov_q[P13]);
        b1       = delay_ref_q;
      end
      6'd14: begin
        preload1 = 48'(partial_q[2]) <<< 13;
        a1       = stored_operand(cov_q[P23]);
        b1       = delay_ref_q;
      end
      6'd15: begin
        preload1 = 48'(partial_q[3]) <<< 13;
        a1       = stored_operand(cov_q[P33]);
        b1       = delay_ref_q;
      end
      6'd21: begin
        a1 = partial_q[1];
        b1 = inv;
      end
      6'd22: begin
        a1 = partial_q[3];
        b1 = inv;
      end
      6'd25: begin
        a1 = gain_q[0];
        b1 = partial_q[1];
      end
      6'd26: begin
        a1 = gain_q[0];
        b1 = partial_q[3];
      end
      6'd27: begin
        a1 = gain_q[1];
        b1 = partial_q[2];
      end
      6'd28: begin
        a1 = gain_q[2];
        b1 = partial_q[2];
      end
      6'd29: begin
        a1 = gain_q[3];
        b1 = partial_q[3];
      end
      6'd30: begin
        a1 = gain_q[1];
        b1 = error_q;
      end
      6'd31: begin
        a1 = gain_q[3];
        b1 = error_q;
      end
      default: issue1 = 1'b0;
    endcase
  end

  rls_mac u_mac0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .issue     (issue0),
    .load      (load0),
    .negate    (1'b0),
    .operand_a (a0),
    .operand_b (b0),
    .preload   (preload0),
    .acc       (acc0)
  );

  rls_mac u_mac1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .issue     (issue1),
    .load      (load1),
    .negate    (negate1),
    .operand_a (a1),
    .operand_b (b1),
    .preload   (preload1),
    .acc       (acc1)
  );

  // ---------------------------------------------------------------------------
  // Results taken from the accumulators
  // ---------------------------------------------------------------------------
  // pi_i replaces q_i in partial_q once q_i has had its last use.
  always_ff @(posedge clk) begin
    if (at(6)) begin
      delay_ref_q <= take(acc0, 20);
    end
    if (at(7)) begin
      partial_q[3] <= take(acc1, 13);
    end
    if (at(8)) begin
      partial_q[2] <= take(acc0, 13);
    end
    if (at(9)) begin
      partial_q[1] <= take(acc1, 13);
    end
    if (at(10)) begin
      partial_q[0] <= take(acc0, 13);
    end
    if (at(11)) begin
      v_q <= take(acc1, 13);
    end
    if (at(14)) begin
      error_q <= take(acc1, 11);
    end
    if (at(15)) begin
      partial_q[0] <= take(acc1, 13);
    end
    if (at(16)) begin
      partial_q[1] <= take(acc1, 13);
    end
    if (at(17)) begin
      partial_q[2] <= take(acc1, 13);
    end
    if (at(18)) begin
      partial_q[3] <= take(acc1, 13);
    end
    if (at(24)) begin
      gain_q[0] <= take(acc0, 22);
      gain_q[1] <= take(acc1, 22);
    end
    if (at(25)) begin
      gain_q[2] <= take(acc0, 22);
      gain_q[3] <= take(acc1, 22);
    end
  end

  // ---------------------------------------------------------------------------
  // Reciprocal, shared by the lanes
  // ---------------------------------------------------------------------------
  assign recip_s      = acc0;
  assign recip_shift  = shift_q;
  assign recip_select = at(14);

  // ---------------------------------------------------------------------------
  // Write-back, through the shared channels
  // ---------------------------------------------------------------------------
  logic signed [31:0] base0;
  logic signed [31:0] base1;
  logic signed [31:0] result0;
  logic signed [31:0] result1;

  always_comb begin
    case (cycle_q)
      6'd28: begin
        base0 = cov_q[P00];
        base1 = cov_q[P01];
      end
      6'd29: begin
        base0 = cov_q[P02];
        base1 = cov_q[P03];
      end
      6'd30: begin
        base0 = cov_q[P11];
        base1 = cov_q[P12];
      end
      6'd31: begin
        base0 = cov_q[P13];
        base1 = cov_q[P22];
      end
      6'd32: begin
        base0 = cov_q[P23];
        base1 = cov_q[P33];
      end
      6'd33: begin
        base0 = theta_q[0];
        base1 = theta_q[1];
      end
      default: begin
        base0 = theta_q[2];
        base1 = theta_q[3];
      end
    endcase
  end

  logic parameter_q;

  // Growth hold
  // An update leaves out the forgetting growth when a diagonal term of the
  // covariance that it read is at or above the hold level, 512 - 2^(9-k) for
  // k = FORGET_SHIFT from 1 up and 192 for k = 0. The growth then cannot
  // carry a term out of the Q10.22 range, and at k = 0 the terms stay low
  // enough for the 24-bit sums of the next update. cov_q holds the terms that
  // the update read from cycle 6 to its last write.
  function automatic logic at_hold_level(input logic signed [31:0] value, input logic [3:0] shift);
    if (value[31]) begin
      return 1'b0;
    end else if (shift == 4'd0) begin
      return value[30] || (value[29] && value[28]);
    end
    return &(value[30:16] | (15'h7FFF >> shift));
  endfunction

  logic growth_hold;

  assign growth_hold = at_hold_level(cov_q[P00], shift_q) || at_hold_level(cov_q[P11], shift_q)
                    || at_hold_level(cov_q[P22], shift_q) || at_hold_level(cov_q[P33], shift_q);

  always_ff @(posedge clk) begin
    parameter_q <= at(32) || at(33);
  end

  assign writeback_select    = active_q && (cycle_q >= 6'd27) && (cycle_q <= 6'd33);
  assign writeback_product0  = acc0;
  assign writeback_product1  = acc1;
  assign writeback_base0     = base0;
  assign writeback_base1     = base1;
  assign writeback_parameter = parameter_q;
  assign writeback_hold_growth = growth_hold;
  assign result0             = writeback_result0;
  assign result1             = writeback_result1;

  logic [31:0] count_next;
  logic [31:0] error_word;

  assign count_next = count_q + 32'd1;
  assign error_word = 32'(error_q);

  always_comb begin
    cov_wen   = active_q && (cycle_q >= 6'd31) && (cycle_q <= 6'd35);
    cov_waddr = {sub_q, 3'(cycle_q - 6'd31)};
    cov_wdata = {result1, result0};

    par_wen   = active_q && (cycle_q >= 6'd35);
    par_waddr = {sub_q, 3'd2};
    par_wdata = {error_word, count_next};
    if (cycle_q == 6'd36) begin
      par_waddr = {sub_q, 3'd0};
      par_wdata = {result1, result0};
    end else if (cycle_q == 6'd37) begin
      par_waddr = {sub_q, 3'd1};
      par_wdata = {result1, result0};
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  assign active    = active_q;
  assign busy      = active_q && (cycle_q != 6'(LAST_CYCLE));
  assign busy_sub  = sub_q;
  assign done      = at(6'(LAST_CYCLE));
  assign done_last = at(6'(LAST_CYCLE)) && last_q;

endmodule
