// =============================================================================
// ref_gen_tb.sv   Reference generator unit testbench against model vectors
// =============================================================================
`timescale 1ns / 1ps

module ref_gen_tb;
  import tical_pkg::*;

  localparam int DESC_W      = 56;
  localparam int FILL_LINES  = 129;
  localparam int MAX_FILLS   = 32;
  localparam int MAX_RECORDS = 16384;
  localparam int RECORD_W    = 104;
  localparam int NEVER       = 32'hFFFFFFFF;
  localparam int TIMEOUT     = 400000;
  localparam int START_LIMIT = 33;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------
  logic [31:0]       settings [9];
  logic [31:0]       store_words [512];
  logic [255:0]      table_rows [128];
  logic [63:0]       buffers [MAX_FILLS*FILL_LINES];
  logic [RECORD_W-1:0] expected [MAX_RECORDS];

  string case_dir;
  string case_name;
  int    fills;
  int    records;
  int    records_before;
  int    reset_fill;
  int    errors;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  logic clk_est;
  logic clk_smp;

  initial begin
    clk_est = 1'b0;
    forever #0.625 clk_est = !clk_est;
  end

  initial begin
    clk_smp = 1'b0;
    #0.3;
    forever #0.5 clk_smp = !clk_smp;
  end

  // ---------------------------------------------------------------------------
  // Design under test and memories
  // ---------------------------------------------------------------------------
  logic                          rst_n;
  logic                          smp_in_reset;
  logic                          hold;
  logic [DELAY_W-1:0]            timing_phase;
  logic [15:0]                   sym_step;
  logic                          busy;
  logic [CAP_BUFFERS*DESC_W-1:0] cap_desc;
  logic [CAP_BUFFERS*64-1:0]     cap_rdata;
  logic [CAP_BUFFERS-1:0]        cap_full;
  logic [CAP_BUFFERS-1:0]        cap_release;
  logic [CAP_BUFFERS-1:0]        cap_ren;
  logic [6:0]                    cap_raddr;
  logic                          sym0_ce;
  logic                          sym1_ce;
  logic [7:0]                    sym_addr;
  logic [31:0]                   sym0_rdata;
  logic [31:0]                   sym1_rdata;
  logic                          table_ce;
  logic [5:0]                    table_addr;
  logic [255:0]                  pulse_rdata;
  logic [255:0]                  deriv_rdata;
  logic                          upd_valid;
  logic                          upd_ready;
  logic [3:0]                    upd_sub;
  logic [SAMPLE_W-1:0]           upd_y;
  logic signed [REF_W-1:0]       upd_ri;
  logic signed [REF_W-1:0]       upd_rq;
  logic signed [REF_W-1:0]       upd_di;
  logic signed [REF_W-1:0]       upd_dq;
  logic signed [17:0]            upd_residual;
  logic                          upd_last;

  ref_gen u_dut (
    .clk (clk_est),
    .*
  );

  logic [CAP_BUFFERS-1:0] write_enable;
  logic [6:0]             write_address;
  logic [63:0]            write_data;

  for (genvar i = 0; i < CAP_BUFFERS; i++) begin : g_cap
    cap_buffer u_cap (
      .wclk  (clk_smp),
      .wen   (write_enable[i]),
      .waddr (write_address),
      .wdata (write_data),
      .rclk  (clk_est),
      .ren   (cap_ren[i]),
      .raddr (cap_raddr),
      .rdata (cap_rdata[i*64 +: 64])
    );
  end

  logic         host_sel;
  logic         host_ce;
  logic         host_we;
  logic [7:0]   host_addr;
  logic [255:0] host_wdata;
  logic [3:0]   host_target;

  assign host_sel = hold && !busy;

  sym_store u_sym0 (
    .clk        (clk_est),
    .host_sel   (host_sel),
    .ref_ce     (sym0_ce),
    .ref_addr   (sym_addr),
    .host_ce    (host_ce && host_target[0]),
    .host_we    (host_we),
    .host_addr  (host_addr),
    .host_wdata (host_wdata[31:0]),
    .rdata      (sym0_rdata)
  );

  sym_store u_sym1 (
    .clk        (clk_est),
    .host_sel   (host_sel),
    .ref_ce     (sym1_ce),
    .ref_addr   (sym_addr),
    .host_ce    (host_ce && host_target[1]),
    .host_we    (host_we),
    .host_addr  (host_addr),
    .host_wdata (host_wdata[31:0]),
    .rdata      (sym1_rdata)
  );

  pulse_table u_pulse (
    .clk        (clk_est),
    .host_sel   (host_sel),
    .ref_ce     (table_ce),
    .ref_addr   (table_addr),
    .host_ce    (host_ce && host_target[2]),
    .host_we    (host_we),
    .host_addr  (host_addr[5:0]),
    .host_wdata (host_wdata),
    .rdata      (pulse_rdata)
  );

  pulse_table u_deriv (
    .clk        (clk_est),
    .host_sel   (host_sel),
    .ref_ce     (table_ce),
    .ref_addr   (table_addr),
    .host_ce    (host_ce && host_target[3]),
    .host_we    (host_we),
    .host_addr  (host_addr[5:0]),
    .host_wdata (host_wdata),
    .rdata      (deriv_rdata)
  );

  // ---------------------------------------------------------------------------
  // Capture side, clk_smp
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    FILL_WAIT,
    FILL_WRITE,
    FILL_ARM
  } fill_state_t;

  fill_state_t     fill_state;
  int              fill_index;
  int              fill_limit;
  int              fill_word;
  logic [1:0]      fill_ring;
  logic            fill_run;
  logic            fill_restart;
  logic [DESC_W-1:0] desc_q [CAP_BUFFERS];

  for (genvar i = 0; i < CAP_BUFFERS; i++) begin : g_desc
    assign cap_desc[i*DESC_W +: DESC_W] = desc_q[i];
  end

  always @(posedge clk_smp) begin
    write_enable <= '0;
    if (fill_restart) begin
      cap_full   <= '0;
      fill_state <= FILL_WAIT;
      fill_ring  <= 2'd0;
      fill_index <= reset_fill;
      fill_limit <= fills;
    end else if (fill_run) begin
      for (int i = 0; i < CAP_BUFFERS; i++) begin
        if (cap_full[i] && cap_release[i]) begin
          cap_full[i] <= 1'b0;
        end
      end
      case (fill_state)
        FILL_WAIT: begin
          if ((fill_index < fill_limit) && !cap_full[fill_ring] && !cap_release[fill_ring]) begin
            desc_q[fill_ring] <= buffers[fill_index*FILL_LINES][DESC_W-1:0];
            fill_word         <= 0;
            fill_state        <= FILL_WRITE;
          end
        end
        FILL_WRITE: begin
          write_enable[fill_ring] <= 1'b1;
          write_address           <= 7'(fill_word);
          write_data              <= buffers[fill_index*FILL_LINES + 1 + fill_word];
          fill_word               <= fill_word + 1;
          if (fill_word == int'(desc_q[fill_ring][51:45])) begin
            fill_state <= FILL_ARM;
          end
        end
        default: begin
          cap_full[fill_ring] <= 1'b1;
          fill_ring           <= fill_ring + 2'd1;
          fill_index          <= fill_index + 1;
          fill_state          <= FILL_WAIT;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Update check, clk_est
  // ---------------------------------------------------------------------------
  int   cycle;
  int   taken;
  int   reset_count;
  logic reset_done;

  function automatic logic [RECORD_W-1:0] record_seen();
    return {2'd0, upd_residual, 3'd0, upd_sub, upd_y, upd_ri, upd_rq, upd_di, upd_dq, upd_last};
  endfunction

  always @(posedge clk_est) begin
    if (rst_n && !smp_in_reset && upd_valid && upd_ready) begin
      if ((taken >= records) || (!reset_done && (reset_fill != NEVER) && (taken >= records_before))) begin
        if (errors < 10) $display("MISMATCH %s: update %0d beyond the expected list", case_name, taken);
        errors++;
      end else if (record_seen() !== expected[taken]) begin
        if (errors < 10) begin
          $display("MISMATCH %s update %0d cycle %0d", case_name, taken, cycle);
          $display("  seen     %h", record_seen());
          $display("  expected %h", expected[taken]);
        end
        errors++;
      end
      taken <= taken + 1;
    end
  end

  // Memory ports stay with the bridge while held and not busy
  always @(posedge clk_est) begin
    if (rst_n && hold && !busy && (cap_ren != '0 || sym0_ce || sym1_ce || table_ce)) begin
      if (errors < 10) $display("MISMATCH %s cycle %0d: memory read while held and not busy", case_name, cycle);
      errors++;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  task automatic host_write(input logic [3:0] target, input int address, input logic [255:0] data);
    @(negedge clk_est);
    host_target = target;
    host_ce     = 1'b1;
    host_we     = 1'b1;
    host_addr   = 8'(address);
    host_wdata  = data;
    @(negedge clk_est);
    host_ce     = 1'b0;
    host_we     = 1'b0;
  endtask

  real  full_time;
  real  first_time;
  int   hold_on;
  int   hold_off;
  int   ready_period;
  int   busy_after_hold;

  always @(posedge clk_est) begin
    cycle <= cycle + 1;
  end

  initial begin
    if (!$value$plusargs("dir=%s", case_dir)) case_dir = "tests/cases/ref_gen";
    if (!$value$plusargs("case=%s", case_name)) case_name = "basic";
    $readmemh({case_dir, "/", case_name, ".config.hex"}, settings);
    $readmemh({case_dir, "/", case_name, ".stores.hex"}, store_words);
    $readmemh({case_dir, "/", case_name, ".tables.hex"}, table_rows);
    $readmemh({case_dir, "/", case_name, ".buffers.hex"}, buffers);
    $readmemh({case_dir, "/", case_name, ".expect.hex"}, expected);
    timing_phase   = settings[0][DELAY_W-1:0];
    sym_step       = settings[1][15:0];
    fills          = int'(settings[2]);
    ready_period   = int'(settings[3]);
    hold_on        = int'(settings[4]);
    hold_off       = int'(settings[5]);
    reset_fill     = int'(settings[6]);
    records_before = int'(settings[7]);
    records        = int'(settings[8]);
    errors         = 0;
    taken          = 0;
    cycle          = 0;
    reset_done     = 1'b0;
    full_time      = -1.0;
    first_time     = -1.0;
    busy_after_hold = 0;

    rst_n        = 1'b0;
    smp_in_reset = 1'b0;
    hold         = 1'b1;
    host_ce      = 1'b0;
    host_we      = 1'b0;
    host_target  = 4'd0;
    upd_ready    = 1'b0;
    fill_run     = 1'b0;
    fill_restart = 1'b1;
    cap_full     = '0;
    repeat (8) @(negedge clk_est);
    rst_n = 1'b1;

    // Stores and tables through the bridge side
    for (int w = 0; w < 256; w++) begin
      host_write(4'b0001, w, {224'd0, store_words[w]});
      host_write(4'b0010, w, {224'd0, store_words[256 + w]});
    end
    for (int r = 0; r < 64; r++) begin
      host_write(4'b0100, r, table_rows[r]);
      host_write(4'b1000, r, table_rows[64 + r]);
    end

    @(negedge clk_smp);
    fill_restart = 1'b0;
    fill_run     = 1'b1;
    fill_index   = 0;
    fill_limit   = (reset_fill == NEVER) ? fills : reset_fill;
    @(negedge clk_est);
    hold  = 1'b0;
    cycle = 0;

    fork
      // Update acceptance pattern
      forever begin
        @(negedge clk_est);
        upd_ready = (ready_period <= 1) || (cycle % ready_period == 0);
      end

      // HOLD window with bridge reads while the ports are free
      if (hold_off > hold_on) begin
        wait (cycle == hold_on);
        @(negedge clk_est);
        hold = 1'b1;
        while (busy) begin
          @(negedge clk_est);
          busy_after_hold++;
        end
        while (cycle < hold_off) begin
          @(negedge clk_est);
          host_target = 4'b1111;
          host_ce     = 1'b1;
          host_we     = 1'b0;
          host_addr   = 8'(cycle * 37);
        end
        @(negedge clk_est);
        host_ce = 1'b0;
        hold    = 1'b0;
      end

      // clk_smp reset in mid-traffic
      if (reset_fill != NEVER) begin
        wait (taken >= records_before / 2);
        @(negedge clk_est);
        smp_in_reset = 1'b1;
        fill_run     = 1'b0;
        fill_restart = 1'b1;
        repeat (8) @(negedge clk_est);
        if (upd_valid || (cap_release != '0)) begin
          $display("MISMATCH %s: update or release left high in smp_in_reset", case_name);
          errors++;
        end
        smp_in_reset = 1'b0;
        taken        = records_before;
        reset_done   = 1'b1;
        @(negedge clk_smp);
        fill_restart = 1'b0;
        fill_run     = 1'b1;
      end

      // Start-up time of the first buffer
      begin
        wait (cap_full[0]);
        full_time = $realtime;
        wait (upd_valid);
        first_time = $realtime;
      end
    join_none

    wait ((taken >= records) || (cycle >= TIMEOUT));
    repeat (200) @(negedge clk_est);

    if ((records <= 0) || (fills <= 0)) begin
      $display("MISMATCH %s: no vectors read", case_name);
      errors++;
    end
    if (taken != records) begin
      $display("MISMATCH %s: %0d updates taken, %0d expected", case_name, taken, records);
      errors++;
    end
    if (upd_valid || (cap_full != '0) || (cap_release != '0) || busy) begin
      $display("MISMATCH %s: not idle at the end (valid %b full %b release %b busy %b)",
               case_name, upd_valid, cap_full, cap_release, busy);
      errors++;
    end
    if ((first_time - full_time) > START_LIMIT * 1.25) begin
      $display("MISMATCH %s: first update %0.2f ns after full", case_name, first_time - full_time);
      errors++;
    end
    if (busy_after_hold > 24) begin
      $display("MISMATCH %s: busy for %0d cycles after HOLD", case_name, busy_after_hold);
      errors++;
    end
    $display("first update %0.2f ns after full, busy %0d cycles after hold",
             first_time - full_time, busy_after_hold);
    if (errors == 0) begin
      $display("PASS ref_gen %s: %0d updates from %0d buffers", case_name, records, fills);
    end else begin
      $display("FAIL ref_gen %s: %0d errors", case_name, errors);
    end
    $finish;
  end

endmodule
