// OCC pulse and switching test
`timescale 1ps / 1fs

module occ_tb;

  localparam int ODU = 0;
  localparam int FLX = 1;
  localparam realtime SCAN_PERIOD = 10000.0;
  localparam realtime TOLERANCE = 0.01;
  localparam int SHIFT_PULSES = 12;

  realtime period [2];
  string   domain_name [2];

  logic       clk_odu;
  logic       clk_flx;
  logic       clk_scan;
  logic       scan_en;
  logic       test_mode;
  logic [1:0] trigger;
  logic [1:0] clock_out;

  int      expected_pulses;
  int      errors;
  int      rises [2];
  int      spacing_errors [2];
  bit      capturing [2];
  realtime last_rise [2];
  realtime last_fall [2];
  bit      seen_rise [2];
  bit      seen_fall [2];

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
  initial begin
    clk_odu = 1'b0;
    #($urandom_range(940, 1));
    forever #(period[ODU] / 2.0) clk_odu = ~clk_odu;
  end

  initial begin
    clk_flx = 1'b0;
    #($urandom_range(1280, 1));
    forever #(period[FLX] / 2.0) clk_flx = ~clk_flx;
  end

  // Measure every high and low time of both outputs
  for (genvar d = 0; d < 2; d++) begin : g_monitor
    always @(posedge clock_out[d]) begin
      if (seen_fall[d] && $realtime - last_fall[d] < period[d] / 2.0 - TOLERANCE) begin
        report_error($sformatf("%s low time %0.3f ps is a runt", domain_name[d], $realtime - last_fall[d]));
      end
      if (capturing[d] && seen_rise[d] && ($realtime - last_rise[d] - period[d] > TOLERANCE
                                           || period[d] - ($realtime - last_rise[d]) > TOLERANCE)) begin
        spacing_errors[d]++;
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
      spacing_errors[d] = 0;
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
  task automatic capture(int d, string what);
    int other;
    other = 1 - d;
    #($urandom_range(5000, 1000));
    clear_counts();
    capturing[d] = 1'b1;
    trigger[d] = 1'b1;
    #(SCAN_PERIOD * 4);
    expect_rises(d, expected_pulses, {what, ", first trigger"});
    expect_rises(other, 0, {what, ", first trigger"});
    if (spacing_errors[d] != 0) begin
      report_error($sformatf("%s: pulses not at the %s period", what, domain_name[d]));
    end

    // Hold the trigger high
    clear_counts();
    #(SCAN_PERIOD * 4);
    expect_rises(d, 0, {what, ", trigger held"});

    // Release and raise it again
    trigger[d] = 1'b0;
    #(SCAN_PERIOD * 2);
    expect_rises(d, 0, {what, ", trigger released"});
    clear_counts();
    trigger[d] = 1'b1;
    #(SCAN_PERIOD * 4);
    expect_rises(d, expected_pulses, {what, ", second trigger"});
    expect_rises(other, 0, {what, ", second trigger"});
    if (spacing_errors[d] != 0) begin
      report_error($sformatf("%s: pulses not at the %s period", what, domain_name[d]));
    end
    trigger[d] = 1'b0;
    capturing[d] = 1'b0;
    #(SCAN_PERIOD * 2);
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
    domain_name[ODU] = "clk_odu OCC";
    domain_name[FLX] = "clk_flx OCC";
    errors = 0;
    clk_scan = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    trigger = 2'b00;
    capturing[ODU] = 1'b0;
    capturing[FLX] = 1'b0;
    seen_fall[ODU] = 1'b0;
    seen_fall[FLX] = 1'b0;
    if (!$value$plusargs("expected_pulses=%d", expected_pulses)) begin
      expected_pulses = 2;
    end
    $timeformat(-9, 3, " ns", 0);
    $display("OCC test: %0d pulses expected per trigger", expected_pulses);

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
    capture(ODU, "capture clk_odu");
    shift("shift 2");
    capture(FLX, "capture clk_flx");
    shift("shift 3");
    capture(ODU, "capture clk_odu again");
    shift("shift 4");

    // Leave test mode at a random phase
    #($urandom_range(2000, 1));
    test_mode = 1'b0;
    #(5 * period[FLX]);
    check_functional("func again");

    if (errors == 0) begin
      $display("OCC PASS");
      $finish;
    end else begin
      $display("OCC FAIL: %0d errors", errors);
      $fatal(1, "OCC test failed");
    end
  end

endmodule
