// =============================================================================
// scan_shift_tb.sv   Scan shift testbench for the placed netlist
// =============================================================================
`timescale 1ns/10ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = 8;

  function automatic int longest_chain();
    int longest;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (CHAIN_LENGTH[c] > longest) begin
        longest = CHAIN_LENGTH[c];
      end
    end
    return longest;
  endfunction

  // Three phases of input bits (random, zeros, ones), each as long as the
  // longest chain, then a random tail that carries the last bits out.
  localparam int LONGEST  = longest_chain();
  localparam int PHASE    = LONGEST;
  localparam int CHECKED  = 3 * PHASE;
  localparam int CYCLES   = CHECKED + LONGEST;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic         scan_clk;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  wire          s_axi_arready;
  wire          s_axi_awready;
  wire          s_axi_bvalid;
  wire          s_axi_rvalid;
  wire          s_axi_wready;
  wire          smp_out_valid;
  wire  [263:0] fec_out_data;
  wire  [1:0]   s_axi_bresp;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire  [47:0]  smp_out_data;

  // The functional clocks run only for test entry, because the mode switch
  // of each root opens its test arm after three edges of its own clock. They
  // are low through shift, and the resets stay released.
  logic         clk_cfg;
  logic         clk_est;
  logic         clk_fec;
  logic         clk_smp;
  logic         entry;

  astilbe_tical dut (
    .clk_cfg       (clk_cfg),
    .clk_est       (clk_est),
    .clk_fec       (clk_fec),
    .clk_smp       (clk_smp),
    .frame_strobe  (1'b0),
    .rst_cfg_n     (1'b1),
    .rst_est_n     (1'b1),
    .rst_smp_n     (1'b1),
    .s_axi_arready (s_axi_arready),
    .s_axi_arvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awvalid (1'b0),
    .s_axi_bready  (1'b0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wvalid  (1'b0),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .smp_in_valid  (1'b0),
    .smp_out_valid (smp_out_valid),
    .test_mode     (test_mode),
    .fec_in_data   (264'd0),
    .fec_out_data  (fec_out_data),
    .s_axi_araddr  (16'd0),
    .s_axi_awaddr  (16'd0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .smp_in_data   (48'd0),
    .smp_out_data  (smp_out_data)
  );

  // ---------------------------------------------------------------------------
  // Input bits
  // ---------------------------------------------------------------------------
  // Bit n of a chain is applied before scan_clk edge n, counted from 1.
  bit [CYCLES:1] in_bits  [CHAINS];
  bit [CYCLES:1] out_bits [CHAINS];

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  initial begin
    logic [31:0] state;
    state = 32'h2545_f491;
    for (int n = 1; n <= CYCLES; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        state = xorshift(state);
        if (n > PHASE && n <= 2 * PHASE) begin
          in_bits[c][n] = 1'b0;
        end else if (n > 2 * PHASE && n <= CHECKED) begin
          in_bits[c][n] = 1'b1;
        end else begin
          in_bits[c][n] = state[16];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Test entry clocks
  // ---------------------------------------------------------------------------
  initial begin
    entry   = 1'b1;
    clk_smp = 1'b0;
    clk_est = 1'b0;
    clk_cfg = 1'b0;
    clk_fec = 1'b0;
  end

  always #0.5    clk_smp = entry & ~clk_smp;
  always #0.625  clk_est = entry & ~clk_est;
  always #1.0    clk_cfg = entry & ~clk_cfg;
  always #0.5555 clk_fec = entry & ~clk_fec;

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // scan_in changes and scan_out is sampled on the falling edge, half a
  // period away from the flops.
  initial begin
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_clk  = 1'b0;
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = 1'b0;
    end

    // Test entry
    #20 entry = 1'b0;
    #10;
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = in_bits[c][1];
    end

    for (int n = 1; n <= CYCLES; n++) begin
      #4 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        out_bits[c][n] = scan_out[c];
        if (n < CYCLES) begin
          scan_in[c] = in_bits[c][n + 1];
        end
      end
      #1;
    end

    report();
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  // After edge n a chain of L flops shows input bit n - L + 1 at scan_out,
  // complemented where the path holds an odd number of inversions.
  function automatic int mismatches(int c, int length, bit invert, int first, int last);
    int count;
    count = 0;
    for (int j = first; j <= last; j++) begin
      if (out_bits[c][j + length - 1] != (in_bits[c][j] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit explains(int c, int length, bit invert);
    for (int j = 1; j <= PHASE; j++) begin
      if (out_bits[c][j + length - 1] != (in_bits[c][j] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Delay and polarity that explain the random phase, if any
  function automatic string observed(int c);
    for (int length = 1; length <= CYCLES - PHASE + 1; length++) begin
      for (int invert = 0; invert < 2; invert++) begin
        if (explains(c, length, invert[0])) begin
          if (invert == 1) begin
            return $sformatf("shifts like %0d flops inverting", length);
          end
          return $sformatf("shifts like %0d flops", length);
        end
      end
    end
    return "matches no chain length";
  endfunction

  task automatic report();
    string names [3];
    int    passed;
    int    failed;
    names  = '{"random", "zeros", "ones"};
    passed = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      string detail;
      string polarity;
      int    wrong;
      wrong    = 0;
      detail   = "";
      polarity = "";
      if (CHAIN_INVERT[c]) begin
        polarity = " inverting";
      end
      for (int p = 0; p < 3; p++) begin
        int count;
        count  = mismatches(c, CHAIN_LENGTH[c], CHAIN_INVERT[c], p * PHASE + 1, (p + 1) * PHASE);
        wrong += count;
        detail = {detail, $sformatf(" %s %0d/%0d", names[p], count, PHASE)};
      end
      if (wrong == 0) begin
        passed++;
        $display("PASS chain %0d length %0d%s, wrong bits:%s", c, CHAIN_LENGTH[c], polarity, detail);
      end else begin
        failed++;
        $display("FAIL chain %0d length %0d%s, wrong bits:%s, %s", c, CHAIN_LENGTH[c], polarity,
                 detail, observed(c));
      end
    end
    $display("scan_shift_tb: %0d passed, %0d failed", passed, failed);
  endtask

endmodule
