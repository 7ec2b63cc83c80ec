// Clock controller testbench, one controller per functional period

module wdd_occ_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int UNITS = 3;
  localparam real PERIOD [UNITS] = '{1.0, 1.25, 2.0};
  localparam real START [UNITS] = '{0.13, 0.41, 0.77};
  localparam real SCAN_PERIOD = 10.0;
  localparam int CAPTURE_WAIT = 8;

  localparam int IGNORE = 0;
  localparam int FUNCTIONAL = 1;
  localparam int SHIFT = 2;
  localparam int CAPTURE = 3;

  logic [UNITS-1:0] func_clk = '0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  wire [UNITS-1:0] clk_out;

  int  mode = IGNORE;
  real scan_en_fall = 0.0;
  real last_scan_rise = -1.0;
  int  error_count = 0;

  int  func_rises [UNITS];
  int  out_rises [UNITS];
  real rise_time [UNITS][$];
  real fall_time [UNITS][$];

  // Edge times are known from the generators, so no check depends on the order of same-time events
  function automatic bit functional_edge(int u, real t);
    real cycles;
    cycles = (t - START[u]) / PERIOD[u];
    return cycles > -0.5 && ((cycles - $floor(cycles + 0.5)) * PERIOD[u]) < 0.0005 &&
           ((cycles - $floor(cycles + 0.5)) * PERIOD[u]) > -0.0005;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  for (genvar u = 0; u < UNITS; u++) begin : unit
    wdd_occ dut (
      .func_clk  (func_clk[u]),
      .scan_clk  (scan_clk),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .clk_out   (clk_out[u])
    );

    initial begin
      #(START[u]);
      forever begin
        func_clk[u] = 1'b1;
        #(PERIOD[u] / 2.0);
        func_clk[u] = 1'b0;
        #(PERIOD[u] / 2.0);
      end
    end

    always @(posedge func_clk[u])
      func_rises[u]++;

    // Every output edge is checked against the source that the mode should pass
    always @(posedge clk_out[u]) begin
      out_rises[u]++;
      case (mode)
        FUNCTIONAL:
          if (!functional_edge(u, $realtime))
            fail($sformatf("%0.2f ns controller: output edge without a functional edge in functional mode", PERIOD[u]));
        SHIFT:
          if (last_scan_rise != $realtime)
            fail($sformatf("%0.2f ns controller: output edge without a scan_clk edge in shift", PERIOD[u]));
        CAPTURE: begin
          rise_time[u].push_back($realtime);
          if (!functional_edge(u, $realtime))
            fail($sformatf("%0.2f ns controller: capture pulse not on a functional edge", PERIOD[u]));
          // The capture constraint bounds scan_en by this gap
          if ($realtime - scan_en_fall < CAPTURE_WAIT * PERIOD[u] - 0.001)
            fail($sformatf("%0.2f ns controller: capture pulse %0.3f ns after scan_en fell, sooner than %0d cycles",
                           PERIOD[u], $realtime - scan_en_fall, CAPTURE_WAIT));
        end
        default: ;
      endcase
    end

    always @(negedge clk_out[u])
      if (mode == CAPTURE)
        fall_time[u].push_back($realtime);
  end


  task automatic begin_mode(int next);
    mode = next;
    for (int u = 0; u < UNITS; u++) begin
      func_rises[u] = 0;
      out_rises[u] = 0;
      rise_time[u].delete();
      fall_time[u].delete();
    end
  endtask

  task automatic check_functional(string where);
    for (int u = 0; u < UNITS; u++)
      if (out_rises[u] != func_rises[u] || func_rises[u] == 0)
        fail($sformatf("%s: %0.2f ns controller gave %0d edges for %0d functional edges",
                       where, PERIOD[u], out_rises[u], func_rises[u]));
  endtask

  task automatic shift(int pulses);
    real half;
    half = SCAN_PERIOD / 2.0;
    begin_mode(SHIFT);
    for (int i = 0; i < pulses; i++) begin
      #(half);
      last_scan_rise = $realtime;
      scan_clk = 1'b1;
      #(half);
      scan_clk = 1'b0;
    end
    #(half);
    for (int u = 0; u < UNITS; u++)
      if (out_rises[u] != pulses)
        fail($sformatf("shift: %0.2f ns controller gave %0d edges for %0d scan pulses", PERIOD[u], out_rises[u], pulses));
  endtask

  // scan_en falls with scan_clk low, and scan_clk stays low for the whole window
  task automatic capture(real offset, real window);
    #(offset);
    begin_mode(CAPTURE);
    scan_en = 1'b0;
    scan_en_fall = $realtime;
    #(window);
    for (int u = 0; u < UNITS; u++) begin
      if (rise_time[u].size() != 2) begin
        fail($sformatf("capture: %0.2f ns controller gave %0d pulses, expected 2", PERIOD[u], rise_time[u].size()));
        continue;
      end
      if (rise_time[u][1] - rise_time[u][0] < PERIOD[u] - 0.001 || rise_time[u][1] - rise_time[u][0] > PERIOD[u] + 0.001)
        fail($sformatf("capture: %0.2f ns controller pulses %0.3f ns apart", PERIOD[u], rise_time[u][1] - rise_time[u][0]));
      for (int i = 0; i < 2; i++)
        if (fall_time[u].size() <= i || fall_time[u][i] - rise_time[u][i] < PERIOD[u] / 2.0 - 0.001 ||
            fall_time[u][i] - rise_time[u][i] > PERIOD[u] / 2.0 + 0.001)
          fail($sformatf("capture: %0.2f ns controller pulse %0d is not a full functional pulse", PERIOD[u], i));
    end
    begin_mode(SHIFT);
    scan_en = 1'b1;
  endtask

  initial begin
    // Functional, with scan_en moving while test_mode is low
    #5.0;
    begin_mode(FUNCTIONAL);
    #50.0;
    check_functional("functional");
    begin_mode(FUNCTIONAL);
    repeat (6) begin
      #7.3;
      scan_en = ~scan_en;
    end
    #10.0;
    check_functional("functional with scan_en moving");

    // Into test mode, shift and capture at different phases
    begin_mode(IGNORE);
    scan_en = 1'b1;
    #2.0;
    test_mode = 1'b1;
    #30.0;
    shift(8);
    capture(3.0, 60.0);
    shift(5);
    capture(2.37, 60.0);
    shift(3);
    capture(4.91, 200.0);
    shift(2);
    capture(0.55, 60.0);

    // Back to functional
    begin_mode(IGNORE);
    scan_en = 1'b0;
    #5.0;
    test_mode = 1'b0;
    #5.0;
    begin_mode(FUNCTIONAL);
    #30.0;
    check_functional("functional after test mode");

    if (error_count == 0) begin
      $display("OCC PASS");
      $finish;
    end else begin
      $display("OCC FAIL (%0d errors)", error_count);
      $fatal(1, "clock controller test failed");
    end
  end

  initial begin
    #5000.0;
    fail("watchdog");
    $fatal(1, "clock controller test hung");
  end

endmodule
