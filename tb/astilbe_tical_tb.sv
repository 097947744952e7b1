// =============================================================================
// astilbe_tical_tb.sv   Self-checking top-level testbench
// =============================================================================
`timescale 1ns/1ps

module astilbe_tical_tb;

  import tical_tb_pkg::*;

  // ===========================================================================
  // Ports
  // ===========================================================================
  logic         clk_smp;
  logic         clk_cfg;
  logic         clk_est;
  logic         clk_fec;
  logic         scan_clk;
  logic         rst_smp_n;
  logic         rst_cfg_n;
  logic         rst_est_n;
  logic [47:0]  smp_in_data;
  logic         smp_in_valid;
  logic [47:0]  smp_out_data;
  logic         smp_out_valid;
  logic         frame_strobe;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [15:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [263:0] fec_in_data;
  logic [263:0] fec_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  astilbe_tical dut (
    .clk_smp       (clk_smp),
    .clk_cfg       (clk_cfg),
    .clk_est       (clk_est),
    .clk_fec       (clk_fec),
    .scan_clk      (scan_clk),
    .rst_smp_n     (rst_smp_n),
    .rst_cfg_n     (rst_cfg_n),
    .rst_est_n     (rst_est_n),
    .smp_in_data   (smp_in_data),
    .smp_in_valid  (smp_in_valid),
    .smp_out_data  (smp_out_data),
    .smp_out_valid (smp_out_valid),
    .frame_strobe  (frame_strobe),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .fec_in_data   (fec_in_data),
    .fec_out_data  (fec_out_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Run state and reporting
  // ===========================================================================
  // Inputs change this long after the edge of their clock, because a
  // non-blocking assignment in a task acts as a blocking one in Verilator.
  localparam real SKEW = 0.1;

  string  test_name;
  bit     verbose;
  int     errors;
  int     checks;
  real    smp_period;
  longint watchdog_ns;

  task automatic fail(input string reason);
    errors++;
    $display("BENCH FAIL %s (at %0t ps)", reason, $time);
  endtask

  task automatic check(input bit condition, input string reason);
    checks++;
    if (!condition) fail(reason);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("checks %0d, errors 0", checks);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d of %0d checks failed", errors, checks);
    end
    $finish;
  endtask

  // ===========================================================================
  // Clocks
  // ===========================================================================
  // clk_cfg toggles in the same process and time step as the clk_smp rising
  // edge, so the two domains see one edge with no delta-cycle race.
  bit  est_running;
  real est_half;
  real fec_half;

  initial begin : smp_cfg_clocks
    clk_smp = 1'b0;
    clk_cfg = 1'b0;
    smp_period = 1.0;
    void'($value$plusargs("period_ns=%f", smp_period));
    forever begin
      #(smp_period / 2.0);
      clk_smp = 1'b1;
      clk_cfg = ~clk_cfg;
      #(smp_period / 2.0);
      clk_smp = 1'b0;
    end
  end

  initial begin : est_clock
    clk_est = 1'b0;
    est_half = 0.625;
    est_running = 1'b1;
    #0.311;
    forever begin
      #(est_half);
      if (est_running || clk_est) clk_est = ~clk_est;
    end
  end

  initial begin : fec_clock
    clk_fec = 1'b0;
    fec_half = 0.5555;
    #0.137;
    forever begin
      #(fec_half);
      clk_fec = ~clk_fec;
    end
  end

  bit scan_running;

  initial begin : scan_clock
    scan_clk = 1'b0;
    scan_running = 1'b1;
    forever begin
      #5.0;
      if (scan_running || scan_clk) scan_clk = ~scan_clk;
    end
  end

  longint smp_cycle;
  longint cfg_cycle;
  longint est_cycle;

  initial begin
    smp_cycle = 0;
    cfg_cycle = 0;
    est_cycle = 0;
  end

  always @(posedge clk_smp) smp_cycle <= smp_cycle + 1;
  always @(posedge clk_cfg) cfg_cycle <= cfg_cycle + 1;
  always @(posedge clk_est) est_cycle <= est_cycle + 1;

  // ===========================================================================
  // Test access and pass-through
  // ===========================================================================
  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
  end

  always @(posedge clk_smp) begin
    if (!test_mode && scan_out !== 8'h00) fail($sformatf("scan_out %h in functional mode", scan_out));
  end

  // Tester condition: scan_clk does not rise from the fall of scan_en until
  // 10 ns after it
  localparam real SCAN_EN_CLEAR_NS = 10.0;

  real  scan_en_fall;
  logic scan_en_seen;

  initial begin
    scan_en_fall = -1.0e9;
    scan_en_seen = 1'b0;
  end

  always @(scan_en) begin
    if (scan_en_seen === 1'b1 && scan_en === 1'b0) scan_en_fall = $realtime;
    scan_en_seen = scan_en;
  end

  always @(posedge scan_clk) begin
    if ($realtime - scan_en_fall <= SCAN_EN_CLEAR_NS || (scan_en_seen === 1'b1 && scan_en === 1'b0)) begin
      fail($sformatf("scan_clk rose %0.3f ns after scan_en fell", $realtime - scan_en_fall));
    end
  end

  // fec_out_data seen at an edge must equal fec_in_data as it stood at the
  // edge two cycles earlier. The bus has no reset, so the check starts once
  // both stages have been loaded, and at power-up two edges later, because
  // the mode switch of the clk_fec root may hold back the first two edges.
  // In test mode the stages run on scan_clk, so the check starts again after
  // test mode, also two edges later, because the first two edges after test
  // exit do not reach the bus.
  logic [263:0] fec_seen [3];
  int           fec_edges;
  longint       fec_checked;

  function automatic logic [263:0] random_fec();
    logic [263:0] value;
    for (int i = 0; i < 9; i++) value[32*i +: 32] = $urandom;
    return value;
  endfunction

  initial begin
    fec_in_data = '0;
    fec_edges = -2;
    fec_checked = 0;
  end

  always @(posedge clk_fec) begin
    fec_seen[2] = fec_seen[1];
    fec_seen[1] = fec_seen[0];
    fec_seen[0] = fec_in_data;
    if (test_mode) fec_edges = -3;
    if (fec_edges >= 3) begin
      fec_checked++;
      if (fec_out_data !== fec_seen[2]) begin
        fail($sformatf("fec_out_data %h, expected %h", fec_out_data[31:0], fec_seen[2][31:0]));
      end
    end
    fec_edges++;
    fec_in_data <= random_fec();
  end

  // ===========================================================================
  // Resets
  // ===========================================================================
  // Minimum lengths: eight cycles of the slowest clock that sees the reset.
  real rst_smp_min_ns;
  real rst_cfg_min_ns;
  real rst_est_min_ns;

  initial begin
    rst_smp_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_est_n = 1'b0;
    rst_smp_min_ns = 10.0;
    rst_cfg_min_ns = 16.0;
    rst_est_min_ns = 16.0;
  end

  // Bench copies of the two-flop release of each domain's reset. Netlist
  // runs start every variable at a random value, and the resets are low
  // from time zero without a falling edge, so the copies start cleared.
  logic [1:0] smp_release;
  logic [1:0] cfg_release;
  logic [1:0] est_release;

  initial begin
    smp_release = 2'b00;
    cfg_release = 2'b00;
    est_release = 2'b00;
  end

  always @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) smp_release <= 2'b00;
    else smp_release <= {smp_release[0], 1'b1};
  end

  always @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) cfg_release <= 2'b00;
    else cfg_release <= {cfg_release[0], 1'b1};
  end

  always @(posedge clk_est or negedge rst_est_n) begin
    if (!rst_est_n) est_release <= 2'b00;
    else est_release <= {est_release[0], 1'b1};
  end

  wire smp_active = smp_release[1];
  wire cfg_active = cfg_release[1];
  wire est_active = est_release[1];

  task automatic pulse_reset(input int which, input real length_ns);
    case (which)
      0: rst_smp_n = 1'b0;
      1: rst_cfg_n = 1'b0;
      default: rst_est_n = 1'b0;
    endcase
    #(length_ns);
    case (which)
      0: rst_smp_n = 1'b1;
      1: rst_cfg_n = 1'b1;
      default: rst_est_n = 1'b1;
    endcase
  endtask

  task automatic wait_smp(input int cycles);
    repeat (cycles) @(posedge clk_smp);
  endtask

  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(posedge clk_cfg);
  endtask

  task automatic wait_est(input int cycles);
    repeat (cycles) @(posedge clk_est);
  endtask

  // ===========================================================================
  // AXI4-Lite master
  // ===========================================================================
  localparam int AXI_TIMEOUT = 1000;

  bit axi_lock;
  int aw_lead;
  int w_lead;
  int b_stall;
  int r_stall;
  bit axi_aborted;

  initial begin
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    aw_lead = 0;
    w_lead = 0;
    b_stall = 0;
    r_stall = 0;
    axi_aborted = 1'b0;
    axi_lock = 1'b0;
  end

  // Threads of one test share the port, one transaction at a time
  task automatic axi_acquire();
    while (axi_lock) @(posedge clk_cfg);
    axi_lock = 1'b1;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response);
    bit aw_done;
    bit w_done;
    int cycles;
    int stall;

    axi_acquire();
    response = 2'bxx;
    axi_aborted = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    cycles = 0;
    stall = b_stall;
    @(posedge clk_cfg);
    #(SKEW);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = (w_lead == 0);
    s_axi_wvalid = (aw_lead == 0);
    s_axi_bready = (stall == 0);

    forever begin
      @(posedge clk_cfg);
      cycles++;
      if (!rst_cfg_n) begin
        axi_aborted = 1'b1;
        break;
      end
      if (s_axi_awvalid && s_axi_awready) aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready) w_done = 1'b1;
      if (s_axi_bvalid && s_axi_bready) begin
        if (!(aw_done && w_done)) fail($sformatf("write %h answered before address and data were taken", address));
        response = s_axi_bresp;
        if (verbose) $display("axi write %h %h strobe %b: response %0d after %0d cycles", address, data, strobe, response, cycles);
        break;
      end
      if (s_axi_bvalid && stall > 0) stall--;
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("write %h got no response in %0d clk_cfg cycles", address, AXI_TIMEOUT));
        axi_aborted = 1'b1;
        break;
      end
      #(SKEW);
      s_axi_awvalid = !aw_done && (cycles >= w_lead);
      s_axi_wvalid = !w_done && (cycles >= aw_lead);
      s_axi_bready = (stall == 0);
    end

    #(SKEW);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    axi_lock = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    bit ar_done;
    int cycles;
    int stall;

    axi_acquire();
    data = 'x;
    response = 2'bxx;
    axi_aborted = 1'b0;
    ar_done = 1'b0;
    cycles = 0;
    stall = r_stall;
    @(posedge clk_cfg);
    #(SKEW);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = (stall == 0);

    forever begin
      @(posedge clk_cfg);
      cycles++;
      if (!rst_cfg_n) begin
        axi_aborted = 1'b1;
        break;
      end
      if (s_axi_arvalid && s_axi_arready) ar_done = 1'b1;
      if (s_axi_rvalid && s_axi_rready) begin
        if (!ar_done) fail($sformatf("read %h answered before its address was taken", address));
        data = s_axi_rdata;
        response = s_axi_rresp;
        if (verbose) $display("axi read %h: %h response %0d after %0d cycles", address, data, response, cycles);
        break;
      end
      if (s_axi_rvalid && stall > 0) stall--;
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("read %h got no response in %0d clk_cfg cycles", address, AXI_TIMEOUT));
        axi_aborted = 1'b1;
        break;
      end
      #(SKEW);
      s_axi_arvalid = !ar_done;
      s_axi_rready = (stall == 0);
    end

    #(SKEW);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    axi_lock = 1'b0;
  endtask

  // Checked accesses
  task automatic write_reg(input logic [15:0] address, input logic [31:0] data,
                           input logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    check(response === expected,
          $sformatf("write %h: response %0d, expected %0d", address, response, expected));
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data,
                          input logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    axi_read(address, data, response);
    check(response === expected,
          $sformatf("read %h: response %0d, expected %0d", address, response, expected));
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_reg(address, data);
    check((data & mask) === (expected & mask),
          $sformatf("read %h: %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  // ===========================================================================
  // AXI4-Lite protocol monitor
  // ===========================================================================
  int          writes_open;
  int          reads_open;
  logic        b_held;
  logic [1:0]  b_held_resp;
  logic        r_held;
  logic [31:0] r_held_data;
  logic [1:0]  r_held_resp;
  bit          aw_taken;
  bit          w_taken;

  initial begin
    writes_open = 0;
    reads_open = 0;
    b_held = 1'b0;
    r_held = 1'b0;
    aw_taken = 1'b0;
    w_taken = 1'b0;
  end

  // The slave's flops clear at the first clk_cfg edge inside the reset that
  // reaches the domain, so its outputs are checked from the edge after it.
  // That is the first edge of a reset in operation. At power-up the mode
  // switch of the clk_cfg root may hold back the first two edges, while its
  // synchroniser takes up the low test_mode, so the power-up reset is
  // checked from the fourth edge on. In test mode the slave runs on scan_clk
  // and is not checked here.
  int cfg_reset_edges;
  int cfg_reset_first;

  initial begin
    cfg_reset_edges = 0;
    cfg_reset_first = 3;
  end

  always @(posedge clk_cfg) begin
    if (rst_cfg_n) cfg_reset_first = 1;
    if (!rst_cfg_n && !test_mode && cfg_reset_edges >= cfg_reset_first) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
          || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
        fail("AXI ready or valid not low while rst_cfg_n is asserted");
      end
    end
    cfg_reset_edges = rst_cfg_n ? 0 : cfg_reset_edges + 1;

    // the slave runs on scan_clk in test mode
    if (!cfg_active || test_mode) begin
      writes_open = 0;
      reads_open = 0;
      b_held = 1'b0;
      r_held = 1'b0;
      aw_taken = 1'b0;
      w_taken = 1'b0;
    end else begin
      if (b_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_held_resp)) begin
        fail("bvalid or bresp changed before bready");
      end
      if (r_held && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== r_held_resp || s_axi_rdata !== r_held_data)) begin
        fail("rvalid, rresp or rdata changed before rready");
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) aw_taken = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) w_taken = 1'b1;
      if (aw_taken && w_taken) begin
        writes_open++;
        aw_taken = 1'b0;
        w_taken = 1'b0;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) reads_open++;
      if (s_axi_bvalid === 1'b1 && writes_open == 0) fail("bvalid with no write taken");
      if (s_axi_rvalid === 1'b1 && reads_open == 0) fail("rvalid with no read taken");
      if (s_axi_bvalid === 1'b1 && s_axi_bready) writes_open--;
      if (s_axi_rvalid === 1'b1 && s_axi_rready) reads_open--;
      b_held = (s_axi_bvalid === 1'b1) && !s_axi_bready;
      b_held_resp = s_axi_bresp;
      r_held = (s_axi_rvalid === 1'b1) && !s_axi_rready;
      r_held_data = s_axi_rdata;
      r_held_resp = s_axi_rresp;
    end
  end

  // ===========================================================================
  // Sample source
  // ===========================================================================
  initial begin
    smp_in_data = '0;
    smp_in_valid = 1'b0;
    frame_strobe = 1'b0;
  end

  function automatic logic [47:0] random_beat();
    return {$urandom, $urandom} & 48'hFFFF_FFFF_FFFF;
  endfunction

  // Expected output of the beat on the port, when a test supplies it
  bit          given_on;
  logic [47:0] given_beat;

  initial begin
    given_on = 1'b0;
    given_beat = '0;
  end

  // One beat per call, driven just after the clk_smp edge
  task automatic drive_beat(input bit valid, input logic [47:0] data, input bit strobe = 1'b0);
    @(posedge clk_smp);
    #(SKEW);
    smp_in_valid = valid;
    smp_in_data = data;
    frame_strobe = strobe;
    given_on = 1'b0;
  endtask

  task automatic drive_given(input bit valid, input logic [47:0] data, input logic [47:0] expected);
    drive_beat(valid, data);
    given_on = 1'b1;
    given_beat = expected;
  endtask

  task automatic drive_idle(input int cycles);
    repeat (cycles) drive_beat(1'b0, random_beat());
  endtask

  task automatic drive_random(input int cycles, input int valid_percent);
    repeat (cycles) drive_beat(($urandom % 100) < valid_percent, random_beat());
  endtask

  // ===========================================================================
  // Sample scoreboard
  // ===========================================================================
  // The bench keeps its own copy of the active coefficient set and predicts
  // every output beat from the lane arithmetic. A beat that enters in cycle t
  // is corrected with the set active in cycle t + 3, and its window is
  // completed and delayed with the set active in cycle t + 7, so each
  // prediction waits seven cycles.
  localparam int HISTORY     = 64;
  localparam int SMP_LATENCY = 20;
  localparam int CORR_CYCLE  = 3;
  localparam int DELAY_CYCLE = 7;

  typedef logic [49:0] coef_word_t;

  typedef struct {
    longint      edge_index;
    logic [47:0] data;
    bit          given_on;
    logic [47:0] given;
  } beat_record_t;

  coef_word_t   mirror [16];
  coef_word_t   snapshot [8][16];
  coef_word_t   switch_set [16];
  bit           switch_armed;
  longint       switch_edge;

  int           corrected [2][HISTORY];
  longint       beats_in;
  longint       beats_out;
  beat_record_t pending [$];
  logic [47:0]  expected_beats [$];
  longint       expected_cycle [$];
  longint       valid_latency;
  bit           scoreboard_on;
  int           output_mismatches;
  bit           smp_data_noted;
  bit           sample_check_off;

  function automatic coef_word_t coef_pack(input logic [15:0] gain, input logic [15:0] offset,
                                           input logic [17:0] delay);
    return {delay, offset, gain};
  endfunction

  task automatic mirror_reset();
    for (int s = 0; s < 16; s++) mirror[s] = coef_pack(GAIN_UNITY, 16'h0000, 18'h00000);
  endtask

  initial begin
    mirror_reset();
    for (int c = 0; c < 8; c++) snapshot[c] = mirror;
    switch_armed = 1'b0;
    switch_edge = 0;
    beats_in = 0;
    beats_out = 0;
    valid_latency = -1;
    scoreboard_on = 1'b1;
    output_mismatches = 0;
    smp_data_noted = 1'b0;
    sample_check_off = 1'b0;
  end

  function automatic int history_sample(input int converter, input longint index);
    if (index < 0) return 0;
    return corrected[converter][int'(index % HISTORY)];
  endfunction

  // Output beat of corrected beat n, delays from the given set
  function automatic logic [47:0] predict_beat(input longint beat, input coef_word_t delays [16]);
    logic [47:0] result;
    longint      m;
    int          phase;
    int          s;
    int          q;
    int          window [4];
    for (int k = 0; k < 4; k++) begin
      m = 2 * beat + (k & 1);
      phase = int'((beat % 4 + 4) % 4);
      s = substream(k, phase);
      q = int'($signed(delays[s][49:32]) >>> 16);
      for (int j = 0; j < 4; j++) window[j] = history_sample(k >> 1, m - q - 2 + j);
      result[12*k +: 12] = 12'(farrow(window, delays[s][47:32]));
    end
    return result;
  endfunction

  task automatic predict(input beat_record_t record);
    coef_word_t  gains [16];
    coef_word_t  delays [16];
    int          phase;
    int          s;
    logic [47:0] expected;
    gains = snapshot[int'((record.edge_index + CORR_CYCLE) % 8)];
    delays = snapshot[int'((record.edge_index + DELAY_CYCLE) % 8)];
    phase = int'(beats_in % 4);
    for (int k = 0; k < 4; k++) begin
      s = substream(k, phase);
      corrected[k >> 1][int'((2 * beats_in + (k & 1)) % HISTORY)] =
        correct(sample_of(record.data, k), gains[s][15:0], gains[s][31:16]);
    end
    expected = predict_beat(beats_in - 2, delays);
    if (record.given_on) begin
      if (expected !== record.given) begin
        fail($sformatf("bench lane arithmetic %h differs from the model's %h at beat %0d",
                       expected, record.given, beats_in));
      end
      expected = record.given;
    end
    expected_beats.push_back(expected);
    expected_cycle.push_back(record.edge_index);
    beats_in++;
  endtask

  always @(posedge clk_smp) begin
    longint       now;
    beat_record_t record;
    now = smp_cycle;
    snapshot[int'(now % 8)] = mirror;
    if (switch_armed && now == switch_edge) begin
      mirror = switch_set;
      switch_armed = 1'b0;
    end

    if (!smp_active) begin
      mirror_reset();
      switch_armed = 1'b0;
      beats_in = 0;
      beats_out = 0;
      pending.delete();
      expected_beats.delete();
      expected_cycle.delete();
    end else if (!sample_check_off) begin
      if (smp_in_valid === 1'b1) begin
        record.edge_index = now;
        record.data = smp_in_data;
        record.given_on = given_on;
        record.given = given_beat;
        pending.push_back(record);
      end
      while (pending.size() > 0 && pending[0].edge_index + DELAY_CYCLE <= now) begin
        predict(pending.pop_front());
      end
    end
  end

  always @(posedge clk_smp) begin
    logic [47:0] expected;
    longint      latency;
    if (sample_check_off) begin
      // beats around test mode are checked by the test itself
    end else if (smp_active && smp_out_valid === 1'b1) begin
      if (expected_beats.size() == 0) begin
        fail("smp_out_valid with no input beat outstanding");
      end else begin
        expected = expected_beats.pop_front();
        latency = smp_cycle - expected_cycle.pop_front();
        if (valid_latency < 0) valid_latency = latency;
        if (latency != valid_latency) begin
          fail($sformatf("output beat %0d after %0d cycles, earlier beats after %0d",
                         beats_out, latency, valid_latency));
        end
        if (scoreboard_on && smp_out_data !== expected) begin
          output_mismatches++;
          if (output_mismatches <= 8) begin
            fail($sformatf("output beat %0d: %h, expected %h", beats_out, smp_out_data, expected));
          end
        end
        beats_out++;
      end
    end else if (smp_active && smp_out_valid !== 1'b0) begin
      fail("smp_out_valid unknown");
    end else if (smp_active && smp_out_data !== 48'h0 && !smp_data_noted) begin
      smp_data_noted = 1'b1;
      fail($sformatf("smp_out_data %h while smp_out_valid is low", smp_out_data));
    end
  end

  // ===========================================================================
  // Coefficient access
  // ===========================================================================
  task automatic write_coefficients(input int s, input logic [15:0] gain, input logic [15:0] offset,
                                    input logic [17:0] delay);
    write_reg(REG_COEF_GAIN + 16'(16 * s), {16'h0000, gain});
    write_reg(REG_COEF_OFFSET + 16'(16 * s), {16'h0000, offset});
    write_reg(REG_COEF_DELAY + 16'(16 * s), {14'h0000, delay});
    mirror[s] = coef_pack(gain, offset, delay);
  endtask

  // ===========================================================================
  // Start-up
  // ===========================================================================
  task automatic release_all_resets();
    #(rst_cfg_min_ns + 0.4);
    rst_smp_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_est_n = 1'b1;
    wait_cfg(4);
  endtask

  task automatic wait_drained(input int cycles = 64);
    drive_idle(cycles);
    check(expected_beats.size() == 0 && pending.size() == 0,
          $sformatf("%0d output beats still missing", expected_beats.size() + pending.size()));
  endtask

  // ===========================================================================
  // Estimator scenarios
  // ===========================================================================
  localparam int SF_MAX      = 16384;
  localparam int PAIRS_MAX   = 1536;
  localparam int EXPECT_MAX  = 512;
  localparam int HEADER      = 16;

  // Estimator program: every update completes this many clk_est cycles after
  // it is accepted, and each lane takes one update per frame of this length
  localparam int UPDATE_LATENCY = 38;
  localparam int LANE_FRAME     = 38;

  logic [47:0] scn_signal [SF_MAX];
  logic [47:0] scn_config [PAIRS_MAX];
  logic [47:0] scn_tables [PAIRS_MAX];
  logic [63:0] scn_expect [EXPECT_MAX];

  int          scn_superframes;
  int          scn_sf_beats;
  int          scn_gap;
  int          scn_check_position;
  int          scn_prefix;
  int          scn_window_start;
  int          scn_window_end;
  int          scn_reload_at;
  int          est_macs;
  int          checks_due;
  int          checks_done;
  bit          stream_paused;

  bit          stream_pause_request;
  real         interval_sum;
  int          interval_count;

  // Model states at every check point, for runs that read them back
  localparam int POINT_WORDS = 130;
  localparam int POINTS_MAX  = HEADER + 8 * POINT_WORDS;

  logic [63:0] point_expect [POINTS_MAX];
  bit          point_checks;

  function automatic int expect_checks_base();
    return HEADER;
  endfunction

  // Offsets into the expectation file, from the superframe count it holds
  function automatic int expect_sets_base();
    return HEADER + int'(scn_expect[0]) + 1;
  endfunction

  function automatic int expect_ideal_base();
    return expect_sets_base() + 16 * (int'(scn_expect[0]) + 1);
  endfunction

  function automatic int expect_state_base();
    return expect_ideal_base() + 16;
  endfunction

  function automatic logic [31:0] sign_extend18(input logic [17:0] value);
    return {{14{value[17]}}, value};
  endfunction

  task automatic load_scenario(input string name, input int step);
    for (int i = 0; i < PAIRS_MAX; i++) begin
      scn_config[i] = '1;
      scn_tables[i] = '1;
    end
    $readmemh({"tests/cases/bench/", name, "_signal.hex"}, scn_signal);
    $readmemh({"tests/cases/bench/", name, "_config.hex"}, scn_config);
    $readmemh({"tests/cases/bench/", name, "_expect.hex"}, scn_expect);
    $readmemh($sformatf("tests/cases/bench/tables_%04x.hex", step), scn_tables);
    scn_superframes = int'(scn_expect[0]);
    scn_sf_beats = int'(scn_expect[1]);
    scn_gap = int'(scn_expect[2]);
    scn_check_position = int'(scn_expect[3]);
    scn_prefix = int'(scn_expect[4]);
    scn_window_start = int'(scn_expect[5]);
    scn_window_end = int'(scn_expect[6]);
    scn_reload_at = int'(scn_expect[7]);
    est_macs = int'(scn_expect[13]);
  endtask

  task automatic wait_estimator_idle(input int tries = 64);
    logic [31:0] status;
    for (int i = 0; i < tries; i++) begin
      read_reg(REG_EST_STATUS, status);
      if (status[0]) return;
      wait_cfg(16);
    end
    fail("EST_STATUS.IDLE never rose");
  endtask

  task automatic write_pairs(ref logic [47:0] pairs [PAIRS_MAX]);
    for (int i = 0; i < PAIRS_MAX && pairs[i] !== '1; i++) begin
      write_reg(pairs[i][47:32], pairs[i][31:0]);
    end
  endtask

  // Beats of the scenario: a prefix, whole superframes, then the beats up to
  // the last check point. The strobe marks every position-0 beat.
  task automatic stream_scenario();
    int          cycle;
    int          beat;
    int          total;
    int          position;
    int          superframe;
    bit          idle;
    logic [47:0] data;
    int          sets_before;
    int          sets_now;

    cycle = 0;
    beat = 0;
    total = scn_prefix + scn_superframes * scn_sf_beats + scn_check_position + 1;
    while (beat < total) begin
      idle = (scn_gap != 0) && (cycle % scn_gap == scn_gap - 1);
      if (stream_pause_request) idle = 1'b1;
      stream_paused = stream_pause_request;
      @(posedge clk_smp);
      #(SKEW);
      cycle++;
      frame_strobe = 1'b0;
      given_on = 1'b0;
      if (idle) begin
        smp_in_valid = 1'b0;
        smp_in_data = random_beat();
        continue;
      end
      if (beat < scn_prefix) begin
        data = scn_signal[scn_sf_beats - scn_prefix + beat];
        position = -1;
      end else begin
        position = (beat - scn_prefix) % scn_sf_beats;
        superframe = (beat - scn_prefix) / scn_sf_beats;
        data = scn_signal[position];
        frame_strobe = (position == 0);
      end
      smp_in_valid = 1'b1;
      smp_in_data = data;

      if (position == 0 && superframe > 0) begin
        sets_before = int'(scn_expect[expect_checks_base() + superframe - 1][63:52]);
        sets_now = int'(scn_expect[expect_checks_base() + superframe][63:52]);
        if (sets_now != sets_before) begin
          for (int s = 0; s < 16; s++) switch_set[s] = scn_expect[expect_sets_base() + 16 * superframe + s][49:0];
          switch_edge = smp_cycle + 2;
          switch_armed = 1'b1;
        end
      end
      if (position == scn_check_position) checks_due = superframe + 1;
      if (position == scn_check_position && (superframe == scn_reload_at || point_checks)) begin
        stream_pause_request = 1'b1;
      end
      if (position == scn_window_start || position == scn_window_end) window_mark = position;
      beat++;
    end

    // the last check point has no beat after it to show its pause
    stream_paused = stream_pause_request;
    @(posedge clk_smp);
    #(SKEW);
    smp_in_valid = 1'b0;
    frame_strobe = 1'b0;
  endtask

  logic [31:0] updates_base;
  logic [31:0] sets_base;
  logic [31:0] swaps_base;
  int          window_mark;

  // Superframe check points: counts, timing phase and updates, read while
  // the estimator waits for the superframe's first field
  task automatic check_superframe(input int superframe);
    logic [63:0] expected;
    logic [31:0] value;
    expected = scn_expect[expect_checks_base() + superframe];
    read_reg(REG_UPDATES, value);
    check(value - updates_base === expected[31:0],
          $sformatf("superframe %0d: UPDATES %0d, model %0d", superframe, value - updates_base,
                    expected[31:0]));
    read_reg(REG_SETS, value);
    check(12'(value - sets_base) === expected[63:52],
          $sformatf("superframe %0d: SETS %0d, model %0d", superframe, 12'(value - sets_base),
                    expected[63:52]));
    read_reg(REG_TIMING_PHASE, value);
    check(value === sign_extend18(expected[49:32]),
          $sformatf("superframe %0d: TIMING_PHASE %h, model %h", superframe, value,
                    sign_extend18(expected[49:32])));
    read_reg(REG_SWAPS, value);
    check(12'(value - swaps_base) === expected[63:52],
          $sformatf("superframe %0d: SWAPS %0d, sets offered %0d", superframe, 12'(value - swaps_base),
                    expected[63:52]));
    read_reg(REG_STATUS, value);
    check(value[1] === 1'b0, $sformatf("superframe %0d: STATUS.SWAP_PENDING set", superframe));
    read_reg(REG_OVERRUN, value);
    check(value === 32'h0, $sformatf("superframe %0d: OVERRUN %0d, model 0", superframe, value));
  endtask

  // Mean clk_est cycles per completed update inside a window that the
  // schedule keeps busy
  task automatic measure_window();
    logic [31:0] first;
    logic [31:0] last;
    longint      start_cycle;
    real         interval;
    wait (window_mark == scn_window_start);
    read_reg(REG_UPDATES, first);
    start_cycle = est_cycle;
    wait (window_mark == scn_window_end);
    read_reg(REG_UPDATES, last);
    if (last != first) begin
      interval = real'(est_cycle - start_cycle) / real'(last - first);
      interval_sum += interval;
      interval_count++;
    end
  endtask

  task automatic check_final_state();
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] expected;
    int          word;
    int          index;
    for (int i = 0; i < 128; i++) begin
      index = expect_state_base() + i;
      word = (i < 48) ? 8 * (i / 3) + i % 3 : 128 + 8 * ((i - 48) / 5) + (i - 48) % 5;
      expected = scn_expect[index];
      read_reg(REG_STATE + 16'(8 * word), low);
      read_reg(REG_STATE + 16'(8 * word + 4), high);
      check({high, low} === expected,
            $sformatf("state word %0d: %h, model %h", word, {high, low}, expected));
    end
  endtask

  // Final set against the model, then against the true channel
  task automatic check_final_coefficients();
    logic [31:0] gain;
    logic [31:0] offset;
    logic [31:0] delay;
    logic [31:0] timing;
    logic [63:0] model;
    logic [63:0] ideal;
    real         true_timing;
    real         skew_error;
    real         tolerance_timing;
    real         tolerance_skew;
    real         tolerance_gain;
    real         tolerance_offset;

    read_reg(REG_TIMING_PHASE, timing);
    if (scn_expect[9] == 0) begin
      for (int s = 0; s < 16; s++) begin
        model = scn_expect[expect_sets_base() + 16 * scn_superframes + s];
        read_reg(REG_COEF_GAIN + 16'(16 * s), gain);
        read_reg(REG_COEF_OFFSET + 16'(16 * s), offset);
        read_reg(REG_COEF_DELAY + 16'(16 * s), delay);
        check({delay[17:0], offset[15:0], gain[15:0]} === model[49:0],
              $sformatf("sub-stream %0d: active set %h, model %h", s,
                        {delay[17:0], offset[15:0], gain[15:0]}, model[49:0]));
      end
      return;
    end
    true_timing = real'($signed(scn_expect[8][17:0])) / 65536.0;
    tolerance_timing = real'(scn_expect[9]) / 65536.0;
    tolerance_skew = real'(scn_expect[10]) / 65536.0;
    tolerance_gain = real'(scn_expect[11]) / 16384.0;
    tolerance_offset = real'(scn_expect[12]) / 16.0;
    check(magnitude(real'($signed(timing)) / 65536.0 - true_timing) <= tolerance_timing,
          $sformatf("timing phase %0.4f, mean channel delay %0.4f", real'($signed(timing)) / 65536.0,
                    true_timing));

    for (int s = 0; s < 16; s++) begin
      model = scn_expect[expect_sets_base() + 16 * scn_superframes + s];
      ideal = scn_expect[expect_ideal_base() + s];
      read_reg(REG_COEF_GAIN + 16'(16 * s), gain);
      read_reg(REG_COEF_OFFSET + 16'(16 * s), offset);
      read_reg(REG_COEF_DELAY + 16'(16 * s), delay);
      check({delay[17:0], offset[15:0], gain[15:0]} === model[49:0],
            $sformatf("sub-stream %0d: active set %h, model %h", s,
                      {delay[17:0], offset[15:0], gain[15:0]}, model[49:0]));
      skew_error = real'($signed(delay[17:0]) - $signed(timing)) / 65536.0
                   - (real'($signed(ideal[49:32])) / 65536.0 - true_timing);
      check(magnitude(skew_error) <= tolerance_skew,
            $sformatf("sub-stream %0d: skew off by %0.4f sample", s, skew_error));
      check(magnitude(real'($signed(gain[15:0]) - $signed(ideal[15:0])) / 16384.0) <= tolerance_gain,
            $sformatf("sub-stream %0d: gain %h, channel needs %h", s, gain[15:0], ideal[15:0]));
      check(magnitude(real'($signed(offset[15:0]) - $signed(ideal[31:16])) / 16.0) <= tolerance_offset,
            $sformatf("sub-stream %0d: offset %h, channel needs %h", s, offset[15:0], ideal[31:16]));
    end
  endtask

  // Pulse table reload between two superframes, with the stream held idle
  logic [47:0] reload_pairs [PAIRS_MAX];

  task automatic reload_pulse_table();
    logic [31:0] control;
    wait (stream_paused);
    for (int i = 0; i < PAIRS_MAX; i++) reload_pairs[i] = '1;
    $readmemh("tests/cases/bench/tables_reload.hex", reload_pairs);
    read_reg(REG_EST_CTRL, control);
    write_reg(REG_EST_CTRL, control | 32'h1);
    wait_estimator_idle();
    write_pairs(reload_pairs);
    write_reg(REG_EST_CTRL, control & ~32'h1);
    stream_pause_request = 1'b0;
  endtask

  task automatic run_scenario(input string name, input int step, input bit full_state = 1'b1,
                              input bit tables = 1'b1);
    load_scenario(name, step);
    wait_estimator_idle();
    if (tables) write_pairs(scn_tables);
    read_reg(REG_UPDATES, updates_base);
    read_reg(REG_SETS, sets_base);
    read_reg(REG_SWAPS, swaps_base);
    write_pairs(scn_config);
    checks_due = 0;
    checks_done = 0;
    stream_pause_request = 1'b0;
    window_mark = -1;
    fork
      stream_scenario();
      begin
        while (checks_done < scn_superframes + 1) begin
          wait (checks_due > checks_done);
          check_superframe(checks_done);
          checks_done++;
        end
      end
      begin
        if (scn_window_end > scn_window_start) begin
          for (int k = 0; k < scn_superframes; k++) measure_window();
        end
      end
      begin
        if (scn_reload_at != 16'hFFFF) reload_pulse_table();
      end
      begin
        if (point_checks) check_points();
      end
    join
    wait_drained(2 * SMP_LATENCY);
    wait_estimator_idle();
    if (full_state) check_final_state();
    check_final_coefficients();
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================
  localparam int SP_SETS   = 4;
  localparam int SP_CYCLES = 240;

  logic [49:0] sp_coef [SP_SETS * 16];
  logic [48:0] sp_in   [SP_SETS * SP_CYCLES];
  logic [47:0] sp_out  [SP_SETS * SP_CYCLES];

  task automatic test_sample_path();
    int     index;
    longint beats_before;
    int     valid_beats;

    $readmemh("tests/cases/bench/sample_path_coef.hex", sp_coef);
    $readmemh("tests/cases/bench/sample_path_in.hex", sp_in);
    $readmemh("tests/cases/bench/sample_path_out.hex", sp_out);
    valid_beats = 0;
    beats_before = beats_out;

    for (int set = 0; set < SP_SETS; set++) begin
      drive_idle(1);
      for (int s = 0; s < 16; s++) begin
        index = 16 * set + s;
        write_coefficients(s, sp_coef[index][15:0], sp_coef[index][31:16], sp_coef[index][49:32]);
      end
      wait_drained(4);
      for (int t = 0; t < SP_CYCLES; t++) begin
        index = SP_CYCLES * set + t;
        drive_given(sp_in[index][48], sp_in[index][47:0], sp_out[index]);
        valid_beats += int'(sp_in[index][48]);
      end
      wait_drained(2 * SMP_LATENCY);
    end

    check(beats_out - beats_before == longint'(valid_beats),
          $sformatf("%0d output beats for %0d input beats", beats_out - beats_before, valid_beats));
    check(output_mismatches == 0, $sformatf("%0d output beats differ from the model", output_mismatches));
  endtask

  // ===========================================================================
  // Shared test steps
  // ===========================================================================
  bit background_on;

  // Random beats until background_on falls
  task automatic background_stream(input int valid_percent);
    while (background_on) drive_beat(($urandom % 100) < valid_percent, random_beat());
    drive_beat(1'b0, random_beat());
  endtask

  task automatic write_random_coefficients();
    for (int s = 0; s < 16; s++) begin
      write_coefficients(s, 16'(16'h3000 + $urandom % 16'h2000), 16'($signed($urandom % 512) - 256),
                         18'($urandom));
    end
  endtask

  task automatic expect_reset_coefficients();
    for (int s = 0; s < 16; s++) begin
      expect_reg(REG_COEF_GAIN + 16'(16 * s), 32'h0000_4000);
      expect_reg(REG_COEF_OFFSET + 16'(16 * s), 32'h0000_0000);
      expect_reg(REG_COEF_DELAY + 16'(16 * s), 32'h0000_0000);
    end
  endtask

  task automatic wait_est_reset_clear(input int tries = 200);
    logic [31:0] status;
    for (int i = 0; i < tries; i++) begin
      read_reg(REG_STATUS, status);
      if (!status[0]) return;
    end
    fail("STATUS.EST_RESET never cleared");
  endtask

  function automatic logic [63:0] cleared_word(input int word);
    int s;
    int i;
    s = (word % 128) / 8;
    i = word % 8;
    if (word < 128) begin
      if (i == 0) return (s < 8) ? 64'h0000_0000_1000_0000 : 64'h1000_0000_0000_0000;
      return 64'h0;
    end
    case (i)
      0:       return 64'h0000_0000_0400_0000;
      2:       return 64'h0000_0000_0400_0000;
      3:       return 64'h0400_0000_0000_0000;
      4:       return 64'h0400_0000_0000_0000;
      default: return 64'h0;
    endcase
  endfunction

  task automatic expect_cleared_states();
    logic [31:0] low;
    logic [31:0] high;
    int          word;
    for (int s = 0; s < 16; s++) begin
      for (int i = 0; i < 8; i++) begin
        word = (i < 3) ? 8 * s + i : 128 + 8 * s + (i - 3);
        read_reg(REG_STATE + 16'(8 * word), low);
        read_reg(REG_STATE + 16'(8 * word + 4), high);
        check({high, low} === cleared_word(word),
              $sformatf("state word %0d after clear: %h, expected %h", word, {high, low},
                        cleared_word(word)));
      end
    end
  endtask

  // Estimator registers that rst_est_n returns, ahead of a scenario
  task automatic restore_estimator_control();
    for (int i = 0; i < PAIRS_MAX && scn_config[i] !== '1; i++) begin
      if (scn_config[i][47:32] == REG_EST_CTRL || scn_config[i][47:32] == REG_SYM_STEP) begin
        write_reg(scn_config[i][47:32], scn_config[i][31:0]);
      end
    end
  endtask

  // ===========================================================================
  // Estimator runs
  // ===========================================================================
  task automatic test_workload();
    real expected_interval;
    real interval;
    run_scenario("workload", 16'h4000);
    expected_interval = real'(LANE_FRAME) / real'(est_macs / 2);
    check(interval_count > 0, "no busy window measured");
    if (interval_count > 0) begin
      interval = interval_sum / real'(interval_count);
      $display("FIGURE update_interval %0.2f", interval);
      check(interval * real'(est_macs) <= 80.0,
            $sformatf("update interval %0.2f cycles at %0d MACs", interval, est_macs));
      check(magnitude(interval - expected_interval) <= 0.03 * expected_interval,
            $sformatf("update interval %0.2f cycles, specified %0.2f", interval, expected_interval));
    end
  endtask

  task automatic test_phases();
    run_scenario("phases", 16'h8000);
  endtask

  task automatic reset_smp_est();
    fork
      pulse_reset(0, rst_smp_min_ns);
      pulse_reset(2, rst_est_min_ns);
    join
    wait_cfg(4);
    wait_est_reset_clear();
  endtask

  task automatic test_timing_phase();
    run_scenario("timing_quarter", 16'h8000, 1'b0);
    reset_smp_est();
    run_scenario("timing_half", 16'h8000, 1'b0, 1'b0);
  endtask

  task automatic test_timing_rate();
    reset_smp_est();
    run_scenario("timing_rate", 16'h3300);
  endtask

  task automatic test_carrier_phase();
    run_scenario("carrier", 16'h4000, 1'b0);
    reset_smp_est();
    run_scenario("carrier_90", 16'h4000, 1'b1, 1'b0);
  endtask

  task automatic test_interlock();
    run_scenario("interlock", 16'h4000);
  endtask

  // ===========================================================================
  // Tables
  // ===========================================================================
  task automatic test_tables();
    logic [31:0] control;
    logic [31:0] held_word;
    logic [31:0] value;
    logic [1:0]  response;

    // reload under HOLD between superframes, checked through the estimate
    run_scenario("reload", 16'h4000);

    // without HOLD every held access is refused and writes nothing
    read_reg(REG_EST_CTRL, control);
    check(control[0] === 1'b0, "HOLD set after the scenario");
    write_reg(REG_ROW_STAGE, 32'hDEAD_0001);
    write_reg(REG_ROW_WRITE, 32'h0000_0005, RESP_SLVERR);
    write_reg(REG_ROW_READ, 32'h0000_0105, RESP_SLVERR);
    write_reg(REG_SYM0 + 16'h10, 32'h1234_5678, RESP_SLVERR);
    write_reg(REG_SYM1 + 16'h10, 32'h1234_5678, RESP_SLVERR);
    read_reg(REG_SYM0 + 16'h10, value, RESP_SLVERR);

    // under HOLD and IDLE the row and the store word are unchanged
    write_reg(REG_EST_CTRL, control | 32'h1);
    wait_estimator_idle();
    write_reg(REG_ROW_READ, 32'h0000_0005);
    for (int j = 0; j < 8; j++) begin
      expect_reg(REG_ROW_STAGE + 16'(4 * j), reload_pairs[5 * 9 + j][31:0]);
    end
    write_reg(REG_ROW_READ, 32'h0000_0105);
    for (int j = 0; j < 8; j++) begin
      expect_reg(REG_ROW_STAGE + 16'(4 * j), scn_tables[(64 + 5) * 9 + j][31:0]);
    end
    read_reg(REG_SYM0 + 16'h10, held_word);

    // HOLD without IDLE: a clear sweep keeps the estimator busy for 128 cycles
    write_reg(REG_EST_CTRL, control | 32'h3);
    axi_write(REG_SYM0 + 16'h10, ~held_word, 4'hF, response);
    check(response === RESP_SLVERR, $sformatf("store write during a clear sweep answered %0d", response));
    wait_estimator_idle();
    expect_reg(REG_SYM0 + 16'h10, held_word);
    expect_reg(REG_EST_CTRL, control | 32'h1, 32'h0000_0F03);
    expect_cleared_states();

    // a row written under HOLD reads back whole
    for (int j = 0; j < 8; j++) write_reg(REG_ROW_STAGE + 16'(4 * j), 32'hA5A5_0000 + 32'(j));
    write_reg(REG_ROW_WRITE, 32'h0000_0011);
    for (int j = 0; j < 8; j++) write_reg(REG_ROW_STAGE + 16'(4 * j), 32'h0);
    write_reg(REG_ROW_READ, 32'h0000_0011);
    for (int j = 0; j < 8; j++) expect_reg(REG_ROW_STAGE + 16'(4 * j), 32'hA5A5_0000 + 32'(j));
    write_reg(REG_SYM1 + 16'h3FC, 32'hCAFE_F00D);
    expect_reg(REG_SYM1 + 16'h3FC, 32'hCAFE_F00D);
  endtask

  // ===========================================================================
  // Register map and AXI
  // ===========================================================================
  task automatic check_register(input logic [15:0] address, input logic [31:0] reset_value,
                                input logic [31:0] writable, input logic [31:0] forced = '0);
    expect_reg(address, reset_value);
    write_reg(address, 32'hFFFF_FFFF);
    expect_reg(address, writable | forced);
    write_reg(address, 32'h0000_0000);
    expect_reg(address, forced);
    write_reg(address, 32'h5A5A_A5A5);
    expect_reg(address, (32'h5A5A_A5A5 & writable) | forced);
    write_reg(address, reset_value);
  endtask

  logic [47:0] overrun_pairs [PAIRS_MAX];
  logic [31:0] overrun_expect [2];

  task automatic test_axi();
    logic [31:0] value;
    logic [31:0] expected;
    logic [1:0]  response;
    int          write_done;
    int          read_done;
    bit          aw_handshake;
    bit          ar_handshake;

    // local registers
    check_register(REG_ID, ID_VALUE, 32'h0, ID_VALUE);
    check_register(REG_CTRL, 32'h2, 32'h3);
    check_register(REG_SF_LEN, 32'h00FF_FFFF, 32'h00FF_FFFF);
    check_register(REG_SF_OFFSET, 32'h0, 32'h00FF_FFFF);
    expect_reg(REG_OVERRUN, 32'h0);
    expect_reg(REG_SWAPS, 32'h0);
    expect_reg(REG_STATUS, 32'h0);
    for (int i = 0; i < 8; i++) begin
      check_register(REG_FIELD_START + 16'(16 * i), 32'h0, 32'hC0FF_FFFF);
      check_register(REG_FIELD_SHAPE + 16'(16 * i), 32'h100, 32'h0FFF_FF7F, 32'h100);
      check_register(REG_FIELD_SPACING + 16'(16 * i), 32'h0, 32'h00FF_FFFF);
      check_register(REG_FIELD_REF + 16'(16 * i), 32'h0, 32'h0FFF_1FFF);
    end
    for (int s = 0; s < 16; s++) begin
      check_register(REG_COEF_GAIN + 16'(16 * s), 32'h4000, 32'h0000_FFFF);
      check_register(REG_COEF_OFFSET + 16'(16 * s), 32'h0, 32'h0000_FFFF);
      check_register(REG_COEF_DELAY + 16'(16 * s), 32'h0, 32'h0003_FFFF);
    end

    // unmapped addresses
    expect_reg(16'h001C, 32'h0);
    write_reg(16'h001C, 32'hFFFF_FFFF);
    expect_reg(16'h001C, 32'h0);
    expect_reg(16'h0300, 32'h0);
    expect_reg(16'h0FFC, 32'h0);
    expect_reg(16'h1018, 32'h0);
    write_reg(16'h1018, 32'hFFFF_FFFF);
    expect_reg(16'h1018, 32'h0);

    // estimator registers
    check_register(REG_SYM_STEP, 32'h4000, 32'h0000_FFFF);
    expect_reg(REG_EST_CTRL, 32'h0000_0601);
    write_reg(REG_EST_CTRL, 32'h0000_0F01);
    expect_reg(REG_EST_CTRL, 32'h0000_0F01);
    write_reg(REG_EST_CTRL, 32'h0000_0603);
    wait_estimator_idle();
    expect_reg(REG_EST_CTRL, 32'h0000_0601);
    expect_reg(REG_TIMING_PHASE, 32'h0);
    expect_reg(REG_UPDATES, 32'h0);
    expect_reg(REG_SETS, 32'h0);
    write_reg(REG_UPDATES, 32'hFFFF_FFFF);
    expect_reg(REG_UPDATES, 32'h0);
    expect_reg(REG_EST_STATUS, 32'h1, 32'h3);
    for (int w = 0; w < 256; w += 37) begin
      read_reg(REG_STATE + 16'(8 * w), value);
      check(value === cleared_word(w)[31:0], $sformatf("state word %0d low %h", w, value));
      read_reg(REG_STATE + 16'(8 * w + 4), value);
      check(value === cleared_word(w)[63:32], $sformatf("state word %0d high %h", w, value));
    end
    for (int j = 0; j < 8; j++) write_reg(REG_ROW_STAGE + 16'(4 * j), 32'h0101_0101 * (j + 1));
    for (int j = 0; j < 8; j++) expect_reg(REG_ROW_STAGE + 16'(4 * j), 32'h0101_0101 * (j + 1));

    // write strobes
    write_reg(REG_SF_OFFSET, 32'h0012_3456);
    axi_write(REG_SF_OFFSET, 32'hAABB_CCDD, 4'b0101, response);
    check(response === RESP_OKAY, "strobed write response");
    expect_reg(REG_SF_OFFSET, 32'h00BB_34DD);
    axi_write(REG_SF_OFFSET, 32'h1122_3344, 4'b0010, response);
    expect_reg(REG_SF_OFFSET, 32'h00BB_33DD);
    axi_write(REG_SF_OFFSET, 32'h1122_3344, 4'b0000, response);
    expect_reg(REG_SF_OFFSET, 32'h00BB_33DD);
    axi_write(REG_SYM_STEP, 32'h0000_ABCD, 4'b0010, response);
    expect_reg(REG_SYM_STEP, 32'h0000_AB00);
    write_reg(REG_SYM_STEP, 32'h4000);

    // address and data on separate cycles, stalled responses
    aw_lead = 3;
    b_stall = 4;
    write_reg(REG_SF_OFFSET, 32'h0000_0777);
    aw_lead = 0;
    w_lead = 5;
    r_stall = 3;
    write_reg(REG_SF_OFFSET, 32'h0000_0888);
    expect_reg(REG_SF_OFFSET, 32'h0000_0888);
    w_lead = 0;
    b_stall = 0;
    r_stall = 0;

    // write and read presented in one cycle: the write is taken first
    axi_acquire();
    @(posedge clk_cfg);
    #(SKEW);
    s_axi_awaddr = REG_SF_OFFSET;
    s_axi_wdata = 32'h0000_0999;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_araddr = REG_SF_OFFSET;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    write_done = 0;
    read_done = 0;
    for (int cycle = 1; cycle < 100 && (write_done == 0 || read_done == 0); cycle++) begin
      @(posedge clk_cfg);
      aw_handshake = s_axi_awvalid && s_axi_awready;
      ar_handshake = s_axi_arvalid && s_axi_arready;
      if (ar_handshake) begin
        check(write_done > 0 || aw_handshake || !s_axi_awvalid, "read accepted ahead of the pending write");
      end
      if (s_axi_bvalid && s_axi_bready) write_done = cycle;
      if (s_axi_rvalid && s_axi_rready) begin
        read_done = cycle;
        value = s_axi_rdata;
      end
      #(SKEW);
      if (aw_handshake) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (ar_handshake) s_axi_arvalid = 1'b0;
    end
    #(SKEW);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_lock = 1'b0;
    check(write_done > 0 && read_done > write_done,
          $sformatf("write response in cycle %0d, read response in cycle %0d", write_done, read_done));
    check(value === 32'h0000_0999, $sformatf("read beside a write returned %h", value));

    // capture overrun with HOLD set, so no buffer is ever released
    for (int i = 0; i < PAIRS_MAX; i++) overrun_pairs[i] = '1;
    $readmemh("tests/cases/bench/axi_overrun.hex", overrun_pairs);
    $readmemh("tests/cases/bench/axi_overrun_expect.hex", overrun_expect);
    write_pairs(overrun_pairs);
    drive_random(int'(overrun_expect[0]), 100);
    drive_idle(8);
    expect_reg(REG_OVERRUN, overrun_expect[1]);
    write_reg(REG_OVERRUN, 32'h0);
    expect_reg(REG_OVERRUN, 32'h0);
    expect_reg(REG_SWAPS, 32'h0);
    wait_drained();

    // manual coefficient writes stay while no set is offered
    write_random_coefficients();
    drive_random(300, 90);
    wait_drained();

    // manual write against the boundary swap
    swap_against_write();
  endtask

  // A COEF_GAIN(5) write is issued at a later time before each boundary that
  // takes a set. An early write is overwritten by the set, a late one stays,
  // and every other field takes the set whole.
  task automatic swap_against_write();
    real         issue [9] = '{-14.0, -12.0, -10.0, -8.0, -6.0, -4.0, -2.0, 0.0, 2.0};
    logic [31:0] gain;
    logic [31:0] offset;
    logic [31:0] delay;
    logic [63:0] set_word;
    logic [1:0]  response;
    bit          written;
    bit          seen_written;
    bit          seen_set;

    pulse_reset(0, rst_smp_min_ns);
    wait_smp(4);
    load_scenario("mini", 16'h4000);
    wait_estimator_idle();
    write_pairs(scn_tables);
    write_pairs(scn_config);
    scoreboard_on = 1'b0;
    boundary_seen = 0;
    seen_written = 1'b0;
    seen_set = 1'b0;
    scn_superframes = 2 + $size(issue);
    fork
      stream_scenario_plain();
      for (int trial = 0; trial < $size(issue); trial++) begin
        wait (boundary_seen == trial + 2);
        #(16.0 * smp_period + issue[trial]);
        axi_write(REG_COEF_GAIN + 16'h50, 32'h0000_1357, 4'hF, response);
        check(response === RESP_OKAY, "COEF write beside a swap refused");
        wait_smp(40);
        for (int s = 0; s < 16; s++) begin
          set_word = scn_expect[expect_sets_base() + 16 * (trial + 2) + s];
          read_reg(REG_COEF_GAIN + 16'(16 * s), gain);
          read_reg(REG_COEF_OFFSET + 16'(16 * s), offset);
          read_reg(REG_COEF_DELAY + 16'(16 * s), delay);
          if (s == 5) begin
            written = (gain === 32'h1357);
            check(written || gain[15:0] === set_word[15:0],
                  $sformatf("write at %0.1f ns: gain 5 %h is neither the set's nor the written", issue[trial], gain));
            check(!(seen_written && !written),
                  $sformatf("write at %0.1f ns lost after an earlier write survived", issue[trial]));
            seen_written |= written;
            seen_set |= !written;
            if (written) $display("COEF write %0.1f ns before the boundary: kept", -issue[trial]);
            else $display("COEF write %0.1f ns before the boundary: overwritten", -issue[trial]);
            gain[15:0] = set_word[15:0];
          end
          check({delay[17:0], offset[15:0], gain[15:0]} === set_word[49:0],
                $sformatf("write at %0.1f ns: sub-stream %0d holds %h, set %h", issue[trial], s,
                          {delay[17:0], offset[15:0], gain[15:0]}, set_word[49:0]));
        end
      end
    join
    check(seen_written && seen_set, "the sweep did not cross the swap");
    scn_superframes = int'(scn_expect[0]);
    wait_drained();
    scoreboard_on = 1'b1;
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================
  task automatic test_reset_smp();
    logic [31:0] value;
    logic [1:0]  response;
    logic [31:0] held_word;

    // alone, at its minimum length, in mid-traffic
    write_random_coefficients();
    background_on = 1'b1;
    fork
      background_stream(85);
      begin
        wait_smp(120);
        #0.37;
        pulse_reset(0, rst_smp_min_ns);
        wait_smp(200);
        background_on = 1'b0;
      end
    join
    wait_drained();
    expect_reset_coefficients();

    // a long reset: coefficient access refused inside it
    write_random_coefficients();
    drive_idle(4);
    read_reg(REG_COEF_GAIN + 16'h30, held_word);
    rst_smp_n = 1'b0;
    wait_cfg(8);
    axi_write(REG_COEF_GAIN + 16'h30, 32'h0000_1111, 4'hF, response);
    check(response === RESP_SLVERR, $sformatf("COEF write in clk_smp reset answered %0d", response));
    axi_read(REG_COEF_GAIN + 16'h30, value, response);
    check(response === RESP_SLVERR, $sformatf("COEF read in clk_smp reset answered %0d", response));
    expect_reg(REG_ID, ID_VALUE);

    // a COEF write presented as the reset ends is refused or taken whole
    #0.4;
    rst_smp_n = 1'b1;
    axi_write(REG_COEF_GAIN + 16'h30, 32'h0000_2222, 4'hF, response);
    read_reg(REG_COEF_GAIN + 16'h30, value);
    check((response === RESP_OKAY && value === 32'h2222) || (response === RESP_SLVERR && value === 32'h4000),
          $sformatf("COEF write at release answered %0d and left %h", response, value));
    mirror[3][15:0] = value[15:0];

    // a beat in the first cycle after the release is beat 0
    @(posedge clk_smp);
    #(SKEW);
    rst_smp_n = 1'b0;
    wait_smp(12);
    #(SKEW);
    rst_smp_n = 1'b1;
    drive_random(80, 100);
    drive_random(100, 70);
    wait_drained();

    // estimator side: the states are cleared and capture restarts
    load_scenario("mini_open", 16'h4000);
    wait_estimator_idle();
    write_pairs(scn_tables);
    write_pairs(scn_config);
    checks_due = 0;
    stream_pause_request = 1'b0;
    scn_superframes = 1;
    fork
      stream_scenario();
      begin
        wait (checks_due == 2);
        wait_smp(880);
        #0.21;
        pulse_reset(0, rst_smp_min_ns);
      end
    join
    scn_superframes = int'(scn_expect[0]);
    wait_drained();
    wait_est_reset_clear();
    wait_estimator_idle();
    read_reg(REG_EST_STATUS, value);
    check(value[1] === 1'b0, "EST_STATUS.SET_PENDING after rst_smp_n");
    expect_cleared_states();

    // a fresh start of the converters for the rerun
    pulse_reset(0, rst_smp_min_ns);
    wait_smp(4);
    run_scenario("mini_open", 16'h4000, 1'b1, 1'b0);
  endtask

  // Bridge access with rst_est_n asserted a given number of clk_cfg cycles in
  task automatic bridge_access_with_reset(input bit write, input int offset, input bit all_domains);
    logic [31:0] value;
    logic [1:0]  response;
    write_reg(REG_SYM_STEP, 32'h0000_1234);
    fork
      begin
        if (write) axi_write(REG_SYM_STEP, 32'h0000_5678, 4'hF, response);
        else axi_read(REG_SYM_STEP, value, response);
      end
      begin
        wait_cfg(offset);
        #0.3;
        if (all_domains) begin
          fork
            pulse_reset(0, rst_smp_min_ns);
            pulse_reset(1, rst_cfg_min_ns);
            pulse_reset(2, rst_est_min_ns);
          join
        end else begin
          pulse_reset(2, rst_est_min_ns);
        end
      end
    join
    if (!axi_aborted) begin
      check(response === RESP_OKAY || response === RESP_SLVERR,
            $sformatf("bridge access, reset after %0d cycles: response %0d", offset, response));
      if (!write && response === RESP_OKAY) begin
        check(value === 32'h1234, $sformatf("bridge read, reset after %0d cycles: %h", offset, value));
      end
    end
    wait_cfg(3);

    // the first access after the reset
    axi_read(REG_SYM_STEP, value, response);
    check(response === RESP_SLVERR || (response === RESP_OKAY && value === 32'h4000),
          $sformatf("first bridge read after reset: response %0d, %h", response, value));
    wait_est_reset_clear();
    expect_reg(REG_SYM_STEP, 32'h4000);
    expect_reg(REG_STATUS, 32'h0, 32'h5);
  endtask

  task automatic test_reset_est();
    logic [31:0] value;
    logic [1:0]  response;
    longint      start;
    longint      cycles;
    logic [63:0] set_word;
    logic [31:0] gain;
    logic [31:0] offset;
    logic [31:0] delay;
    logic [31:0] swaps;
    logic [31:0] swaps_now;
    bit          applied;
    bit          same;
    real         trial_offsets [7] = '{-4.0, -2.0, -1.0, 0.0, 1.0, 3.0, 6.0};

    // each cycle of a bridge read and write
    for (int offset = 0; offset < 12; offset++) bridge_access_with_reset(1'b0, offset, 1'b0);
    for (int offset = 0; offset < 12; offset += 2) bridge_access_with_reset(1'b1, offset, 1'b0);

    // clk_est stopped: SLVERR after the time-out, local registers still served
    write_reg(REG_SYM_STEP, 32'h0000_1111);
    wait_est(2);
    est_running = 1'b0;
    wait_cfg(2);
    start = cfg_cycle;
    axi_read(REG_SYM_STEP, value, response);
    cycles = cfg_cycle - start;
    check(response === RESP_SLVERR, $sformatf("read with clk_est stopped answered %0d", response));
    check(cycles >= 256 && cycles <= 270, $sformatf("time-out after %0d clk_cfg cycles", cycles));
    expect_reg(REG_STATUS, 32'h4, 32'h4);
    expect_reg(REG_ID, ID_VALUE);
    start = cfg_cycle;
    axi_read(REG_EST_CTRL, value, response);
    check(response === RESP_SLVERR && cfg_cycle - start < 20,
          $sformatf("bridge read while stale answered %0d after %0d cycles", response, cfg_cycle - start));

    // the late acknowledge is discarded, so no later access gets its data
    est_running = 1'b1;
    for (int i = 0; i < 20; i++) begin
      axi_read(REG_EST_CTRL, value, response);
      if (response === RESP_OKAY) begin
        check(value === 32'h0000_0601, $sformatf("read after a stale access returned %h", value));
        break;
      end
    end
    check(response === RESP_OKAY, "bridge never recovered after clk_est restarted");
    expect_reg(REG_STATUS, 32'h0, 32'h4);
    expect_reg(REG_SYM_STEP, 32'h0000_1111);

    // each cycle of a coefficient transfer: rst_est_n around the boundary
    // that takes a set. The set is the first estimate from cleared states,
    // so every applied set equals the model's first one.
    load_scenario("mini", 16'h4000);
    write_pairs(scn_tables);
    write_pairs(scn_config);
    scoreboard_on = 1'b0;
    scn_superframes = 2 + $size(trial_offsets);
    boundary_seen = 0;
    read_reg(REG_SWAPS, swaps);
    fork
      stream_scenario_plain();
      for (int trial = 0; trial < $size(trial_offsets); trial++) begin
        wait (boundary_seen == trial + 2);
        #(16.0 * smp_period + trial_offsets[trial] + 0.13);
        pulse_reset(2, rst_est_min_ns);
        wait_est_reset_clear();
        restore_estimator_control();
        wait_smp(40);
        read_reg(REG_SWAPS, swaps_now);
        applied = (swaps_now - swaps) == 1;
        check(swaps_now - swaps <= 1, $sformatf("trial %0d: %0d swaps at one boundary", trial, swaps_now - swaps));
        same = 1'b1;
        for (int s = 0; s < 16; s++) begin
          set_word = scn_expect[expect_sets_base() + 16 * 2 + s];
          read_reg(REG_COEF_GAIN + 16'(16 * s), gain);
          read_reg(REG_COEF_OFFSET + 16'(16 * s), offset);
          read_reg(REG_COEF_DELAY + 16'(16 * s), delay);
          if (applied) begin
            check({delay[17:0], offset[15:0], gain[15:0]} === set_word[49:0],
                  $sformatf("trial %0d: sub-stream %0d holds %h after the swap, model %h", trial, s,
                            {delay[17:0], offset[15:0], gain[15:0]}, set_word[49:0]));
          end else begin
            check({delay[17:0], offset[15:0], gain[15:0]} === mirror[s],
                  $sformatf("trial %0d: sub-stream %0d changed without a swap", trial, s));
          end
          mirror[s] = {delay[17:0], offset[15:0], gain[15:0]};
        end
        read_reg(REG_STATUS, value);
        check(value[1] === 1'b0, $sformatf("trial %0d: SWAP_PENDING after the reset", trial));
        if (applied) $display("coefficient transfer with rst_est_n at %0.1f ns: applied", trial_offsets[trial]);
        else $display("coefficient transfer with rst_est_n at %0.1f ns: dropped", trial_offsets[trial]);
        swaps = swaps_now;
      end
    join
    wait_drained();
  endtask

  // Scenario beats with the strobe, counting superframe ends sixteen beats
  // ahead of each boundary
  int boundary_seen;

  task automatic stream_scenario_plain();
    int total;
    int position;
    total = scn_superframes * scn_sf_beats + 512;
    for (int beat = 0; beat < total; beat++) begin
      position = beat % scn_sf_beats;
      drive_beat(1'b1, scn_signal[position], position == 0);
      if (position == scn_sf_beats - 16) boundary_seen++;
    end
    drive_idle(1);
  endtask

  task automatic test_reset_cfg();
    logic [31:0] value;
    logic [1:0]  response;
    int          accepted;

    write_random_coefficients();
    write_reg(REG_SYM_STEP, 32'h0000_2345);
    write_reg(REG_SF_LEN, 32'h0000_0999);
    background_on = 1'b1;
    fork
      background_stream(80);
      begin
        for (int offset = 0; offset < 8; offset++) begin
          fork
            begin
              if (offset % 2 == 0) axi_write(REG_CTRL, 32'h1, 4'hF, response);
              else axi_read(REG_SYM_STEP, value, response);
              check(axi_aborted || response === RESP_OKAY,
                    $sformatf("access cut by rst_cfg_n at %0d answered %0d", offset, response));
            end
            begin
              wait_cfg(offset);
              #0.7;
              rst_cfg_n = 1'b0;
              #(rst_cfg_min_ns);
              #0.45;
              rst_cfg_n = 1'b1;
            end
          join

          // first transaction presented at once after the release
          axi_acquire();
          #(SKEW);
          s_axi_awaddr = REG_SF_OFFSET;
          s_axi_wdata = 32'h0000_0042;
          s_axi_wstrb = 4'hF;
          s_axi_awvalid = 1'b1;
          s_axi_wvalid = 1'b1;
          s_axi_bready = 1'b1;
          accepted = 0;
          for (int cycle = 1; cycle < 20; cycle++) begin
            @(posedge clk_cfg);
            if (s_axi_awready === 1'b1 && accepted == 0) accepted = cycle;
            if (s_axi_bvalid === 1'b1) break;
            #(SKEW);
            if (accepted != 0) begin
              s_axi_awvalid = 1'b0;
              s_axi_wvalid = 1'b0;
            end
          end
          #(SKEW);
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          s_axi_bready = 1'b0;
          axi_lock = 1'b0;
          // awready is high in the third whole clk_cfg cycle after the
          // release, so the handshake closes at the fourth edge
          check(accepted == 4, $sformatf("first write after rst_cfg_n accepted at edge %0d, expected 4", accepted));

          expect_reg(REG_SF_OFFSET, 32'h42);
          expect_reg(REG_CTRL, 32'h2);
          expect_reg(REG_SF_LEN, 32'h00FF_FFFF);
          expect_reg(REG_SYM_STEP, 32'h0000_2345);
          expect_reg(REG_STATUS, 32'h0, 32'h4);
          for (int s = 0; s < 16; s += 5) expect_reg(REG_COEF_DELAY + 16'(16 * s), 32'(mirror[s][49:32]));
        end
        background_on = 1'b0;
      end
    join
    wait_drained();
  endtask

  task automatic test_reset_all();
    logic [31:0] value;
    logic [1:0]  response;

    // random start state
    write_random_coefficients();
    write_reg(REG_CTRL, 32'h1);
    write_reg(REG_SF_LEN, $urandom & 32'h00FF_FFFF);
    write_reg(REG_SF_OFFSET, $urandom & 32'h00FF_FFFF);
    for (int i = 0; i < 8; i++) write_reg(REG_FIELD_SHAPE + 16'(16 * i), $urandom);
    write_reg(REG_SYM_STEP, $urandom & 32'hFFFF);
    write_reg(REG_EST_CTRL, 32'h0000_0301);
    background_on = 1'b1;
    fork
      background_stream(75);
      begin
        wait_smp($urandom % 50 + 30);
        #0.29;
        fork
          pulse_reset(0, rst_smp_min_ns);
          pulse_reset(1, rst_cfg_min_ns);
          pulse_reset(2, rst_est_min_ns);
        join
        wait_smp(100);
        background_on = 1'b0;
      end
    join
    wait_drained();
    wait_est_reset_clear();
    expect_reg(REG_CTRL, 32'h2);
    expect_reg(REG_SF_LEN, 32'h00FF_FFFF);
    expect_reg(REG_SF_OFFSET, 32'h0);
    for (int i = 0; i < 8; i++) expect_reg(REG_FIELD_SHAPE + 16'(16 * i), 32'h100);
    expect_reset_coefficients();
    expect_reg(REG_EST_CTRL, 32'h0000_0601);
    expect_reg(REG_SYM_STEP, 32'h0000_4000);
    expect_reg(REG_TIMING_PHASE, 32'h0);
    expect_reg(REG_UPDATES, 32'h0);
    expect_reg(REG_SETS, 32'h0);
    expect_reg(REG_OVERRUN, 32'h0);
    expect_reg(REG_SWAPS, 32'h0);
    expect_reg(REG_STATUS, 32'h0);
    wait_estimator_idle();

    // every cycle of a bridge write and read, and of a coefficient write
    for (int offset = 0; offset < 10; offset++) bridge_access_with_reset(offset % 2, offset, 1'b1);
    for (int offset = 0; offset < 6; offset++) begin
      fork
        begin
          axi_write(REG_COEF_GAIN + 16'h50, 32'h0000_3333, 4'hF, response);
        end
        begin
          wait_cfg(offset);
          #0.3;
          fork
            pulse_reset(0, rst_smp_min_ns);
            pulse_reset(1, rst_cfg_min_ns);
            pulse_reset(2, rst_est_min_ns);
          join
        end
      join
      wait_cfg(4);
      expect_reg(REG_COEF_GAIN + 16'h50, 32'h4000);
    end
    drive_random(200, 80);
    wait_drained();
  endtask

  // ===========================================================================
  // Test mode
  // ===========================================================================
  // The mode switch at each root hands over between whole pulses, so every
  // domain passes two more functional pulses after test entry, with scan_en
  // high, and misses the first two after test exit. In a netlist with scan
  // chains those two pulses shift the chains, so no state survives test
  // entry there. Each session therefore first resets every domain by
  // captures with the port resets low (the port resets drive the domains
  // directly in test mode), and the test then measures from that state.
  // scan_clk pulses twice in every capture, so the clk_cfg and clk_fec flops
  // capture on it as in a tester's capture cycle, and is low at every mode
  // change and scan_en change. Each mode change is made while every clock is
  // low.
  localparam real CAPTURE_HIGH_NS = 10.0;

  longint func_smp_rises;

  initial func_smp_rises = 0;

  always @(posedge clk_smp) begin
    if (!test_mode) func_smp_rises <= func_smp_rises + 1;
  end

  task automatic wait_clocks_low();
    do #0.05; while (clk_smp || clk_cfg || clk_est || clk_fec || scan_clk);
  endtask

  // One capture: scan_en low, scan_clk held low for the first 11 ns, so both
  // pulses of each controller have passed, then two scan_clk pulses, and
  // scan_en high for 10 ns
  task automatic capture_cycle();
    scan_en = 1'b0;
    #(SCAN_EN_CLEAR_NS + 1.0);
    scan_running = 1'b1;
    repeat (2) @(posedge scan_clk);
    scan_running = 1'b0;
    wait (scan_clk == 1'b0);
    #1.0;
    scan_en = 1'b1;
    #(CAPTURE_HIGH_NS);
  endtask

  // Test entry with scan_en high, the switches' settling time, and a reset
  // of every domain: one capture with all three port resets low, and one
  // more with rst_est_n alone low, so that the estimator's views of the
  // other two resets have settled when it leaves reset
  task automatic test_entry_reset();
    wait_clocks_low();
    scan_en = 1'b1;
    test_mode = 1'b1;
    #(CAPTURE_HIGH_NS);
    rst_smp_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_est_n = 1'b0;
    capture_cycle();
    rst_smp_n = 1'b1;
    rst_cfg_n = 1'b1;
    capture_cycle();
    rst_est_n = 1'b1;
  endtask

  task automatic test_exit();
    wait_clocks_low();
    test_mode = 1'b0;
    scan_en = 1'b0;
  endtask

  // A beat's valid is out after 20 clk_smp edges, counting the one that
  // takes it. The first of the given captures takes the beat on its first
  // pulse, so after test exit the valid needs 20 - 2 * captures edges that
  // reach the domain, and 2 more at the port.
  task automatic smp_capture_round(input int captures);
    longint start;
    int     edges;

    test_entry_reset();
    smp_in_valid = 1'b1;
    smp_in_data = random_beat();
    capture_cycle();
    smp_in_valid = 1'b0;
    repeat (captures - 1) capture_cycle();
    test_exit();
    start = func_smp_rises;
    edges = -1;
    for (int i = 0; i < 40 && edges < 0; i++) begin
      @(negedge clk_smp);
      if (smp_out_valid === 1'b1) edges = int'(func_smp_rises - start);
    end
    $display("%0d captures: smp_out_valid after %0d functional clk_smp edges", captures, edges);
    check(edges == SMP_LATENCY + 2 - 2 * captures,
          $sformatf("%0d captures: smp_out_valid after %0d functional edges, expected %0d", captures,
                    edges, SMP_LATENCY + 2 - 2 * captures));
    wait_smp(40);
  endtask

  // The estimator's reset starts a clear sweep of 128 clk_est edges, which
  // here advances only by the capture pulses until test exit, and
  // EST_STATUS.IDLE is read at once after it. 70 captures of two edges end
  // the sweep and of one edge do not, and 44 captures end it only at three
  // edges or more.
  task automatic est_capture_round(input int captures, input bit idle);
    logic [31:0] status;

    test_entry_reset();
    repeat (captures) capture_cycle();
    test_exit();
    read_reg(REG_EST_STATUS, status);
    $display("%0d captures after the estimator reset: EST_STATUS.IDLE %0d", captures, status[0]);
    check(status[0] === idle,
          $sformatf("%0d captures after the estimator reset: EST_STATUS.IDLE %0d, expected %0d",
                    captures, status[0], idle));
    wait_estimator_idle();
    expect_cleared_states();
  endtask

  task automatic test_scan_capture();
    drive_idle(4);
    wait_drained();
    sample_check_off = 1'b1;
    scan_running = 1'b0;
    wait (scan_clk == 1'b0);

    smp_capture_round(1);
    smp_capture_round(3);
    smp_capture_round(6);
    est_capture_round(70, 1'b1);
    est_capture_round(44, 1'b0);

    // every domain is reset again after test mode, in functional mode
    scan_running = 1'b1;
    fork
      pulse_reset(0, rst_smp_min_ns);
      pulse_reset(1, rst_cfg_min_ns);
      pulse_reset(2, rst_est_min_ns);
    join
    wait_cfg(4);
    sample_check_off = 1'b0;
    wait_est_reset_clear();
    wait_estimator_idle();
    expect_reg(REG_ID, ID_VALUE);
    expect_reg(REG_EST_CTRL, 32'h0000_0601);
    drive_random(200, 80);
    wait_drained();
  endtask

  // ===========================================================================
  // Upper field entries and forgetting factor
  // ===========================================================================
  // The model counts beats from rst_smp_n, so the scenario starts from a
  // clk_smp reset after any earlier test
  task automatic test_upper_fields();
    reset_smp_est();
    run_scenario("upper_fields", 16'h4000);
  endtask

  localparam int TRACE_MAX = HEADER + 9 * 128;

  logic [63:0] forget_trace [TRACE_MAX];

  // HOLD and a new FORGET_SHIFT in one write while a buffer drains. Every
  // update accepted before HOLD completes with the old shift, so the states
  // equal the model's after the same count of updates.
  task automatic test_forget_hold();
    logic [31:0] first;
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] expected [256];
    int          updates;
    int          word;
    int          sub;

    reset_smp_est();
    for (int i = 0; i < PAIRS_MAX; i++) begin
      scn_config[i] = '1;
      scn_tables[i] = '1;
    end
    $readmemh("tests/cases/bench/forget_signal.hex", scn_signal);
    $readmemh("tests/cases/bench/forget_config.hex", scn_config);
    $readmemh("tests/cases/bench/forget_expect.hex", forget_trace);
    $readmemh("tests/cases/bench/tables_4000.hex", scn_tables);
    scn_sf_beats = int'(forget_trace[0]);
    scn_superframes = 2;
    wait_estimator_idle();
    write_pairs(scn_tables);
    read_reg(REG_UPDATES, first);
    write_pairs(scn_config);

    fork
      stream_scenario_plain();
      begin
        do read_reg(REG_UPDATES, value);
        while (value - first < 32'(forget_trace[3]));
        write_reg(REG_EST_CTRL, 32'h1 | (32'(forget_trace[2]) << 8));
        wait_estimator_idle();
        read_reg(REG_UPDATES, value);
        updates = int'(value - first);
        $display("HOLD and FORGET_SHIFT %0d after %0d updates", forget_trace[2], updates);
        check(updates <= int'(forget_trace[4]),
              $sformatf("%0d updates, the buffer holds %0d", updates, forget_trace[4]));

        // states after that many updates with the old shift
        for (int w = 0; w < 256; w++) expected[w] = cleared_word(w);
        for (int i = 0; i < updates && i < int'(forget_trace[4]); i++) begin
          sub = int'(forget_trace[HEADER + 9 * i]);
          for (int j = 0; j < 3; j++) expected[8 * sub + j] = forget_trace[HEADER + 9 * i + 1 + j];
          for (int j = 0; j < 5; j++) expected[128 + 8 * sub + j] = forget_trace[HEADER + 9 * i + 4 + j];
        end
        for (int s = 0; s < 16; s++) begin
          for (int i = 0; i < 8; i++) begin
            word = (i < 3) ? 8 * s + i : 128 + 8 * s + (i - 3);
            read_reg(REG_STATE + 16'(8 * word), low);
            read_reg(REG_STATE + 16'(8 * word + 4), high);
            check({high, low} === expected[word],
                  $sformatf("state word %0d after HOLD: %h, model %h", word, {high, low}, expected[word]));
          end
        end
        expect_reg(REG_EST_CTRL, 32'h1 | (32'(forget_trace[2]) << 8), 32'h0000_0F03);
      end
    join
    write_reg(REG_EST_CTRL, 32'(forget_trace[2]) << 8);
    wait_drained();
  endtask

  // ===========================================================================
  // Growth hold
  // ===========================================================================
  function automatic bit at_limit(input logic [31:0] term);
    return term == 32'h7FFF_FFFF || term == 32'h8000_0000;
  endfunction

  // Hold level in Q10.22 for FORGET_SHIFT k
  function automatic logic [31:0] hold_level(input int shift);
    return (shift == 0) ? 32'h3000_0000 : 32'h8000_0000 - (32'h8000_0000 >> shift);
  endfunction

  // States at each check point that follows an estimate. They are read under
  // HOLD with the stream paused, so no update falls between two reads.
  task automatic check_points();
    logic [31:0] control;
    logic [31:0] timing;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] diagonal;
    logic [31:0] level;
    logic [63:0] expected;
    int          base;
    int          word;
    int          estimates;
    int          upper_terms;
    real         largest;
    real         true_timing;
    real         error;
    real         tolerance;

    true_timing = real'($signed(scn_expect[8][17:0])) / 65536.0;
    level = hold_level(int'(point_expect[1][3:0]));
    estimates = 0;
    for (int k = 0; k <= scn_superframes; k++) begin
      wait (stream_paused);
      base = HEADER + POINT_WORDS * k;
      if (k == 0 || point_expect[base][63:32] == point_expect[base - POINT_WORDS][63:32]) begin
        stream_pause_request = 1'b0;
        if (k < scn_superframes) wait (!stream_paused);
        continue;
      end

      read_reg(REG_EST_CTRL, control);
      write_reg(REG_EST_CTRL, control | 32'h1);
      wait_estimator_idle();

      // parameters and covariance against the model
      upper_terms = 0;
      largest = 0.0;
      for (int i = 0; i < 128; i++) begin
        word = (i < 48) ? 8 * (i / 3) + i % 3 : 128 + 8 * ((i - 48) / 5) + (i - 48) % 5;
        expected = point_expect[base + 2 + i];
        read_reg(REG_STATE + 16'(8 * word), low);
        read_reg(REG_STATE + 16'(8 * word + 4), high);
        check({high, low} === expected,
              $sformatf("check point %0d: state word %0d %h, model %h", k, word, {high, low}, expected));
        if (word >= 128 || word % 8 != 2) begin
          check(!at_limit(low) && !at_limit(high),
                $sformatf("check point %0d: state word %0d %h has a term at the limit", k, word,
                          {high, low}));
        end
        if (word >= 128 && word % 8 inside {0, 2, 3, 4}) begin
          diagonal = (word % 8 < 3) ? low : high;
          if (real'($signed(diagonal)) > largest) largest = real'($signed(diagonal));
          if (!diagonal[31] && diagonal >= level) upper_terms++;
        end
      end

      // timing phase against the mean channel delay
      read_reg(REG_TIMING_PHASE, timing);
      tolerance = real'(point_expect[2 + (estimates == 0 ? 0 : 1)]) / 65536.0;
      error = real'($signed(timing)) / 65536.0 - true_timing;
      check(magnitude(error) <= tolerance,
            $sformatf("check point %0d: timing phase %0.4f, mean channel delay %0.4f", k,
                      real'($signed(timing)) / 65536.0, true_timing));
      $display("check point %0d: %0d updates held in the model, timing phase %0.4f, mean delay %0.4f",
               k, point_expect[base][31:0], real'($signed(timing)) / 65536.0, true_timing);
      $display("check point %0d: largest diagonal term %0.1f, %0d diagonal terms at or above the hold level %0.4f",
               k, largest / 4194304.0, upper_terms, real'(level) / 4194304.0);
      estimates++;

      write_reg(REG_EST_CTRL, control);
      stream_pause_request = 1'b0;
      if (k < scn_superframes) wait (!stream_paused);
    end
  endtask

  task automatic test_growth_hold();
    reset_smp_est();
    $readmemh("tests/cases/bench/growth_hold_points.hex", point_expect);
    point_checks = 1'b1;
    run_scenario("growth_hold", 16'h4000, 1'b0);
    point_checks = 1'b0;
  endtask

  // ===========================================================================
  // Superframe stream
  // ===========================================================================
  // Whole superframes of valid beats, the strobe on every position-0 beat.
  // frame_count and frame_position tell other threads where the stream is.
  localparam int FRAME_MAX = 4096;

  logic [47:0] frame_signal [FRAME_MAX];
  int          frame_beats;
  int          frame_count;
  int          frame_position;
  bit          frame_repeat;
  bit          frame_stream_on;

  initial begin
    frame_beats = 1024;
    frame_count = 0;
    frame_position = 0;
    frame_repeat = 1'b0;
    frame_stream_on = 1'b0;
  end

  task automatic stream_frames(input int superframes);
    for (int f = 0; f < superframes || (superframes < 0 && frame_stream_on); f++) begin
      for (int p = 0; p < frame_beats; p++) begin
        drive_beat(1'b1, frame_repeat ? frame_signal[p] : random_beat(), p == 0);
        if (p == 0) frame_count++;
        frame_position = p;
      end
    end
    drive_beat(1'b0, random_beat());
  endtask

  task automatic write_field(input int entry, input logic [31:0] start, input logic [31:0] shape,
                             input logic [31:0] spacing, input logic [31:0] reference);
    write_reg(REG_FIELD_START + 16'(16 * entry), start);
    write_reg(REG_FIELD_SHAPE + 16'(16 * entry), shape);
    write_reg(REG_FIELD_SPACING + 16'(16 * entry), spacing);
    write_reg(REG_FIELD_REF + 16'(16 * entry), reference);
  endtask

  task automatic clear_fields();
    for (int i = 0; i < 8; i++) write_field(i, 32'h0, 32'h100, 32'h0, 32'h0);
  endtask

  // Tables of the bench vectors and random words in the first 64 words of
  // each symbol store, written under HOLD
  task automatic load_random_reference();
    for (int i = 0; i < PAIRS_MAX; i++) scn_tables[i] = '1;
    $readmemh("tests/cases/bench/tables_4000.hex", scn_tables);
    check(scn_tables[0] !== '1, "no table writes read from tables_4000.hex");
    wait_estimator_idle();
    write_pairs(scn_tables);
    for (int w = 0; w < 64; w++) begin
      write_reg(REG_SYM0 + 16'(4 * w), $urandom);
      write_reg(REG_SYM1 + 16'(4 * w), $urandom);
    end
  endtask

  task automatic wait_updates(input logic [31:0] base, input int count, input string what);
    logic [31:0] value;
    int          tries;
    tries = 0;
    do begin
      read_reg(REG_UPDATES, value);
      tries++;
    end while (value - base < 32'(count) && tries < 20000);
    check(value - base >= 32'(count), $sformatf("%s: %0d updates, expected %0d", what, value - base, count));
  endtask

  // ===========================================================================
  // CLEAR during post-processing
  // ===========================================================================
  // One 16-word LAST field gives an estimate from 64 updates. CLEAR with HOLD
  // is written a given number of clk_est cycles after the 64th update, in the
  // first parameter pass or in the gain pass. The CLEAR abandons the sequence
  // with T kept, so no set is offered and every state word stays cleared.
  task automatic test_clear_post();
    int          delays [5] = '{50, 250, 800, 950, 1100};
    logic [31:0] first;
    logic [31:0] timing;
    logic [31:0] sets;
    logic [31:0] swaps;
    logic [31:0] value;

    reset_smp_est();
    load_random_reference();
    frame_beats = 1024;
    frame_repeat = 1'b0;

    foreach (delays[c]) begin
      reset_smp_est();
      wait_estimator_idle();
      write_reg(REG_SF_LEN, 32'(frame_beats - 1));
      clear_fields();
      write_field(0, 32'hC000_00C8, 32'h0000_010F, 32'h0, 32'h0000_1040);
      write_reg(REG_CTRL, 32'h1);
      write_reg(REG_EST_CTRL, 32'h0000_0602);
      read_reg(REG_UPDATES, first);
      read_reg(REG_SETS, sets);
      read_reg(REG_SWAPS, swaps);
      frame_count = 0;

      fork
        stream_frames(2);
        begin
          wait_updates(first, 64, "estimate before the CLEAR");
          wait_est(delays[c]);
          read_reg(REG_TIMING_PHASE, timing);
          write_reg(REG_EST_CTRL, 32'h0000_0603);
        end
      join

      // past the end of the sequence had it gone on
      wait_est(2000);
      wait_estimator_idle();
      $display("CLEAR %0d clk_est cycles after the estimate's last update", delays[c]);
      expect_cleared_states();
      read_reg(REG_TIMING_PHASE, value);
      check(value === timing, $sformatf("CLEAR at %0d: TIMING_PHASE %h, %h before the CLEAR", delays[c], value, timing));
      read_reg(REG_SETS, value);
      check(value === sets, $sformatf("CLEAR at %0d: SETS %0d, %0d before the estimate", delays[c], value, sets));
      read_reg(REG_EST_STATUS, value);
      check(value[1] === 1'b0, $sformatf("CLEAR at %0d: SET_PENDING after the CLEAR", delays[c]));

      // a boundary with SWAP_EN set applies nothing
      write_reg(REG_CTRL, 32'h2);
      stream_frames(1);
      drive_idle(8);
      read_reg(REG_SWAPS, value);
      check(value === swaps, $sformatf("CLEAR at %0d: SWAPS %0d, %0d before the estimate", delays[c], value, swaps));
      expect_reset_coefficients();
    end
    clear_fields();
  endtask

  // ===========================================================================
  // EST_LATENCY across CLEAR
  // ===========================================================================
  // Three 128-word buffers are captured under HOLD, and capture goes on, so
  // updates stream without a gap once HOLD is cleared. Each CLEAR is written
  // at a different cycle of the 38-cycle lane frame, so some meet the
  // completion of an update.
  localparam int LATENCY_CLEARS = 152;

  task automatic test_clear_latency();
    logic [31:0] base;
    logic [31:0] value;
    longint      written;
    int          clears;
    int          wrong_inside;
    int          wrong_after;

    reset_smp_est();
    wait_estimator_idle();
    frame_beats = 1024;
    frame_repeat = 1'b0;
    write_reg(REG_SF_LEN, 32'(frame_beats - 1));
    clear_fields();
    write_field(0, 32'h8000_0064, 32'h0002_017F, 32'd300, 32'h0);
    write_reg(REG_CTRL, 32'h1);
    frame_count = 0;
    frame_stream_on = 1'b1;
    clears = 0;
    wrong_inside = 0;
    wrong_after = 0;

    fork
      stream_frames(-1);
      begin
        wait (frame_count == 3);
        write_reg(REG_EST_CTRL, 32'h0000_0600);
        for (int i = 0; i < LATENCY_CLEARS; i++) begin
          wait_est(150 + $urandom % 38);
          while (est_cycle % LANE_FRAME != longint'(i % LANE_FRAME)) wait_est(1);
          write_reg(REG_EST_CTRL, 32'h0000_0602);
          written = est_cycle;
          read_reg(REG_EST_LATENCY, value);
          check(est_cycle - written < 100, "EST_LATENCY read after the end of the clear sweep");
          if (value !== 32'h0) begin
            wrong_inside++;
            fail($sformatf("clear %0d: EST_LATENCY %0d inside the clear sweep, expected 0", i, value));
          end
          read_reg(REG_UPDATES, base);
          wait_updates(base, 3, $sformatf("clear %0d", i));
          read_reg(REG_EST_LATENCY, value);
          if (value !== 32'(UPDATE_LATENCY)) begin
            wrong_after++;
            fail($sformatf("clear %0d: EST_LATENCY %0d after three updates, expected %0d", i, value,
                           UPDATE_LATENCY));
          end
          clears++;
        end
        frame_stream_on = 1'b0;
      end
    join

    $display("%0d clears: EST_LATENCY wrong inside the sweep after %0d, after three updates after %0d",
             clears, wrong_inside, wrong_after);
    write_reg(REG_CTRL, 32'h2);
    write_reg(REG_EST_CTRL, 32'h0000_0601);
    clear_fields();
    wait_estimator_idle();
    write_reg(REG_OVERRUN, 32'h0);
    wait_drained();
  endtask

  // ===========================================================================
  // Field table rewrite between occurrences
  // ===========================================================================
  // Entry 2 is rewritten at a superframe position between two of its
  // occurrences. The estimator's parameters after every captured update
  // must equal those of a second run in which two entries hold the same
  // occurrences from the start of the superframe. A write after occurrence
  // k has started takes effect from occurrence k + 1, which starts the new
  // SPACING after occurrence k with a sym_addr the new SYM_INCR above it.
  localparam int REWRITE_PARAMS = 48;

  typedef logic [63:0] param_words_t [REWRITE_PARAMS];

  task automatic rewrite_run(input int rewrite_at, input logic [31:0] entries [8],
                             input int updates, output param_words_t params);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] base;
    logic [31:0] value;

    reset_smp_est();
    wait_estimator_idle();
    write_reg(REG_SF_LEN, 32'(frame_beats - 1));
    clear_fields();
    write_field(2, entries[0], entries[1], entries[2], entries[3]);
    if (entries[4] != 0) write_field(3, entries[4], entries[5], entries[6], entries[7]);
    write_reg(REG_CTRL, 32'h1);
    read_reg(REG_UPDATES, base);
    frame_count = 0;

    // capture under HOLD, then the updates
    fork
      stream_frames(2);
      begin
        if (rewrite_at >= 0) begin
          wait (frame_count == 2 && frame_position >= rewrite_at);
          write_reg(REG_FIELD_SHAPE + 16'h20, 32'h0003_030B);
          write_reg(REG_FIELD_REF + 16'h20, 32'h012C_100A);
          write_reg(REG_FIELD_SPACING + 16'h20, 32'd650);
        end
      end
    join
    write_reg(REG_CTRL, 32'h2);
    expect_reg(REG_OVERRUN, 32'h0);
    write_reg(REG_EST_CTRL, 32'h0000_0600);
    wait_updates(base, updates, $sformatf("rewrite at %0d", rewrite_at));
    write_reg(REG_EST_CTRL, 32'h0000_0601);
    wait_estimator_idle();
    read_reg(REG_UPDATES, value);
    check(value - base === 32'(updates),
          $sformatf("rewrite at %0d: %0d updates, expected %0d", rewrite_at, value - base, updates));

    for (int s = 0; s < 16; s++) begin
      for (int i = 0; i < 3; i++) begin
        read_reg(REG_STATE + 16'(8 * (8 * s + i)), low);
        read_reg(REG_STATE + 16'(8 * (8 * s + i) + 4), high);
        params[3 * s + i] = {high, low};
      end
    end
  endtask

  task automatic test_field_rewrite();
    // entry 2 as first written, and the expected occurrences as entries 2 and 3
    logic [31:0] original [8] = '{32'hC000_0064, 32'h0003_070F, 32'd600, 32'h0064_000A, 0, 0, 0, 0};
    logic [31:0] after_400 [8] = '{32'hC000_0064, 32'h0000_070F, 32'd600, 32'h0064_000A,
                                   32'hC000_02EE, 32'h0002_030B, 32'd650, 32'h012C_1136};
    logic [31:0] after_1000 [8] = '{32'hC000_0064, 32'h0001_070F, 32'd600, 32'h0064_000A,
                                    32'hC000_0546, 32'h0001_030B, 32'd650, 32'h012C_119A};
    param_words_t rewritten;
    param_words_t expected;

    reset_smp_est();
    load_random_reference();
    frame_beats = 3000;
    frame_repeat = 1'b1;
    for (int p = 0; p < frame_beats; p++) frame_signal[p] = random_beat();

    // occurrences at 100 (sym_addr 10), 750 (310), 1400 (610), 2050 (910)
    rewrite_run(400, original, 208, rewritten);
    rewrite_run(-1, after_400, 208, expected);
    for (int w = 0; w < REWRITE_PARAMS; w++) begin
      check(rewritten[w] === expected[w],
            $sformatf("rewrite at 400: parameter word %0d %h, %h with occurrences at 100, 750, 1400, 2050",
                      8 * (w / 3) + w % 3, rewritten[w], expected[w]));
    end

    // occurrences at 100 (10), 700 (110), 1350 (410), 2000 (710)
    rewrite_run(1000, original, 224, rewritten);
    rewrite_run(-1, after_1000, 224, expected);
    for (int w = 0; w < REWRITE_PARAMS; w++) begin
      check(rewritten[w] === expected[w],
            $sformatf("rewrite at 1000: parameter word %0d %h, %h with occurrences at 100, 700, 1350, 2000",
                      8 * (w / 3) + w % 3, rewritten[w], expected[w]));
    end

    clear_fields();
    frame_repeat = 1'b0;
  endtask

  // ===========================================================================
  // REPEAT lowered during capture
  // ===========================================================================
  // Entry 2 is written for six occurrences, 850 beats apart from position 100,
  // and lowered to two after its fourth has ended. It must take one more, at
  // 3500, none at 4350, and two in the next superframe. The second run holds
  // those occurrences in entries 2 and 3 from the start, and entry 3 is
  // disabled after its last one. Neither entry has LAST, so no set is formed,
  // and the estimator runs during capture. Each buffer is released before the
  // next occurrence, so none is skipped.
  localparam int REPEAT_UPDATES = 112;

  task automatic repeat_run(input string what, input logic [31:0] entries [8], input int position,
                            input logic [15:0] address, input logic [31:0] data, output param_words_t params);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] base;
    logic [31:0] value;

    reset_smp_est();
    wait_estimator_idle();
    write_reg(REG_SF_LEN, 32'(frame_beats - 1));
    clear_fields();
    write_field(2, entries[0], entries[1], entries[2], entries[3]);
    if (entries[4] != 0) write_field(3, entries[4], entries[5], entries[6], entries[7]);
    write_reg(REG_CTRL, 32'h1);
    write_reg(REG_EST_CTRL, 32'h0000_0600);
    read_reg(REG_UPDATES, base);
    frame_count = 0;

    fork
      stream_frames(3);
      begin
        wait (frame_count == 2 && frame_position >= position);
        write_reg(address, data);
      end
    join
    write_reg(REG_CTRL, 32'h2);
    expect_reg(REG_OVERRUN, 32'h0);
    write_reg(REG_EST_CTRL, 32'h0000_0601);
    wait_estimator_idle();
    read_reg(REG_UPDATES, value);
    check(value - base === 32'(REPEAT_UPDATES),
          $sformatf("%s: %0d updates, expected %0d from seven 4-word occurrences", what, value - base,
                    REPEAT_UPDATES));

    for (int s = 0; s < 16; s++) begin
      for (int i = 0; i < 3; i++) begin
        read_reg(REG_STATE + 16'(8 * (8 * s + i)), low);
        read_reg(REG_STATE + 16'(8 * (8 * s + i) + 4), high);
        params[3 * s + i] = {high, low};
      end
    end
  endtask

  task automatic test_repeat_lowered();
    logic [31:0] lowered [8] = '{32'h8000_0064, 32'h0005_0703, 32'd850, 32'h0064_000A, 0, 0, 0, 0};
    logic [31:0] direct [8] = '{32'h8000_0064, 32'h0001_0703, 32'd850, 32'h0064_000A,
                                32'h8000_0708, 32'h0002_0703, 32'd850, 32'h0064_00D2};
    param_words_t observed;
    param_words_t expected;

    reset_smp_est();
    load_random_reference();
    frame_beats = 4500;
    frame_repeat = 1'b1;
    for (int p = 0; p < frame_beats; p++) frame_signal[p] = random_beat();

    // 100, 950, 1800, 2650, 3500 (sym_addr 10 to 410), then 100 and 950
    repeat_run("REPEAT lowered to 2 at 3000", lowered, 3000, REG_FIELD_SHAPE + 16'h20, 32'h0001_0703, observed);
    repeat_run("occurrences written directly", direct, 4000, REG_FIELD_START + 16'h30, 32'h0000_0708, expected);
    for (int w = 0; w < REWRITE_PARAMS; w++) begin
      check(observed[w] === expected[w],
            $sformatf("REPEAT lowered: parameter word %0d %h, %h with occurrences at 100 to 3500 and 100, 950",
                      8 * (w / 3) + w % 3, observed[w], expected[w]));
    end

    clear_fields();
    frame_repeat = 1'b0;
  endtask

  // ===========================================================================
  // clk_smp reset against coefficient accesses
  // ===========================================================================
  // rst_smp_n falls at steps of 0.3 ns through a coefficient write or read.
  // The coefficient bank enters reset at the second clk_smp edge after the
  // fall and leaves it at the fourth edge after the rise. An access is refused
  // when the bank is in reset in its access cycle, the clk_smp cycle from the
  // address handshake for a read and from one clk_cfg cycle after it for a
  // write. The bench predicts every answer from these edges.
  real aw_handshake_ns;
  real ar_handshake_ns;

  initial begin
    aw_handshake_ns = 0.0;
    ar_handshake_ns = 0.0;
  end

  always @(posedge clk_cfg) begin
    if (s_axi_awvalid && s_axi_awready === 1'b1) aw_handshake_ns = $realtime;
    if (s_axi_arvalid && s_axi_arready === 1'b1) ar_handshake_ns = $realtime;
  end

  // First clk_smp rising edge after a time
  function automatic real smp_edge_after(input real time_ns);
    return smp_period / 2.0 + real'($floor((time_ns - smp_period / 2.0) / smp_period + 1.0e-6) + 1) * smp_period;
  endfunction

  task automatic test_coef_reset();
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  response;
    logic [1:0]  expected;
    logic [15:0] address;
    logic [31:0] reset_value;
    logic [31:0] held;
    logic [31:0] written;
    logic [31:0] mask;
    real         offset;
    real         fall;
    real         entry;
    real         leave;
    real         access;
    int          trials;
    int          refused;

    drive_idle(4);
    wait_drained();
    trials = 0;
    refused = 0;
    for (int step = 0; step < 80; step++) begin
      offset = 0.05 + 0.3 * real'(step / 2);
      address = REG_COEF_GAIN + 16'(16 * (step % 16)) + 16'(4 * ((step / 16) % 3));
      mask = (address[3:2] == 2'd2) ? 32'h0003_FFFF : 32'h0000_FFFF;
      reset_value = (address[3:2] == 2'd0) ? 32'h4000 : 32'h0;
      held = ($urandom & mask) | 32'h1;
      written = ~held & mask;
      write_reg(address, held);

      // write with an even step, read with an odd one
      fork
        begin
          if (step % 2 == 0) axi_write(address, written, 4'hF, response);
          else axi_read(address, data, response);
        end
        begin
          #(offset);
          fall = $realtime;
          pulse_reset(0, rst_smp_min_ns);
        end
      join
      wait_smp(8);

      entry = smp_edge_after(fall) + smp_period;
      leave = smp_edge_after(fall + rst_smp_min_ns) + 3.0 * smp_period;
      access = (step % 2 == 0) ? aw_handshake_ns + 2.0 * smp_period : ar_handshake_ns;
      expected = (entry <= access + 0.01 && access + 0.01 < leave) ? RESP_SLVERR : RESP_OKAY;
      trials++;
      refused += (response === RESP_SLVERR);
      read_reg(address, value);
      if (step % 2 == 0) begin
        check(response === expected,
              $sformatf("COEF write %0.2f ns after rst_smp_n fell: response %0d, expected %0d", access - fall,
                        response, expected));
        check(value === ((expected == RESP_OKAY && access >= leave) ? written : reset_value),
              $sformatf("COEF write %0.2f ns after rst_smp_n fell, answered %0d: %h after the reset", access - fall,
                        response, value));
      end else begin
        check(response === expected,
              $sformatf("COEF read %0.2f ns after rst_smp_n fell: response %0d, expected %0d", access - fall,
                        response, expected));
        check(data === ((expected == RESP_SLVERR) ? 32'h0 : (access < entry) ? held : reset_value),
              $sformatf("COEF read %0.2f ns after rst_smp_n fell, answered %0d: %h, held %h", access - fall,
                        response, data, held));
        check(value === reset_value, $sformatf("COEF read %0.2f ns after rst_smp_n fell: %h after the reset",
                                               access - fall, value));
      end

      // the slave serves the next accesses
      write_reg(REG_SF_OFFSET, 32'(step));
      expect_reg(REG_SF_OFFSET, 32'(step));
      write_reg(address, held);
      expect_reg(address, held);
      write_reg(address, reset_value);
    end
    $display("%0d COEF accesses cut by rst_smp_n, %0d refused", trials, refused);
    check(refused > 0 && refused < trials, $sformatf("%0d of %0d accesses refused", refused, trials));
    mirror_reset();
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  task automatic run_test(input string name);
    case (name)
      "workload":      test_workload();
      "sample_path":   test_sample_path();
      "phases":        test_phases();
      "timing_phase":  test_timing_phase();
      "timing_rate":   test_timing_rate();
      "carrier_phase": test_carrier_phase();
      "interlock":     test_interlock();
      "reset_smp":     test_reset_smp();
      "reset_est":     test_reset_est();
      "reset_cfg":     test_reset_cfg();
      "reset_all":     test_reset_all();
      "tables":        test_tables();
      "axi":           test_axi();
      "scan_capture":  test_scan_capture();
      "upper_fields":  test_upper_fields();
      "forget_hold":   test_forget_hold();
      "growth_hold":   test_growth_hold();
      "clear_post":    test_clear_post();
      "clear_latency": test_clear_latency();
      "field_rewrite": test_field_rewrite();
      "repeat_lowered": test_repeat_lowered();
      "coef_reset":    test_coef_reset();
      default:         fail($sformatf("no test named %s", name));
    endcase
  endtask

  initial begin : main
    int start;

    errors = 0;
    checks = 0;
    background_on = 1'b0;
    boundary_seen = 0;
    window_mark = -1;
    checks_due = 0;
    checks_done = 0;
    stream_paused = 1'b0;
    stream_pause_request = 1'b0;
    interval_sum = 0.0;
    interval_count = 0;
    scn_reload_at = 16'hFFFF;
    point_checks = 1'b0;
    est_macs = 0;
    updates_base = '0;
    sets_base = '0;
    swaps_base = '0;
    test_name = "workload";
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("test=%s", test_name));
    watchdog_ns = 1_000_000;
    $display("test %s, clk_smp period %0.3f ns", test_name, smp_period);

    release_all_resets();

    // a run may name several tests, separated by commas, which run in order
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        run_test(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end

    check(fec_checked > 100, $sformatf("only %0d fec cycles checked", fec_checked));
    check(expected_beats.size() == 0 && pending.size() == 0, "output beats missing at the end");
    if (est_macs > 0) $display("FIGURE estimator_macs %0d", est_macs);
    if (est_macs > 0) begin
      logic [31:0] worst;
      logic [1:0]  response;
      axi_read(16'h1018, worst, response);
      if (response === RESP_OKAY && worst[7:0] != 0) begin
        $display("FIGURE update_latency %0d", worst[7:0]);
        check(worst[7:0] <= 40, $sformatf("update latency %0d clk_est cycles", worst[7:0]));
        check(worst[7:0] == UPDATE_LATENCY,
              $sformatf("worst update latency %0d clk_est cycles, specified %0d",
                        worst[7:0], UPDATE_LATENCY));
      end
    end
    if (valid_latency >= 0) begin
      check(valid_latency == SMP_LATENCY,
            $sformatf("smp_out_valid follows smp_in_valid after %0d cycles, specified %0d",
                      valid_latency, SMP_LATENCY));
    end
    finish_run();
  end

  // ===========================================================================
  // Watchdog
  // ===========================================================================
  initial begin : watchdog
    #1;
    #(real'(watchdog_ns));
    fail($sformatf("watchdog: run still going after %0d ns", watchdog_ns));
    finish_run();
  end

endmodule
