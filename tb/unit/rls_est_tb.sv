// =============================================================================
// rls_est_tb.sv   Estimator unit testbench against model vectors
// =============================================================================
`timescale 1ns / 1ps

module rls_est_tb
  import tical_pkg::*;
#(
  parameter int MACS = EST_MACS
);

  localparam int MAX_RECORDS = 4096;

  // ---------------------------------------------------------------------------
  // Clock, reset and device
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.625 clk = ~clk;

  logic               hold = 1'b0;
  logic               clear = 1'b0;
  logic [3:0]         forget_shift = 4'd6;
  logic               smp_in_reset = 1'b0;
  logic               upd_valid = 1'b0;
  logic               upd_ready;
  logic [3:0]         upd_sub = '0;
  logic [11:0]        upd_y = '0;
  logic [15:0]        upd_ri = '0;
  logic [15:0]        upd_rq = '0;
  logic [15:0]        upd_di = '0;
  logic [15:0]        upd_dq = '0;
  logic [17:0]        upd_residual = '0;
  logic               upd_last = 1'b0;
  logic               rd_req = 1'b0;
  logic [7:0]         rd_addr = '0;
  logic               rd_ack;
  logic [63:0]        rd_data;
  logic               par_hold = 1'b0;
  logic               par_req = 1'b0;
  logic [3:0]         par_sub = '0;
  logic               par_ack;
  logic [31:0]        par_a;
  logic [31:0]        par_b;
  logic [31:0]        par_c;
  logic [31:0]        par_d;
  logic               adj_valid = 1'b0;
  logic [18:0]        adj_value = '0;
  logic               adj_done;
  logic               idle;
  logic [31:0]        update_count;
  logic               upd_done;
  logic               last_done;
  logic               cov_wen;
  logic [6:0]         cov_waddr;
  logic [63:0]        cov_wdata;
  logic [63:0]        cov_wmask;
  logic               cov_ren;
  logic [6:0]         cov_raddr;
  logic [63:0]        cov_rdata;
  logic               par_wen;
  logic [6:0]         par_waddr;
  logic [63:0]        par_wdata;
  logic [63:0]        par_wmask;
  logic               par_ren;
  logic [6:0]         par_raddr;
  logic [63:0]        par_rdata;

  rls_est #(.MACS(MACS)) u_rls_est (.*);

  rls_state u_cov (
    .clk   (clk),
    .wen   (cov_wen),
    .waddr (cov_waddr),
    .wdata (cov_wdata),
    .wmask (cov_wmask),
    .ren   (cov_ren),
    .raddr (cov_raddr),
    .rdata (cov_rdata)
  );

  rls_state u_par (
    .clk   (clk),
    .wen   (par_wen),
    .waddr (par_waddr),
    .wdata (par_wdata),
    .wmask (par_wmask),
    .ren   (par_ren),
    .raddr (par_raddr),
    .rdata (par_rdata)
  );

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------
  logic [19:0] records [8*MAX_RECORDS];
  logic [19:0] settings [3];
  logic [63:0] expected [256+64];  // 256 state words, then a, b, c, d per sub-stream
  string       folder;
  int          record_count;
  int          errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t %s", $time, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Latency and interval monitor
  // ---------------------------------------------------------------------------
  longint accept_time [$];
  longint cycle = 0;
  longint first_done = -1;
  longint final_done = -1;
  int     done_count = 0;
  int     worst_latency = 0;
  int     last_seen = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (upd_done) begin
      longint latency;
      if (accept_time.size() == 0) begin
        fail("upd_done without an accepted update");
      end else begin
        latency = cycle - accept_time.pop_front();
        if (latency > worst_latency) begin
          worst_latency = int'(latency);
        end
        if (latency != EST_LATENCY) begin
          fail($sformatf("latency %0d", latency));
        end
      end
      if (first_done < 0) begin
        first_done = cycle;
      end
      final_done = cycle;
      done_count++;
    end
    if (last_done) begin
      last_seen++;
      if (!upd_done) begin
        fail("last_done without upd_done");
      end
    end
    if (smp_in_reset || clear) begin
      accept_time.delete();
    end
    if (upd_valid && upd_ready) begin
      accept_time.push_back(cycle);
    end
    if (smp_in_reset && upd_ready) begin
      fail("upd_ready during smp_in_reset");
    end
  end

  // ---------------------------------------------------------------------------
  // Port tasks
  // ---------------------------------------------------------------------------
  task automatic state_read(input logic [7:0] address, output logic [63:0] word);
    @(negedge clk);
    rd_req  = 1'b1;
    rd_addr = address;
    do @(posedge clk); while (!rd_ack);
    word = rd_data;
    #0.1;
    rd_req = 1'b0;
  endtask

  task automatic param_read(input logic [3:0] sub, output logic [31:0] values [4]);
    @(negedge clk);
    par_req = 1'b1;
    par_sub = sub;
    do @(posedge clk); while (!par_ack);
    values[0] = par_a;
    values[1] = par_b;
    values[2] = par_c;
    values[3] = par_d;
    #0.1;
    par_req = 1'b0;
  endtask

  task automatic wait_idle();
    do @(posedge clk); while (!idle);
  endtask

  logic stop_feed = 1'b0;

  task automatic feed(input int first, input int count, input int gap_percent);
    for (int n = first; n < first + count && !stop_feed; n++) begin
      @(negedge clk);
      while ($urandom_range(99) < gap_percent) begin
        upd_valid = 1'b0;
        @(negedge clk);
      end
      upd_valid    = 1'b1;
      upd_sub      = records[8*n][3:0];
      upd_y        = records[8*n+1][11:0];
      upd_ri       = records[8*n+2][15:0];
      upd_rq       = records[8*n+3][15:0];
      upd_di       = records[8*n+4][15:0];
      upd_dq       = records[8*n+5][15:0];
      upd_last     = records[8*n+6][0];
      upd_residual = records[8*n+7][17:0];
      do @(posedge clk); while (!upd_ready && !stop_feed);
    end
    @(negedge clk);
    upd_valid = 1'b0;
    upd_last  = 1'b0;
  endtask

  function automatic logic [63:0] cleared_word(input int address);
    int sub;
    int word;
    sub  = (address % 128) / 8;
    word = address % 8;
    if (address < 128) begin
      if (word == 0) begin
        return (sub < 8) ? 64'h0000_0000_1000_0000 : 64'h1000_0000_0000_0000;
      end
      return '0;
    end
    case (word)
      0, 2:    return {32'd0, EST_P0};
      3, 4:    return {EST_P0, 32'd0};
      default: return '0;
    endcase
  endfunction

  task automatic check_cleared(input string phase);
    logic [63:0] word;
    for (int w = 0; w < 256; w++) begin
      state_read(8'(w), word);
      if (word !== cleared_word(w)) begin
        fail($sformatf("%s word %0d %h expected %h", phase, w, word, cleared_word(w)));
      end
    end
  endtask

  // Random bridge reads while updates run: each must be answered.
  logic background = 1'b0;
  int   background_reads = 0;

  initial begin
    logic [63:0] word;
    forever begin
      @(negedge clk);
      if (background && $urandom_range(9) == 0) begin
        state_read(8'($urandom_range(255)), word);
        background_reads++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    logic [63:0] word;
    logic [31:0] values [4];
    longint      adjust_start;

    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case");
    end
    $readmemh({folder, "/records.hex"}, records);
    $readmemh({folder, "/settings.hex"}, settings);
    $readmemh({folder, "/expect.hex"}, expected);
    if ($isunknown(settings[2]) || $isunknown(expected[256 + 63])) begin
      $fatal(1, "vector files incomplete in %s", folder);
    end
    forget_shift = settings[0][3:0];
    record_count = int'(settings[2]);

    // Reset and sweep
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    if (idle) begin
      fail("idle during the reset sweep");
    end
    wait_idle();
    check_cleared("reset");

    // Updates with gaps and background reads
    background = 1'b1;
    feed(0, record_count, 20);
    background = 1'b0;
    wait_idle();
    if (done_count != record_count || update_count != 32'(record_count)) begin
      fail($sformatf("completed %0d count %0d of %0d", done_count, update_count, record_count));
    end
    if (last_seen != 1) begin
      fail($sformatf("last_done seen %0d times", last_seen));
    end

    // Final state through the bridge port
    for (int w = 0; w < 256; w++) begin
      state_read(8'(w), word);
      if (word !== expected[w]) begin
        fail($sformatf("state word %0d %h expected %h", w, word, expected[w]));
      end
    end

    // Phase adjustment and parameter reads under par_hold
    @(negedge clk);
    par_hold  = 1'b1;
    adj_valid = 1'b1;
    adj_value = settings[1][18:0];
    @(posedge clk);
    adjust_start = cycle;
    do @(posedge clk); while (!adj_done);
    if (cycle - adjust_start != 19) begin
      fail($sformatf("adjustment took %0d cycles", cycle - adjust_start));
    end
    #0.1;
    adj_valid = 1'b0;
    for (int s = 0; s < 16; s++) begin
      param_read(4'(s), values);
      for (int i = 0; i < 4; i++) begin
        if (values[i] !== expected[256 + 4*s + i][31:0]) begin
          fail($sformatf("sub %0d parameter %0d %h expected %h", s, i, values[i],
                         expected[256 + 4*s + i][31:0]));
        end
      end
    end
    @(negedge clk);
    par_hold = 1'b0;

    // Full-speed run for the interval, then CLEAR
    done_count = 0;
    first_done = -1;
    feed(0, (record_count < 200) ? record_count : 200, 0);
    wait_idle();
    $display("FIGURE update_interval %0.2f",
             real'(final_done - first_done) / real'(done_count - 1));
    $display("FIGURE update_latency %0d", worst_latency);
    $display("FIGURE estimator_macs %0d", MACS);
    @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    wait_idle();
    check_cleared("clear");

    // smp_in_reset in mid-traffic
    fork
      feed(0, 100, 10);
      begin
        repeat (300) @(posedge clk);
        @(negedge clk);
        stop_feed    = 1'b1;
        smp_in_reset = 1'b1;
        repeat (4) @(negedge clk);
        smp_in_reset = 1'b0;
      end
    join
    wait_idle();
    repeat (4) @(posedge clk);
    check_cleared("smp_in_reset");

    $display("background reads %0d", background_reads);
    if (errors == 0) begin
      $display("PASS rls_est MACS=%0d %s", MACS, folder);
      $finish;
    end else begin
      $fatal(1, "FAIL rls_est MACS=%0d %s errors %0d", MACS, folder, errors);
    end
  end

  initial begin
    #2000000;
    $fatal(1, "time-out");
  end

endmodule
