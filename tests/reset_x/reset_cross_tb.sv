// =============================================================================
// reset_cross_tb.sv   clk_smp reset against coefficient accesses
// =============================================================================
`timescale 1ns/1ps

module reset_cross_tb;

  localparam int  TRIALS      = 240;
  localparam real STEP_NS     = 0.1;
  localparam real RESET_NS    = 10.0;
  localparam int  AXI_TIMEOUT = 1000;
  localparam int  MAX_REPORTS = 8;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // clk_cfg toggles in the same step as every clk_smp rise, so the related
  // domains see one edge.
  logic clk_smp  = 1'b0;
  logic clk_cfg  = 1'b0;
  logic clk_est  = 1'b0;
  logic clk_fec  = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    forever begin
      #0.5;
      clk_smp = 1'b1;
      clk_cfg = ~clk_cfg;
      #0.5;
      clk_smp = 1'b0;
    end
  end

  always #0.625 clk_est = ~clk_est;
  always #0.5555 clk_fec = ~clk_fec;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic          rst_smp_n     = 1'b0;
  logic          rst_cfg_n     = 1'b0;
  logic          rst_est_n     = 1'b0;
  logic [47:0]   smp_in_data   = '0;
  logic          smp_in_valid  = 1'b0;
  logic          frame_strobe  = 1'b0;
  logic [15:0]   s_axi_awaddr  = '0;
  logic          s_axi_awvalid = 1'b0;
  logic [31:0]   s_axi_wdata   = '0;
  logic [3:0]    s_axi_wstrb   = 4'hF;
  logic          s_axi_wvalid  = 1'b0;
  logic          s_axi_bready  = 1'b1;
  logic [15:0]   s_axi_araddr  = '0;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_rready  = 1'b1;
  logic [263:0]  fec_in_data   = '0;
  logic          scan_en       = 1'b0;
  logic          test_mode     = 1'b0;
  logic [7:0]    scan_in       = '0;

  wire  [47:0]   smp_out_data;
  wire           smp_out_valid;
  wire           s_axi_awready;
  wire           s_axi_wready;
  wire  [1:0]    s_axi_bresp;
  wire           s_axi_bvalid;
  wire           s_axi_arready;
  wire  [31:0]   s_axi_rdata;
  wire  [1:0]    s_axi_rresp;
  wire           s_axi_rvalid;
  wire  [263:0]  fec_out_data;
  wire  [7:0]    scan_out;

  astilbe_tical dut (.*);

  int errors = 0;

  task automatic error(input string text);
    if (errors < MAX_REPORTS) $display("FAIL %s (at %0.3f ns)", text, $realtime);
    errors++;
  endtask

  // ---------------------------------------------------------------------------
  // clk_smp reset as seen by the configuration slave
  // ---------------------------------------------------------------------------
  // The level that u_axi_cfg takes from the clk_smp side may change only at a
  // rising edge of clk_smp or clk_cfg, because the slave samples it with
  // clk_cfg flops and treats it as a timed path.
  real smp_edge      = -1.0;
  real cfg_edge      = -1.0;
  bit  watching      = 1'b0;
  int  view_changes  = 0;
  int  view_off_edge = 0;

  always @(posedge clk_smp) smp_edge = $realtime;
  always @(posedge clk_cfg) cfg_edge = $realtime;

  always @(dut.u_axi_cfg.coef_taken) begin
    if (watching) begin
      view_changes++;
      if ($realtime != smp_edge && $realtime != cfg_edge) begin
        view_off_edge++;
        error($sformatf("u_axi_cfg.coef_taken changed %0.3f ns after a clk_smp edge",
                        $realtime - smp_edge));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------
  // Every accepted transaction gets exactly one response.
  int writes_open = 0;
  int reads_open  = 0;

  always @(posedge clk_cfg) begin
    if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) writes_open++;
    if (s_axi_arvalid && s_axi_arready) reads_open++;
    if (s_axi_bvalid && s_axi_bready) begin
      if (writes_open == 0) error("write response with no write accepted");
      else writes_open--;
    end
    if (s_axi_rvalid && s_axi_rready) begin
      if (reads_open == 0) error("read response with no read accepted");
      else reads_open--;
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient bank
  // ---------------------------------------------------------------------------
  // A write carries a value that the field holds neither before nor after
  // reset, so the field holding it at a clk_smp edge means the bank made it.
  bit          tracking = 1'b0;
  bit          landed;
  int          track_sub;
  int          track_field;
  logic [17:0] track_value;

  function automatic logic [17:0] bank_field(input int sub, input int field);
    case (field)
      0:       return 18'(dut.u_coef_bank.gain_q[sub]);
      1:       return 18'(dut.u_coef_bank.offset_q[sub]);
      default: return dut.u_coef_bank.delay_q[sub];
    endcase
  endfunction

  always @(negedge clk_smp) begin
    if (tracking && bank_field(track_sub, track_field) === track_value) landed = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // AXI master
  // ---------------------------------------------------------------------------
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    bit taken;
    response = 2'bxx;
    taken = 1'b0;
    @(posedge clk_cfg);
    #0.1;
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    for (int cycle = 0; cycle < AXI_TIMEOUT; cycle++) begin
      @(posedge clk_cfg);
      if (s_axi_awready && s_axi_wready) taken = 1'b1;
      if (s_axi_bvalid && taken) begin
        response = s_axi_bresp;
        break;
      end
      #0.1;
      if (taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
      end
    end
    #0.1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    if (response === 2'bxx) error($sformatf("write %h got no response", address));
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    bit taken;
    response = 2'bxx;
    data = 'x;
    taken = 1'b0;
    @(posedge clk_cfg);
    #0.1;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    for (int cycle = 0; cycle < AXI_TIMEOUT; cycle++) begin
      @(posedge clk_cfg);
      if (s_axi_arready) taken = 1'b1;
      if (s_axi_rvalid && taken) begin
        response = s_axi_rresp;
        data = s_axi_rdata;
        break;
      end
      #0.1;
      if (taken) s_axi_arvalid = 1'b0;
    end
    #0.1;
    s_axi_arvalid = 1'b0;
    if (response === 2'bxx) error($sformatf("read %h got no response", address));
  endtask

  // ---------------------------------------------------------------------------
  // Trials
  // ---------------------------------------------------------------------------
  // rst_smp_n falls at a step of 0.1 ns further into each access, writes and
  // reads in turn. Each trial ends with a local and a coefficient access once
  // the bank has left reset.
  int written_okay   = 0;
  int written_refused = 0;
  int read_okay      = 0;
  int read_refused   = 0;

  initial begin
    logic [31:0] value;
    logic [31:0] held;
    logic [31:0] mask;
    logic [31:0] reset_value;
    logic [15:0] address;
    logic [1:0]  response;
    real         offset;

    #(16.0);
    rst_smp_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_est_n = 1'b1;
    repeat (8) @(posedge clk_cfg);
    watching = 1'b1;

    for (int trial = 0; trial < TRIALS; trial++) begin
      offset      = STEP_NS * real'(trial / 2);
      track_sub   = trial % 16;
      track_field = (trial / 16) % 3;
      address     = 16'h0200 + 16'(16 * track_sub) + 16'(4 * track_field);
      mask        = (track_field == 2) ? 32'h0003_FFFF : 32'h0000_FFFF;
      reset_value = (track_field == 0) ? 32'h4000 : 32'h0;
      held        = ($urandom & mask) | 32'h1;
      axi_write(address, held, response);
      if (response !== 2'b00) error($sformatf("trial %0d: write ahead of the reset answered %0d", trial, response));

      fork
        begin
          if (trial % 2 == 0) begin
            track_value = 18'(~held & mask);
            if (32'(track_value) == reset_value) track_value = track_value ^ 18'h4;
            landed   = 1'b0;
            tracking = 1'b1;
            axi_write(address, 32'(track_value), response);
            repeat (2) @(posedge clk_smp);
            tracking = 1'b0;
            if (response === 2'b00) written_okay++;
            if (response === 2'b10) written_refused++;
            if (response === 2'b00 && !landed) begin
              error($sformatf("trial %0d: write answered OKAY, bank never held %h", trial, track_value));
            end
            if (response === 2'b10 && landed) begin
              error($sformatf("trial %0d: write answered SLVERR, bank held %h", trial, track_value));
            end
          end else begin
            axi_read(address, value, response);
            if (response === 2'b00) read_okay++;
            if (response === 2'b10) read_refused++;
            if (response === 2'b00 && value !== held && value !== reset_value) begin
              error($sformatf("trial %0d: read answered OKAY with %h, held %h", trial, value, held));
            end
            if (response === 2'b10 && value !== 32'h0) begin
              error($sformatf("trial %0d: read answered SLVERR with %h", trial, value));
            end
          end
          if (response !== 2'b00 && response !== 2'b10) begin
            error($sformatf("trial %0d: response %b", trial, response));
          end
        end
        begin
          #(offset);
          rst_smp_n = 1'b0;
          #(RESET_NS);
          rst_smp_n = 1'b1;
        end
      join
      repeat (8) @(posedge clk_smp);

      // the slave goes on serving
      axi_write(16'h0010, 32'(trial), response);
      axi_read(16'h0010, value, response);
      if (response !== 2'b00 || value !== 32'(trial)) begin
        error($sformatf("trial %0d: SF_OFFSET read %h, response %0d", trial, value, response));
      end
      axi_write(address, held, response);
      axi_read(address, value, response);
      if (response !== 2'b00 || value !== held) begin
        error($sformatf("trial %0d: coefficient read %h after the reset, written %h", trial, value, held));
      end
    end

    watching = 1'b0;
    if (writes_open != 0 || reads_open != 0) begin
      error($sformatf("%0d writes and %0d reads without a response", writes_open, reads_open));
    end
    if (view_changes < TRIALS) begin
      error($sformatf("u_axi_cfg.coef_taken changed only %0d times in %0d resets", view_changes, TRIALS));
    end
    $display("reset_cross_tb: %0d trials, writes %0d OKAY and %0d SLVERR, reads %0d OKAY and %0d SLVERR, reset view changed %0d times, %0d off a clock edge",
             TRIALS, written_okay, written_refused, read_okay, read_refused, view_changes, view_off_edge);
    if (errors == 0) $display("PASS reset_cross_tb: %0d trials", TRIALS);
    else $display("FAIL reset_cross_tb: %0d errors", errors);
    $finish;
  end

endmodule
