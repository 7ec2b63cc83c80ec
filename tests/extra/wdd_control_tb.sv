// Directed runs for credit-limit loads and a channel reset under traffic, one per +test=NAME
module wdd_control_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHANNELS = 4;

  localparam logic [7:0] REG_HASH_SELECT0 = 8'h04;
  localparam logic [7:0] REG_HASH_SELECT1 = 8'h08;
  localparam logic [7:0] REG_HASH_STATUS = 8'h0C;
  localparam logic [7:0] REG_CREDIT_LIMIT0 = 8'h10;
  localparam logic [7:0] REG_ERROR = 8'h30;

  string test_name = "limit";
  real   core_period = 1.0;
  real   chan_period = 1.25;

  // Clocks, resets and test pins
  logic core_clk = 1'b0;
  logic chan_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic chan_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  wire  [7:0] scan_out;

  // Port 0 carries all traffic, ports 1 to 3 stay idle
  logic         awvalid = 1'b0;
  wire          awready;
  logic [7:0]   awid = '0;
  logic [38:0]  awaddr = '0;
  logic         wvalid = 1'b0;
  wire          wready;
  logic [255:0] wdata = '0;
  logic [31:0]  wstrb = '0;
  logic         wlast = 1'b0;
  wire          bvalid;
  logic         bready = 1'b0;
  wire  [7:0]   bid;
  wire  [1:0]   bresp;
  wire  [2:0]   idle_awready;
  wire  [2:0]   idle_wready;
  wire  [2:0]   idle_bvalid;
  wire  [7:0]   idle_bid [3];
  wire  [1:0]   idle_bresp [3];

  wire  [CHANNELS-1:0] pc_valid;
  wire  [255:0]        pc_data [CHANNELS];
  wire  [31:0]         pc_mask [CHANNELS];
  wire  [33:0]         pc_addr [CHANNELS];
  logic [CHANNELS-1:0] pc_credit = '0;

  logic        csr_awvalid = 1'b0;
  wire         csr_awready;
  logic [7:0]  csr_awaddr = '0;
  logic        csr_wvalid = 1'b0;
  wire         csr_wready;
  logic [31:0] csr_wdata = '0;
  logic [3:0]  csr_wstrb = '0;
  wire         csr_bvalid;
  logic        csr_bready = 1'b0;
  wire  [1:0]  csr_bresp;
  logic        csr_arvalid = 1'b0;
  wire         csr_arready;
  logic [7:0]  csr_araddr = '0;
  wire         csr_rvalid;
  logic        csr_rready = 1'b0;
  wire  [31:0] csr_rdata;
  wire  [1:0]  csr_rresp;

