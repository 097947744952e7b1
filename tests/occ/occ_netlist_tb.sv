// =============================================================================
// occ_netlist_tb.sv   Mode change testbench for the routed clock switches
// =============================================================================
// Icarus applies SDF interconnect delays only when the annotating scope has
// a 1 ns time unit, so this file and the netlist use 1ns/1ps.
`timescale 1ns/1ps

module occ_netlist_tb;

  localparam real SCAN_PERIOD  = 10.0;
  localparam int  SHIFT_PULSES = 3;
  localparam int  CAPTURES     = 3;
  localparam int  ROOTS        = 4;
  localparam int  MAX_EDGES    = 65536;
  localparam int  MAX_CHANGES  = 4096;
  localparam int  MAX_REPORTS  = 4;

  // A pulse belongs to the mode window in which it rises. A window into
  // capture, or into shift from capture, opens this long after its change at
  // the ports, so that pulses already on their way through the trunk count
  // for the mode before. A functional window opens at its change, because its
  // first pulse can follow within the insertion delay. The shift window after
  // test entry opens with the first scan_clk rise, so that the two functional
  // pulses that the switch passes after the change count as functional.
  localparam real GUARD        = 0.5;

  // A test_mode change that reaches a switch this close to one of its clk
  // edges may be taken at that edge or the next, and either count passes.
  // The margin covers the wires to the sampling flop's pins, which the
  // testbench sees at their drivers.
  localparam real EDGE_MARGIN  = 0.05;

  // Runts and shortest phases are put to a change that lies within this many
  // periods and the guard, which cover the three clk edges that the switch
  // takes and the test_mode trunk.
  localparam real SETTLE       = 4.0;

  localparam int  FUNC         = 0;
  localparam int  SHIFT        = 1;
  localparam int  CAPTURE      = 2;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  // Index 0 is clk_smp, 1 clk_est, 2 clk_cfg and 3 clk_fec
  logic [ROOTS-1:0] clock;
  logic             scan_clk;
  logic             scan_en;
  logic             test_mode;
  wire  [ROOTS-1:0] root;
  wire  [ROOTS-1:0] switch_mode;
  wire  [ROOTS-1:0] switch_clock;

  occ_cut dut (
    .clk_smp   (clock[0]),
    .clk_est   (clock[1]),
    .clk_cfg   (clock[2]),
    .clk_fec   (clock[3]),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .root_smp  (root[0]),
    .mode_smp  (switch_mode[0]),
    .clock_smp (switch_clock[0]),
    .root_est  (root[1]),
    .mode_est  (switch_mode[1]),
    .clock_est (switch_clock[1]),
    .root_cfg  (root[2]),
    .mode_cfg  (switch_mode[2]),
    .clock_cfg (switch_clock[2]),
    .root_fec  (root[3]),
    .mode_fec  (switch_mode[3]),
    .clock_fec (switch_clock[3])
  );

  // Bad input of the script, if any
  `include "occ_fault.svh"

  // ---------------------------------------------------------------------------
  // Random source
  // ---------------------------------------------------------------------------
  integer seed;
  integer first_seed;
  int     trials;
  string  sdf_file;

  function automatic real random_ns(input real low, input real high);
    int steps;
    steps = $rtoi((high - low) * 1000.0);
    return low + ($unsigned($random(seed)) % (steps + 1)) / 1000.0;
  endfunction

  // ---------------------------------------------------------------------------
  // Functional clocks
  // ---------------------------------------------------------------------------
  real   period [ROOTS];
  real   phase  [ROOTS];
  int    burst  [ROOTS];
  string name   [ROOTS];
  bit    started;

  initial begin
    period[0] = 1.0;
    period[1] = 1.25;
    period[2] = 2.0;
    period[3] = 1.111;
    burst[0]  = 2;
    burst[1]  = 2;
    burst[2]  = 0;
    burst[3]  = 0;
    name[0]   = "clk_smp";
    name[1]   = "clk_est";
    name[2]   = "clk_cfg";
    name[3]   = "clk_fec";
    clock     = '0;
    started   = 1'b0;
  end

  // Edges are placed on absolute times, so that 1111 ps does not drift by
  // rounding to the 1 ps precision.
  task automatic run_clock(input int r);
    real next;
    next = phase[r] + period[r] / 2.0;
    forever begin
      #(next - $realtime);
      clock[r] = ~clock[r];
      next += period[r] / 2.0;
    end
  endtask

  initial begin
    wait (started);
    fork
      run_clock(0);
      run_clock(1);
      run_clock(2);
      run_clock(3);
    join
  end

  // ---------------------------------------------------------------------------
  // Edge record
  // ---------------------------------------------------------------------------
  real edge_time    [ROOTS][MAX_EDGES];
  bit  edge_value   [ROOTS][MAX_EDGES];
  real clock_before [ROOTS][MAX_EDGES];
  real scan_before  [ROOTS][MAX_EDGES];
  int  edges        [ROOTS];
  int  unknowns     [ROOTS];
  real clock_rise   [ROOTS];
  real scan_rise;
  bit  recording;

  // Changes of the inverted test_mode at each switch, and the delay from
  // the clock port to the flop that samples it. The delays are fixed, so one
  // value serves every edge.
  real mode_time    [ROOTS][MAX_CHANGES];
  int  mode_changes [ROOTS];
  real switch_lag   [ROOTS];

  initial begin
    for (int r = 0; r < ROOTS; r++) begin
      edges[r]        = 0;
      unknowns[r]     = 0;
      clock_rise[r]   = -1.0;
      switch_lag[r]   = 0.0;
      mode_changes[r] = 0;
    end
    scan_rise = -1.0;
    recording = 1'b0;
  end

  always @(posedge scan_clk) scan_rise = $realtime;

  task automatic record(input int r, input logic value);
    if (!recording) begin
      return;
    end
    if (value !== 1'b0 && value !== 1'b1) begin
      unknowns[r]++;
      return;
    end
    if (edges[r] < MAX_EDGES) begin
      edge_time[r][edges[r]]    = $realtime;
      edge_value[r][edges[r]]   = value;
      clock_before[r][edges[r]] = clock_rise[r];
      scan_before[r][edges[r]]  = scan_rise;
    end
    edges[r]++;
  endtask

  task automatic note_mode(input int r);
    if (recording && mode_changes[r] < MAX_CHANGES) begin
      mode_time[r][mode_changes[r]] = $realtime;
      mode_changes[r]++;
    end
  endtask

  for (genvar r = 0; r < ROOTS; r++) begin : g_watch
    always @(posedge clock[r])        clock_rise[r] = $realtime;
    always @(posedge switch_clock[r]) switch_lag[r] = $realtime - clock_rise[r];
    always @(switch_mode[r])          note_mode(r);
    always @(root[r])                 record(r, root[r]);
  end

  // ---------------------------------------------------------------------------
  // Tester
  // ---------------------------------------------------------------------------
  real change_time  [MAX_CHANGES];
  real change_open  [MAX_CHANGES];
  int  change_mode  [MAX_CHANGES];
  int  change_scans [MAX_CHANGES];
  int  changes;
  int  scan_pulses;
  int  errors;

  task automatic change_to(input int next);
    change_time[changes]  = $realtime;
    change_open[changes]  = $realtime + ((next == FUNC) ? 0.0 : GUARD);
    change_mode[changes]  = next;
    change_scans[changes] = scan_pulses;
    if (next == SHIFT && changes > 0 && change_mode[changes-1] == FUNC) begin
      change_open[changes] = 1.0e9;
    end
    changes++;
  endtask

  // The pulses end with the last fall of scan_clk. scan_en changes come 1 to
  // 4 ns into the low phase.
  task automatic shift_pulses(input int count);
    for (int i = 0; i < count; i++) begin
      scan_clk = 1'b1;
      scan_pulses++;
      if (change_open[changes-1] > $realtime) begin
        change_open[changes-1] = $realtime;
      end
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      if (i < count - 1) begin
        #(SCAN_PERIOD / 2.0);
      end
    end
  endtask

  // scan_clk stays low from 1 ns before until 10 ns after each test_mode
  // change, and test_mode holds each value for at least 10 ns.
  task automatic trial();
    #(random_ns(20.0, 30.0));

    // Test entry: scan_en first, so that no capture starts
    scan_en = 1'b1;
    #(random_ns(2.0, 5.0));
    test_mode = 1'b1;
    change_to(SHIFT);
    #(random_ns(10.0, 14.0));
    shift_pulses(SHIFT_PULSES);

    for (int c = 0; c < CAPTURES; c++) begin
      #(random_ns(1.0, 4.0));
      scan_en = 1'b0;
      change_to(CAPTURE);
      #(random_ns(15.0, 20.0));
      scan_en = 1'b1;
      change_to(SHIFT);
      #(random_ns(1.0, 4.0));
      shift_pulses(SHIFT_PULSES);
    end

    // Test exit
    #(random_ns(1.0, 4.0));
    test_mode = 1'b0;
    change_to(FUNC);
    #(random_ns(2.0, 5.0));
    scan_en = 1'b0;
  endtask

  // Recording starts after eight clk_cfg periods, by which the switches'
  // flops, which have no reset, hold their functional values.
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    first_seed = seed;
    if (!$value$plusargs("trials=%d", trials)) begin
      trials = 40;
    end
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
    end

    for (int r = 0; r < ROOTS; r++) begin
      phase[r] = random_ns(0.0, period[r] - 0.001);
    end
    changes     = 0;
    errors      = 0;
    scan_pulses = 0;
    scan_clk    = 1'b0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    started     = 1'b1;
    change_to(FUNC);

    #(20.0);
    recording = 1'b1;
    for (int t = 0; t < trials; t++) begin
      trial();
    end
    #(random_ns(20.0, 30.0));
    recording = 1'b0;

    for (int r = 0; r < ROOTS; r++) begin
      check_root(r);
    end
    $display("occ_netlist_tb: seed %0d, %0d trials, %0d mode changes, %0d errors",
             first_seed, trials, changes - 1, errors);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  function automatic string span(input real low, input real high);
    if (low > high) begin
      return "none";
    end
    return $sformatf("%0.0f to %0.0f ps", low * 1000.0, high * 1000.0);
  endfunction

  function automatic string span_periods(input real low, input real high);
    if (low > high) begin
      return "none";
    end
    return $sformatf("%0.2f to %0.2f", low, high);
  endfunction

  function automatic int window_of(input real rise);
    int window;
    window = 0;
    for (int k = 1; k < changes; k++) begin
      if (rise >= change_open[k]) begin
        window = k;
      end
    end
    return window;
  endfunction

  function automatic string kind_name(input int k);
    case (kind_of(k))
      0:       return "func->shift";
      1:       return "shift->capture";
      2:       return "capture->shift";
      default: return "shift->func";
    endcase
  endfunction

  // Change kinds in report order: func->shift, shift->capture,
  // capture->shift, shift->func
  function automatic int kind_of(input int k);
    if (change_mode[k] == SHIFT && change_mode[k-1] == FUNC)    return 0;
    if (change_mode[k] == CAPTURE)                             return 1;
    if (change_mode[k] == SHIFT && change_mode[k-1] == CAPTURE) return 2;
    return 3;
  endfunction

  // First change of test_mode at switch r at or after time t
  function automatic int mode_change_after(input int r, input real t);
    for (int m = 0; m < mode_changes[r]; m++) begin
      if (mode_time[r][m] >= t) begin
        return m;
      end
    end
    return -1;
  endfunction

  task check_root(input int r);
    real    clock_period;
    real    min_phase;
    real    settle;
    int     faults;
    int     runt_reports;
    int     count_reports;
    int     func_reports;
    int     pulses;
    real    rise [MAX_EDGES];
    real    fall [MAX_EDGES];
    real    clock_source [MAX_EDGES];
    real    scan_source [MAX_EDGES];
    int     window [MAX_EDGES];
    int     count [MAX_CHANGES];
    int     first [MAX_CHANGES];
    int     kind_changes [4];
    int     kind_runts [4];
    real    kind_shortest [4];
    real    capture_spacing_min, capture_spacing_max;
    real    capture_high_min, capture_high_max;
    real    capture_start_min, capture_start_max;
    real    exit_first_min, exit_first_max;
    real    shift_high_min;
    real    insertion_min [3];
    real    insertion_max [3];
    int     capture_windows, capture_right;
    int     shift_windows, shift_right;
    int     entries, entries_right;
    int     exits, exits_right;
    int     k;
    real    high, gap;
    string  modes [3];

    modes[0]      = "func";
    modes[1]      = "shift";
    modes[2]      = "capture";
    clock_period  = period[r];
    min_phase     = 0.4 * clock_period;
    settle        = SETTLE * clock_period + GUARD;
    faults        = 0;
    runt_reports  = 0;
    count_reports = 0;
    func_reports  = 0;

    if (edges[r] > MAX_EDGES) begin
      $display("FAIL %s: %0d edges, record holds %0d", name[r], edges[r], MAX_EDGES);
      faults++;
    end
    if (unknowns[r] > 0) begin
      $display("FAIL %s: %0d unknown values at the root", name[r], unknowns[r]);
      faults++;
    end

    // Pulses, from the first rise to the last fall
    pulses = 0;
    for (int e = 0; e < edges[r] && e < MAX_EDGES; e++) begin
      if (edge_value[r][e] == 1'b1) begin
        rise[pulses]         = edge_time[r][e];
        clock_source[pulses] = clock_before[r][e];
        scan_source[pulses]  = scan_before[r][e];
      end else if (e > 0 && edge_value[r][e-1] == 1'b1) begin
        fall[pulses] = edge_time[r][e];
        pulses++;
      end
    end

    for (int w = 0; w < changes; w++) begin
      count[w] = 0;
    end
    for (int p = 0; p < pulses; p++) begin
      window[p] = window_of(rise[p]);
      if (count[window[p]] == 0) begin
        first[window[p]] = p;
      end
      count[window[p]]++;
    end

    // Runts, at any time and by nearest mode change
    for (int i = 0; i < 4; i++) begin
      kind_changes[i]  = 0;
      kind_runts[i]    = 0;
      kind_shortest[i] = 1.0e9;
    end
    for (k = 1; k < changes; k++) begin
      kind_changes[kind_of(k)]++;
    end

    for (int p = 0; p < pulses; p++) begin
      for (int side = 0; side < 2; side++) begin
        real   start, stop, nearest;
        int    near;
        string label;
        if (side == 0) begin
          start = rise[p];
          stop  = fall[p];
        end else begin
          if (p == 0) continue;
          start = fall[p-1];
          stop  = rise[p];
        end

        // Nearest change to the phase, and the shortest phase in the settling
        // time after each change
        near    = 0;
        nearest = 1.0e9;
        for (k = 1; k < changes; k++) begin
          real distance;
          distance = (start > change_time[k]) ? start - change_time[k] : change_time[k] - start;
          if (distance < nearest) begin
            nearest = distance;
            near    = k;
          end
          if (stop > change_time[k] && start < change_time[k] + settle
              && stop - start < kind_shortest[kind_of(k)]) begin
            kind_shortest[kind_of(k)] = stop - start;
          end
        end

        if (stop - start < min_phase) begin
          faults++;
          if (near > 0 && nearest < settle) begin
            kind_runts[kind_of(near)]++;
          end
          label = "start";
          if (near > 0) begin
            label = kind_name(near);
          end
          if (runt_reports++ < MAX_REPORTS) begin
            $display("FAIL %s: %0s phase of %0.0f ps at %0.3f ns, %0.3f ns from %s",
                     name[r], side ? "low" : "high", (stop - start) * 1000.0, start,
                     start - change_time[near], label);
          end
        end
      end
    end

    // Pulses by window
    capture_windows     = 0;
    capture_right       = 0;
    shift_windows       = 0;
    shift_right         = 0;
    entries             = 0;
    entries_right       = 0;
    exits               = 0;
    exits_right         = 0;
    capture_spacing_min = 1.0e9;
    capture_spacing_max = 0.0;
    capture_high_min    = 1.0e9;
    capture_high_max    = 0.0;
    capture_start_min   = 1.0e9;
    capture_start_max   = 0.0;
    exit_first_min      = 1.0e9;
    exit_first_max      = 0.0;
    shift_high_min      = 1.0e9;
    for (int m = 0; m < 3; m++) begin
      insertion_min[m] = 1.0e9;
      insertion_max[m] = 0.0;
    end

    for (int w = 0; w < changes; w++) begin
      int given;
      given = ((w + 1 < changes) ? change_scans[w+1] : scan_pulses) - change_scans[w];

      if (change_mode[w] == SHIFT) begin
        shift_windows++;
        if (count[w] == given) begin
          shift_right++;
        end else begin
          faults++;
          if (count_reports++ < MAX_REPORTS) begin
            $display("FAIL %s: %0d pulses in the shift window at %0.3f ns, %0d scan_clk pulses given",
                     name[r], count[w], change_time[w], given);
          end
        end
      end

      if (change_mode[w] == CAPTURE) begin
        capture_windows++;
        if (count[w] == burst[r]) begin
          capture_right++;
        end else begin
          faults++;
          if (count_reports++ < MAX_REPORTS) begin
            $display("FAIL %s: %0d pulses in the capture window at %0.3f ns, %0d expected",
                     name[r], count[w], change_time[w], burst[r]);
          end
        end
      end

      // After test entry the functional arm passes the pulses of clk edges 1
      // and 2 after the change at the switch, and they stay in the
      // functional window. Each pulse is put to the edge of its clock port
      // rise at the flop that samples test_mode.
      if (w > 0 && kind_of(w) == 0) begin
        int m;
        int early, late;
        entries++;
        m     = mode_change_after(r, change_time[w]);
        early = 0;
        late  = 0;
        if (m >= 0) begin
          for (int p = 0; p < pulses; p++) begin
            real sampled;
            sampled = clock_source[p] + switch_lag[r];
            if (window[p] == w - 1 && sampled > mode_time[r][m] - EDGE_MARGIN) early++;
            if (window[p] == w - 1 && sampled > mode_time[r][m] + EDGE_MARGIN) late++;
          end
        end
        if (m >= 0 && mode_time[r][m] < change_time[w] + settle && late <= 2 && early >= 2) begin
          entries_right++;
        end else begin
          faults++;
          if (func_reports++ < MAX_REPORTS) begin
            if (m < 0) begin
              $display("FAIL %s: test entry at %0.3f ns never reaches the switch", name[r], change_time[w]);
            end else begin
              $display("FAIL %s: %0d functional pulses after test entry at %0.3f ns, 2 expected",
                       name[r], late, change_time[w]);
            end
          end
        end
      end

      // After test exit the first functional pulse comes at the third clk
      // edge after the change at the switch.
      if (w > 0 && kind_of(w) == 3) begin
        exits++;
        if (count[w] > 0 && rise[first[w]] <= change_time[w] + 3.0 * clock_period + GUARD) begin
          exits_right++;
        end else begin
          faults++;
          if (func_reports++ < MAX_REPORTS) begin
            $display("FAIL %s: no functional pulse within three periods after test exit at %0.3f ns",
                     name[r], change_time[w]);
          end
        end
        if (count[w] > 0) begin
          real start;
          start = (rise[first[w]] - change_time[w]) / clock_period;
          if (start < exit_first_min) exit_first_min = start;
          if (start > exit_first_max) exit_first_max = start;
        end
      end
    end

    for (int p = 0; p < pulses; p++) begin
      int  w;
      real insertion;
      w    = window[p];
      high = fall[p] - rise[p];

      // Insertion from the source port, on whole pulses past the first of
      // their window
      if (w > 0 && p > first[w] && high >= min_phase && rise[p] - fall[p-1] >= min_phase) begin
        insertion = rise[p] - ((change_mode[w] == SHIFT) ? scan_source[p] : clock_source[p]);
        if (insertion < insertion_min[change_mode[w]]) insertion_min[change_mode[w]] = insertion;
        if (insertion > insertion_max[change_mode[w]]) insertion_max[change_mode[w]] = insertion;
      end

      if (change_mode[w] == SHIFT && high < shift_high_min) begin
        shift_high_min = high;
      end

      if (change_mode[w] == CAPTURE) begin
        if (high < capture_high_min) capture_high_min = high;
        if (high > capture_high_max) capture_high_max = high;
        if (p == first[w]) begin
          real start;
          start = (rise[p] - change_time[w]) / clock_period;
          if (start < capture_start_min) capture_start_min = start;
          if (start > capture_start_max) capture_start_max = start;
        end else begin
          gap = rise[p] - rise[p-1];
          if (gap < capture_spacing_min) capture_spacing_min = gap;
          if (gap > capture_spacing_max) capture_spacing_max = gap;
        end
      end

      // Functional pulses keep the clock period
      if (change_mode[w] == FUNC && p > first[w]) begin
        gap = rise[p] - rise[p-1];
        if (gap < 0.95 * clock_period || gap > 1.05 * clock_period) begin
          faults++;
          if (func_reports++ < MAX_REPORTS) begin
            $display("FAIL %s: functional rises %0.0f ps apart at %0.3f ns", name[r], gap * 1000.0, rise[p]);
          end
        end
      end
    end

    // The test multiplexers pass no capture pulse, because scan_clk is low
    if (burst[r] > 0 && capture_windows > 0
        && (capture_high_min < 0.4 * clock_period || capture_high_max > 0.6 * clock_period)) begin
      faults++;
      $display("FAIL %s: capture high phase %0.0f to %0.0f ps", name[r], capture_high_min * 1000.0, capture_high_max * 1000.0);
    end
    if (burst[r] > 1 && capture_right > 0
        && (capture_spacing_min < 0.95 * clock_period || capture_spacing_max > 1.05 * clock_period)) begin
      faults++;
      $display("FAIL %s: capture pulses %0.0f to %0.0f ps apart", name[r], capture_spacing_min * 1000.0, capture_spacing_max * 1000.0);
    end
    if (shift_windows > 0 && shift_high_min < 0.45 * SCAN_PERIOD) begin
      faults++;
      $display("FAIL %s: shift high phase of %0.0f ps", name[r], shift_high_min * 1000.0);
    end
    // A zero insertion means that the delays were not annotated
    for (int m = 0; m < 3; m++) begin
      if (m == CAPTURE && burst[r] == 0) begin
        continue;
      end
      if (insertion_max[m] > GUARD || insertion_min[m] <= 0.0) begin
        faults++;
        $display("FAIL %s: %s insertion %s, outside 0 to %0.0f ps",
                 name[r], modes[m], span(insertion_min[m], insertion_max[m]), GUARD * 1000.0);
      end
    end
    if (capture_windows == 0 || shift_windows == 0 || entries == 0 || exits == 0) begin
      faults++;
      $display("FAIL %s: %0d capture and %0d shift windows, %0d test entries and %0d exits",
               name[r], capture_windows, shift_windows, entries, exits);
    end

    // Figures
    $display("%s: capture %0d of %0d windows with %0d pulses, spacing %s, high %s, first rise %s periods after scan_en",
             name[r], capture_right, capture_windows, burst[r], span(capture_spacing_min, capture_spacing_max),
             span(capture_high_min, capture_high_max), span_periods(capture_start_min, capture_start_max));
    $display("%s: shift %0d of %0d windows with every scan_clk pulse, shortest high %0.0f ps",
             name[r], shift_right, shift_windows, shift_high_min * 1000.0);
    $display("%s: test entry %0d of %0d with two functional pulses, test exit %0d of %0d with the first pulse %s periods after the change",
             name[r], entries_right, entries, exits_right, exits, span_periods(exit_first_min, exit_first_max));
    $display("%s: insertion func %s, shift %s, capture %s", name[r], span(insertion_min[FUNC], insertion_max[FUNC]),
             span(insertion_min[SHIFT], insertion_max[SHIFT]), span(insertion_min[CAPTURE], insertion_max[CAPTURE]));
    $display("%s: shortest phase at func->shift %0.0f ps (%0d of %0d runts), shift->capture %0.0f ps (%0d of %0d), capture->shift %0.0f ps (%0d of %0d), shift->func %0.0f ps (%0d of %0d), limit %0.0f ps",
             name[r], kind_shortest[0] * 1000.0, kind_runts[0], kind_changes[0],
             kind_shortest[1] * 1000.0, kind_runts[1], kind_changes[1],
             kind_shortest[2] * 1000.0, kind_runts[2], kind_changes[2],
             kind_shortest[3] * 1000.0, kind_runts[3], kind_changes[3], min_phase * 1000.0);
    if (faults == 0) begin
      $display("PASS %s", name[r]);
    end else begin
      $display("FAIL %s: %0d faults", name[r], faults);
    end
    errors += faults;
  endtask

endmodule
