// Port-level checks of early W beats, line order under contention, the scan clock path and
// near-empty stall isolation
module wdd_function_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 4;
  localparam int CHANNELS = 4;

  localparam logic [7:0] REG_HASH_SELECT0 = 8'h04;
  localparam logic [7:0] REG_HASH_SELECT1 = 8'h08;
  localparam logic [7:0] REG_CREDIT_LIMIT0 = 8'h10;

  string test_name = "early";
  logic [30:0] select_in_use [2] = '{31'd0, 31'd0};
  real core_period = 1.0;
  real chan_period = 1.25;
  real scan_period = 10.0;

  // Clocks, resets and test pins
  logic core_clk = 1'b0;
  logic chan_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic chan_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  // Forked senders count themselves out here, and poll the flags below on the
  // clock. Sign-off's instrumented builds failed on wait fork and on a wait
  // whose expression reads a fork's automatic variable.
  int forked_done;
  bit early_sent [PORTS];
  bit first_aw_sent [PORTS];
  logic [7:0] scan_in = 8'd0;
  wire  [7:0] scan_out;

  // Ingress pins
  logic [PORTS-1:0] awvalid = '0;
  wire  [PORTS-1:0] awready;
  logic [7:0]       awid [PORTS];
  logic [38:0]      awaddr [PORTS];
  logic [PORTS-1:0] wvalid = '0;
  wire  [PORTS-1:0] wready;
  logic [255:0]     wdata [PORTS];
  logic [31:0]      wstrb [PORTS];
  logic [PORTS-1:0] wlast = '0;
  wire  [PORTS-1:0] bvalid;
  logic [PORTS-1:0] bready = '1;
  wire  [7:0]       bid [PORTS];
  wire  [1:0]       bresp [PORTS];

  // Egress pins
  wire  [CHANNELS-1:0] pc_valid;
  wire  [255:0]        pc_data [CHANNELS];
  wire  [31:0]         pc_mask [CHANNELS];
  wire  [33:0]         pc_addr [CHANNELS];
  logic [CHANNELS-1:0] pc_credit = '0;

  // Register pins
  logic        csr_awvalid = 1'b0;
  wire         csr_awready;
  logic [7:0]  csr_awaddr = 8'd0;
  logic        csr_wvalid = 1'b0;
  wire         csr_wready;
  logic [31:0] csr_wdata = 32'd0;
  logic [3:0]  csr_wstrb = 4'hF;
  wire         csr_bvalid;
  logic        csr_bready = 1'b0;
  wire  [1:0]  csr_bresp;
  wire         csr_arready;
  wire         csr_rvalid;
  wire  [31:0] csr_rdata;
  wire  [1:0]  csr_rresp;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      awid[p] = '0;
      awaddr[p] = '0;
      wdata[p] = '0;
      wstrb[p] = '0;
    end
  end

