// =============================================================================
// occ_netlist_tb.sv   Mode change testbench for the routed controllers
// =============================================================================
// Icarus applies SDF interconnect delays only when the annotating scope has
// a 1 ns time unit, so this file and the netlist use 1ns/1ps.
`timescale 1ns/1ps

module occ_netlist_tb;

  localparam real SCAN_PERIOD  = 10.0;
  localparam int  SHIFT_PULSES = 3;
  localparam int  CAPTURES     = 3;
  localparam int  EXPECT       = 2;
  localparam int  MAX_EDGES    = 65536;
  localparam int  MAX_CHANGES  = 4096;
  localparam int  MAX_REPORTS  = 4;

  // A pulse belongs to the mode window in which it rises. A window into
  // shift or capture opens this long after its change at the ports, so
  // that pulses already on their way through the trunk count for the mode
  // before. A functional window opens at its change, because its first
  // pulse can follow within the insertion delay. Every mode change keeps at
  // least 1 ns from a scan_clk edge.
  localparam real GUARD        = 0.5;

  localparam int  FUNC         = 0;
  localparam int  SHIFT        = 1;
  localparam int  CAPTURE      = 2;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic clk_smp;
  logic clk_est;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  wire  root_smp;
  wire  root_est;

  occ_cut dut (
    .clk_smp   (clk_smp),
    .clk_est   (clk_est),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .root_smp  (root_smp),
    .root_est  (root_est)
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
  // Index 0 is clk_smp, index 1 clk_est
  real period [2];
  real phase  [2];
  bit  started;

  initial begin
    period[0] = 1.0;
    period[1] = 1.25;
    clk_smp   = 1'b0;
    clk_est   = 1'b0;
    started   = 1'b0;
  end

  initial begin
    wait (started);
    #(phase[0]);
    forever #(period[0] / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    wait (started);
    #(phase[1]);
    forever #(period[1] / 2.0) clk_est = ~clk_est;
  end

  // ---------------------------------------------------------------------------
  // Edge record
  // ---------------------------------------------------------------------------
  real edge_time  [2][MAX_EDGES];
  bit  edge_value [2][MAX_EDGES];
  int  edges      [2];
  int  unknowns   [2];
  real clock_rise [2];
  real scan_rise;
  real clock_before [2][MAX_EDGES];
  real scan_before  [2][MAX_EDGES];
  bit  recording;

  initial begin
    edges[0]      = 0;
    edges[1]      = 0;
    unknowns[0]   = 0;
    unknowns[1]   = 0;
    clock_rise[0] = -1.0;
    clock_rise[1] = -1.0;
    scan_rise     = -1.0;
    recording     = 1'b0;
  end

  always @(posedge clk_smp)  clock_rise[0] = $realtime;
  always @(posedge clk_est)  clock_rise[1] = $realtime;
  always @(posedge scan_clk) scan_rise     = $realtime;

  task automatic record(input int r, input logic value);
    if (!recording) begin
      return;
    end
    if (value !== 1'b0 && value !== 1'b1) begin
      unknowns[r]++;
      return;
    end
    if (edges[r] < MAX_EDGES) begin
      edge_time[r][edges[r]]  = $realtime;
      edge_value[r][edges[r]] = value;
      clock_before[r][edges[r]] = clock_rise[r];
      scan_before[r][edges[r]]  = scan_rise;
    end
    edges[r]++;
  endtask

  always @(root_smp) record(0, root_smp);
  always @(root_est) record(1, root_est);

  // ---------------------------------------------------------------------------
  // Tester
  // ---------------------------------------------------------------------------
  real change_time  [MAX_CHANGES];
  int  change_mode  [MAX_CHANGES];
  int  change_scans [MAX_CHANGES];
  int  changes;
  int  scan_pulses;
  int  errors;

  task automatic change_to(input int next);
    change_time[changes]  = $realtime;
    change_mode[changes]  = next;
    change_scans[changes] = scan_pulses;
    changes++;
  endtask

  // The pulses end with the last fall of scan_clk. Mode changes come 1 to
  // 4 ns into the low phase.
  task automatic shift_pulses(input int count);
    for (int i = 0; i < count; i++) begin
      scan_clk = 1'b1;
      scan_pulses++;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      if (i < count - 1) begin
        #(SCAN_PERIOD / 2.0);
      end
    end
  endtask

  task automatic trial();
    #(random_ns(20.0, 30.0));

    // Test entry: scan_en first, so that no capture starts
    scan_en = 1'b1;
    #(random_ns(2.0, 5.0));
    test_mode = 1'b1;
    change_to(SHIFT);
    #(random_ns(1.0, 4.0));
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

    phase[0]    = random_ns(0.0, 0.999);
    phase[1]    = random_ns(0.0, 1.249);
    changes     = 0;
    errors      = 0;
    scan_pulses = 0;
    scan_clk    = 1'b0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    started     = 1'b1;
    change_to(FUNC);

    #(5.0);
    recording = 1'b1;
    for (int t = 0; t < trials; t++) begin
      trial();
    end
    #(random_ns(20.0, 30.0));
    recording = 1'b0;

    check_root(0, "clk_smp");
    check_root(1, "clk_est");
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

  function automatic int window_of(input real rise);
    int window;
    window = 0;
    for (int k = 1; k < changes; k++) begin
      if (rise >= change_time[k] + ((change_mode[k] == FUNC) ? 0.0 : GUARD)) begin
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

  task check_root(input int r, input string name);
    real    clock_period;
    real    min_phase;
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
    real    shift_high_min;
    real    insertion_min [3];
    real    insertion_max [3];
    int     capture_windows, capture_right;
    int     shift_windows, shift_right;
    int     k;
    real    high, gap;
    string  names [3];

    names[0]     = "func";
    names[1]     = "shift";
    names[2]     = "capture";
    clock_period = period[r];
    min_phase    = 0.4 * clock_period;
    faults       = 0;
    runt_reports  = 0;
    count_reports = 0;
    func_reports  = 0;

    if (edges[r] > MAX_EDGES) begin
      $display("FAIL %s: %0d edges, record holds %0d", name, edges[r], MAX_EDGES);
      faults++;
    end
    if (unknowns[r] > 0) begin
      $display("FAIL %s: %0d unknown values at the root", name, unknowns[r]);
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

        // Nearest change to the phase, and the shortest phase within two
        // periods after each change
        near    = 0;
        nearest = 1.0e9;
        for (k = 1; k < changes; k++) begin
          real distance;
          distance = (start > change_time[k]) ? start - change_time[k] : change_time[k] - start;
          if (distance < nearest) begin
            nearest = distance;
            near    = k;
          end
          if (stop > change_time[k] && start < change_time[k] + 2.0 * clock_period + GUARD
              && stop - start < kind_shortest[kind_of(k)]) begin
            kind_shortest[kind_of(k)] = stop - start;
          end
        end

        if (stop - start < min_phase) begin
          faults++;
          if (near > 0 && nearest < 2.0 * clock_period + GUARD) begin
            kind_runts[kind_of(near)]++;
          end
          label = "start";
          if (near > 0) begin
            label = kind_name(near);
          end
          if (runt_reports++ < MAX_REPORTS) begin
            $display("FAIL %s: %0s phase of %0.0f ps at %0.3f ns, %0.3f ns from %s",
                     name, side ? "low" : "high", (stop - start) * 1000.0, start,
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
    capture_spacing_min = 1.0e9;
    capture_spacing_max = 0.0;
    capture_high_min    = 1.0e9;
    capture_high_max    = 0.0;
    capture_start_min   = 1.0e9;
    capture_start_max   = 0.0;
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
                     name, count[w], change_time[w], given);
          end
        end
      end

      if (change_mode[w] == CAPTURE) begin
        capture_windows++;
        if (count[w] == EXPECT) begin
          capture_right++;
        end else begin
          faults++;
          if (count_reports++ < MAX_REPORTS) begin
            $display("FAIL %s: %0d pulses in the capture window at %0.3f ns, %0d expected",
                     name, count[w], change_time[w], EXPECT);
          end
        end
      end

      // A functional window after test exit must pass the first clock
      // edge that follows the change.
      if (change_mode[w] == FUNC && w > 0) begin
        if (count[w] == 0 || rise[first[w]] > change_time[w] + clock_period + GUARD) begin
          faults++;
          if (func_reports++ < MAX_REPORTS) begin
            $display("FAIL %s: no functional pulse within one period after test exit at %0.3f ns",
                     name, change_time[w]);
          end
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
            $display("FAIL %s: functional rises %0.0f ps apart at %0.3f ns", name, gap * 1000.0, rise[p]);
          end
        end
      end
    end

    if (capture_windows > 0 && (capture_high_min < 0.4 * clock_period || capture_high_max > 0.6 * clock_period)) begin
      faults++;
      $display("FAIL %s: capture high phase %0.0f to %0.0f ps", name, capture_high_min * 1000.0, capture_high_max * 1000.0);
    end
    if (capture_right > 0 && (capture_spacing_min < 0.95 * clock_period || capture_spacing_max > 1.05 * clock_period)) begin
      faults++;
      $display("FAIL %s: capture pulses %0.0f to %0.0f ps apart", name, capture_spacing_min * 1000.0, capture_spacing_max * 1000.0);
    end
    if (shift_windows > 0 && shift_high_min < 0.45 * SCAN_PERIOD) begin
      faults++;
      $display("FAIL %s: shift high phase of %0.0f ps", name, shift_high_min * 1000.0);
    end
    // A zero insertion means that the delays were not annotated
    for (int m = 0; m < 3; m++) begin
      if (insertion_max[m] > GUARD || insertion_min[m] <= 0.0) begin
        faults++;
        $display("FAIL %s: %s insertion %s, outside 0 to %0.0f ps",
                 name, names[m], span(insertion_min[m], insertion_max[m]), GUARD * 1000.0);
      end
    end
    if (capture_windows == 0 || shift_windows == 0) begin
      faults++;
      $display("FAIL %s: %0d capture and %0d shift windows", name, capture_windows, shift_windows);
    end

    // Figures
    $display("%s: capture %0d of %0d windows with %0d pulses, spacing %s, high %s, first rise %0.2f to %0.2f periods after scan_en",
             name, capture_right, capture_windows, EXPECT, span(capture_spacing_min, capture_spacing_max),
             span(capture_high_min, capture_high_max), capture_start_min, capture_start_max);
    $display("%s: shift %0d of %0d windows with every scan_clk pulse, shortest high %0.0f ps",
             name, shift_right, shift_windows, shift_high_min * 1000.0);
    $display("%s: insertion func %s, shift %s, capture %s", name, span(insertion_min[FUNC], insertion_max[FUNC]),
             span(insertion_min[SHIFT], insertion_max[SHIFT]), span(insertion_min[CAPTURE], insertion_max[CAPTURE]));
    $display("%s: shortest phase at func->shift %0.0f ps (%0d of %0d runts), shift->capture %0.0f ps (%0d of %0d), capture->shift %0.0f ps (%0d of %0d), shift->func %0.0f ps (%0d of %0d), limit %0.0f ps",
             name, kind_shortest[0] * 1000.0, kind_runts[0], kind_changes[0],
             kind_shortest[1] * 1000.0, kind_runts[1], kind_changes[1],
             kind_shortest[2] * 1000.0, kind_runts[2], kind_changes[2],
             kind_shortest[3] * 1000.0, kind_runts[3], kind_changes[3], min_phase * 1000.0);
    if (faults == 0) begin
      $display("PASS %s", name);
    end else begin
      $display("FAIL %s: %0d faults", name, faults);
    end
    errors += faults;
  endtask

endmodule
