// =============================================================================
// growth_hold_level.v   Hold-level compare of the patch, complemented inputs
// =============================================================================
// Each input is the QN output of a scan flop, so it carries the complement of
// its register: shift_n of the lane's FORGET_SHIFT, the diagonal terms' bits
// 31 down to 16, and the write-back select.
module growth_hold_level (
  input  wire [3:0]  shift_n,
  input  wire [15:0] p00_n,
  input  wire [15:0] p11_n,
  input  wire [15:0] p22_n,
  input  wire [15:0] p33_n,
  input  wire        select_n,
  output wire        hold_n
);

  wire [3:0] shift = ~shift_n;

  function at_level(input [15:0] value_n, input [3:0] shift);
    reg [15:0] value;
    begin
      value = ~value_n;
      if (value[15])
        at_level = 1'b0;
      else if (shift == 4'd0)
        at_level = value[14] | (value[13] & value[12]);
      else
        at_level = &(value[14:0] | (15'h7FFF >> shift));
    end
  endfunction

  assign hold_n = ~(~select_n & (at_level(p00_n, shift) | at_level(p11_n, shift)
                               | at_level(p22_n, shift) | at_level(p33_n, shift)));

endmodule