`define FUNCTION_TB_INGRESS(n) \
    .in``n``_awvalid (awvalid[n]), \
    .in``n``_awready (awready[n]), \
    .in``n``_awid    (awid[n]), \
    .in``n``_awaddr  (awaddr[n]), \
    .in``n``_awlen   (8'd1), \
    .in``n``_awsize  (3'd5), \
    .in``n``_awburst (2'd1), \
    .in``n``_wvalid  (wvalid[n]), \
    .in``n``_wready  (wready[n]), \
    .in``n``_wdata   (wdata[n]), \
    .in``n``_wstrb   (wstrb[n]), \
    .in``n``_wlast   (wlast[n]), \
    .in``n``_bvalid  (bvalid[n]), \
    .in``n``_bready  (bready[n]), \
    .in``n``_bid     (bid[n]), \
    .in``n``_bresp   (bresp[n]),

`define FUNCTION_TB_EGRESS(n) \
    .pc``n``_valid  (pc_valid[n]), \
    .pc``n``_data   (pc_data[n]), \
    .pc``n``_mask   (pc_mask[n]), \
    .pc``n``_addr   (pc_addr[n]), \
    .pc``n``_credit (pc_credit[n]),

  wdd dut (
    .core_clk    (core_clk),
    .chan_clk    (chan_clk),
    .reg_clk     (reg_clk),
    .scan_clk    (scan_clk),
    .core_rst_n  (core_rst_n),
    .chan_rst_n  (chan_rst_n),
    .reg_rst_n   (reg_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    `FUNCTION_TB_INGRESS(0)
    `FUNCTION_TB_INGRESS(1)
    `FUNCTION_TB_INGRESS(2)
    `FUNCTION_TB_INGRESS(3)
    `FUNCTION_TB_EGRESS(0)
    `FUNCTION_TB_EGRESS(1)
    `FUNCTION_TB_EGRESS(2)
    `FUNCTION_TB_EGRESS(3)
    .csr_awvalid (csr_awvalid),
    .csr_awready (csr_awready),
    .csr_awaddr  (csr_awaddr),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (csr_wready),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (csr_wstrb),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (csr_bready),
    .csr_bresp   (csr_bresp),
    .csr_arvalid (1'b0),
    .csr_arready (csr_arready),
    .csr_araddr  (8'd0),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (1'b1),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp)
  );

`undef FUNCTION_TB_INGRESS
`undef FUNCTION_TB_EGRESS

  // Errors and the end of a run
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20)
      $display("ERROR at %0.3f ns (%s): %s", $realtime, test_name, message);
  endfunction

  task automatic end_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $fatal(1, "run %s failed", test_name);
    end
  endtask

  // Clocks. reg_clk toggles on every core rising edge, so its rising edges are core edges.
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    chan_period = 1.25 * core_period;
    $display("NOTE  run %s, core %0.3f ns, chan %0.3f ns", test_name, core_period, chan_period);
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = 1'b1;
        reg_clk = ~reg_clk;
        #(core_period / 2.0);
        core_clk = 1'b0;
      end
      begin
        #(0.37 * core_period);
        forever begin
          chan_clk = 1'b1;
          #(chan_period / 2.0);
          chan_clk = 1'b0;
          #(chan_period / 2.0);
        end
      end
      begin
        #(20000.0 * core_period);
        fail("watchdog: run still going after 20000 core cycles");
        end_run();
      end
    join_none
  end

  // Scoreboard
  typedef struct {
    logic [33:0]  addr;
    logic [31:0]  mask;
    logic [255:0] data;
  } beat_t;

  beat_t      expected [CHANNELS][PORTS][$];
  logic [7:0] expected_id [PORTS][$];
  int         beats_seen = 0;
  int         responses_seen = 0;

  function automatic logic [255:0] beat_data(int port, int number, int beat);
    logic [255:0] data;
    logic [31:0] key;
    key = {4'hA, 2'(port), 1'(beat), 25'(number)};
    for (int word = 0; word < 8; word++)
      data[32*word +: 32] = key ^ (32'h9E37_79B9 * 32'(word));
    return data;
  endfunction

  function automatic logic [31:0] beat_mask(int port, int number, int beat);
    return 32'hFFFF_FFFF ^ (32'h0101_0101 << (port + 4 * beat)) ^ 32'(number * 7919);
  endfunction

  // Hash masks stay at 0, so a line's channel is L[1:0]
  function automatic logic [32:0] line_of(int port, int number, int channel);
    return {5'd0, 2'(port), 8'(number), 16'h5A00, 2'(channel)};
  endfunction

  function automatic logic [1:0] hashed_channel(logic [32:0] line);
    logic [1:0] channel;
    for (int bit_index = 0; bit_index < 2; bit_index++)
      channel[bit_index] = line[bit_index] ^ (^(line[32:2] & select_in_use[bit_index]));
    return channel;
  endfunction

  function automatic void expect_line(int port, int number, int channel, logic [7:0] id);
    expect_beats(port, number, line_of(port, number, channel), channel, id);
  endfunction

  function automatic void expect_beats(int port, int number, logic [32:0] line, int channel, logic [7:0] id);
    for (int beat = 0; beat < 2; beat++)
      expected[channel][port].push_back('{{line, 1'(beat)}, beat_mask(port, number, beat),
                                          beat_data(port, number, beat)});
    expected_id[port].push_back(id);
  endfunction

  function automatic int owed();
    int count;
    count = 0;
    for (int c = 0; c < CHANNELS; c++)
      for (int p = 0; p < PORTS; p++)
        count += expected[c][p].size();
    for (int p = 0; p < PORTS; p++)
      count += expected_id[p].size();
    return count;
  endfunction

  // Egress: each beat must be the next one its port owes that channel
  bit egress_checks = 1'b0;

  always @(negedge chan_clk) begin : egress_monitor
    int port;
    beat_t want;
    if (egress_checks) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (pc_valid[c]) begin
          beats_seen++;
          port = int'(pc_data[c][27:26]);
          if (pc_data[c][31:28] != 4'hA)
            fail($sformatf("pc%0d: beat %09h carries no bench data", c, pc_addr[c]));
          else if (expected[c][port].size() == 0)
            fail($sformatf("pc%0d: beat %09h from port %0d, which owes this channel nothing", c, pc_addr[c], port));
          else begin
            want = expected[c][port].pop_front();
            if (pc_addr[c] !== want.addr || pc_mask[c] !== want.mask || pc_data[c] !== want.data)
              fail($sformatf("pc%0d: beat %09h mask %08h from port %0d, expected %09h mask %08h next",
                             c, pc_addr[c], pc_mask[c], port, want.addr, want.mask));
          end
        end
      end
    end
  end

  // Controller: one credit back per beat, a cycle later, unless the channel's credit is held
  int credit_owed [CHANNELS] = '{0, 0, 0, 0};
  int channel_beats [CHANNELS] = '{0, 0, 0, 0};
  bit credit_held [CHANNELS] = '{default: 1'b0};

  always @(negedge chan_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (pc_valid[c] === 1'b1) begin
        channel_beats[c]++;
        credit_owed[c]++;
      end
      if (credit_owed[c] > 0 && !credit_held[c]) begin
        pc_credit[c] = 1'b1;
        credit_owed[c]--;
      end else
        pc_credit[c] = 1'b0;
    end
  end

  // B responses in AW order, all OKAY
  always @(negedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (egress_checks && bvalid[p] && bready[p]) begin
        responses_seen++;
        if (expected_id[p].size() == 0)
          fail($sformatf("port %0d: B response %02h with no line open", p, bid[p]));
        else if (bid[p] !== expected_id[p][0] || bresp[p] !== 2'd0)
          fail($sformatf("port %0d: B %02h resp %0d, expected %02h OKAY", p, bid[p], bresp[p], expected_id[p][0]));
        if (expected_id[p].size() != 0)
          void'(expected_id[p].pop_front());
      end
    end
  end

  // Pin drivers. Valid is raised at a falling edge and the ready seen there is the one the next
  // rising edge samples, since every output is driven from a register.
  task automatic send_aw(int port, logic [7:0] id, logic [32:0] line);
    bit taken;
    @(negedge core_clk);
    awid[port] = id;
    awaddr[port] = {line, 6'd0};
    awvalid[port] = 1'b1;
    do begin
      taken = awready[port];
      @(negedge core_clk);
    end while (!taken);
    awvalid[port] = 1'b0;
  endtask

  task automatic send_w(int port, int number, int beat);
    bit taken;
    @(negedge core_clk);
    wdata[port] = beat_data(port, number, beat);
    wstrb[port] = beat_mask(port, number, beat);
    wlast[port] = (beat == 1);
    wvalid[port] = 1'b1;
    do begin
      taken = wready[port];
      @(negedge core_clk);
    end while (!taken);
    wvalid[port] = 1'b0;
  endtask

  task automatic register_write(logic [7:0] addr, logic [31:0] data);
    bit aw_done;
    bit w_done;
    int waited;
    @(negedge reg_clk);
    csr_awaddr = addr;
    csr_wdata = data;
    csr_awvalid = 1'b1;
    csr_wvalid = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    waited = 0;
    while (!(aw_done && w_done) && waited < 400) begin
      aw_done |= csr_awvalid && csr_awready;
      w_done |= csr_wvalid && csr_wready;
      @(negedge reg_clk);
      if (aw_done)
        csr_awvalid = 1'b0;
      if (w_done)
        csr_wvalid = 1'b0;
      waited++;
    end
    csr_bready = 1'b1;
    while (!csr_bvalid && waited < 400) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited >= 400 || csr_bresp !== 2'd0)
      fail($sformatf("register write %02h: no OKAY response", addr));
    @(negedge reg_clk);
    csr_bready = 1'b0;
  endtask

  // Start-up and waits
  task automatic start_up();
    #(0.2 * core_period);
    core_rst_n = 1'b0;
    chan_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(40.0 * core_period);
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        @(negedge chan_clk);
        chan_rst_n = 1'b1;
      end
      begin
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
  endtask

  task automatic wait_accepting(string where);
    int waited;
    waited = 0;
    while (awready !== '1 && waited < 1000) begin
      @(negedge core_clk);
      waited++;
    end
    if (awready !== '1)
      fail($sformatf("%s: awready is %b after 1000 core cycles", where, awready));
  endtask

  task automatic set_limits(int limit);
    for (int c = 0; c < CHANNELS; c++)
      register_write(REG_CREDIT_LIMIT0 + 8'(4 * c), 32'(limit));
  endtask

  task automatic wait_done(string where);
    int waited;
    waited = 0;
    while (owed() != 0 && waited < 4000) begin
      @(negedge core_clk);
      waited++;
    end
    if (owed() != 0)
      fail($sformatf("%s: %0d beats and responses still owed after 4000 core cycles", where, owed()));
    repeat (50)
      @(negedge chan_clk);
  endtask

  // Each port in turn offers beat 0 with no AW. An idle port must take it into a free window
  // entry, and the line must then complete normally once its AW and beat 1 follow.
  task automatic run_early();
    int waited;
    bit taken;
    for (int port = 0; port < PORTS; port++) begin
      expect_line(port, port, port, 8'(8'h40 + port));
      @(negedge core_clk);
      wdata[port] = beat_data(port, port, 0);
      wstrb[port] = beat_mask(port, port, 0);
      wvalid[port] = 1'b1;
      waited = 0;
      do begin
        taken = wready[port];
        @(negedge core_clk);
        waited++;
      end while (!taken && waited < 32);
      wvalid[port] = 1'b0;
      if (!taken)
        fail($sformatf("port %0d: beat 0 offered ahead of its AW not taken in 32 core cycles", port));
      repeat (4)
        @(negedge core_clk);
      send_aw(port, 8'(8'h40 + port), line_of(port, port, port));
      send_w(port, port, 1);
      wait_done($sformatf("early beat at port %0d", port));
    end

    // Early beats on every port together, each followed by two whole lines
    for (int port = 0; port < PORTS; port++) begin
      expect_line(port, 8 + port, 3 - port, 8'(8'h50 + port));
      for (int number = 0; number < 2; number++)
        expect_line(port, 12 + 2 * port + number, number, 8'(8'h60 + 2 * port + number));
    end
    forked_done = 0;
    early_sent = '{default: 1'b0};
    first_aw_sent = '{default: 1'b0};
    for (int port = 0; port < PORTS; port++) begin
      fork
        automatic int p = port;
        begin
          send_w(p, 8 + p, 0);
          early_sent[p] = 1'b1;
          while (!first_aw_sent[p])
            @(negedge core_clk);
          send_w(p, 8 + p, 1);
          for (int number = 0; number < 2; number++) begin
            send_w(p, 12 + 2 * p + number, 0);
            send_w(p, 12 + 2 * p + number, 1);
          end
          forked_done++;
        end
        begin
          while (!early_sent[p])
            @(negedge core_clk);
          send_aw(p, 8'(8'h50 + p), line_of(p, 8 + p, 3 - p));
          first_aw_sent[p] = 1'b1;
          for (int number = 0; number < 2; number++)
            send_aw(p, 8'(8'h60 + 2 * p + number), line_of(p, 12 + 2 * p + number, number));
          forked_done++;
        end
      join_none
    end
    wait (forked_done == 2 * PORTS);
    wait_done("early beats on every port");
  endtask

  // Port 0 alternates lines to channels 0 and 1 while ports 1 to 3 load channel 0, so port 0
  // often holds a ready line for each channel and loses channel 0 in the first pass. Every
  // channel must still see each port's lines in AW order.
  localparam int ORDER_LINES = 24;

  task automatic run_order();
    forked_done = 0;
    for (int port = 0; port < PORTS; port++)
      for (int number = 0; number < ORDER_LINES; number++)
        expect_line(port, number, (port == 0) ? number % 2 : (number % 4 == 3 ? port : 0), 8'(number));
    for (int port = 0; port < PORTS; port++) begin
      fork
        automatic int p = port;
        begin
          for (int number = 0; number < ORDER_LINES; number++)
            send_aw(p, 8'(number), line_of(p, number, (p == 0) ? number % 2 : (number % 4 == 3 ? p : 0)));
          forked_done++;
        end
        begin
          for (int number = 0; number < ORDER_LINES; number++) begin
            send_w(p, number, 0);
            send_w(p, number, 1);
          end
          forked_done++;
        end
      join_none
    end
    wait (forked_done == 2 * PORTS);
    wait_done("lines under contention");
  endtask

  // With test_mode and scan_en high the core domain must run on scan_clk alone. A core reset held
  // from the pin reaches the ports only at a scan_clk edge, so awready stays high with scan_clk
  // low and falls once scan_clk pulses.
  task automatic run_scan();
    egress_checks = 1'b0;
    @(negedge core_clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (4)
      @(negedge core_clk);
    if (awready !== '1)
      fail($sformatf("scan: awready is %b on entering shift, expected 1111", awready));

    core_rst_n = 1'b0;
    repeat (20)
      @(negedge core_clk);
    if (awready !== '1)
      fail($sformatf("scan: awready is %b with scan_clk held low, expected 1111", awready));

    repeat (3) begin
      #(scan_period / 2.0);
      scan_clk = 1'b1;
      #(scan_period / 2.0);
      scan_clk = 1'b0;
    end
    if (awready !== '0 || wready !== '0 || bvalid !== '0)
      fail($sformatf("scan: awready %b wready %b bvalid %b after three scan_clk pulses in core reset, expected 0",
                     awready, wready, bvalid));
    else
      $display("NOTE  scan: core reset taken on scan_clk, awready %b", awready);
    #(scan_period);
  endtask

  // Near-empty stall isolation. Channel 2 is filled with its credit held, each port parks one
  // more line for it in its window, and the ports then stream sequential lines that skip
  // channel 2. Channels 0, 1 and 3 must keep at least 0.9 beat per chan_clk over 100 clocks.
  localparam int STALLED = 2;
  localparam int NEAR_EMPTY_LIMIT = 64;
  localparam int BUFFER_BEATS = 128;
  localparam int FILL_LINES = (NEAR_EMPTY_LIMIT + BUFFER_BEATS) / (2 * PORTS);
  localparam int STREAM_LINES = 96;
  localparam int ISOLATION_CYCLES = 100;
  localparam int ISOLATION_FLOOR = 900;

  typedef struct {
    logic [32:0] line;
    int          number;
  } planned_t;

  planned_t    plan [PORTS][$];
  int          line_count [PORTS] = '{0, 0, 0, 0};
  logic [32:0] cursor [PORTS];

  // Takes lines from the port's cursor on, keeping those that hash to the channel, or with
  // avoid set, those that do not
  function automatic void plan_lines(int port, int count, int channel, bit avoid);
    bit keep;
    while (count > 0) begin
      keep = (hashed_channel(cursor[port]) == 2'(channel)) ^ avoid;
      if (keep) begin
        plan[port].push_back('{cursor[port], line_count[port]});
        line_count[port]++;
        count--;
      end
      cursor[port]++;
    end
  endfunction

  // Sends the port's planned lines back to back, one W beat a cycle. AW n is offered in the same
  // cycle as W beat 0 of line n, and neither AW nor W moves on to a line before the other has
  // reached it.
  task automatic stream_lines(int port);
    planned_t sending [$];
    int aw_index;
    int w_index;
    int w_beat;
    sending = plan[port];
    plan[port].delete();
    aw_index = 0;
    w_index = 0;
    w_beat = 0;
    while (w_index < sending.size()) begin
      @(negedge core_clk);
      awvalid[port] = (aw_index < sending.size()) && (aw_index <= w_index);
      if (awvalid[port]) begin
        awaddr[port] = {sending[aw_index].line, 6'd0};
        awid[port] = 8'(sending[aw_index].number);
      end
      wvalid[port] = (w_beat == 1) || (w_index <= aw_index);
      wdata[port] = beat_data(port, sending[w_index].number, w_beat);
      wstrb[port] = beat_mask(port, sending[w_index].number, w_beat);
      wlast[port] = (w_beat == 1);

      if (awvalid[port] && awready[port]) begin
        expect_beats(port, sending[aw_index].number, sending[aw_index].line,
                     int'(hashed_channel(sending[aw_index].line)), 8'(sending[aw_index].number));
        aw_index++;
      end
      if (wvalid[port] && wready[port]) begin
        if (w_beat == 1)
          w_index++;
        w_beat = 1 - w_beat;
      end
    end
    @(negedge core_clk);
    awvalid[port] = 1'b0;
    wvalid[port] = 1'b0;
    wlast[port] = 1'b0;
    forked_done++;
  endtask

  task automatic start_streams();
    forked_done = 0;
    for (int port = 0; port < PORTS; port++) begin
      fork
        automatic int p = port;
        stream_lines(p);
      join_none
    end
  endtask

  function automatic int stalled_beats_held();
    int count;
    count = 0;
    for (int p = 0; p < PORTS; p++)
      count += expected[STALLED][p].size();
    return count;
  endfunction

  function automatic int open_lines();
    int count;
    count = 0;
    for (int p = 0; p < PORTS; p++)
      count += expected_id[p].size();
    return count;
  endfunction

  task automatic near_empty_round(string name, logic [32:0] base [PORTS], output int figure);
    int round_start [CHANNELS];
    int start [CHANNELS];
    int waited;
    bit settled;
    int count;
    int stalled_sent;

    round_start = channel_beats;

    // Channel 2 without credit, its limit out and its buffer full. The fill lines start 0x80000
    // lines above the base, clear of the stream.
    credit_held[STALLED] = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      cursor[p] = base[p] + 33'h8_0000;
      plan_lines(p, FILL_LINES, STALLED, 1'b0);
    end
    start_streams();
    wait (forked_done == PORTS);
    waited = 0;
    stalled_sent = 0;
    while ((open_lines() != 0 || stalled_sent < NEAR_EMPTY_LIMIT) && waited < 2000) begin
      @(negedge core_clk);
      stalled_sent = channel_beats[STALLED] - round_start[STALLED];
      waited++;
    end
    repeat (20)
      @(negedge chan_clk);
    stalled_sent = channel_beats[STALLED] - round_start[STALLED];
    if (stalled_sent != NEAR_EMPTY_LIMIT || open_lines() != 0 || stalled_beats_held() != BUFFER_BEATS)
      fail($sformatf("%s: channel %0d sent %0d beats and holds %0d, %0d lines unanswered, expected %0d, %0d, 0",
                     name, STALLED, stalled_sent, stalled_beats_held(), open_lines(), NEAR_EMPTY_LIMIT,
                     BUFFER_BEATS));

    // One more line per port, which must stay in the window
    for (int p = 0; p < PORTS; p++)
      plan_lines(p, 1, STALLED, 1'b0);
    start_streams();
    wait (forked_done == PORTS);
    repeat (100)
      @(negedge core_clk);
    stalled_sent = channel_beats[STALLED] - round_start[STALLED];
    if (open_lines() != PORTS || stalled_sent != NEAR_EMPTY_LIMIT)
      fail($sformatf("%s: %0d of the %0d lines parked for channel %0d open, %0d beats sent, expected all, %0d",
                     name, open_lines(), PORTS, STALLED, stalled_sent, NEAR_EMPTY_LIMIT));

    // Sequential streams around channel 2
    for (int p = 0; p < PORTS; p++) begin
      cursor[p] = base[p];
      plan_lines(p, STREAM_LINES, STALLED, 1'b1);
    end
    start_streams();
    @(negedge chan_clk);
    start = channel_beats;
    waited = 0;
    do begin
      @(negedge chan_clk);
      waited++;
      settled = 1'b1;
      for (int c = 0; c < CHANNELS; c++)
        if (c != STALLED && channel_beats[c] - start[c] < 8)
          settled = 1'b0;
    end while (!settled && waited < 400);
    if (!settled)
      fail($sformatf("%s: channels 0, 1 and 3 not all sending 400 chan_clk cycles into the streams", name));

    // Counted window
    start = channel_beats;
    repeat (ISOLATION_CYCLES)
      @(negedge chan_clk);
    figure = 1000000;
    for (int c = 0; c < CHANNELS; c++) begin
      if (c != STALLED) begin
        count = (channel_beats[c] - start[c]) * 1000 / ISOLATION_CYCLES;
        if (count < figure)
          figure = count;
      end
    end
    $display("NOTE  near_empty bases %s: channels 0, 1, 3 sent %0d, %0d, %0d beats in %0d chan_clk, least %0d",
             name, channel_beats[0] - start[0], channel_beats[1] - start[1], channel_beats[3] - start[3],
             ISOLATION_CYCLES, figure);

    // Credit back, then every line sent and answered
    credit_held[STALLED] = 1'b0;
    wait (forked_done == PORTS);
    wait_done($sformatf("near_empty bases %s", name));
  endtask

  task automatic run_near_empty();
    logic [32:0] base [PORTS];
    int figure;
    int least;
    least = 1000000;

    for (int p = 0; p < PORTS; p++)
      base[p] = (33'(p + 1) << 20) + 33'(p);
    near_empty_round("(p+1)<<20 + p", base, figure);
    if (figure < least)
      least = figure;

    for (int p = 0; p < PORTS; p++)
      base[p] = 33'(p + 1) << 20;
    near_empty_round("(p+1)<<20", base, figure);
    if (figure < least)
      least = figure;

    base = '{33'h0_1A2B_3C4D, 33'h0_5E6F_7081, 33'h0_92A3_B4C5, 33'h0_D6E7_F809};
    near_empty_round("scattered", base, figure);
    if (figure < least)
      least = figure;

    $display("FIGURE near_empty_milli %0d", least);
    if (least < ISOLATION_FLOOR)
      fail($sformatf("near-empty isolation %0d milli-beats per chan_clk, below %0d", least, ISOLATION_FLOOR));
  endtask

  initial begin : main
    #1;
    start_up();
    wait_accepting("start-up");

    // The masks in use after reset are the select registers' power-up state, so both are written
    // before any line is sent, to 0 except in the near-empty run
    if (test_name == "near_empty")
      select_in_use = '{31'd1, 31'd2};
    register_write(REG_HASH_SELECT0, 32'(select_in_use[0]));
    register_write(REG_HASH_SELECT1, 32'(select_in_use[1]));
    repeat (20)
      @(negedge core_clk);
    wait_accepting("hash-select writes");
    set_limits(test_name == "near_empty" ? NEAR_EMPTY_LIMIT : 8);
    egress_checks = 1'b1;
    case (test_name)
      "early": run_early();
      "order": run_order();
      "scan": run_scan();
      "near_empty": run_near_empty();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("NOTE  %0d beats checked on egress, %0d B responses", beats_seen, responses_seen);
    end_run();
  end

endmodule
