// =============================================================================
// coef_post_tb.sv   Coefficient post-processing unit testbench
// =============================================================================
`timescale 1ns / 1ps

module coef_post_tb
  import tical_pkg::*;
;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.625 clk = ~clk;

  logic                         smp_in_reset = 1'b0;
  logic                         clear = 1'b0;
  logic                         last_done = 1'b0;
  logic                         par_hold;
  logic                         par_req;
  logic [3:0]                   par_sub;
  logic                         par_ack = 1'b0;
  logic [31:0]                  par_a;
  logic [31:0]                  par_b;
  logic [31:0]                  par_c;
  logic [31:0]                  par_d;
  logic                         adj_valid;
  logic [18:0]                  adj_value;
  logic                         adj_done = 1'b0;
  logic [17:0]                  timing_phase;
  logic [SUBSTREAMS*COEF_W-1:0] shadow_set;
  logic                         set_req;
  logic                         set_ack = 1'b0;
  logic [15:0]                  set_count;
  logic                         set_pending;

  coef_post u_coef_post (.*);

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------
  logic [31:0] params [64];
  logic [31:0] expected [2 * 50];
  string       folder;
  int          errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t %s", $time, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Estimator responders
  // ---------------------------------------------------------------------------
  initial begin
    forever begin
      @(posedge clk);
      if (par_req && !par_ack) begin
        if (!par_hold) begin
          fail("par_req without par_hold");
        end
        repeat (3) @(posedge clk);
        #0.1;
        par_a   = params[4*par_sub];
        par_b   = params[4*par_sub+1];
        par_c   = params[4*par_sub+2];
        par_d   = params[4*par_sub+3];
        par_ack = 1'b1;
        @(posedge clk);
        #0.1;
        par_ack = 1'b0;
      end
    end
  end

  initial begin
    logic signed [47:0] adjusted;
    forever begin
      @(posedge clk);
      if (adj_valid && !adj_done) begin
        repeat (18) @(posedge clk);
        for (int s = 0; s < 16; s++) begin
          adjusted = 48'(signed'(params[4*s+3])) - (48'(signed'(adj_value)) <<< 12);
          if (adjusted > 48'sh7FFF_FFFF) begin
            adjusted = 48'sh7FFF_FFFF;
          end else if (adjusted < -48'sh8000_0000) begin
            adjusted = -48'sh8000_0000;
          end
          params[4*s+3] = adjusted[31:0];
        end
        #0.1;
        adj_done = 1'b1;
        @(posedge clk);
        #0.1;
        adj_done = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Set checks and the coefficient bank side of the handshake
  // ---------------------------------------------------------------------------
  int     estimate = 0;
  longint cycle = 0;
  longint request_cycle = 0;
  int     post_cycles = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    forever begin
      @(posedge clk);
      if (set_req) begin
        post_cycles = int'(cycle - request_cycle);
        if (timing_phase !== expected[50*estimate][17:0]) begin
          fail($sformatf("estimate %0d timing %h expected %h", estimate, timing_phase,
                         expected[50*estimate]));
        end
        for (int s = 0; s < 16; s++) begin
          for (int f = 0; f < 3; f++) begin
            logic [17:0] got;
            logic [17:0] want;
            got  = (f == 2) ? shadow_set[50*s+32 +: 18] : 18'(shadow_set[50*s+16*f +: 16]);
            want = expected[50*estimate + 2 + 3*s + f][17:0];
            if (got !== want) begin
              fail($sformatf("estimate %0d sub %0d field %0d %h expected %h", estimate, s, f,
                             got, want));
            end
          end
        end
        repeat (7) @(posedge clk);
        #0.1;
        set_ack = 1'b1;
        do @(posedge clk); while (set_req);
        repeat (7) @(posedge clk);
        #0.1;
        set_ack = 1'b0;
        estimate++;
      end
    end
  end

  task automatic pulse_last_done();
    @(negedge clk);
    last_done = 1'b1;
    request_cycle = cycle;
    @(negedge clk);
    last_done = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case");
    end
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/expect.hex"}, expected);
    if ($isunknown(params[63]) || $isunknown(expected[2 * 50 - 1])) begin
      $fatal(1, "vector files incomplete in %s", folder);
    end

    repeat (8) @(posedge clk);
    rst_n = 1'b1;

    // Two estimates in a row, the second while the first is still offered
    pulse_last_done();
    do @(posedge clk); while (!set_req);
    $display("post cycles %0d", post_cycles);
    pulse_last_done();
    do @(posedge clk); while (estimate < 2);
    if (set_count != 16'd2) begin
      fail($sformatf("set count %0d", set_count));
    end

    // clk_smp reset in the middle of an estimate drops it and keeps T
    pulse_last_done();
    repeat (300) @(posedge clk);
    @(negedge clk);
    smp_in_reset = 1'b1;
    @(negedge clk);
    smp_in_reset = 1'b0;
    repeat (3000) @(posedge clk);
    if (set_req || par_hold || estimate != 2) begin
      fail("estimate not abandoned by smp_in_reset");
    end
    if (timing_phase !== expected[50][17:0]) begin
      fail("timing phase lost at smp_in_reset");
    end

    if (errors == 0) begin
      $display("PASS coef_post %s", folder);
      $finish;
    end else begin
      $fatal(1, "FAIL coef_post %s errors %0d", folder, errors);
    end
  end

  initial begin
    #200000;
    $fatal(1, "time-out");
  end

endmodule
