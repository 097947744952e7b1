// =============================================================================
// occ.sv   On-chip clock controller for a fast domain
// =============================================================================
module occ (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_en,
  input  logic test_mode,
  output logic clk_out
);

  // ---------------------------------------------------------------------------
  // Capture pulse control
  // ---------------------------------------------------------------------------
  // These flops run on the raw functional clock and stay out of the scan
  // chains. They need no reset because the armed state is reached within
  // three clk cycles whenever scan_en is high or test_mode is low.
  logic       armed;
  logic       armed_sync;
  logic [1:0] pulse_count_q;
  logic       pulse_enable_q;

  assign armed = scan_en | ~test_mode;

  sync_2ff #(.WIDTH(1)) u_sync_arm (
    .clk (clk),
    .d   (armed),
    .q   (armed_sync)
  );

  always_ff @(posedge clk) begin
    if (armed_sync) begin
      pulse_count_q <= 2'd0;
    end else if (pulse_count_q != 2'd3) begin
      pulse_count_q <= pulse_count_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    pulse_enable_q <= ~armed_sync & ~pulse_count_q[1];
  end

  // ---------------------------------------------------------------------------
  // Capture clock gate
  // ---------------------------------------------------------------------------
  logic capture_clk;

  clock_gate u_icg (
    .clk     (clk),
    .en      (pulse_enable_q),
    .test_en (1'b0),
    .gclk    (capture_clk)
  );

  // ---------------------------------------------------------------------------
  // Shift mux
  // ---------------------------------------------------------------------------
  // Kit cells are placed directly so synthesis cannot restructure the clock
  // path. The shift select is the scan_en port itself, so case analysis
  // leaves one clock at the shift mux per mode.
  logic scan_en_n;
  logic test_clk;
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_shift_inv (
    .A  (scan_en),
    .Y  (scan_en_n)
  );

  AO22x2_ASAP7_75t_R u_shift_mux (
    .A1 (scan_en),
    .A2 (scan_clk),
    .B1 (scan_en_n),
    .B2 (capture_clk),
    .Y  (test_clk)
  );

  // ---------------------------------------------------------------------------
  // Mode switch
  // ---------------------------------------------------------------------------
  // Each arm of u_mode_mux takes its enable from a latch that is open only
  // while the arm's clock is low, so a test_mode change at any clock phase
  // passes whole pulses. The test arm is requested only after the functional
  // arm has been closed for a cycle.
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
    .CLK (test_clk),
    .D   (test_request),
    .Q   (test_gate)
  );

  AO22x2_ASAP7_75t_R u_mode_mux (
    .A1 (test_gate),
    .A2 (test_clk),
    .B1 (func_gate),
    .B2 (clk),
    .Y  (clk_out)
  );

endmodule
