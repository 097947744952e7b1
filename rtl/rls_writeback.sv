// =============================================================================
// rls_writeback.sv   New covariance or parameter term, three stages
// =============================================================================
module rls_writeback (
  input  logic               clk,

  input  logic signed [47:0] product,
  input  logic signed [31:0] base,
  input  logic               parameter_term,
  input  logic [3:0]         forget_shift,
  input  logic               hold_growth,

  output logic signed [31:0] result
);

  // ---------------------------------------------------------------------------
  // Stage 1: scale the product
  // ---------------------------------------------------------------------------
  logic [4:0]         product_shift;
  logic signed [47:0] scaled_q;
  logic signed [31:0] base_q;
  logic               parameter1_q;
  logic [3:0]         shift1_q;

  assign product_shift = parameter_term ? 5'd6 + 5'(forget_shift) : 5'd4 + 5'(forget_shift);

  // A covariance term subtracts the product, as the ones' complement here and
  // a carry into the stage 2 adder.
  logic signed [47:0] scaled;

  assign scaled = product >>> product_shift;

  always_ff @(posedge clk) begin
    scaled_q     <= parameter_term ? scaled : ~scaled;
    base_q       <= base;
    parameter1_q <= parameter_term;
    shift1_q     <= forget_shift;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: apply it to the old term
  // ---------------------------------------------------------------------------
  // hold_growth belongs to the term in this stage, not to the inputs of stage
  // 1: it comes from the lane that owns the term, which holds it over its
  // whole write-back window.
  logic signed [47:0] term;
  logic signed [47:0] term_q;
  logic signed [47:0] growth_q;

  assign term = 48'(base_q) + scaled_q + {47'd0, ~parameter1_q};

  always_ff @(posedge clk) begin
    term_q   <= term;
    growth_q <= (parameter1_q || hold_growth) ? 48'sd0 : term >>> shift1_q;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: forgetting growth and saturation
  // ---------------------------------------------------------------------------
  logic signed [47:0] grown;

  assign grown = term_q + growth_q;

  always_ff @(posedge clk) begin
    if (grown > 48'sh0000_7FFF_FFFF) begin
      result <= 32'sh7FFF_FFFF;
    end else if (grown < -48'sh0000_8000_0000) begin
      result <= -32'sh8000_0000;
    end else begin
      result <= 32'(grown);
    end
  end

endmodule
