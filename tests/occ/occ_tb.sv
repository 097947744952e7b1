// =============================================================================
// occ_tb.sv   Netlist testbench for the on-chip clock controller
// =============================================================================
`timescale 1ps/1ps

module occ_tb;

  parameter int PERIOD_PS = 1000;
  parameter int EXPECT    = 2;

  localparam int SCAN_PERIOD_PS = 10000;
  localparam int SHIFT_PULSES   = 4;
  localparam int CAPTURES       = 16;
  localparam int FUNC_CYCLES    = 32;
  localparam int MAX_PULSES     = 16384;

  // Random mode changes
  localparam int SESSIONS      = 40;
  localparam int STEADY_PS     = 10000;
  localparam int ROOT_DELAY_PS = 200;
  localparam int SETTLE_PS     = 8 * PERIOD_PS;
  localparam int FUNC_SCANS    = 2;
  localparam int MAX_WINDOWS   = 4 * SESSIONS + 1;
  localparam int MAX_REPORTS   = 4;
  localparam int SHIFT         = 1;
  localparam int CAPTURE       = 2;

  // The test multiplexer has scan_clk on its test arm, so its flops capture
  // on a scan_clk pulse given while scan_en is low.
`ifdef CLK_TEST_MUX
  localparam bit TEST_MUX      = 1'b1;
  localparam int CAPTURE_SCANS = 1;
`else
  localparam bit TEST_MUX      = 1'b0;
  localparam int CAPTURE_SCANS = 0;
`endif

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  logic clk;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  wire  clk_out;

`ifdef CLK_TEST_MUX
  clk_test_mux dut (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_out)
  );
`else
  occ dut (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_out   (clk_out)
  );
