// Scan shift through all eight chains of a wdd netlist

module wdd_scan_shift;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real SCAN_PERIOD = 10.0;
  localparam int MAX_CYCLES = 65536;

  logic scan_clk = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire  [7:0] scan_out;
  logic [7:0] pattern [MAX_CYCLES];
  string pattern_file;
  int cycles;

  // Functional clocks stay low and resets high. Every other input is left
  // open, which is 0 in a two-state simulation.
  wdd dut (
    .core_clk   (1'b0),
    .chan_clk   (1'b0),
    .reg_clk    (1'b0),
    .scan_clk   (scan_clk),
    .core_rst_n (1'b1),
    .chan_rst_n (1'b1),
    .reg_rst_n  (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // scan_out is read and scan_in changed at each falling edge, half a period
  // away from the edge that shifts.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "+pattern and +cycles are needed");
    if (cycles > MAX_CYCLES)
      $fatal(1, "%0d cycles is more than the bench holds", cycles);
    $readmemh(pattern_file, pattern);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      $display("SCAN_OUT %02x", scan_out);
      scan_in = pattern[cycle];
    end
    $display("SCAN DONE");
    $finish;
  end
endmodule
