// OCC pulse and switching test
`timescale 1ps / 1fs

module occ_tb;

  localparam int ODU = 0;
  localparam int FLX = 1;
  localparam realtime SCAN_PERIOD = 10000.0;
  localparam realtime TOLERANCE = 0.01;
  localparam int SHIFT_PULSES = 12;

  // Trigger protocol, in functional cycles of the domain
  localparam int TRIGGER_HIGH_CYCLES = 2;
  localparam int TRIGGER_LOW_CYCLES = 2;
  localparam int GATE_CLOSED_CYCLES = 6;

  // Trigger changes fall between functional edges
  // Clock edges lie on multiples of 0.2 ps. A pattern starts 0.25 ps past a whole picosecond
  // and moves its trigger only by whole picoseconds or whole cycles, so no trigger change
  // meets an edge and the edge count after a trigger is exact.
  localparam realtime TRIGGER_OFFSET = 0.25;

  realtime period [2];
  string   clock_name [2];
  string   domain_name [2];

  logic       clk_odu;
  logic       clk_flx;
  logic       clk_scan;
  logic       scan_en;
  logic       test_mode;
  logic [1:0] trigger;
  logic [1:0] clock_out;

  int      expected_pulses;
  int      first_pulse_edge;
  int      errors;
  int      rises [2];
  bit      capturing [2];
  realtime last_rise [2];
  realtime last_fall [2];
  bit      seen_rise [2];
  bit      seen_fall [2];

  int      functional_edges [2];
  int      pulse_edges [2][$];
  realtime pulse_times [2][$];
  int      trigger_edges [2][$];
  realtime trigger_times [2][$];
  bit      triggered [2];
  realtime last_trigger [2];
  int      scan_en_changes;
  int      scan_en_faults;

  // Devices under test
  occ u_occ_odu (
    .functional_clock(clk_odu),
    .scan_clock      (clk_scan),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .trigger         (trigger[ODU]),
    .clock_out       (clock_out[ODU])
  );

  occ u_occ_flx (
    .functional_clock(clk_flx),
    .scan_clock      (clk_scan),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .trigger         (trigger[FLX]),
    .clock_out       (clock_out[FLX])
  );

  // Run the functional clocks from random phases
  // Each rising edge is counted before it is made, so a pulse that it lets through reads
  // its own edge number.
  initial begin
    clk_odu = 1'b0;
    #($urandom_range(940, 1));
    forever begin
      #(period[ODU] / 2.0);
      if (!clk_odu) begin
        functional_edges[ODU]++;
      end
      clk_odu = ~clk_odu;
    end
  end

  initial begin
    clk_flx = 1'b0;
    #($urandom_range(1280, 1));
    forever begin
      #(period[FLX] / 2.0);
      if (!clk_flx) begin
        functional_edges[FLX]++;
      end
      clk_flx = ~clk_flx;
    end
  end

  // Measure every high and low time of both outputs
  for (genvar d = 0; d < 2; d++) begin : g_monitor
    always @(posedge clock_out[d]) begin
      if (seen_fall[d] && $realtime - last_fall[d] < period[d] / 2.0 - TOLERANCE) begin
        report_error($sformatf("%s low time %0.3f ps is a runt", domain_name[d], $realtime - last_fall[d]));
      end
      if (capturing[d]) begin
        pulse_edges[d].push_back(functional_edges[d]);
        pulse_times[d].push_back($realtime);
      end
      rises[d]++;
      last_rise[d] = $realtime;
      seen_rise[d] = 1'b1;
    end

    always @(negedge clock_out[d]) begin
      if (seen_rise[d] && !close($realtime - last_rise[d], period[d] / 2.0)
          && !close($realtime - last_rise[d], SCAN_PERIOD / 2.0)) begin
        report_error($sformatf("%s high time %0.3f ps is a runt", domain_name[d], $realtime - last_rise[d]));
      end
      last_fall[d] = $realtime;
      seen_fall[d] = 1'b1;
    end
  end

  // Hold every scan_en change to the protocol
  always @(scan_en) begin
    if (test_mode === 1'b1) begin
      int errors_before;
      errors_before = errors;
      scan_en_changes++;
      if (clk_scan !== 1'b0) begin
        report_error("scan_en changed while clk_scan was high");
      end
      for (int d = 0; d < 2; d++) begin
        if (clock_out[d] !== 1'b0) begin
          report_error($sformatf("scan_en changed while the %s output was high", domain_name[d]));
        end
        if (triggered[d] && $realtime - last_trigger[d] < GATE_CLOSED_CYCLES * period[d] - TOLERANCE) begin
          report_error($sformatf("scan_en changed %0.2f cycles after the %s trigger, before %0d",
                                 ($realtime - last_trigger[d]) / period[d], clock_name[d], GATE_CLOSED_CYCLES));
        end
      end
      if (errors != errors_before) begin
        scan_en_faults++;
      end
    end
  end

  function automatic bit close(realtime value, realtime target);
    return value - target < TOLERANCE && target - value < TOLERANCE;
  endfunction

  function automatic void report_error(string text);
    errors++;
    $display("%t: ERROR %s", $realtime, text);
  endfunction

  task automatic clear_counts();
    for (int d = 0; d < 2; d++) begin
      rises[d] = 0;
      seen_rise[d] = 1'b0;
    end
  endtask

  task automatic expect_rises(int d, int count, string what);
    if (rises[d] != count) begin
      report_error($sformatf("%s: %s gave %0d pulses, expected %0d", what, domain_name[d], rises[d], count));
    end else begin
      $display("%t: %s: %s gave %0d pulses", $realtime, what, domain_name[d], rises[d]);
    end
  endtask

  // Start a measurement of trigger and pulses
  task automatic start_pattern(int d);
    pulse_edges[d].delete();
    pulse_times[d].delete();
    trigger_edges[d].delete();
    trigger_times[d].delete();
    capturing[d] = 1'b1;
  endtask

  // Move to the trigger grid
  task automatic align_trigger();
    #($ceil($realtime) - $realtime + TRIGGER_OFFSET);
  endtask

  task automatic raise_trigger(int d);
    trigger[d] = 1'b1;
    trigger_edges[d].push_back(functional_edges[d]);
    trigger_times[d].push_back($realtime);
    triggered[d] = 1'b1;
    last_trigger[d] = $realtime;
  endtask

  task automatic lower_trigger(int d);
    trigger[d] = 1'b0;
  endtask

  // Compare the pulses of a pattern with the protocol
  // Each trigger must give its pulses on consecutive functional edges from first_pulse_edge on,
  // one period apart, and the pulse gate must be closed again within GATE_CLOSED_CYCLES - 0.5.
  task automatic check_pattern(int d, string what);
    int count;
    count = trigger_edges[d].size() * expected_pulses;
    capturing[d] = 1'b0;
    if (pulse_edges[d].size() != count) begin
      return;
    end
    for (int t = 0; t < trigger_edges[d].size(); t++) begin
      int      first;
      int      last;
      realtime latency;
      realtime closed;
      string   name;
      first = t * expected_pulses;
      last = first + expected_pulses - 1;
      for (int p = first; p <= last; p++) begin
        if (pulse_edges[d][p] - trigger_edges[d][t] != first_pulse_edge + p - first) begin
          report_error($sformatf("%s: %s pulse %0d on edge %0d after the trigger edge, expected %0d", what, clock_name[d],
                                 p - first + 1, pulse_edges[d][p] - trigger_edges[d][t], first_pulse_edge + p - first));
        end
        if (p > first && !close(pulse_times[d][p] - pulse_times[d][p - 1], period[d])) begin
          report_error($sformatf("%s: %s pulses %0.3f ps apart, expected %0.3f", what, clock_name[d],
                                 pulse_times[d][p] - pulse_times[d][p - 1], period[d]));
        end
      end
      latency = (pulse_times[d][first] - trigger_times[d][t]) / period[d];
      closed = (pulse_times[d][last] + period[d] / 2.0 - trigger_times[d][t]) / period[d];
      if (latency <= first_pulse_edge - 1 || latency > first_pulse_edge) begin
        report_error($sformatf("%s: %s first pulse %0.2f cycles after the trigger edge", what, clock_name[d], latency));
      end
      if (closed > GATE_CLOSED_CYCLES - 0.5) begin
        report_error($sformatf("%s: %s pulse gate closed %0.2f cycles after the trigger edge", what, clock_name[d], closed));
      end
      name = clock_name[d];
      if (trigger_edges[d].size() > 1) begin
        name = $sformatf("%s, trigger %0d", clock_name[d], t + 1);
      end
      $display("%t: OCC %s: first pulse on functional edge %0d after the trigger edge, %0.2f cycles after it",
               $realtime, name, pulse_edges[d][first] - trigger_edges[d][t], latency);
      $display("%t: OCC %s: launch and capture on edges %0d and %0d, %0.3f ps apart, gate closed %0.2f cycles after the trigger",
               $realtime, name, pulse_edges[d][first] - trigger_edges[d][t],
               pulse_edges[d][last] - trigger_edges[d][t], pulse_times[d][last] - pulse_times[d][first], closed);
    end
  endtask

  // Free-running functional clocks
  task automatic check_functional(string what);
    realtime start;
    clear_counts();
    start = $realtime;
    #(100 * period[FLX]);
    for (int d = 0; d < 2; d++) begin
      int low;
      low = int'(($realtime - start) / period[d]) - 1;
      if (rises[d] < low || rises[d] > low + 2) begin
        report_error($sformatf("%s: %s gave %0d pulses in %0.1f ps", what, domain_name[d], rises[d], $realtime - start));
      end else begin
        $display("%t: %s: %s runs free, %0d pulses", $realtime, what, domain_name[d], rises[d]);
      end
    end
  endtask

  // Scan shift with clk_scan toggled by the tester
  task automatic shift(string what);
    #($urandom_range(3000, 500));
    scan_en = 1'b1;
    #($urandom_range(3000, 500));
    clear_counts();
    repeat (SHIFT_PULSES) begin
      clk_scan = 1'b1;
      #(SCAN_PERIOD / 2.0);
      clk_scan = 1'b0;
      #(SCAN_PERIOD / 2.0);
    end
    #($urandom_range(3000, 500));
    for (int d = 0; d < 2; d++) begin
      expect_rises(d, SHIFT_PULSES, what);
    end
    scan_en = 1'b0;
  endtask

  // Launch and capture pulses from one trigger
  // A trigger at once after scan_en falls shows that the OCC needs no wait of its own.
  task automatic capture(int d, string what, bit at_once);
    int      other;
    realtime scan_en_fall;
    other = 1 - d;
    scan_en_fall = $realtime;
    if (!at_once) begin
      #($urandom_range(5000, 1000));
    end
    align_trigger();
    if (at_once) begin
      $display("%t: OCC %s: trigger %0.2f ps after scan_en fell", $realtime, clock_name[d], $realtime - scan_en_fall);
    end
    clear_counts();
    start_pattern(d);
    raise_trigger(d);
    #(SCAN_PERIOD * 4);
    expect_rises(d, expected_pulses, {what, ", first trigger"});
    expect_rises(other, 0, {what, ", first trigger"});
    check_pattern(d, {what, ", first trigger"});

    // Hold the trigger high
    clear_counts();
    #(SCAN_PERIOD * 4);
    expect_rises(d, 0, {what, ", trigger held"});

    // Release and raise it again
    lower_trigger(d);
    #(SCAN_PERIOD * 2);
    expect_rises(d, 0, {what, ", trigger released"});
    clear_counts();
    start_pattern(d);
    raise_trigger(d);
    #(SCAN_PERIOD * 4);
    expect_rises(d, expected_pulses, {what, ", second trigger"});
    expect_rises(other, 0, {what, ", second trigger"});
    check_pattern(d, {what, ", second trigger"});
    lower_trigger(d);
    #(SCAN_PERIOD * 2);
  endtask

  // Two triggers at the least high time, low time and spacing, then scan_en at the least wait
  task automatic trigger_limits(int d, string what);
    int other;
    other = 1 - d;
    #($urandom_range(5000, 1000));
    align_trigger();
    clear_counts();
    start_pattern(d);
    raise_trigger(d);
    #(TRIGGER_HIGH_CYCLES * period[d]);
    lower_trigger(d);
    #(TRIGGER_LOW_CYCLES * period[d]);
    raise_trigger(d);
    #(TRIGGER_HIGH_CYCLES * period[d]);
    lower_trigger(d);
    $display("%t: OCC %s: trigger high %0d cycles, low %0d, high %0d, next trigger %0d cycles after the first",
             $realtime, clock_name[d], TRIGGER_HIGH_CYCLES, TRIGGER_LOW_CYCLES, TRIGGER_HIGH_CYCLES,
             TRIGGER_HIGH_CYCLES + TRIGGER_LOW_CYCLES);

    // Raise scan_en as early as the protocol allows, with clk_scan low
    #(trigger_times[d][1] + GATE_CLOSED_CYCLES * period[d] - $realtime);
    scan_en = 1'b1;
    $display("%t: OCC %s: scan_en rose %0d cycles after the second trigger", $realtime, clock_name[d], GATE_CLOSED_CYCLES);
    expect_rises(d, 2 * expected_pulses, what);
    expect_rises(other, 0, what);
    check_pattern(d, what);
  endtask

  // Stop a hung run
  initial begin
    #(5_000_000.0);
    $display("OCC FAIL: watchdog expired");
    $fatal(1, "watchdog");
  end

  initial begin
    period[ODU] = 941.2;
    period[FLX] = 1280.0;
    clock_name[ODU] = "clk_odu";
    clock_name[FLX] = "clk_flx";
    domain_name[ODU] = "clk_odu OCC";
    domain_name[FLX] = "clk_flx OCC";
    errors = 0;
    scan_en_changes = 0;
    scan_en_faults = 0;
    clk_scan = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    trigger = 2'b00;
    for (int d = 0; d < 2; d++) begin
      functional_edges[d] = 0;
      capturing[d] = 1'b0;
      seen_fall[d] = 1'b0;
      triggered[d] = 1'b0;
    end
    if (!$value$plusargs("expected_pulses=%d", expected_pulses)) begin
      expected_pulses = 2;
    end
    if (!$value$plusargs("first_pulse_edge=%d", first_pulse_edge)) begin
      first_pulse_edge = 4;
    end
    $timeformat(-9, 3, " ns", 0);
    $display("OCC test: %0d pulses expected per trigger, the first on functional edge %0d after it",
             expected_pulses, first_pulse_edge);

    // Settle the OCC flops in func mode
    #(20 * period[FLX]);
    check_functional("func");

    // Enter test mode at a random phase
    #($urandom_range(2000, 1));
    test_mode = 1'b1;
    #(10 * period[FLX]);
    clear_counts();
    #(10 * period[FLX]);
    expect_rises(ODU, 0, "test mode, gates closed");
    expect_rises(FLX, 0, "test mode, gates closed");

    // Shift, capture each domain, shift again
    shift("shift 1");
    capture(ODU, "capture clk_odu", 1'b0);
    shift("shift 2");
    capture(FLX, "capture clk_flx", 1'b1);
    trigger_limits(FLX, "trigger limits clk_flx");
    shift("shift 3");
    capture(ODU, "capture clk_odu again", 1'b1);
    trigger_limits(ODU, "trigger limits clk_odu");
    shift("shift 4");

    // Leave test mode at a random phase
    #($urandom_range(2000, 1));
    test_mode = 1'b0;
    #(5 * period[FLX]);
    check_functional("func again");
    $display("%t: OCC: scan_en changed %0d times in test mode, %0d of them with clk_scan high or a pulse gate open",
             $realtime, scan_en_changes, scan_en_faults);

    if (errors == 0) begin
      $display("OCC PASS");
      $finish;
    end else begin
      $display("OCC FAIL: %0d errors", errors);
      $fatal(1, "OCC test failed");
    end
  end

endmodule
