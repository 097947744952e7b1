// =============================================================================
// clk_test_mux.sv   Glitch-free scan clock switch for one domain
// =============================================================================
module clk_test_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  // ---------------------------------------------------------------------------
  // Mode switch
  // ---------------------------------------------------------------------------
  // The same switch as in occ, with scan_clk on the test arm. Its flops run on
  // the raw clock, have no reset and stay out of the scan chains.
  logic test_mode_n;
  logic func_enable;
  logic func_enable_n;
  logic func_off_q;
  logic func_gate;
  logic test_request;
  logic test_gate;

  INVx1_ASAP7_75t_R u_mode_inv (
    .A  (test_mode),
    .Y  (test_mode_n)
  );

  sync_2ff #(.WIDTH(1)) u_sync_mode (
    .clk (clk),
    .d   (test_mode_n),
    .q   (func_enable)
  );

  always_ff @(posedge clk) begin
    func_off_q <= ~func_enable;
  end

  INVx1_ASAP7_75t_R u_func_inv (
    .A  (func_enable),
    .Y  (func_enable_n)
  );

  AND3x1_ASAP7_75t_R u_test_and (
    .A  (test_mode),
    .B  (func_off_q),
    .C  (func_enable_n),
    .Y  (test_request)
  );

  DLLx1_ASAP7_75t_R u_func_latch (
    .CLK (clk),
    .D   (func_enable),
    .Q   (func_gate)
  );

  DLLx1_ASAP7_75t_R u_test_latch (
    .CLK (scan_clk),
    .D   (test_request),
    .Q   (test_gate)
  );

  AO22x2_ASAP7_75t_R u_mode_mux (
    .A1 (test_gate),
    .A2 (scan_clk),
    .B1 (func_gate),
    .B2 (clk),
    .Y  (clk_out)
  );

endmodule