`endif

  // Rising edges at PERIOD_PS / 2 + k * PERIOD_PS, also for odd periods
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_PS / 2) clk = 1'b1;
      #(PERIOD_PS - PERIOD_PS / 2) clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Pulse record
  // ---------------------------------------------------------------------------
  // Every high pulse at clk_out is stored with the window it started in.
  // Window 0 is functional mode, odd windows are shift, even windows capture,
  // and the window after the last shift holds the random mode changes.
  longint rise_time  [MAX_PULSES];
  longint fall_time  [MAX_PULSES];
  int     window_of  [MAX_PULSES];
  int     pulses;
  int     window;
  longint last_fall;
  longint min_low;
  int     unknowns;

  initial begin
    pulses    = 0;
    window    = 0;
    last_fall = -1;
    min_low   = 64'h7fff_ffff;
    unknowns  = 0;
  end

  always @(posedge clk_out) begin
    if (pulses < MAX_PULSES) begin
      rise_time[pulses] = $time;
      window_of[pulses] = window;
    end
    if (last_fall >= 0 && window > 0 && window <= 2*CAPTURES+1 && ($time - last_fall) < min_low) begin
      min_low = $time - last_fall;
    end
  end

  always @(negedge clk_out) begin
    if (pulses < MAX_PULSES) begin
      fall_time[pulses] = $time;
      pulses = pulses + 1;
    end
    last_fall = $time;
  end

  always @(clk_out) begin
    if ($time > SETTLE_PS && clk_out !== 1'b0 && clk_out !== 1'b1) begin
      unknowns++;
    end
  end

  int scan_count;

  initial begin
    scan_count = 0;
  end

  task automatic scan_pulses(input int count);
    for (int i = 0; i < count; i++) begin
      scan_clk = 1'b1;
      scan_count++;
      #(SCAN_PERIOD_PS / 2);
      scan_clk = 1'b0;
      #(SCAN_PERIOD_PS / 2);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Case analysis of the sign-off constraints
  // ---------------------------------------------------------------------------
  // Sampled at every change of the three pins and at every clock edge, once
  // test_mode has held its value for STEADY_PS.
  longint mode_time;
  int     case_samples;
  int     case_wrong;

  initial begin
    mode_time    = 0;
    case_samples = 0;
    case_wrong   = 0;
  end

  always @(test_mode) mode_time = $time;

`ifndef NO_SWITCH_CELLS
  always @(dut.u_func_latch.Q or dut.u_test_and.Y or dut.u_test_latch.Q or clk or scan_clk) begin
    if ($time - mode_time >= STEADY_PS) begin
      case_samples++;
      if ((test_mode === 1'b1 && (dut.u_func_latch.Q !== 1'b0 || dut.u_test_and.Y !== 1'b1 || dut.u_test_latch.Q !== 1'b1))
          || (test_mode === 1'b0 && (dut.u_func_latch.Q !== 1'b1 || dut.u_test_latch.Q !== 1'b0))) begin
        if (case_wrong < MAX_REPORTS) begin
          $display("FAIL case analysis at %0d ps, test_mode %b: u_func_latch Q %b, u_test_and Y %b, u_test_latch Q %b",
                   $time, test_mode, dut.u_func_latch.Q, dut.u_test_and.Y, dut.u_test_latch.Q);
        end
        case_wrong++;
      end
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // Random mode changes
  // ---------------------------------------------------------------------------
  // Edges are counted from the change at the synchroniser input, the output
  // of u_mode_inv, because a change less than the inverter delay before an
  // edge reaches the synchroniser after that edge.
  integer seed;
  integer first_seed;
  longint sense_time;
  longint exit_time   [SESSIONS];
  longint exit_sense  [SESSIONS];
  longint entry_time  [SESSIONS];
  longint entry_sense [SESSIONS];
  longint test_start  [SESSIONS];
  int     win_kind    [MAX_WINDOWS];
  longint win_start   [MAX_WINDOWS];
  longint win_stop    [MAX_WINDOWS];
  int     win_given   [MAX_WINDOWS];
  int     windows;

  always @(dut.u_mode_inv.Y) sense_time = $time;

  function automatic longint random_ps(input int low, input int high);
    return low + $unsigned($random(seed)) % (high - low + 1);
  endfunction

  task automatic open_window(input int kind);
    win_kind[windows]  = kind;
    win_start[windows] = $time;
    win_given[windows] = scan_count;
  endtask

  task automatic close_window();
    win_stop[windows]  = $time;
    win_given[windows] = scan_count - win_given[windows];
    windows++;
  endtask

  // The tester keeps scan_en high and scan_clk low from 1 ns before until
  // STEADY_PS after each test_mode change, and holds test_mode STEADY_PS.
  // scan_clk first rises more than 10 ns after scan_en falls.
  task automatic session(input int i);
    // Test exit
    #(random_ps(1000, 1000 + 4 * PERIOD_PS));
    test_mode    = 1'b0;
    exit_time[i] = $time;
    close_window();
    #(random_ps(STEADY_PS, STEADY_PS + 2000));
    exit_sense[i] = sense_time;

    // scan_clk pulses in functional mode must not reach the root
    scan_pulses(FUNC_SCANS);
    #(random_ps(1000, 1000 + 4 * PERIOD_PS));

    // Test entry
    test_mode     = 1'b1;
    entry_time[i] = $time;
    #(random_ps(STEADY_PS, STEADY_PS + 2000));
    entry_sense[i] = sense_time;
    test_start[i]  = $time;

    // Shift, capture with one scan_clk pulse, shift
    open_window(SHIFT);
    scan_pulses(random_ps(1, SHIFT_PULSES));
    #(random_ps(1000, 1000 + 4 * PERIOD_PS));
    scan_en = 1'b0;
    close_window();
    open_window(CAPTURE);
    #(random_ps(11000, 14000));
    scan_pulses(1);
    #(random_ps(1000, 3000));
    scan_en = 1'b1;
    close_window();
    open_window(SHIFT);
    #(random_ps(1000, 4000));
    scan_pulses(random_ps(1, SHIFT_PULSES));
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  string  sdf_file;
  string  dut_name;
  int     errors;
  int     count [2*CAPTURES+2];
  longint min_high_capture;
  longint max_high_capture;
  longint min_spacing;
  longint max_spacing;
  longint min_high_shift;

  initial begin
    errors = 0;
    dut_name = TEST_MUX ? "clk_test_mux " : "";
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    first_seed = seed;
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
    end

    // Functional mode
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_clk  = 1'b0;
    #(FUNC_CYCLES * PERIOD_PS);

    // Test entry, not checked because the functional clock is cut here
    test_mode = 1'b1;
    scan_en   = 1'b1;
    #(8 * PERIOD_PS);
    window = 1;

    // Shift and capture, scan_en moving at a new clk phase each time
    for (int c = 0; c < CAPTURES; c++) begin
      scan_pulses(SHIFT_PULSES);
      #(1000 + c * PERIOD_PS / CAPTURES);
      scan_en = 1'b0;
      window  = window + 1;
      if (TEST_MUX) begin
        #(11000);
        scan_pulses(CAPTURE_SCANS);
        #(30 * PERIOD_PS - 11000 - CAPTURE_SCANS * SCAN_PERIOD_PS);
      end else begin
        #(30 * PERIOD_PS);
      end
      scan_en = 1'b1;
      window  = window + 1;
      #(2000);
    end
    scan_pulses(SHIFT_PULSES);
    #(2000);

    // Test exits and entries at random clk phases
    window  = 2*CAPTURES + 2;
    windows = 0;
    open_window(SHIFT);
    for (int i = 0; i < SESSIONS; i++) begin
      session(i);
    end
    #(STEADY_PS);
    close_window();

    // Checks
    for (int w = 0; w < 2*CAPTURES+2; w++) begin
      count[w] = 0;
    end
    min_high_capture = 64'h7fff_ffff;
    max_high_capture = 0;
    min_spacing      = 64'h7fff_ffff;
    max_spacing      = 0;
    min_high_shift   = 64'h7fff_ffff;

    for (int p = 0; p < pulses; p++) begin
      longint high;
      if (window_of[p] > 2*CAPTURES+1) break;
      high = fall_time[p] - rise_time[p];
      count[window_of[p]]++;
      if (window_of[p] > 0 && window_of[p] % 2 == 0 && !TEST_MUX) begin
        if (high < min_high_capture) min_high_capture = high;
        if (high > max_high_capture) max_high_capture = high;
        if (p > 0 && window_of[p-1] == window_of[p]) begin
          if (rise_time[p] - rise_time[p-1] < min_spacing) min_spacing = rise_time[p] - rise_time[p-1];
          if (rise_time[p] - rise_time[p-1] > max_spacing) max_spacing = rise_time[p] - rise_time[p-1];
        end
      end else if (window_of[p] > 0) begin
        if (high < min_high_shift) min_high_shift = high;
      end
    end

    if (count[0] < FUNC_CYCLES - 1) begin
      $display("FAIL functional mode passed %0d clock pulses in %0d cycles", count[0], FUNC_CYCLES);
      errors++;
    end
    for (int w = 1; w < 2*CAPTURES+2; w++) begin
      if (w % 2 == 1 && count[w] != SHIFT_PULSES) begin
        $display("FAIL shift window %0d passed %0d pulses, expected %0d", w, count[w], SHIFT_PULSES);
        errors++;
      end
      if (w % 2 == 0 && count[w] != (TEST_MUX ? CAPTURE_SCANS : EXPECT)) begin
        $display("FAIL capture window %0d passed %0d pulses, expected %0d", w, count[w], TEST_MUX ? CAPTURE_SCANS : EXPECT);
        errors++;
      end
    end

    // A runt is any high or low phase shorter than 80% of the functional half period
    if (!TEST_MUX && (min_high_capture < PERIOD_PS * 4 / 10 || max_high_capture > PERIOD_PS * 6 / 10)) begin
      $display("FAIL capture pulse high time %0d to %0d ps", min_high_capture, max_high_capture);
      errors++;
    end
    if (!TEST_MUX && (min_spacing < PERIOD_PS * 95 / 100 || max_spacing > PERIOD_PS * 105 / 100)) begin
      $display("FAIL capture pulse spacing %0d to %0d ps", min_spacing, max_spacing);
      errors++;
    end
    if (min_high_shift < SCAN_PERIOD_PS * 45 / 100) begin
      $display("FAIL shift pulse high time %0d ps", min_high_shift);
      errors++;
    end
    if (min_low < PERIOD_PS * 4 / 10) begin
      $display("FAIL low phase of %0d ps in test mode", min_low);
      errors++;
    end

    if (TEST_MUX) begin
      $display("occ_tb clk_test_mux period %0d ps: %0d captures of %0d scan_clk pulse, shortest scan_clk high %0d ps, shortest low %0d ps",
               PERIOD_PS, CAPTURES, CAPTURE_SCANS, min_high_shift, min_low);
    end else begin
      $display("occ_tb period %0d ps: %0d captures, capture high %0d to %0d ps, spacing %0d to %0d ps, shortest shift high %0d ps, shortest low %0d ps",
               PERIOD_PS, CAPTURES, min_high_capture, max_high_capture, min_spacing, max_spacing, min_high_shift, min_low);
    end

    check_mode_changes();

    if (errors == 0) begin
      $display("PASS occ_tb %speriod %0d ps", dut_name, PERIOD_PS);
    end else begin
      $display("FAIL occ_tb %speriod %0d ps, %0d errors", dut_name, PERIOD_PS, errors);
    end
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Checks of the random mode changes
  // ---------------------------------------------------------------------------
  // Index of the first pulse that rises after time t
  function automatic int pulse_after(input longint t);
    int low, high, middle;
    low  = 0;
    high = (pulses < MAX_PULSES) ? pulses : MAX_PULSES;
    while (low < high) begin
      middle = (low + high) / 2;
      if (rise_time[middle] > t) high = middle;
      else                       low  = middle + 1;
    end
    return low;
  endfunction

  function automatic longint edge_after(input longint t);
    return PERIOD_PS / 2 + ((t - PERIOD_PS / 2) / PERIOD_PS + 1) * PERIOD_PS;
  endfunction

  function automatic bit on_edge(input longint t);
    return (t - PERIOD_PS / 2) % PERIOD_PS == 0;
  endfunction

  function automatic bit from_edge(input int p, input longint clk_edge);
    return p < pulses && rise_time[p] > clk_edge && rise_time[p] <= clk_edge + ROOT_DELAY_PS;
  endfunction

  // Two pulses from edges 1 and 2, none between the edge before and the
  // first scan_clk pulse
  function automatic bit entry_right(input longint edge1, input longint stop);
    int first;
    first = pulse_after(edge1 - PERIOD_PS + ROOT_DELAY_PS);
    return pulse_after(stop - 1) - first == 2 && from_edge(first, edge1) && from_edge(first + 1, edge1 + PERIOD_PS);
  endfunction

  task automatic check_mode_changes();
    int     runts, entries_right, exits_right, shifts, shifts_right, captures, captures_right;
    int     coincident, functional, functional_wrong;
    int     runt_reports, entry_reports, exit_reports, spacing_reports, window_reports;
    int     entry_last [SESSIONS];
    int     exit_first [SESSIONS];
    longint high, low, min_high_all, min_low_all, spacing, spacing_min, spacing_max;
    longint edge1, edge3;
    string  spacing_text;

    runts        = 0;
    min_high_all = 64'h7fff_ffff;
    min_low_all  = 64'h7fff_ffff;
    spacing_min  = 64'h7fff_ffff;
    spacing_max  = 0;
    runt_reports    = 0;
    entry_reports   = 0;
    exit_reports    = 0;
    spacing_reports = 0;
    window_reports  = 0;

    if (pulses >= MAX_PULSES) begin
      $display("FAIL %0d pulses, record holds %0d", pulses, MAX_PULSES);
      errors++;
    end
    if (unknowns > 0) begin
      $display("FAIL clk_out unknown %0d times after %0d ps", unknowns, SETTLE_PS);
      errors++;
    end
`ifdef NO_SWITCH_CELLS
    $display("FAIL case analysis: u_func_latch, u_test_and and u_test_latch are not in the netlist");
    errors++;
`else
    if (case_wrong > 0 || case_samples == 0) begin
      $display("FAIL case analysis wrong in %0d of %0d samples", case_wrong, case_samples);
      errors++;
    end
`endif

    // Runts anywhere
    for (int p = pulse_after(SETTLE_PS); p < pulses; p++) begin
      high = fall_time[p] - rise_time[p];
      low  = (p > 0) ? rise_time[p] - fall_time[p-1] : 64'h7fff_ffff;
      if (high < min_high_all) min_high_all = high;
      if (low < min_low_all)   min_low_all  = low;
      if (high * 10 < PERIOD_PS * 4 || low * 10 < PERIOD_PS * 4) begin
        if (runt_reports++ < MAX_REPORTS) begin
          $display("FAIL runt at %0d ps: high %0d ps, low before %0d ps", rise_time[p], high, low);
        end
        runts++;
      end
    end

    // Test entry and exit. A change that reaches the synchroniser on a clk
    // edge may be taken at that edge or the next.
    entries_right = 0;
    exits_right   = 0;
    coincident    = 0;
    for (int i = 0; i < SESSIONS; i++) begin
      bit right;

      edge1 = edge_after(entry_sense[i]);
      right = entry_right(edge1, test_start[i]);
      if (on_edge(entry_sense[i])) begin
        coincident++;
        if (!right && entry_right(entry_sense[i], test_start[i])) begin
          right = 1'b1;
          edge1 = entry_sense[i];
        end
      end
      if (right) begin
        entry_last[i] = pulse_after(edge1 - PERIOD_PS + ROOT_DELAY_PS) + 1;
        entries_right++;
      end else begin
        entry_last[i] = -1;
        if (entry_reports++ < MAX_REPORTS) begin
          $display("FAIL test entry at %0d ps passed %0d pulses before the first scan_clk pulse, expected 2 from edges at %0d and %0d ps",
                   entry_time[i], pulse_after(test_start[i] - 1) - pulse_after(edge1 - PERIOD_PS + ROOT_DELAY_PS),
                   edge1, edge1 + PERIOD_PS);
        end
      end

      edge3         = edge_after(exit_sense[i]) + 2 * PERIOD_PS;
      exit_first[i] = pulse_after(exit_time[i]);
      right         = from_edge(exit_first[i], edge3);
      if (on_edge(exit_sense[i])) begin
        coincident++;
        if (!right) right = from_edge(exit_first[i], exit_sense[i] + 2 * PERIOD_PS);
      end
      if (right) begin
        exits_right++;
      end else begin
        if (exit_reports++ < MAX_REPORTS) begin
          $display("FAIL test exit at %0d ps: first pulse at %0d ps, expected within %0d ps of the edge at %0d ps",
                   exit_time[i], (exit_first[i] < pulses) ? rise_time[exit_first[i]] : -1, ROOT_DELAY_PS, edge3);
        end
        exit_first[i] = -1;
      end
    end

    // Functional pulses one period apart from test exit to test entry
    functional       = 0;
    functional_wrong = 0;
    for (int i = 0; i < SESSIONS; i++) begin
      if (exit_first[i] < 0 || entry_last[i] < 0) continue;
      for (int p = exit_first[i] + 1; p <= entry_last[i]; p++) begin
        spacing = rise_time[p] - rise_time[p-1];
        functional++;
        if (spacing < spacing_min) spacing_min = spacing;
        if (spacing > spacing_max) spacing_max = spacing;
        if (spacing * 100 < PERIOD_PS * 95 || spacing * 100 > PERIOD_PS * 105) begin
          if (spacing_reports++ < MAX_REPORTS) begin
            $display("FAIL functional pulse at %0d ps, %0d ps after the one before", rise_time[p], spacing);
          end
          functional_wrong++;
        end
      end
    end

    // Shift and capture windows
    shifts         = 0;
    shifts_right   = 0;
    captures       = 0;
    captures_right = 0;
    for (int w = 0; w < windows; w++) begin
      int  first, last, expected;
      bit  right;
      first    = pulse_after(win_start[w] - 1);
      last     = pulse_after(win_stop[w] - 1);
      expected = (win_kind[w] == CAPTURE && !TEST_MUX) ? EXPECT : win_given[w];
      right    = (last - first == expected);
      for (int p = first; p < last; p++) begin
        high = fall_time[p] - rise_time[p];
        if (win_kind[w] == CAPTURE && !TEST_MUX) begin
          if (high * 10 < PERIOD_PS * 4 || high * 10 > PERIOD_PS * 6) right = 0;
          if (p > first && ((rise_time[p] - rise_time[p-1]) * 100 < PERIOD_PS * 95
                            || (rise_time[p] - rise_time[p-1]) * 100 > PERIOD_PS * 105)) right = 0;
        end else if (high * 100 < SCAN_PERIOD_PS * 45) begin
          right = 0;
        end
      end
      if (win_kind[w] == CAPTURE) begin
        captures++;
        captures_right += right;
      end else begin
        shifts++;
        shifts_right += right;
      end
      if (!right && window_reports++ < MAX_REPORTS) begin
        if (win_kind[w] == CAPTURE) begin
          $display("FAIL capture window from %0d ps passed %0d pulses, expected %0d", win_start[w], last - first, expected);
        end else begin
          $display("FAIL shift window from %0d ps passed %0d pulses, expected %0d", win_start[w], last - first, expected);
        end
      end
    end

    $display("occ_tb %speriod %0d ps seed %0d: test entry 2 pulses in %0d of %0d, test exit first pulse at edge 3 in %0d of %0d, %0d on an edge",
             dut_name, PERIOD_PS, first_seed, entries_right, SESSIONS, exits_right, SESSIONS, coincident);
    spacing_text = "none";
    if (functional > 0) begin
      spacing_text = $sformatf("%0d to %0d ps", spacing_min, spacing_max);
    end
    $display("occ_tb %speriod %0d ps seed %0d: %0d functional pulses spaced %s, shift %0d of %0d right, capture %0d of %0d right",
             dut_name, PERIOD_PS, first_seed, functional,
             spacing_text,
             shifts_right, shifts, captures_right, captures);
    $display("occ_tb %speriod %0d ps seed %0d: %0d runts, shortest high %0d ps, shortest low %0d ps, case analysis wrong in %0d of %0d samples",
             dut_name, PERIOD_PS, first_seed, runts, min_high_all, min_low_all, case_wrong, case_samples);

    if (runts > 0) begin
      $display("FAIL %0d runts", runts);
      errors++;
    end
    if (entries_right != SESSIONS || exits_right != SESSIONS || functional_wrong > 0
        || shifts_right != shifts || captures_right != captures) begin
      $display("FAIL mode changes: %0d test entries and %0d test exits wrong, %0d functional spacings, %0d shift and %0d capture windows wrong",
               SESSIONS - entries_right, SESSIONS - exits_right, functional_wrong, shifts - shifts_right, captures - captures_right);
      errors++;
    end
  endtask

endmodule
