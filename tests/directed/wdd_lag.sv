// Locked bench runs with W beat 0 of every line held back from its AW
module wdd_lag;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 4;
  localparam int SPREAD = 8;

  wdd_tb bench ();

  // +w_lag=N holds beat 0 until N core cycles after its AW handshake, and 0 leaves the bench alone.
  // +w_hold=M holds for M cycles but still checks for N, to see the check fail.
  int     lag = 0;
  int     hold;
  int     error_count = 0;
  longint edge_count = 0;

  longint aw_edge [PORTS][$];
  int     w_taken [PORTS] = '{0, 0, 0, 0};
  int     w_held [PORTS] = '{0, 0, 0, 0};
  int     offset_count [PORTS][SPREAD + 2];

  initial begin
    void'($value$plusargs("w_lag=%d", lag));
    hold = lag;
    void'($value$plusargs("w_hold=%d", hold));
    for (int port = 0; port < PORTS; port++)
      for (int index = 0; index < SPREAD + 2; index++)
        offset_count[port][index] = 0;
    #1;
    $display("NOTE  W beat 0 held until %0d core cycles after its AW, checked for %0d", hold, lag);
    if (lag > 0 && bench.test_name != "workload" && bench.test_name != "random")
      fail($sformatf("W lag is kept for the workload and random runs only, not %s", bench.test_name));
  end

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25)
      $display("ERROR at %0.3f ns (W lag): %s", $realtime, message);
  endfunction

  // Handshakes as the design samples them. Every line in these runs has two beats, so beat 0 of
  // line n is the port's W beat 2n.
  always @(posedge bench.core_clk) begin : watch
    int line;
    longint offset;
    edge_count++;
    for (int port = 0; port < PORTS; port++) begin
      if (bench.awvalid[port] && bench.awready[port]) begin
        if ((lag > 0 || hold > 0) && bench.awlen[port] != 8'd1)
          fail($sformatf("port %0d: AW with awlen %0d in a W lag run", port, bench.awlen[port]));
        aw_edge[port].push_back(edge_count);
      end
      if (bench.wvalid[port] && bench.wready[port]) begin
        if (w_taken[port] % 2 == 0) begin
          line = w_taken[port] / 2;
          offset = (line < aw_edge[port].size()) ? edge_count - aw_edge[port][line] : -1;
          if (lag > 0 && offset < longint'(lag))
            fail($sformatf("port %0d: beat 0 of line %0d taken %0d cycles after its AW, lag is %0d",
                           port, line, offset, lag));
          offset_count[port][offset < 0 ? 0 : (offset > SPREAD ? SPREAD + 1 : int'(offset) + 1)]++;
        end
        w_taken[port]++;
      end
    end
  end

  // Valid and ready here are the values that the coming edge samples. The bench offers a new W beat
  // at that edge only with w_enable set, and keeps a beat already offered regardless.
  always @(negedge bench.core_clk) begin : hold_back
    longint coming;
    int next_beat;
    int line;
    bit aw_now;
    bit enable;
    coming = edge_count + 1;
    if (hold > 0)
      for (int port = 0; port < PORTS; port++) begin
        aw_now = bench.awvalid[port] && bench.awready[port];
        next_beat = w_taken[port] + int'(bench.wvalid[port] && bench.wready[port]);
        line = next_beat / 2;
        if (next_beat % 2 == 1)
          enable = 1'b1;
        else if (line < aw_edge[port].size())
          enable = aw_edge[port][line] + longint'(hold) - 1 <= coming;
        else
          enable = aw_now && line == aw_edge[port].size() && hold == 1;
        if (!enable && bench.w_queue[port].size() > 0 && !(bench.wvalid[port] && !bench.wready[port]))
          w_held[port]++;
        bench.w_enable[port] = enable;
      end
  end

  final begin : verdict
    string text;
    int checker_errors;
    for (int port = 0; port < PORTS; port++) begin
      text = $sformatf(" before:%0d", offset_count[port][0]);
      for (int index = 1; index <= SPREAD; index++)
        if (offset_count[port][index] != 0)
          text = {text, $sformatf(" %0d:%0d", index - 1, offset_count[port][index])};
      if (offset_count[port][SPREAD + 1] != 0)
        text = {text, $sformatf(" %0d+:%0d", SPREAD, offset_count[port][SPREAD + 1])};
      $display("LAG port %0d: beat 0 cycles after its AW%s; %0d cycles with a beat held back", port, text, w_held[port]);
    end
    checker_errors = bench.dut.u_beat_check.summary();
    if (!bench.run_ended)
      $display("LAG FAIL (the bench did not end its run)");
    else if (bench.error_count != 0 || error_count != 0 || checker_errors != 0)
      $display("LAG FAIL (bench %0d, lag %0d, beat check %0d errors)", bench.error_count, error_count, checker_errors);
    else
      $display("LAG PASS");
  end

endmodule