`define CONTROL_TB_IDLE(n) \
    .in``n``_awvalid (1'b0), \
    .in``n``_awready (idle_awready[n-1]), \
    .in``n``_awid    (8'd0), \
    .in``n``_awaddr  (39'd0), \
    .in``n``_awlen   (8'd0), \
    .in``n``_awsize  (3'd0), \
    .in``n``_awburst (2'd0), \
    .in``n``_wvalid  (1'b0), \
    .in``n``_wready  (idle_wready[n-1]), \
    .in``n``_wdata   (256'd0), \
    .in``n``_wstrb   (32'd0), \
    .in``n``_wlast   (1'b0), \
    .in``n``_bvalid  (idle_bvalid[n-1]), \
    .in``n``_bready  (1'b1), \
    .in``n``_bid     (idle_bid[n-1]), \
    .in``n``_bresp   (idle_bresp[n-1]),

`define CONTROL_TB_EGRESS(n) \
    .pc``n``_valid  (pc_valid[n]), \
    .pc``n``_data   (pc_data[n]), \
    .pc``n``_mask   (pc_mask[n]), \
    .pc``n``_addr   (pc_addr[n]), \
    .pc``n``_credit (pc_credit[n]),

  wdd dut (
    .core_clk    (core_clk),
    .chan_clk    (chan_clk),
    .reg_clk     (reg_clk),
    .scan_clk    (1'b0),
    .core_rst_n  (core_rst_n),
    .chan_rst_n  (chan_rst_n),
    .reg_rst_n   (reg_rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out),
    .in0_awvalid (awvalid),
    .in0_awready (awready),
    .in0_awid    (awid),
    .in0_awaddr  (awaddr),
    .in0_awlen   (8'd1),
    .in0_awsize  (3'd5),
    .in0_awburst (2'd1),
    .in0_wvalid  (wvalid),
    .in0_wready  (wready),
    .in0_wdata   (wdata),
    .in0_wstrb   (wstrb),
    .in0_wlast   (wlast),
    .in0_bvalid  (bvalid),
    .in0_bready  (bready),
    .in0_bid     (bid),
    .in0_bresp   (bresp),
    `CONTROL_TB_IDLE(1)
    `CONTROL_TB_IDLE(2)
    `CONTROL_TB_IDLE(3)
    `CONTROL_TB_EGRESS(0)
    `CONTROL_TB_EGRESS(1)
    `CONTROL_TB_EGRESS(2)
    `CONTROL_TB_EGRESS(3)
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
    .csr_arvalid (csr_arvalid),
    .csr_arready (csr_arready),
    .csr_araddr  (csr_araddr),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (csr_rready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp)
  );

`undef CONTROL_TB_IDLE
`undef CONTROL_TB_EGRESS

  // Errors and the end of a run
  int    error_count = 0;
  string step = "start-up";
  bit    run_ended = 1'b0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20)
      $display("ERROR at %0.3f ns (%s, %s): %s", $realtime, test_name, step, message);
  endfunction

  task automatic end_run();
    if (run_ended)
      return;
    run_ended = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $fatal(1, "run %s failed", test_name);
    end
  endtask

  // Clocks. reg_clk toggles on every core rising edge, as the two come from one source.
  initial begin : clocks
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    chan_period = 1.25 * core_period;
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
        #(6000.0 * core_period);
        fail("watchdog: run still going");
        end_run();
      end
    join_none
  end

  // Lines and the beats they should give. The hash selects stay 0, so L[1:0] is the channel.
  typedef struct packed {
    logic [33:0]  addr;
    logic [31:0]  mask;
    logic [255:0] data;
  } beat_t;

  logic [32:0] posted_lines [$];
  beat_t       expected [CHANNELS][$];

  function automatic logic [255:0] beat_data(int number, int beat);
    logic [255:0] data;
    for (int lane = 0; lane < 8; lane++)
      data[lane * 32 +: 32] = 32'h9E37_79B9 * 32'(number * 16 + beat * 8 + lane + 1);
    return data;
  endfunction

  function automatic logic [31:0] beat_mask(int number, int beat);
    return beat == 0 ? ~(32'h1 << (number % 32)) : 32'hFFFF_FFFF;
  endfunction

  function automatic void post_line(int channel);
    int number;
    logic [32:0] line;
    beat_t entry;
    number = posted_lines.size();
    line = {31'h0123_4000 + 31'(number), 2'(channel)};
    posted_lines.push_back(line);
    for (int beat = 0; beat < 2; beat++) begin
      entry.addr = {line, 1'(beat)};
      entry.mask = beat_mask(number, beat);
      entry.data = beat_data(number, beat);
      expected[channel].push_back(entry);
    end
  endfunction

  // Port 0 master. Pins are driven from the clock edge, so the design samples them an edge later.
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;

  always @(posedge core_clk) begin : port_master
    if (awvalid && awready)
      aw_count++;
    if (wvalid && wready)
      w_count++;
    if (bvalid && bready) begin
      if (bid !== 8'(b_count) || bresp !== 2'd0)
        fail($sformatf("B response %0d: bid %0d bresp %0d", b_count, bid, bresp));
      b_count++;
    end
    bready <= core_rst_n;
    awvalid <= (aw_count < posted_lines.size());
    if (aw_count < posted_lines.size()) begin
      awid <= 8'(aw_count);
      awaddr <= {posted_lines[aw_count], 6'd0};
    end
    wvalid <= (w_count < 2 * posted_lines.size());
    if (w_count < 2 * posted_lines.size()) begin
      wdata <= beat_data(w_count / 2, w_count % 2);
      wstrb <= beat_mask(w_count / 2, w_count % 2);
      wlast <= 1'(w_count % 2);
    end
  end

  // Controller model on every channel. Credits come back 3 channel clocks after a beat unless
  // withheld, and a withheld channel can be given a set number of credits.
  longint chan_cycle = 0;
  int     chan_reset_edges = 0;
  bit     chan_armed = 1'b0;
  longint arrivals [CHANNELS][$];
  bit     withhold [CHANNELS] = '{0, 0, 0, 0};
  int     credit_release [CHANNELS] = '{0, 0, 0, 0};
  int     beats_seen [CHANNELS] = '{0, 0, 0, 0};
  bit     outputs_known [CHANNELS] = '{0, 0, 0, 0};
  logic [321:0] outputs_last [CHANNELS];

  always @(posedge chan_clk) begin : controller
    logic [321:0] outputs_now;
    chan_cycle++;
    for (int c = 0; c < CHANNELS; c++) begin
      outputs_now = {pc_addr[c], pc_mask[c], pc_data[c]};
      if (chan_armed) begin
        if ($isunknown(pc_valid[c]))
          fail($sformatf("pc%0d_valid is unknown", c));

        // A channel reset may cut the valid of a beat at its first edge, and from then on the
        // outputs hold until the next beat
        if (pc_valid[c] !== 1'b1 && outputs_known[c] && chan_reset_edges != 1 && outputs_now !== outputs_last[c])
          fail($sformatf("pc%0d_addr, _mask or _data changed with pc%0d_valid low (addr %09h, was %09h)",
                         c, c, pc_addr[c], outputs_last[c][321:288]));

        if (pc_valid[c] === 1'b1) begin
          if (chan_reset_edges >= 2)
            fail($sformatf("pc%0d_valid high during channel reset", c));
          else if (expected[c].size() == 0)
            fail($sformatf("channel %0d: beat %09h with nothing expected", c, pc_addr[c]));
          else begin
            if (outputs_now !== {expected[c][0].addr, expected[c][0].mask, expected[c][0].data})
              fail($sformatf("channel %0d: beat %09h mask %08h, expected %09h mask %08h", c,
                             pc_addr[c], pc_mask[c], expected[c][0].addr, expected[c][0].mask));
            void'(expected[c].pop_front());
          end
          beats_seen[c]++;
          arrivals[c].push_back(chan_cycle);
        end
      end
      outputs_last[c] = outputs_now;
      outputs_known[c] = chan_armed;

      if (!chan_rst_n) begin
        arrivals[c].delete();
        expected[c].delete();
        pc_credit[c] <= 1'b0;
      end else if (arrivals[c].size() > 0 && chan_cycle - arrivals[c][0] >= 3 &&
                   (!withhold[c] || credit_release[c] > 0)) begin
        if (withhold[c])
          credit_release[c]--;
        void'(arrivals[c].pop_front());
        pc_credit[c] <= 1'b1;
      end else
        pc_credit[c] <= 1'b0;
    end
    chan_reset_edges = chan_rst_n ? 0 : chan_reset_edges + 1;
  end

  // Register master
  bit          reg_go = 1'b0;
  bit          reg_done = 1'b0;
  bit          reg_is_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic [1:0]  reg_resp;

  always @(posedge reg_clk) begin : register_master
    if (csr_awvalid && csr_awready)
      csr_awvalid <= 1'b0;
    if (csr_wvalid && csr_wready)
      csr_wvalid <= 1'b0;
    if (csr_arvalid && csr_arready)
      csr_arvalid <= 1'b0;
    if (csr_bvalid && csr_bready) begin
      reg_resp = csr_bresp;
      reg_done = 1'b1;
      csr_bready <= 1'b0;
    end
    if (csr_rvalid && csr_rready) begin
      reg_resp = csr_rresp;
      reg_rdata = csr_rdata;
      reg_done = 1'b1;
      csr_rready <= 1'b0;
    end
    if (reg_go) begin
      reg_go = 1'b0;
      if (reg_is_write) begin
        csr_awaddr <= reg_addr;
        csr_wdata <= reg_wdata;
        csr_wstrb <= 4'hF;
        csr_awvalid <= 1'b1;
        csr_wvalid <= 1'b1;
        csr_bready <= 1'b1;
      end else begin
        csr_araddr <= reg_addr;
        csr_arvalid <= 1'b1;
        csr_rready <= 1'b1;
      end
    end
  end

  // A write held for ever ends the run, since the master has no way to withdraw it
  task automatic register_access(bit is_write, logic [7:0] addr, logic [31:0] data, output logic [31:0] result);
    int waited;
    @(negedge reg_clk);
    reg_is_write = is_write;
    reg_addr = addr;
    reg_wdata = data;
    reg_done = 1'b0;
    reg_go = 1'b1;
    waited = 0;
    while (!reg_done) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 500) begin
        fail($sformatf("register %s %02h: no response in 500 cycles", is_write ? "write" : "read", addr));
        end_run();
      end
    end
    if (reg_resp !== 2'd0)
      fail($sformatf("register %s %02h: response %0d", is_write ? "write" : "read", addr, reg_resp));
    result = reg_rdata;
  endtask

  task automatic write_register(logic [7:0] addr, logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, addr, data, unused);
  endtask

  task automatic expect_register(logic [7:0] addr, logic [31:0] want);
    logic [31:0] data;
    register_access(1'b0, addr, 32'd0, data);
    if (data !== want)
      fail($sformatf("register %02h reads %08h, expected %08h", addr, data, want));
  endtask

  task automatic write_limit(int channel, int value);
    write_register(REG_CREDIT_LIMIT0 + 8'(4 * channel), 32'(value));
  endtask

  // Sequencing
  task automatic wait_chan(int cycles);
    repeat (cycles)
      @(negedge chan_clk);
  endtask

  task automatic wait_b(int count);
    int waited = 0;
    while (b_count < count) begin
      @(negedge core_clk);
      if (++waited > 2000) begin
        fail($sformatf("%0d of %0d B responses in 2000 cycles", b_count, count));
        end_run();
      end
    end
  endtask

  task automatic wait_drained(int channel);
    int waited = 0;
    while (expected[channel].size() > 0 || arrivals[channel].size() > 0) begin
      @(negedge chan_clk);
      if (++waited > 2000) begin
        fail($sformatf("channel %0d: %0d beats unsent, %0d outstanding after 2000 cycles", channel,
                       expected[channel].size(), arrivals[channel].size()));
        end_run();
      end
    end
  endtask

  task automatic expect_beats(int channel, int want);
    if (beats_seen[channel] != want)
      fail($sformatf("channel %0d: %0d beats sent, expected %0d", channel, beats_seen[channel], want));
  endtask

  task automatic start_up();
    logic [31:0] status;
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
    wait_chan(4);
    chan_armed = 1'b1;

    // The select registers have no reset and the first reload after power-up copies them as they
    // are, so we write both to 0 before any traffic and wait for that change to end
    write_register(REG_HASH_SELECT0, 32'd0);
    write_register(REG_HASH_SELECT1, 32'd0);
    for (int poll = 0; poll < 50; poll++) begin
      register_access(1'b0, REG_HASH_STATUS, 32'd0, status);
      if (status === 32'd0)
        break;
    end
    if (status !== 32'd0)
      fail($sformatf("HASH_STATUS reads %08h after 50 reads", status));
    wait_chan(20);
  endtask

  // Runs

  // New limits on channel 1 after traffic, counted in beats sent while its credits are withheld,
  // and two writes to channel 2's limit back to back
  task automatic run_limit();
    step = "first limit";
    write_limit(1, 16);
    for (int i = 0; i < 8; i++)
      post_line(1);
    wait_drained(1);
    expect_beats(1, 16);

    step = "limit lowered to 5";
    withhold[1] = 1'b1;
    write_limit(1, 5);
    wait_chan(16);
    for (int i = 0; i < 8; i++)
      post_line(1);
    wait_chan(150);
    expect_beats(1, 16 + 5);

    step = "limit raised to 9";
    write_limit(1, 9);
    wait_chan(60);
    expect_beats(1, 16 + 9);

    step = "limit lowered to 3 with 9 outstanding";
    write_limit(1, 3);
    wait_chan(16);
    credit_release[1] = 6;
    wait_chan(60);
    expect_beats(1, 16 + 9);
    credit_release[1] = 1;
    wait_chan(60);
    expect_beats(1, 16 + 10);
    withhold[1] = 1'b0;
    wait_drained(1);
    expect_beats(1, 32);
    expect_register(REG_CREDIT_LIMIT0 + 8'd4, 32'd3);

    // The second write is held until the first has been passed, and only it counts
    step = "two writes to one limit";
    withhold[2] = 1'b1;
    write_limit(2, 4);
    write_limit(2, 7);
    wait_chan(16);
    for (int i = 0; i < 6; i++)
      post_line(2);
    wait_chan(150);
    expect_beats(2, 7);
    withhold[2] = 1'b0;
    wait_drained(2);
    expect_beats(2, 12);
    expect_register(REG_CREDIT_LIMIT0 + 8'd8, 32'd7);
    expect_register(REG_ERROR, 32'd0);
  endtask

  // Channel reset while channel 1 streams out of a full buffer. The beats left in the buffer are
  // lost, nothing may leave before new lines arrive, and those lines leave exactly as written.
  task automatic run_chan_reset();
    int sent;
    int waited;

    step = "fill";
    for (int i = 0; i < 40; i++)
      post_line(1);
    wait_b(40);
    wait_chan(20);
    expect_beats(1, 0);

    step = "stream";
    write_limit(1, 16);
    waited = 0;
    while (beats_seen[1] < 24) begin
      @(negedge chan_clk);
      if (++waited > 500) begin
        fail($sformatf("channel 1 sent %0d beats in 500 cycles after its limit was written", beats_seen[1]));
        end_run();
      end
    end

    step = "channel reset";
    chan_rst_n = 1'b0;
    wait_chan(20);
    chan_rst_n = 1'b1;
    sent = beats_seen[1];
    wait_chan(60);

    step = "after reset";
    write_limit(1, 16);
    wait_chan(200);
    expect_beats(1, sent);
    expect_register(REG_ERROR, 32'd0);

    step = "new lines";
    for (int i = 0; i < 6; i++)
      post_line(1);
    wait_b(46);
    wait_drained(1);
    wait_chan(40);
    expect_beats(1, sent + 12);
    $display("NOTE  channel 1 sent %0d of 80 beats before the reset", sent);
  endtask

  initial begin : main
    #0;
    start_up();
    case (test_name)
      "limit": run_limit();
      "chan_reset": run_chan_reset();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    wait_chan(20);
    end_run();
  end

endmodule
