// Directed runs for credit-limit loads, a channel reset and hash-select writes under traffic, one per
// +test=NAME
module wdd_control_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHANNELS = 4;

  localparam logic [7:0] REG_HASH_SELECT0 = 8'h04;
  localparam logic [7:0] REG_HASH_SELECT1 = 8'h08;
  localparam logic [7:0] REG_HASH_STATUS = 8'h0C;
  localparam logic [7:0] REG_CREDIT_LIMIT0 = 8'h10;
  localparam logic [7:0] REG_ERROR = 8'h30;

  // Core cycles that stand for "never" in the hash-select runs, and the reg_clk cycles within
  // which a select write that finds a change pending must be answered
  localparam int HOLD_BOUND = 20000;
  localparam int ANSWER_BOUND = 16;

  localparam logic [30:0] HOLD_SELECT0 = 31'h2C49_1E6B;
  localparam logic [30:0] HOLD_SELECT1 = 31'h5B0E_3A97;

  string test_name = "limit";
  real   core_period = 1.0;
  real   chan_period = 1.25;
  int    watchdog_cycles = 6000;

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
    if (test_name == "select_hold" || test_name == "select_hold_reset")
      watchdog_cycles = 60000;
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
        #(watchdog_cycles * core_period);
        fail("watchdog: run still going");
        end_run();
      end
    join_none
  end

  // Lines and the beats they should give. A line's masks are those of accept_masks at its AW
  // handshake, and post_line aims each new line at its channel with line_masks. Both stay 0 in
  // the limit and chan_reset runs, where L[1:0] is the channel.
  typedef struct packed {
    logic [33:0]  addr;
    logic [31:0]  mask;
    logic [255:0] data;
    int           number;
    logic         optional;
  } beat_t;

  logic [32:0] posted_lines [$];
  beat_t       expected [CHANNELS][$];
  logic [30:0] accept_masks [2] = '{31'd0, 31'd0};
  logic [30:0] line_masks [2] = '{31'd0, 31'd0};
  int          upper_skip = 0;

  function automatic logic [255:0] beat_data(int number, int beat);
    logic [255:0] data;
    for (int lane = 0; lane < 8; lane++)
      data[lane * 32 +: 32] = 32'h9E37_79B9 * 32'(number * 16 + beat * 8 + lane + 1);
    return data;
  endfunction

  function automatic logic [31:0] beat_mask(int number, int beat);
    return beat == 0 ? ~(32'h1 << (number % 32)) : 32'hFFFF_FFFF;
  endfunction

  function automatic logic [1:0] channel_of(logic [32:0] line, logic [30:0] select0, logic [30:0] select1);
    return {line[1] ^ (^(line[32:2] & select1)), line[0] ^ (^(line[32:2] & select0))};
  endfunction

  function automatic logic [61:0] mask_set(logic [30:0] select0, logic [30:0] select1);
    return {select1, select0};
  endfunction

  function automatic logic [32:0] next_line(int channel);
    logic [30:0] upper;
    upper = 31'h0123_4000 + 31'(posted_lines.size() + upper_skip);
    return {upper, 2'(channel) ^ channel_of({upper, 2'b00}, line_masks[0], line_masks[1])};
  endfunction

  function automatic void post_line(int channel);
    posted_lines.push_back(next_line(channel));
  endfunction

  // A line that each set in wrong_sets would send to another channel, so its beats show which
  // set hashed it
  function automatic void post_telling_line(int channel, logic [61:0] wrong_sets [$]);
    logic [32:0] line;
    bit tells;
    for (int tries = 0; tries < 1000; tries++) begin
      line = next_line(channel);
      tells = 1'b1;
      foreach (wrong_sets[index])
        if (channel_of(line, wrong_sets[index][30:0], wrong_sets[index][61:31]) == 2'(channel))
          tells = 1'b0;
      if (tells) begin
        posted_lines.push_back(line);
        return;
      end
      upper_skip++;
    end
    fail("bench: no line tells the mask sets apart");
  endfunction

  function automatic void accept_line(int number);
    logic [32:0] line;
    int channel;
    beat_t entry;
    line = posted_lines[number];
    channel = int'(channel_of(line, accept_masks[0], accept_masks[1]));
    for (int beat = 0; beat < 2; beat++) begin
      entry.addr = {line, 1'(beat)};
      entry.mask = beat_mask(number, beat);
      entry.data = beat_data(number, beat);
      entry.number = number;
      entry.optional = 1'b0;
      expected[channel].push_back(entry);
    end
  endfunction

  function automatic int required_beats(int channel);
    int total;
    total = 0;
    for (int index = 0; index < expected[channel].size(); index++)
      if (!expected[channel][index].optional)
        total++;
    return total;
  endfunction

  // Port 0 master. Pins are driven from the clock edge, so the design samples them an edge later.
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;

  always @(posedge core_clk) begin : port_master
    if (awvalid && awready) begin
      accept_line(aw_count);
      aw_count++;
    end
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
  // withheld, and a withheld channel can be given a set number of credits. A channel reset drops
  // every expected beat, or with reset_keeps_unanswered only makes those of answered lines
  // optional, since lines still in the windows are kept.
  longint chan_cycle = 0;
  bit     reset_keeps_unanswered = 1'b0;
  int     chan_reset_edges = 0;
  bit     chan_armed = 1'b0;
  longint arrivals [CHANNELS][$];
  bit     withhold [CHANNELS] = '{0, 0, 0, 0};
  int     credit_release [CHANNELS] = '{0, 0, 0, 0};
  int     beats_seen [CHANNELS] = '{0, 0, 0, 0};
  real    last_beat_time [CHANNELS] = '{0.0, 0.0, 0.0, 0.0};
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

        // A beat loaded at the last edge before a channel reset shows with its valid cut, and the
        // outputs may change once more at the next edge. From then on they hold until the next beat.
        if (pc_valid[c] !== 1'b1 && outputs_known[c] && !(!chan_rst_n && chan_reset_edges <= 1) &&
            outputs_now !== outputs_last[c])
          fail($sformatf("pc%0d_addr, _mask or _data changed with pc%0d_valid low (addr %09h, was %09h)",
                         c, c, pc_addr[c], outputs_last[c][321:288]));

        if (pc_valid[c] === 1'b1) begin
          if (chan_reset_edges >= 2)
            fail($sformatf("pc%0d_valid high during channel reset", c));
          else begin
            while (expected[c].size() > 0 && expected[c][0].optional &&
                   outputs_now !== {expected[c][0].addr, expected[c][0].mask, expected[c][0].data})
              void'(expected[c].pop_front());
            if (expected[c].size() == 0)
              fail($sformatf("channel %0d: beat %09h with nothing expected", c, pc_addr[c]));
            else begin
              if (outputs_now !== {expected[c][0].addr, expected[c][0].mask, expected[c][0].data})
                fail($sformatf("channel %0d: beat %09h mask %08h, expected %09h mask %08h", c,
                               pc_addr[c], pc_mask[c], expected[c][0].addr, expected[c][0].mask));
              void'(expected[c].pop_front());
            end
          end
          beats_seen[c]++;
          last_beat_time[c] = $realtime;
          arrivals[c].push_back(chan_cycle);
        end
      end
      outputs_last[c] = outputs_now;
      outputs_known[c] = chan_armed;

      if (!chan_rst_n) begin
        arrivals[c].delete();
        if (reset_keeps_unanswered) begin
          for (int index = 0; index < expected[c].size(); index++)
            if (expected[c][index].number < b_count)
              expected[c][index].optional = 1'b1;
        end else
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

  // Register master. A write can be posted while earlier ones still wait for their responses, so
  // a slave that holds a write is offered the next one, and reads go on beside the writes.
  bit          write_go = 1'b0;
  bit          aw_open = 1'b0;
  bit          w_open = 1'b0;
  logic [7:0]  write_address;
  logic [31:0] write_value;
  logic [3:0]  write_strobe;
  int          writes_requested = 0;
  int          writes_posted = 0;
  int          writes_taken = 0;
  int          writes_answered = 0;
  logic [1:0]  write_responses [$];
  real         answer_times [$];
  int          switch_write = -1;
  logic [30:0] switch_masks [2];
  bit          read_go = 1'b0;
  logic [7:0]  read_address;
  int          reads_answered = 0;
  logic [31:0] read_data;
  logic [1:0]  read_response;

  always @(posedge reg_clk) begin : register_master
    if (aw_open && csr_awready) begin
      aw_open = 1'b0;
      csr_awvalid <= 1'b0;
    end
    if (w_open && csr_wready) begin
      w_open = 1'b0;
      csr_wvalid <= 1'b0;
    end
    if (writes_taken < writes_posted && !aw_open && !w_open)
      writes_taken++;
    if (csr_bvalid && csr_bready) begin
      write_responses.push_back(csr_bresp);
      answer_times.push_back($realtime);
      if (writes_answered == switch_write)
        accept_masks = switch_masks;
      writes_answered++;
      if (writes_answered == writes_posted)
        csr_bready <= 1'b0;
    end
    if (csr_arvalid && csr_arready)
      csr_arvalid <= 1'b0;
    if (csr_rvalid && csr_rready) begin
      read_data = csr_rdata;
      read_response = csr_rresp;
      reads_answered++;
      csr_rready <= 1'b0;
    end
    if (write_go) begin
      write_go = 1'b0;
      csr_awaddr <= write_address;
      csr_wdata <= write_value;
      csr_wstrb <= write_strobe;
      csr_awvalid <= 1'b1;
      csr_wvalid <= 1'b1;
      csr_bready <= 1'b1;
      aw_open = 1'b1;
      w_open = 1'b1;
      writes_posted++;
    end
    if (read_go) begin
      read_go = 1'b0;
      csr_araddr <= read_address;
      csr_arvalid <= 1'b1;
      csr_rready <= 1'b1;
    end
  end

  // Posts a write once the one before it has been taken, and gives its number. A write held for
  // ever ends the run, since the master has no way to withdraw it.
  task automatic post_write(logic [7:0] addr, logic [31:0] data, logic [3:0] strobe, output int number);
    int waited;
    waited = 0;
    @(negedge reg_clk);
    while (aw_open || w_open) begin
      @(negedge reg_clk);
      if (++waited > 500) begin
        fail($sformatf("register write %02h: the write before it not taken in 500 cycles", addr));
        end_run();
      end
    end
    write_address = addr;
    write_value = data;
    write_strobe = strobe;
    write_go = 1'b1;
    number = writes_requested++;
  endtask

  task automatic wait_taken(int number);
    int waited;
    waited = 0;
    while (writes_taken <= number) begin
      @(negedge reg_clk);
      if (++waited > 500) begin
        fail($sformatf("register write %0d: address and data not taken in 500 cycles", number));
        end_run();
      end
    end
  endtask

  task automatic wait_answer(int number, int cycles, output bit answered);
    int waited;
    waited = 0;
    while (writes_answered <= number && waited < cycles) begin
      @(negedge reg_clk);
      waited++;
    end
    answered = writes_answered > number;
  endtask

  task automatic register_access(bit is_write, logic [7:0] addr, logic [31:0] data, output logic [31:0] result);
    int number;
    int waited;
    bit answered;
    logic [1:0] response;
    if (is_write) begin
      post_write(addr, data, 4'hF, number);
      wait_answer(number, 500, answered);
      if (!answered) begin
        fail($sformatf("register write %02h: no response in 500 cycles", addr));
        end_run();
      end
      response = write_responses[number];
    end else begin
      @(negedge reg_clk);
      number = reads_answered;
      read_address = addr;
      read_go = 1'b1;
      waited = 0;
      while (reads_answered == number) begin
        @(negedge reg_clk);
        if (++waited > 500) begin
          fail($sformatf("register read %02h: no response in 500 cycles", addr));
          end_run();
        end
      end
      response = read_response;
    end
    if (response !== 2'd0)
      fail($sformatf("register %s %02h: response %0d", is_write ? "write" : "read", addr, response));
    result = read_data;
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
    while (aw_count < posted_lines.size() || required_beats(channel) > 0 || arrivals[channel].size() > 0) begin
      @(negedge chan_clk);
      if (++waited > 2000) begin
        fail($sformatf("channel %0d: %0d beats unsent, %0d outstanding, %0d lines not accepted after 2000 cycles",
                       channel, required_beats(channel), arrivals[channel].size(),
                       posted_lines.size() - aw_count));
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

  // Limit writes answered while chan_rst_n is low (interface specification, Credit limits). The
  // first such write is in use after the release. A second write to the same limit finds the
  // first still being passed, since the channel cannot take it in reset, so it is held until the
  // release, and its value is the one in use after it. Channel 1's credits are withheld while the
  // beats are counted, and nothing is outstanding or buffered at either reset.
  task automatic run_limit_reset();
    int  number;
    bit  answered;
    real release_time;

    step = "limit written in a channel reset";
    withhold[1] = 1'b1;
    chan_rst_n = 1'b0;
    wait_chan(8);
    write_limit(1, 6);
    wait_chan(40);
    chan_rst_n = 1'b1;
    wait_chan(20);

    step = "that limit in use";
    for (int i = 0; i < 5; i++)
      post_line(1);
    wait_chan(150);
    expect_beats(1, 6);
    expect_register(REG_CREDIT_LIMIT0 + 8'd4, 32'd6);
    withhold[1] = 1'b0;
    wait_drained(1);
    expect_beats(1, 10);
    wait_chan(20);

    step = "second write held by a channel reset";
    withhold[1] = 1'b1;
    chan_rst_n = 1'b0;
    wait_chan(8);
    write_limit(1, 3);
    post_write(REG_CREDIT_LIMIT0 + 8'd4, 32'd9, 4'hF, number);
    wait_taken(number);
    wait_answer(number, 30, answered);
    if (answered)
      fail("second CREDIT_LIMIT1 write answered while chan_rst_n was low, before the first was passed");
    wait_chan(1);
    chan_rst_n = 1'b1;
    release_time = $realtime;
    wait_answer(number, 100, answered);
    if (!answered) begin
      fail("second CREDIT_LIMIT1 write not answered 100 reg_clk cycles after the channel reset");
      end_run();
    end
    if (write_responses[number] !== 2'd0)
      fail($sformatf("second CREDIT_LIMIT1 write: response %0d", write_responses[number]));
    $display("NOTE  second CREDIT_LIMIT1 write answered %0.3f ns after the release of chan_rst_n",
             answer_times[number] - release_time);
    wait_chan(20);

    step = "second limit in use";
    for (int i = 0; i < 6; i++)
      post_line(1);
    wait_chan(150);
    expect_beats(1, 10 + 9);
    expect_register(REG_CREDIT_LIMIT0 + 8'd4, 32'd9);
    withhold[1] = 1'b0;
    wait_drained(1);
    expect_beats(1, 22);
    expect_register(REG_ERROR, 32'd0);
  endtask

  // Hash-select writes. written holds what the selects must read. The masks that hash a line
  // change at the response of a select write, because no port takes an AW from then until its
  // change has ended, so the register master moves accept_masks at that B handshake.
  logic [30:0] written [2] = '{31'd0, 31'd0};

  function automatic logic [30:0] merged(logic [30:0] previous, logic [31:0] value, logic [3:0] strobe);
    logic [31:0] result;
    result = {1'b0, previous};
    for (int lane = 0; lane < 4; lane++)
      if (strobe[lane])
        result[8 * lane +: 8] = value[8 * lane +: 8];
    return result[30:0];
  endfunction

  task automatic post_select(int index, logic [31:0] value, logic [3:0] strobe, output int number);
    logic [30:0] masks [2];
    masks = written;
    masks[index] = merged(written[index], value, strobe);
    post_write(index == 0 ? REG_HASH_SELECT0 : REG_HASH_SELECT1, value, strobe, number);
    switch_write = number;
    switch_masks = masks;
  endtask

  // A select write with no change pending
  task automatic write_select(int index, logic [30:0] value);
    int number;
    bit answered;
    post_select(index, {1'b0, value}, 4'hF, number);
    wait_answer(number, 500, answered);
    if (!answered) begin
      fail($sformatf("HASH_SELECT%0d write: no response in 500 cycles with no change pending", index));
      end_run();
    end
    if (write_responses[number] !== 2'd0)
      fail($sformatf("HASH_SELECT%0d write: response %0d", index, write_responses[number]));
    written[index] = value;
  endtask

  // A select write that finds a change pending while some channel has no limit written must be
  // taken and answered OKAY at once, and the register must read the merged value at once
  task automatic write_select_pending(int index, logic [31:0] value, logic [3:0] strobe, output int number);
    bit answered;
    post_select(index, value, strobe, number);
    wait_taken(number);
    wait_answer(number, ANSWER_BOUND, answered);
    written[index] = merged(written[index], value, strobe);
    if (!answered)
      fail($sformatf("HASH_SELECT%0d write held: no response %0d reg_clk cycles after it was taken, with a change pending and a limit not written",
                     index, ANSWER_BOUND));
    else if (write_responses[number] !== 2'd0)
      fail($sformatf("HASH_SELECT%0d write with a change pending: response %0d", index, write_responses[number]));
    expect_register(index == 0 ? REG_HASH_SELECT0 : REG_HASH_SELECT1, {1'b0, written[index]});
    expect_register(REG_HASH_STATUS, 32'd1);
  endtask

  // A select write that finds a change pending with every limit written is held: taken, and
  // not answered while the change waits
  task automatic post_select_held(int index, logic [30:0] value, output int number);
    bit answered;
    post_select(index, {1'b0, value}, 4'hF, number);
    wait_taken(number);
    wait_answer(number, 200, answered);
    if (answered)
      fail($sformatf("HASH_SELECT%0d write answered while the change before it waited for credit, with every limit written",
                     index));
    expect_register(REG_HASH_STATUS, 32'd1);
  endtask

  // Waits HOLD_BOUND core cycles at most for a write's response. One still missing then is the
  // hang, and the run ends with what the pins show, since nothing the master can do ends it.
  task automatic expect_answer(int number, string what);
    int waited;
    int accepting;
    logic [31:0] status;
    waited = 0;
    accepting = 0;
    while (writes_answered <= number && waited < HOLD_BOUND) begin
      @(negedge core_clk);
      waited++;
      if (awready || idle_awready != '0)
        accepting++;
    end
    if (writes_answered > number) begin
      if (write_responses[number] !== 2'd0)
        fail($sformatf("%s: response %0d", what, write_responses[number]));
      return;
    end
    register_access(1'b0, REG_HASH_STATUS, 32'd0, status);
    fail($sformatf("hang: %s not answered after %0d core cycles (%0d of %0d writes taken, %0d answered, csr_awready %b, HASH_STATUS %08h, awready high on some port in %0d of those cycles)",
                   what, HOLD_BOUND, writes_taken, writes_posted, writes_answered, csr_awready, status, accepting));
    end_run();
  endtask

  // HASH_STATUS must fall within HOLD_BOUND core cycles and then stay 0, since it is 1 until the
  // last change asked for has ended. We go on reading it until every line offered has been taken,
  // which ports do only after that change, so a second change after a first 0 reads 1.
  task automatic wait_status_clear();
    logic [31:0] status;
    real deadline;
    deadline = $realtime + HOLD_BOUND * core_period;
    do begin
      register_access(1'b0, REG_HASH_STATUS, 32'd0, status);
      if (status !== 32'd0 && $realtime > deadline) begin
        fail($sformatf("HASH_STATUS still %08h after %0d core cycles", status, HOLD_BOUND));
        end_run();
      end
    end while (status !== 32'd0);
    for (int read = 0; read < 4 || aw_count < posted_lines.size(); read++) begin
      register_access(1'b0, REG_HASH_STATUS, 32'd0, status);
      if (status !== 32'd0) begin
        fail($sformatf("HASH_STATUS %08h after it had read 0 with no select write since", status));
        break;
      end
      if ($realtime > deadline) begin
        fail($sformatf("%0d lines not taken %0d core cycles after the select write", posted_lines.size() - aw_count,
                       HOLD_BOUND));
        break;
      end
    end
  endtask

  // AWs must wait while a change is pending
  task automatic expect_no_aw(int count, string where);
    wait_chan(160);
    if (aw_count != count)
      fail($sformatf("%0d AWs taken %s, while a change was pending", aw_count - count, where));
  endtask

  task automatic expect_selects();
    expect_register(REG_HASH_SELECT0, {1'b0, written[0]});
    expect_register(REG_HASH_SELECT1, {1'b0, written[1]});
  endtask

  // Channel 1 gets no credit and holds 16 beats in its buffer, so a change waits at its drain
  task automatic starve_channel_1(int lines_before);
    withhold[1] = 1'b1;
    for (int i = 0; i < 12; i++)
      post_line(1);
    wait_b(lines_before + 12);
    wait_chan(40);
  endtask

  // Input A of the hang: from power-up, one line waits in a buffer for a limit, a HASH_SELECT0
  // write starts a change that waits for that line, and a HASH_SELECT1 write and the limit write
  // follow. Then several select writes while a change waits on a starved channel, with other
  // register writes among them, a held select write once every channel has a limit, and one
  // that is not held once a channel has a limit of 0, first channel 0 and then channel 3 alone.
  task automatic run_select_hold();
    int select_write;
    int limit_write;
    int number;
    logic [30:0] first [2];
    logic [30:0] second [2];
    logic [61:0] wrong [$];

    step = "line with no limit";
    post_line(1);
    wait_b(1);
    wait_chan(20);
    expect_beats(1, 0);

    step = "HASH_SELECT0 write";
    write_select(0, HOLD_SELECT0);
    expect_register(REG_HASH_STATUS, 32'd1);

    step = "HASH_SELECT1 write with the change waiting for credit";
    write_select_pending(1, {1'b0, HOLD_SELECT1}, 4'hF, select_write);

    // Offered at once, these lines must wait for the end of the second change
    line_masks = written;
    wrong = '{mask_set(31'd0, 31'd0), mask_set(HOLD_SELECT0, 31'd0)};
    for (int i = 0; i < 4; i++)
      post_telling_line(1, wrong);
    expect_no_aw(1, "after the HASH_SELECT1 response");

    step = "CREDIT_LIMIT1 write";
    post_write(REG_CREDIT_LIMIT0 + 8'd4, 32'd8, 4'hF, limit_write);
    expect_answer(limit_write, "CREDIT_LIMIT1 write");
    expect_answer(select_write, "HASH_SELECT1 write");

    step = "end of the two changes";
    wait_status_clear();
    expect_selects();
    wait_b(5);
    wait_drained(1);
    expect_beats(1, 10);

    step = "select writes while a change waits";
    starve_channel_1(5);
    expect_beats(1, 18);
    first = written;
    write_select(0, 31'h1D3A_6C25);
    expect_register(REG_HASH_STATUS, 32'd1);
    second = written;
    write_select_pending(1, 32'h6E17_52B9, 4'hF, number);
    write_select_pending(1, 32'h0000_94C3, 4'b0011, number);
    write_select_pending(0, 32'h4A71_0000, 4'b1100, number);
    write_register(REG_CREDIT_LIMIT0 + 8'd12, 32'd8);
    write_register(REG_ERROR, 32'h0000_000F);
    expect_register(REG_HASH_STATUS, 32'd1);

    line_masks = written;
    wrong = '{mask_set(first[0], first[1]), mask_set(second[0], second[1]), mask_set(second[0], 31'h6E17_52B9),
              mask_set(second[0], written[1]), mask_set(written[0], 31'h6E17_52B9),
              mask_set(written[0], second[1])};
    for (int i = 0; i < 4; i++)
      post_telling_line(3, wrong);
    expect_no_aw(17, "after the last select write");
    expect_beats(3, 0);

    step = "credit back";
    withhold[1] = 1'b0;
    wait_status_clear();
    expect_selects();
    wait_b(21);
    wait_drained(1);
    wait_drained(3);
    expect_beats(1, 34);
    expect_beats(3, 8);
    expect_register(REG_ERROR, 32'd0);

    step = "held select write with every limit written";
    write_limit(0, 8);
    write_limit(2, 8);
    starve_channel_1(21);
    expect_beats(1, 42);
    first = written;
    write_select(0, 31'h0B6D_2F58);
    post_select_held(1, 31'h3391_C4E2, select_write);
    expect_register(REG_HASH_SELECT1, {1'b0, first[1]});
    withhold[1] = 1'b0;
    expect_answer(select_write, "held HASH_SELECT1 write");
    written = '{31'h0B6D_2F58, 31'h3391_C4E2};
    if (answer_times[select_write] < last_beat_time[1] || required_beats(1) != 0)
      fail($sformatf("held HASH_SELECT1 write answered at %0.3f ns, before the change it waited for had drained channel 1 (last beat at %0.3f ns)",
                     answer_times[select_write], last_beat_time[1]));

    // As in the locked bench, no AW is offered while the write is held
    line_masks = written;
    wrong = '{mask_set(first[0], first[1]), mask_set(31'h0B6D_2F58, first[1])};
    for (int i = 0; i < 4; i++)
      post_telling_line(0, wrong);
    wait_status_clear();
    expect_selects();
    wait_b(37);
    wait_drained(1);
    wait_drained(0);
    expect_beats(1, 58);
    expect_beats(0, 8);

    step = "select write with a limit of 0";
    write_limit(0, 0);
    starve_channel_1(37);
    expect_beats(1, 66);
    first = written;
    write_select(0, 31'h5E02_97AD);
    write_select_pending(1, {1'b0, 31'h1478_6B3F}, 4'hF, number);
    line_masks = written;
    wrong = '{mask_set(first[0], first[1]), mask_set(31'h5E02_97AD, first[1])};
    for (int i = 0; i < 4; i++)
      post_telling_line(3, wrong);
    expect_no_aw(49, "after the HASH_SELECT1 response");
    withhold[1] = 1'b0;
    wait_status_clear();
    expect_selects();
    wait_b(53);
    wait_drained(1);
    wait_drained(3);
    expect_beats(1, 82);
    expect_beats(3, 16);

    // Only channel 3 lacks a limit, and its lines hold the change. A slave that held the
    // HASH_SELECT1 write here would keep out the CREDIT_LIMIT3 write that the change waits for.
    step = "select write with a limit of 0 on channel 3";
    write_limit(0, 8);
    write_limit(3, 0);
    wait_chan(20);
    for (int i = 0; i < 2; i++)
      post_line(3);
    wait_b(55);
    wait_chan(40);
    expect_beats(3, 16);
    first = written;
    write_select(0, 31'h2E5B_0C71);
    expect_register(REG_HASH_STATUS, 32'd1);
    write_select_pending(1, {1'b0, 31'h4793_DA26}, 4'hF, number);
    line_masks = written;
    wrong = '{mask_set(first[0], first[1]), mask_set(31'h2E5B_0C71, first[1])};
    for (int i = 0; i < 4; i++)
      post_telling_line(0, wrong);
    expect_no_aw(55, "after the HASH_SELECT1 response");
    post_write(REG_CREDIT_LIMIT0 + 8'd12, 32'd8, 4'hF, limit_write);
    expect_answer(limit_write, "CREDIT_LIMIT3 write");
    wait_status_clear();
    expect_selects();
    wait_b(59);
    wait_drained(3);
    wait_drained(0);
    expect_beats(3, 20);
    expect_beats(0, 16);
  endtask

  // Input B of the hang: the recovery after a channel reset. With every limit written, channel 2
  // gets no credit until its lines wait in the window, a HASH_SELECT0 write starts a change that
  // waits for them, and a HASH_SELECT1 write is held. The channel reset clears the limits in use
  // and releases it, and the limits are written again at once.
  task automatic run_select_hold_reset();
    int select_write;
    int number;
    int accepted;
    int waiting;
    int stable;
    real reset_time;
    logic [61:0] wrong [$];

    step = "traffic";
    for (int channel = 0; channel < CHANNELS; channel++)
      write_limit(channel, 16);
    for (int i = 0; i < 3; i++) begin
      post_line(0);
      post_line(1);
      post_line(3);
    end
    wait_b(9);
    withhold[2] = 1'b1;
    for (int i = 0; i < 80; i++)
      post_line(2);
    stable = 0;
    accepted = aw_count;
    for (int cycle = 0; cycle < 4000 && stable < 200; cycle++) begin
      @(negedge core_clk);
      stable = (aw_count == accepted) ? stable + 1 : 0;
      accepted = aw_count;
    end
    waiting = accepted - b_count;
    $display("NOTE  %0d lines accepted, %0d of them waiting in the window", accepted, waiting);
    if (stable < 200 || waiting == 0)
      fail("bench: port 0 did not stop with lines for channel 2 waiting in its window");
    expect_register(REG_HASH_STATUS, 32'd0);

    step = "HASH_SELECT0 write";
    write_select(0, HOLD_SELECT0);
    expect_register(REG_HASH_STATUS, 32'd1);

    step = "HASH_SELECT1 write with the change held by channel 2";
    post_select_held(1, HOLD_SELECT1, select_write);

    // The controller is reset with the channel and returns credit again
    step = "channel reset";
    reset_keeps_unanswered = 1'b1;
    reset_time = $realtime;
    chan_rst_n = 1'b0;
    withhold[2] = 1'b0;
    wait_chan(20);
    chan_rst_n = 1'b1;

    step = "limits written again at once";
    for (int channel = 0; channel < CHANNELS; channel++) begin
      post_write(REG_CREDIT_LIMIT0 + 8'(4 * channel), 32'd16, 4'hF, number);
      expect_answer(number, $sformatf("CREDIT_LIMIT%0d write", channel));
    end
    expect_answer(select_write, "HASH_SELECT1 write");
    written[1] = HOLD_SELECT1;
    if (answer_times[select_write] < reset_time)
      fail("HASH_SELECT1 write answered before the channel reset");

    step = "end of the two changes";
    wait_status_clear();
    expect_selects();

    step = "traffic after the changes";
    line_masks = written;
    wrong = '{mask_set(31'd0, 31'd0), mask_set(HOLD_SELECT0, 31'd0)};
    for (int i = 0; i < 4; i++)
      post_telling_line(1, wrong);
    wait_b(posted_lines.size());
    for (int channel = 0; channel < CHANNELS; channel++)
      wait_drained(channel);
    expect_register(REG_ERROR, 32'd0);
    $display("NOTE  HASH_SELECT1 answered %0.3f ns after the channel reset, %0d lines accepted after the changes",
             answer_times[select_write] - reset_time, aw_count - accepted);
  endtask

  initial begin : main
    #0;
    start_up();
    case (test_name)
      "limit": run_limit();
      "chan_reset": run_chan_reset();
      "limit_reset": run_limit_reset();
      "select_hold": run_select_hold();
      "select_hold_reset": run_select_hold_reset();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    wait_chan(20);
    end_run();
  end

endmodule
