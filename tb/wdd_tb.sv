// Self-checking top-level testbench of wdd, one run per +test=NAME

package wdd_tb_pkg;

  localparam int PORTS = 4;
  localparam int CHANNELS = 4;
  localparam int BUFFER_BEATS = 128;
  localparam int READ_AHEAD = 4;
  localparam int BQUEUE_LINES = 48;
  localparam logic [31:0] ID_VALUE = 32'h5744_0100;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_HASH_SELECT0 = 8'h04;
  localparam logic [7:0] REG_HASH_SELECT1 = 8'h08;
  localparam logic [7:0] REG_HASH_STATUS = 8'h0C;
  localparam logic [7:0] REG_CREDIT_LIMIT0 = 8'h10;
  localparam logic [7:0] REG_STALL_COUNT0 = 8'h20;
  localparam logic [7:0] REG_ERROR = 8'h30;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // Stream modes
  localparam int MODE_SEQUENTIAL = 0;
  localparam int MODE_CHANNEL = 1;
  localparam int MODE_RANDOM = 2;
  localparam int MODE_AVOID = 3;

  // Strobe choices
  localparam int STROBE_FULL = 0;
  localparam int STROBE_RANDOM = 1;

  // wlast choices
  localparam int LAST_NORMAL = 0;
  localparam int LAST_NONE = 1;
  localparam int LAST_FIRST = 2;

  typedef struct packed {
    logic [7:0]  id;
    logic [38:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
  } aw_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  strb;
    logic         last;
  } w_t;

  // An accepted AW whose W beats are still being taken
  typedef struct packed {
    logic        supported;
    logic [1:0]  channel;
    logic [32:0] line;
    logic [8:0]  beats;
    logic [8:0]  taken;
    logic [31:0] tag;
  } line_t;

  typedef struct packed {
    logic [7:0]  id;
    logic [1:0]  resp;
    logic [31:0] w_total;
    logic        supported;
    logic [1:0]  channel;
    logic [31:0] tag;
  } b_t;

  // answered: the line's OKAY has been taken, so the beat must be in its buffer or on its way out
  typedef struct packed {
    logic [33:0]  addr;
    logic [31:0]  mask;
    logic [255:0] data;
    logic         optional;
    logic [63:0]  expiry_ps;
    logic [31:0]  tag;
    logic         answered;
  } beat_t;

  function automatic logic [1:0] hash_channel(logic [32:0] line, logic [30:0] select0, logic [30:0] select1);
    logic [1:0] channel;
    channel[0] = line[0] ^ (^(line[32:2] & select0));
    channel[1] = line[1] ^ (^(line[32:2] & select1));
    return channel;
  endfunction

  // L[1:0] enter the fold directly, so they pick the channel for any upper bits
  function automatic logic [32:0] line_to_channel(logic [30:0] upper, logic [1:0] channel,
                                                  logic [30:0] select0, logic [30:0] select1);
    logic [1:0] low;
    low[0] = channel[0] ^ (^(upper & select0));
    low[1] = channel[1] ^ (^(upper & select1));
    return {upper, low};
  endfunction

  function automatic logic shape_supported(aw_t aw);
    return aw.len == 8'd1 && aw.size == 3'd5 && aw.burst == 2'd1 && aw.addr[5:0] == 6'd0;
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // Word 0 names port, line number and beat, so every beat is unique and a mismatch names its source
  function automatic logic [255:0] beat_data(int port, int number, int beat);
    logic [255:0] data;
    logic [63:0] key;
    key = {30'd0, 2'(port), 31'(number), 1'(beat)};
    for (int word = 0; word < 4; word++)
      data[64*word +: 64] = mix64(key + 64'(word + 1) * 64'h9E37_79B9_7F4A_7C15);
    data[31:0] = {4'hA, 2'(port), 1'(beat), 25'(number)};
    return data;
  endfunction

endpackage

module wdd_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import wdd_tb_pkg::*;

  // Run set-up
  string test_name = "workload";
  real core_period = 1.0;
  real chan_period = 1.25;
  real chan_phase = 0.3;
  real time_limit = 15000.0;

  // The bench's own random generator, so a run sees the same traffic in every simulator and netlist
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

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
  logic [7:0] scan_in = 8'd0;
  wire  [7:0] scan_out;

  // Ingress pins
  logic [PORTS-1:0] awvalid = '0;
  wire  [PORTS-1:0] awready;
  logic [7:0]       awid [PORTS];
  logic [38:0]      awaddr [PORTS];
  logic [7:0]       awlen [PORTS];
  logic [2:0]       awsize [PORTS];
  logic [1:0]       awburst [PORTS];
  logic [PORTS-1:0] wvalid = '0;
  wire  [PORTS-1:0] wready;
  logic [255:0]     wdata [PORTS];
  logic [31:0]      wstrb [PORTS];
  logic [PORTS-1:0] wlast = '0;
  wire  [PORTS-1:0] bvalid;
  logic [PORTS-1:0] bready = '0;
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
  logic [3:0]  csr_wstrb = 4'd0;
  wire         csr_bvalid;
  logic        csr_bready = 1'b0;
  wire  [1:0]  csr_bresp;
  logic        csr_arvalid = 1'b0;
  wire         csr_arready;
  logic [7:0]  csr_araddr = 8'd0;
  wire         csr_rvalid;
  logic        csr_rready = 1'b0;
  wire  [31:0] csr_rdata;
  wire  [1:0]  csr_rresp;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      awid[p] = '0;
      awaddr[p] = '0;
      awlen[p] = '0;
      awsize[p] = '0;
      awburst[p] = '0;
      wdata[p] = '0;
      wstrb[p] = '0;
    end
  end

`define WDD_TB_INGRESS(n) \
    .in``n``_awvalid (awvalid[n]), \
    .in``n``_awready (awready[n]), \
    .in``n``_awid    (awid[n]), \
    .in``n``_awaddr  (awaddr[n]), \
    .in``n``_awlen   (awlen[n]), \
    .in``n``_awsize  (awsize[n]), \
    .in``n``_awburst (awburst[n]), \
    .in``n``_wvalid  (wvalid[n]), \
    .in``n``_wready  (wready[n]), \
    .in``n``_wdata   (wdata[n]), \
    .in``n``_wstrb   (wstrb[n]), \
    .in``n``_wlast   (wlast[n]), \
    .in``n``_bvalid  (bvalid[n]), \
    .in``n``_bready  (bready[n]), \
    .in``n``_bid     (bid[n]), \
    .in``n``_bresp   (bresp[n]),

`define WDD_TB_EGRESS(n) \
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
    `WDD_TB_INGRESS(0)
    `WDD_TB_INGRESS(1)
    `WDD_TB_INGRESS(2)
    `WDD_TB_INGRESS(3)
    `WDD_TB_EGRESS(0)
    `WDD_TB_EGRESS(1)
    `WDD_TB_EGRESS(2)
    `WDD_TB_EGRESS(3)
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

`undef WDD_TB_INGRESS
`undef WDD_TB_EGRESS

  // Errors and the end of a run

  int error_count = 0;
  string step = "start-up";
  longint core_cycle = 0;
  longint chan_cycle = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25)
      $display("ERROR at %0.3f ns (%s): %s", $realtime, test_name, message);
  endfunction

  // An unknown output is reported once per signal, then counted as one error
  bit unknown_seen [string];

  function automatic void check_known(bit unknown, string name);
    if (unknown && !unknown_seen.exists(name)) begin
      unknown_seen[name] = 1'b1;
      fail($sformatf("%s is unknown after reset", name));
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE  at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void figure(string name, int value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  bit run_ended = 1'b0;

  task automatic end_run();
    if (run_ended)
      return;
    run_ended = 1'b1;
    figure("cycles", int'(core_cycle));
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $fatal(1, "run %s failed", test_name);
    end
  endtask

  always @(negedge core_clk)
    if (error_count >= 25) begin
      note("too many errors, run stopped");
      end_run();
    end

  // Clocks

  // The channel clock starts at a phase taken from the run's name, so each run meets core_clk differently
  function automatic real phase_from_name(string name);
    int sum;
    sum = 0;
    for (int i = 0; i < name.len(); i++)
      sum = sum * 31 + int'(name[i]);
    if (sum < 0)
      sum = -sum;
    return 0.113 + real'(sum % 991) / 1000.0;
  endfunction

  initial begin : configure
    real phase_ps;
    int seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    chan_period = core_period * 1.25;
    chan_phase = phase_from_name(test_name) * core_period;
    if ($value$plusargs("chan_phase_ps=%f", phase_ps))
      chan_phase = phase_ps / 1000.0;
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (64'(seed) << 20);
    $display("NOTE  run %s, core %0.3f ns, chan %0.3f ns from %0.3f ns, reg %0.3f ns",
             test_name, core_period, chan_period, chan_phase, 2.0 * core_period);
    fork
      // reg_clk toggles on every core rising edge, so its rising edges are core edges
      forever begin
        #(core_period / 2.0);
        core_clk = 1'b1;
        reg_clk = ~reg_clk;
        #(core_period / 2.0);
        core_clk = 1'b0;
      end
      begin
        #(chan_phase);
        forever begin
          chan_clk = 1'b1;
          #(chan_period / 2.0);
          chan_clk = 1'b0;
          #(chan_period / 2.0);
        end
      end
      begin
        #(time_limit * core_period);
        fail($sformatf("watchdog: run still going after %0.0f ns, at step: %s", time_limit * core_period, step));
        end_run();
      end
    join_none
  end

  // Scoreboard state

  // Masks the core hashes with, and the register values
  logic [30:0] hash_in_use [2] = '{31'd0, 31'd0};
  logic [30:0] hash_register [2] = '{31'd0, 31'd0};
  logic [7:0]  limit_register [CHANNELS] = '{8'd0, 8'd0, 8'd0, 8'd0};

  aw_t   aw_queue [PORTS][$];
  w_t    w_queue [PORTS][$];
  line_t open_lines [PORTS][$];
  b_t    b_queue [PORTS][$];
  beat_t expected [CHANNELS][PORTS][$];

  // From tests/cases in the reference run
  bit    reference_active = 1'b0;
  beat_t reference_beats [CHANNELS][PORTS][$];
  b_t    reference_b [PORTS][$];

  int aw_count [PORTS] = '{0, 0, 0, 0};
  int w_count [PORTS] = '{0, 0, 0, 0};
  int b_count [PORTS] = '{0, 0, 0, 0};
  int w_total [PORTS] = '{0, 0, 0, 0};
  int line_number [PORTS] = '{0, 0, 0, 0};
  int beats_out [CHANNELS] = '{0, 0, 0, 0};
  int lost_beats [CHANNELS] = '{0, 0, 0, 0};
  int b_waiting_peak [PORTS] = '{0, 0, 0, 0};
  w_t early_beats [PORTS][$];
  int early_count [PORTS] = '{0, 0, 0, 0};

  // Streams
  bit          stream_on [PORTS] = '{0, 0, 0, 0};
  int          stream_mode [PORTS] = '{0, 0, 0, 0};
  int          stream_budget [PORTS] = '{-1, -1, -1, -1};
  logic [1:0]  stream_target [PORTS] = '{2'd0, 2'd1, 2'd2, 2'd3};
  logic [32:0] stream_next [PORTS];
  logic [30:0] stream_upper [PORTS];
  int          avoid_channel = 0;
  int          strobe_mode = STROBE_FULL;
  bit          collisions = 1'b0;
  logic [32:0] recent_lines [$];

  bit aw_enable [PORTS] = '{1, 1, 1, 1};
  bit w_enable [PORTS] = '{1, 1, 1, 1};
  int bready_mode [PORTS] = '{1, 1, 1, 1};

  // Controller model
  int     queue_depth [CHANNELS] = '{16, 16, 16, 16};
  int     credit_latency [CHANNELS] = '{3, 3, 3, 3};
  bit     withhold [CHANNELS] = '{0, 0, 0, 0};
  int     credit_release [CHANNELS] = '{0, 0, 0, 0};
  longint arrivals [CHANNELS][$];
  int     occupancy [CHANNELS] = '{0, 0, 0, 0};
  int     occupancy_peak [CHANNELS] = '{0, 0, 0, 0};
  int     limit_bound [CHANNELS] = '{0, 0, 0, 0};
  int     limit_next [CHANNELS] = '{0, 0, 0, 0};
  real    limit_switch_time [CHANNELS] = '{0.0, 0.0, 0.0, 0.0};
  bit     limit_switch_pending [CHANNELS] = '{0, 0, 0, 0};
  int     spurious_requested [CHANNELS] = '{0, 0, 0, 0};
  int     spurious_sent [CHANNELS] = '{0, 0, 0, 0};
  longint last_beat_cycle [CHANNELS] = '{0, 0, 0, 0};
  longint last_credit_cycle [CHANNELS] = '{0, 0, 0, 0};

  // Reset tracking
  int  core_reset_edges = 0;
  // Outputs mean nothing until a reset has acted, since a netlist can start in any state
  bit  core_reset_acted = 1'b0;
  bit  chan_reset_acted = 1'b0;
  int  chan_reset_edges = 0;
  int  reg_reset_edges = 0;
  int  chan_reset_core_edges = 0;
  bit  core_armed = 1'b0;
  bit  chan_armed = 1'b0;
  bit  reg_armed = 1'b0;
  bit  check_access_core = 1'b0;
  bit  check_access_chan = 1'b0;
  bit  check_access_reg = 1'b0;
  real chan_mark_until = -1.0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic int pending_beats(int channel);
    int total;
    total = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < expected[channel][p].size(); i++)
        if (!expected[channel][p][i].optional)
          total++;
      for (int i = 0; i < open_lines[p].size(); i++)
        if (open_lines[p][i].supported && int'(open_lines[p][i].channel) == channel)
          total += int'(open_lines[p][i].beats) - int'(open_lines[p][i].taken);
    end
    return total;
  endfunction

  function automatic void mark_optional(longint expiry);
    for (int c = 0; c < CHANNELS; c++)
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < expected[c][p].size(); i++) begin
          expected[c][p][i].optional = 1'b1;
          expected[c][p][i].expiry_ps = 64'(expiry);
        end
  endfunction

  // Optional beats are always the oldest of their queue
  function automatic void purge_optional();
    for (int c = 0; c < CHANNELS; c++)
      for (int p = 0; p < PORTS; p++)
        while (expected[c][p].size() > 0 && expected[c][p][0].optional) begin
          void'(expected[c][p].pop_front());
          lost_beats[c]++;
        end
  endfunction

  function automatic bit drained_ports();
    for (int p = 0; p < PORTS; p++)
      if (aw_queue[p].size() != 0 || w_queue[p].size() != 0 || open_lines[p].size() != 0 ||
          b_queue[p].size() != 0 || awvalid[p] || wvalid[p])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit drained();
    for (int p = 0; p < PORTS; p++)
      if (aw_queue[p].size() != 0 || w_queue[p].size() != 0 || open_lines[p].size() != 0 ||
          b_queue[p].size() != 0 || awvalid[p] || wvalid[p])
        return 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (pending_beats(c) != 0 || arrivals[c].size() != 0)
        return 1'b0;
      if (reference_active)
        for (int p = 0; p < PORTS; p++)
          if (reference_beats[c][p].size() != 0)
            return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string drain_summary();
    string text;
    text = "";
    for (int p = 0; p < PORTS; p++)
      text = {text, $sformatf("port %0d: %0d AW unsent, %0d W unsent, %0d lines open, %0d B owed; ",
                              p, aw_queue[p].size(), w_queue[p].size(), open_lines[p].size(), b_queue[p].size())};
    for (int c = 0; c < CHANNELS; c++)
      text = {text, $sformatf("channel %0d: %0d beats owed, %0d at the controller; ",
                              c, pending_beats(c), arrivals[c].size())};
    return text;
  endfunction

  // Stimulus

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic logic [31:0] choose_strobe();
    int pick;
    if (strobe_mode == STROBE_FULL)
      return '1;
    pick = random_below(8);
    if (pick == 0)
      return '0;
    if (pick == 1)
      return '1;
    return random_word();
  endfunction

  function automatic void push_burst(int port, logic [7:0] id, logic [38:0] addr, logic [7:0] len,
                                     logic [2:0] size, logic [1:0] burst, int last_style);
    aw_t aw;
    w_t beat;
    aw.id = id;
    aw.addr = addr;
    aw.len = len;
    aw.size = size;
    aw.burst = burst;
    aw_queue[port].push_back(aw);
    for (int b = 0; b <= int'(len); b++) begin
      beat.data = beat_data(port, line_number[port], b);
      beat.strb = choose_strobe();
      case (last_style)
        LAST_NONE: beat.last = 1'b0;
        LAST_FIRST: beat.last = (b == 0);
        default: beat.last = (b == int'(len));
      endcase
      w_queue[port].push_back(beat);
    end
    line_number[port]++;
  endfunction

  function automatic void push_line(int port, logic [32:0] line);
    push_burst(port, 8'(line_number[port] * 7 + port), {line, 6'd0}, 8'd1, 3'd5, 2'd1, LAST_NORMAL);
  endfunction

  function automatic logic [32:0] random_line();
    logic [32:0] line;
    logic [31:0] high;
    // One call per statement, since the order of calls within an expression is not defined
    high = random_word();
    line = {high[0], random_word()};
    if (collisions && recent_lines.size() > 0 && random_below(6) == 0)
      line = recent_lines[random_below(recent_lines.size())];
    recent_lines.push_back(line);
    if (recent_lines.size() > 16)
      void'(recent_lines.pop_front());
    return line;
  endfunction

  function automatic logic [32:0] next_line(int port);
    logic [32:0] line;
    case (stream_mode[port])
      MODE_CHANNEL: begin
        line = line_to_channel(stream_upper[port], stream_target[port], hash_in_use[0], hash_in_use[1]);
        stream_upper[port]++;
      end
      MODE_RANDOM: line = random_line();
      MODE_AVOID: begin
        line = stream_next[port];
        stream_next[port]++;
        while (hash_channel(line, hash_in_use[0], hash_in_use[1]) == 2'(avoid_channel)) begin
          line = stream_next[port];
          stream_next[port]++;
        end
      end
      default: begin
        line = stream_next[port];
        stream_next[port]++;
      end
    endcase
    return line;
  endfunction

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      stream_next[p] = 33'(p) << 29 | 33'h0012_3400 * 33'(p + 1);
      stream_upper[p] = 31'(p) << 27 | 31'h0004_5600 * 31'(p + 1);
    end
  end

  // Streams keep a few lines queued ahead of the AW channel
  always @(negedge core_clk)
    for (int p = 0; p < PORTS; p++)
      while (stream_on[p] && stream_budget[p] != 0 && aw_queue[p].size() < 4) begin
        push_line(p, next_line(p));
        if (stream_budget[p] > 0)
          stream_budget[p]--;
      end

  // Ingress masters and checks

  logic [PORTS-1:0] bvalid_held = '0;
  logic [7:0]       bid_held [PORTS];
  logic [1:0]       bresp_held [PORTS];
  int               core_armed_edges = 0;

  function automatic void accept_aw(int p);
    aw_t aw;
    line_t line;
    b_t response;
    aw = aw_queue[p].pop_front();
    if (awaddr[p] != aw.addr || awid[p] != aw.id || awlen[p] != aw.len)
      fail($sformatf("port %0d: bench drove an AW other than its queue head", p));
    line.supported = shape_supported(aw);
    line.line = aw.addr[38:6];
    line.channel = hash_channel(aw.addr[38:6], hash_in_use[0], hash_in_use[1]);
    line.beats = 9'(aw.len) + 9'd1;
    line.taken = 9'd0;
    line.tag = 32'(aw_count[p]);
    open_lines[p].push_back(line);
    w_total[p] += int'(line.beats);
    response.id = aw.id;
    response.resp = line.supported ? RESP_OKAY : RESP_SLVERR;
    response.w_total = 32'(w_total[p]);
    response.supported = line.supported;
    response.channel = line.channel;
    response.tag = line.tag;
    b_queue[p].push_back(response);
    aw_count[p]++;
    while (early_beats[p].size() > 0 && open_lines[p].size() > 0)
      assign_beat(p, early_beats[p].pop_front());
    if (b_queue[p].size() > b_waiting_peak[p])
      b_waiting_peak[p] = b_queue[p].size();
    if (b_queue[p].size() > BQUEUE_LINES)
      fail($sformatf("port %0d accepted an AW with %0d lines already waiting for B", p, BQUEUE_LINES));
  endfunction

  function automatic void assign_beat(int p, w_t beat);
    line_t line;
    beat_t entry;
    line = open_lines[p][0];
    if (line.supported) begin
      entry.addr = {line.line, line.taken[0]};
      entry.mask = beat.strb;
      entry.data = beat.data;
      entry.optional = ($realtime <= chan_mark_until);
      entry.expiry_ps = '0;
      entry.tag = line.tag;
      entry.answered = 1'b0;
      expected[line.channel][p].push_back(entry);
    end
    line.taken++;
    if (line.taken == line.beats)
      void'(open_lines[p].pop_front());
    else
      open_lines[p][0] = line;
  endfunction

  // A port may take the first beat of a line ahead of its AW, and no more. The beat waits here
  // for that AW.
  function automatic void accept_w(int p);
    w_t beat;
    beat = w_queue[p].pop_front();
    w_count[p]++;
    if (open_lines[p].size() == 0) begin
      if (early_beats[p].size() > 0)
        fail($sformatf("port %0d took a second W beat ahead of its AW", p));
      early_beats[p].push_back(beat);
      early_count[p]++;
      return;
    end
    assign_beat(p, beat);
  endfunction

  // A stalled channel has no read in flight: it has had no credit back and sent nothing for a while
  function automatic bit channel_stalled(int c);
    return withhold[c] && chan_cycle - last_beat_cycle[c] >= 8;
  endfunction

  function automatic int answered_unsent(int c);
    int held;
    held = 0;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < expected[c][p].size(); i++)
        if (expected[c][p][i].answered && !expected[c][p][i].optional)
          held++;
    return held;
  endfunction

  // An OKAY says both beats are in the buffer, so the answered beats not yet sent can never be more
  // than a buffer holds, plus what egress has read ahead
  function automatic void answer_line(int p, int c, logic [31:0] tag);
    int held;
    int bound;
    for (int i = 0; i < expected[c][p].size(); i++)
      if (expected[c][p][i].tag == tag)
        expected[c][p][i].answered = 1'b1;
    held = answered_unsent(c);
    bound = BUFFER_BEATS + (channel_stalled(c) ? 0 : READ_AHEAD);
    if (held > bound)
      fail($sformatf("port %0d: OKAY for a line to channel %0d leaves %0d answered beats unsent, more than the buffer's %0d",
                     p, c, held, bound));
  endfunction

  function automatic void accept_b(int p);
    b_t response;
    if (b_queue[p].size() == 0) begin
      fail($sformatf("port %0d: B response (bid %02h) with no line waiting", p, bid[p]));
      return;
    end
    response = b_queue[p].pop_front();
    if (bid[p] !== response.id || bresp[p] !== response.resp)
      fail($sformatf("port %0d: B response bid %02h bresp %0d, expected bid %02h bresp %0d",
                     p, bid[p], bresp[p], response.id, response.resp));
    if (w_count[p] < int'(response.w_total))
      fail($sformatf("port %0d: B response for bid %02h before its W beats were taken", p, response.id));
    if (response.supported && bresp[p] === RESP_OKAY)
      answer_line(p, int'(response.channel), response.tag);
    if (reference_active) begin
      if (reference_b[p].size() == 0)
        fail($sformatf("port %0d: B response beyond the reference list", p));
      else begin
        response = reference_b[p].pop_front();
        if (bid[p] !== response.id || bresp[p] !== response.resp)
          fail($sformatf("port %0d: B response bid %02h bresp %0d, reference has bid %02h bresp %0d",
                         p, bid[p], bresp[p], response.id, response.resp));
      end
    end
    b_count[p]++;
  endfunction

  // Lines in the windows and the B queues are lost at a core reset, and the bench's masters forget them too
  function automatic void core_reset_flush();
    int owed;
    for (int p = 0; p < PORTS; p++) begin
      owed = 0;
      for (int i = 0; i < open_lines[p].size(); i++)
        owed += int'(open_lines[p][i].beats) - int'(open_lines[p][i].taken);
      repeat (owed)
        void'(w_queue[p].pop_front());
      while (early_beats[p].size() > 0) begin
        w_queue[p].push_front(early_beats[p].pop_back());
        w_count[p]--;
      end
      open_lines[p].delete();
      b_queue[p].delete();
      w_total[p] = w_count[p];
    end
    mark_optional(now_ps() + 40000);
    hash_in_use = hash_register;
  endfunction

  always @(posedge core_clk) begin : ingress_ports
    bit aw_handshake [PORTS];
    bit w_handshake [PORTS];
    bit released;
    bit chan_released;

    core_cycle++;
    released = core_rst_n && core_reset_edges > 0;
    chan_released = chan_rst_n && chan_reset_core_edges > 0;
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    chan_reset_core_edges = chan_rst_n ? 0 : chan_reset_core_edges + 1;
    if (core_reset_edges >= 2)
      core_reset_acted = 1'b1;
    if (core_rst_n && !core_armed) begin
      core_armed_edges++;
      if (core_armed_edges >= 3)
        core_armed = 1'b1;
    end

    for (int p = 0; p < PORTS; p++) begin
      aw_handshake[p] = awvalid[p] && awready[p];
      w_handshake[p] = wvalid[p] && wready[p];

      if (core_armed) begin
        check_known($isunknown(awready[p]), $sformatf("in%0d_awready", p));
        check_known($isunknown(wready[p]), $sformatf("in%0d_wready", p));
        check_known($isunknown(bvalid[p]), $sformatf("in%0d_bvalid", p));
        check_known(bvalid[p] === 1'b1 && $isunknown(bid[p]), $sformatf("in%0d_bid", p));
        check_known(bvalid[p] === 1'b1 && $isunknown(bresp[p]), $sformatf("in%0d_bresp", p));
        if (core_reset_edges >= 2 && (awready[p] || wready[p] || bvalid[p]))
          fail($sformatf("port %0d: awready %0b wready %0b bvalid %0b during core reset",
                         p, awready[p], wready[p], bvalid[p]));
        if (chan_reset_core_edges >= 6 && awready[p])
          fail($sformatf("port %0d: awready during channel reset", p));
        if (bvalid_held[p] && core_reset_edges == 0 && !released &&
            (!bvalid[p] || bid[p] !== bid_held[p] || bresp[p] !== bresp_held[p]))
          fail($sformatf("port %0d: B response changed or dropped before bready", p));
      end
      if ((released && check_access_core) || (chan_released && check_access_chan))
        if (!awvalid[p] || !wvalid[p])
          fail($sformatf("port %0d: bench had no AW and W valid in the first cycle after release", p));

      if (aw_handshake[p] && core_reset_acted)
        accept_aw(p);
      if (w_handshake[p] && core_reset_acted)
        accept_w(p);
      if (bvalid[p] && bready[p] && core_reset_acted)
        accept_b(p);
      bvalid_held[p] = bvalid[p] && !bready[p];
      bid_held[p] = bid[p];
      bresp_held[p] = bresp[p];
    end
    if (released)
      check_access_core = 1'b0;
    if (chan_released)
      check_access_chan = 1'b0;

    if (core_reset_edges == 1)
      core_reset_flush();

    // Next values
    for (int p = 0; p < PORTS; p++) begin
      if (!awvalid[p] || aw_handshake[p]) begin
        if (aw_queue[p].size() > 0 && aw_enable[p]) begin
          awvalid[p] <= 1'b1;
          awid[p] <= aw_queue[p][0].id;
          awaddr[p] <= aw_queue[p][0].addr;
          awlen[p] <= aw_queue[p][0].len;
          awsize[p] <= aw_queue[p][0].size;
          awburst[p] <= aw_queue[p][0].burst;
        end else
          awvalid[p] <= 1'b0;
      end
      if (w_queue[p].size() > 0 && (w_enable[p] || (wvalid[p] && !w_handshake[p]))) begin
        wvalid[p] <= 1'b1;
        wdata[p] <= w_queue[p][0].data;
        wstrb[p] <= w_queue[p][0].strb;
        wlast[p] <= w_queue[p][0].last;
      end else
        wvalid[p] <= 1'b0;
      case (bready_mode[p])
        0: bready[p] <= 1'b0;
        2: bready[p] <= (random_below(4) != 0);
        default: bready[p] <= 1'b1;
      endcase
    end
  end

  // Egress: controller model per channel and beat matching

  // Returns the port whose queue for the channel holds the beat next, skipping optional beats before it
  function automatic int match_expected(int c, logic [33:0] addr, logic [31:0] mask, logic [255:0] data);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < expected[c][p].size(); i++) begin
        if (expected[c][p][i].addr == addr && expected[c][p][i].mask == mask && expected[c][p][i].data == data) begin
          repeat (i) begin
            void'(expected[c][p].pop_front());
            lost_beats[c]++;
          end
          void'(expected[c][p].pop_front());
          return p;
        end
        if (!expected[c][p][i].optional)
          break;
      end
    return -1;
  endfunction

  function automatic string heads(ref beat_t list [CHANNELS][PORTS][$], input int c);
    string text;
    text = "";
    for (int p = 0; p < PORTS; p++)
      if (list[c][p].size() > 0)
        text = {text, $sformatf(" port %0d next addr %09h data %08h;", p, list[c][p][0].addr, list[c][p][0].data[31:0])};
      else
        text = {text, $sformatf(" port %0d none;", p)};
    return text;
  endfunction

  function automatic void check_beat(int c);
    int port;
    beat_t reference;
    port = match_expected(c, pc_addr[c], pc_mask[c], pc_data[c]);
    if (port < 0)
      fail($sformatf("channel %0d: unexpected beat addr %09h mask %08h data %08h; expected%s",
                     c, pc_addr[c], pc_mask[c], pc_data[c][31:0], heads(expected, c)));
    else if (reference_active) begin
      if (reference_beats[c][port].size() == 0)
        fail($sformatf("channel %0d: beat addr %09h from port %0d beyond the reference list", c, pc_addr[c], port));
      else begin
        reference = reference_beats[c][port].pop_front();
        if (reference.addr !== pc_addr[c] || reference.mask !== pc_mask[c] || reference.data !== pc_data[c])
          fail($sformatf("channel %0d port %0d: beat addr %09h mask %08h data %08h, reference has addr %09h mask %08h data %08h",
                         c, port, pc_addr[c], pc_mask[c], pc_data[c][31:0],
                         reference.addr, reference.mask, reference.data[31:0]));
      end
    end
    beats_out[c]++;
  endfunction

  int chan_armed_edges = 0;


  always @(posedge chan_clk) begin : controller
    longint now;

    chan_cycle++;
    now = now_ps();
    chan_reset_edges = chan_rst_n ? 0 : chan_reset_edges + 1;
    if (chan_reset_edges >= 2)
      chan_reset_acted = 1'b1;
    if (chan_rst_n && !chan_armed) begin
      chan_armed_edges++;
      if (chan_armed_edges >= 3)
        chan_armed = 1'b1;
    end

    for (int c = 0; c < CHANNELS; c++) begin
      if (limit_switch_pending[c] && $realtime >= limit_switch_time[c]) begin
        limit_bound[c] = limit_next[c];
        limit_switch_pending[c] = 1'b0;
      end

      // Optional beats left over from a core reset expire
      for (int p = 0; p < PORTS; p++)
        while (expected[c][p].size() > 0 && expected[c][p][0].optional &&
               expected[c][p][0].expiry_ps != 0 && longint'(expected[c][p][0].expiry_ps) < now) begin
          void'(expected[c][p].pop_front());
          lost_beats[c]++;
        end

      if (chan_armed) begin
        check_known($isunknown(pc_valid[c]), $sformatf("pc%0d_valid", c));
        check_known(pc_valid[c] === 1'b1 && $isunknown(pc_addr[c]), $sformatf("pc%0d_addr", c));
        check_known(pc_valid[c] === 1'b1 && $isunknown(pc_mask[c]), $sformatf("pc%0d_mask", c));
        check_known(pc_valid[c] === 1'b1 && $isunknown(pc_data[c]), $sformatf("pc%0d_data", c));
      end

      if (pc_valid[c] === 1'b1 && chan_reset_acted) begin
        if (chan_reset_edges >= 2)
          fail($sformatf("channel %0d: valid during channel reset", c));
        else begin
          check_beat(c);
          last_beat_cycle[c] = chan_cycle;
          if (chan_reset_edges == 0) begin
            occupancy[c]++;
            arrivals[c].push_back(chan_cycle);
            if (occupancy[c] > occupancy_peak[c])
              occupancy_peak[c] = occupancy[c];
            if (occupancy[c] > queue_depth[c])
              fail($sformatf("channel %0d: controller write queue overflow (%0d beats, depth %0d)",
                             c, occupancy[c], queue_depth[c]));
            if (occupancy[c] > limit_bound[c])
              fail($sformatf("channel %0d: %0d beats outstanding against a credit limit of %0d",
                             c, occupancy[c], limit_bound[c]));
          end
        end
      end

      // Credit return, or a pulse the run asked for
      if (chan_reset_edges >= 1) begin
        arrivals[c].delete();
        occupancy[c] = 0;
        if (spurious_sent[c] < spurious_requested[c]) begin
          pc_credit[c] <= 1'b1;
          spurious_sent[c]++;
        end else
          pc_credit[c] <= 1'b0;
      end else if (spurious_sent[c] < spurious_requested[c]) begin
        pc_credit[c] <= 1'b1;
        spurious_sent[c]++;
        last_credit_cycle[c] = chan_cycle;
      end else if ((!withhold[c] || credit_release[c] > 0) && arrivals[c].size() > 0 &&
                   chan_cycle - arrivals[c][0] >= longint'(credit_latency[c])) begin
        if (withhold[c])
          credit_release[c]--;
        void'(arrivals[c].pop_front());
        occupancy[c]--;
        pc_credit[c] <= 1'b1;
        last_credit_cycle[c] = chan_cycle;
      end else
        pc_credit[c] <= 1'b0;
    end
  end

  // Buffer bound, every core cycle. Answered beats not yet sent are in the buffer or in egress, and
  // egress reads a beat only with a credit in hand, so beyond a full buffer they may exceed it only by
  // the credits egress can still hold (the limit less what the controller holds, four at most).
  int held_peak [CHANNELS] = '{0, 0, 0, 0};
  bit held_over [CHANNELS] = '{0, 0, 0, 0};

  function automatic int read_ahead_room(int c);
    int spare;
    spare = limit_bound[c] - occupancy[c];
    if (spare < 0)
      spare = 0;
    return spare < READ_AHEAD ? spare : READ_AHEAD;
  endfunction

  always @(negedge core_clk) begin : buffer_bound
    int held;
    int room;
    for (int c = 0; c < CHANNELS; c++) begin
      held = answered_unsent(c);
      room = read_ahead_room(c);
      if (held > held_peak[c])
        held_peak[c] = held;
      if (held > BUFFER_BEATS + room && !held_over[c])
        fail($sformatf("channel %0d: %0d answered beats unsent with %0d outstanding at limit %0d, so the buffer holds at least %0d of its %0d",
                       c, held, occupancy[c], limit_bound[c], held - room, BUFFER_BEATS));
      held_over[c] = (held > BUFFER_BEATS + room);
    end
  end

  // Register master and checks

  bit csr_write_busy = 1'b0;
  int response_limit = 2000;
  bit csr_read_busy = 1'b0;
  int reg_armed_edges = 0;
  bit csr_b_held = 1'b0;
  bit csr_r_held = 1'b0;
  logic [1:0] csr_bresp_held = '0;
  logic [31:0] csr_rdata_held = '0;
  logic [1:0] csr_rresp_held = '0;

  always @(posedge reg_clk) begin : register_checks
    bit released;
    released = reg_rst_n && reg_reset_edges > 0;
    reg_reset_edges = reg_rst_n ? 0 : reg_reset_edges + 1;
    if (reg_rst_n && !reg_armed) begin
      reg_armed_edges++;
      if (reg_armed_edges >= 3)
        reg_armed = 1'b1;
    end
    if (reg_armed) begin
      check_known($isunknown(csr_awready), "csr_awready");
      check_known($isunknown(csr_wready), "csr_wready");
      check_known($isunknown(csr_bvalid), "csr_bvalid");
      check_known(csr_bvalid === 1'b1 && $isunknown(csr_bresp), "csr_bresp");
      check_known($isunknown(csr_arready), "csr_arready");
      check_known($isunknown(csr_rvalid), "csr_rvalid");
      check_known(csr_rvalid === 1'b1 && $isunknown(csr_rdata), "csr_rdata");
      check_known(csr_rvalid === 1'b1 && $isunknown(csr_rresp), "csr_rresp");
      check_known($isunknown(scan_out), "scan_out");
      if (!$isunknown(scan_out) && scan_out !== 8'd0 && !unknown_seen.exists("scan_out value")) begin
        unknown_seen["scan_out value"] = 1'b1;
        fail($sformatf("scan_out is %b in functional mode", scan_out));
      end
      if (reg_reset_edges >= 2 && (csr_awready || csr_wready || csr_arready || csr_bvalid || csr_rvalid))
        fail("register port ready or valid during register reset");
      if (csr_b_held && reg_reset_edges == 0 && !released && (!csr_bvalid || csr_bresp !== csr_bresp_held))
        fail("register write response changed or dropped before bready");
      if (csr_r_held && reg_reset_edges == 0 && !released &&
          (!csr_rvalid || csr_rdata !== csr_rdata_held || csr_rresp !== csr_rresp_held))
        fail("register read data changed or dropped before rready");
    end
    if (released && check_access_reg) begin
      if (!csr_awvalid || !csr_wvalid || !csr_arvalid)
        fail("bench had no register access in the first cycle after release");
      check_access_reg = 1'b0;
    end
    csr_b_held = csr_bvalid && !csr_bready;
    csr_bresp_held = csr_bresp;
    csr_r_held = csr_rvalid && !csr_rready;
    csr_rdata_held = csr_rdata;
    csr_rresp_held = csr_rresp;
  end

  // Write and read engines. Pins are driven only from always blocks: Verilator lets a task's
  // nonblocking write at an edge reach the design at that same edge, so tasks post requests at a
  // falling edge instead. Once an address has been taken its lines carry the offset with bit 7
  // flipped, unmapped for every register, so a slave that reads them late answers SLVERR.
  bit          write_start = 1'b0;
  bit          write_active = 1'b0;
  bit          write_finished = 1'b0;
  bit          write_taken = 1'b0;
  bit          write_aborted = 1'b0;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  int          write_aw_delay;
  int          write_w_delay;
  int          write_b_delay;
  logic [1:0]  write_result;
  bit          read_start = 1'b0;
  bit          read_active = 1'b0;
  bit          read_finished = 1'b0;
  logic [7:0]  read_addr;
  int          read_r_delay;
  logic [31:0] read_result;
  logic [1:0]  read_result_resp;

  always @(posedge reg_clk) begin : write_engine
    int cycle;
    int waited;
    bit aw_done;
    bit w_done;
    // A register reset ends a write in flight without a response
    if (write_active && !reg_rst_n) begin
      csr_awvalid <= 1'b0;
      csr_wvalid <= 1'b0;
      csr_bready <= 1'b0;
      write_result = 2'bxx;
      write_aborted = 1'b1;
      write_active = 1'b0;
      write_finished = 1'b1;
    end else if (write_start && !write_active) begin
      write_start = 1'b0;
      write_active = 1'b1;
      cycle = 0;
      waited = 0;
      aw_done = 1'b0;
      w_done = 1'b0;
      csr_awaddr <= write_addr;
      csr_wdata <= write_data;
      csr_wstrb <= write_strb;
      csr_awvalid <= (write_aw_delay == 0);
      csr_wvalid <= (write_w_delay == 0);
      csr_bready <= (write_b_delay == 0);
    end else if (write_active) begin
      cycle++;
      if (!(aw_done && w_done)) begin
        if (csr_bvalid)
          fail("register write response before its address and data were taken");
        if (csr_awvalid && csr_awready) begin
          aw_done = 1'b1;
          csr_awvalid <= 1'b0;
          csr_awaddr <= write_addr ^ 8'h80;
        end else if (!aw_done && cycle >= write_aw_delay)
          csr_awvalid <= 1'b1;
        if (csr_wvalid && csr_wready) begin
          w_done = 1'b1;
          write_taken = 1'b1;
          csr_wvalid <= 1'b0;
        end else if (!w_done && cycle >= write_w_delay)
          csr_wvalid <= 1'b1;
        if (cycle > 400) begin
          fail($sformatf("register write %02h: address or data not taken in 400 cycles", write_addr));
          csr_awvalid <= 1'b0;
          csr_wvalid <= 1'b0;
          write_result = 2'bxx;
          write_active = 1'b0;
          write_finished = 1'b1;
        end
      end else if (csr_bvalid && csr_bready) begin
        write_result = csr_bresp;
        csr_bready <= 1'b0;
        write_active = 1'b0;
        write_finished = 1'b1;
      end else begin
        waited++;
        if (csr_bvalid && waited >= write_b_delay)
          csr_bready <= 1'b1;
        if (waited > response_limit) begin
          fail($sformatf("register write %02h: no response in %0d cycles", write_addr, response_limit));
          csr_bready <= 1'b0;
          write_result = 2'bxx;
          write_active = 1'b0;
          write_finished = 1'b1;
        end
      end
    end
  end

  always @(posedge reg_clk) begin : read_engine
    int waited;
    bit ar_done;
    if (read_active && !reg_rst_n) begin
      csr_arvalid <= 1'b0;
      csr_rready <= 1'b0;
      read_result = 'x;
      read_result_resp = 2'bxx;
      read_active = 1'b0;
      read_finished = 1'b1;
    end else if (read_start && !read_active) begin
      read_start = 1'b0;
      read_active = 1'b1;
      waited = 0;
      ar_done = 1'b0;
      csr_araddr <= read_addr;
      csr_arvalid <= 1'b1;
      csr_rready <= (read_r_delay == 0);
    end else if (read_active) begin
      waited++;
      if (!ar_done) begin
        if (csr_rvalid)
          fail("register read data before its address was taken");
        if (csr_arvalid && csr_arready) begin
          ar_done = 1'b1;
          csr_arvalid <= 1'b0;
          csr_araddr <= read_addr ^ 8'h80;
          waited = 0;
        end
      end else if (csr_rvalid && csr_rready) begin
        read_result = csr_rdata;
        read_result_resp = csr_rresp;
        csr_rready <= 1'b0;
        read_active = 1'b0;
        read_finished = 1'b1;
      end else if (csr_rvalid && waited >= read_r_delay)
        csr_rready <= 1'b1;
      if (read_active && waited > 400) begin
        fail($sformatf("register read %02h: no %s in 400 cycles", read_addr, ar_done ? "data" : "arready"));
        csr_arvalid <= 1'b0;
        csr_rready <= 1'b0;
        read_result = 'x;
        read_result_resp = 2'bxx;
        read_active = 1'b0;
        read_finished = 1'b1;
      end
    end
  end

  task automatic csr_write_post(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                input int aw_delay = 0, input int w_delay = 0, input int b_delay = 0);
    while (csr_write_busy)
      @(negedge reg_clk);
    csr_write_busy = 1'b1;
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    write_aw_delay = aw_delay;
    write_w_delay = w_delay;
    write_b_delay = b_delay;
    write_finished = 1'b0;
    write_taken = 1'b0;
    write_aborted = 1'b0;
    write_start = 1'b1;
  endtask

  task automatic csr_write_wait(output logic [1:0] resp);
    while (!write_finished)
      @(negedge reg_clk);
    write_finished = 1'b0;
    resp = write_result;
    csr_write_busy = 1'b0;
  endtask

  task automatic csr_read_post(input logic [7:0] addr, input int r_delay = 0);
    while (csr_read_busy)
      @(negedge reg_clk);
    csr_read_busy = 1'b1;
    read_addr = addr;
    read_r_delay = r_delay;
    read_finished = 1'b0;
    read_start = 1'b1;
  endtask

  task automatic csr_read_wait(output logic [31:0] data, output logic [1:0] resp);
    while (!read_finished)
      @(negedge reg_clk);
    read_finished = 1'b0;
    data = read_result;
    resp = read_result_resp;
    csr_read_busy = 1'b0;
  endtask

  task automatic csr_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, input int aw_delay = 0, input int w_delay = 0,
                           input int b_delay = 0);
    @(negedge reg_clk);
    csr_write_post(addr, data, strb, aw_delay, w_delay, b_delay);
    csr_write_wait(resp);
  endtask

  task automatic csr_read(input logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          input int r_delay = 0);
    @(negedge reg_clk);
    csr_read_post(addr, r_delay);
    csr_read_wait(data, resp);
  endtask

  task automatic write_register(logic [7:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF,
                                logic [1:0] want = RESP_OKAY);
    logic [1:0] resp;
    csr_write(addr, data, strb, resp);
    if (resp !== want)
      fail($sformatf("register write %02h: bresp %0d, expected %0d", addr, resp, want));
  endtask

  task automatic expect_register(logic [7:0] addr, logic [31:0] want, logic [1:0] want_resp = RESP_OKAY);
    logic [31:0] data;
    logic [1:0] resp;
    csr_read(addr, data, resp);
    if (data !== want || resp !== want_resp)
      fail($sformatf("register read %02h: %08h resp %0d, expected %08h resp %0d", addr, data, resp, want, want_resp));
  endtask

  task automatic read_register(logic [7:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    csr_read(addr, data, resp);
    if (resp !== RESP_OKAY)
      fail($sformatf("register read %02h: rresp %0d", addr, resp));
  endtask

  // Lowering takes effect a few channel clocks after the response, raising may take effect at once
  task automatic write_limit(int channel, int value);
    limit_register[channel] = 8'(value);
    limit_switch_pending[channel] = 1'b0;
    if (value > limit_bound[channel])
      limit_bound[channel] = value;
    write_register(REG_CREDIT_LIMIT0 + 8'(4 * channel), 32'(value));
    limit_next[channel] = value;
    limit_switch_time[channel] = $realtime + 16.0 * chan_period;
    limit_switch_pending[channel] = 1'b1;
  endtask

  // The bench offers no AW between the write and its response, so every line's masks are known
  task automatic write_hash(int index, logic [30:0] value);
    for (int p = 0; p < PORTS; p++)
      if (aw_queue[p].size() != 0 || awvalid[p])
        fail("bench: AW offered during a hash-select write");
    hash_register[index] = value;
    write_register(index == 0 ? REG_HASH_SELECT0 : REG_HASH_SELECT1, {1'b0, value});
    hash_in_use[index] = value;
  endtask

  // Sequencing helpers

  task automatic wait_core(int cycles);
    repeat (cycles)
      @(negedge core_clk);
  endtask

  task automatic wait_chan(int cycles);
    repeat (cycles)
      @(negedge chan_clk);
  endtask

  // Resets move at a falling edge of their own clock, clear of the rising edges for the same reason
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
    wait_core(8);
  endtask

  task automatic set_up(logic [30:0] select0, logic [30:0] select1, int limit, int depth, int latency);
    for (int c = 0; c < CHANNELS; c++) begin
      queue_depth[c] = depth;
      credit_latency[c] = latency;
    end
    if (select0 != hash_in_use[0])
      write_hash(0, select0);
    if (select1 != hash_in_use[1])
      write_hash(1, select1);
    for (int c = 0; c < CHANNELS; c++)
      write_limit(c, limit);
    wait_core(40);
  endtask

  task automatic streams(int mode, bit on = 1'b1, int budget = -1);
    for (int p = 0; p < PORTS; p++) begin
      stream_mode[p] = mode;
      stream_budget[p] = budget;
      stream_on[p] = on;
    end
  endtask

  task automatic stop_streams();
    for (int p = 0; p < PORTS; p++)
      stream_on[p] = 1'b0;
  endtask

  task automatic wait_aw_sent(real timeout_ns, string where);
    real deadline;
    bit busy;
    deadline = $realtime + timeout_ns;
    do begin
      @(negedge core_clk);
      busy = 1'b0;
      for (int p = 0; p < PORTS; p++)
        if (aw_queue[p].size() != 0 || awvalid[p])
          busy = 1'b1;
      if (busy && $realtime > deadline) begin
        fail($sformatf("%s: AWs not accepted in %0.0f ns; %s", where, timeout_ns, drain_summary()));
        return;
      end
    end while (busy);
  endtask

  task automatic wait_drained(real timeout_ns, string where);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (!drained()) begin
      if ($realtime > deadline) begin
        fail($sformatf("%s: traffic did not drain in %0.0f ns; %s", where, timeout_ns, drain_summary()));
        return;
      end
      @(negedge core_clk);
    end
    wait_core(4);
  endtask

  task automatic wait_full(real timeout_ns, output bit full);
    real deadline;
    deadline = $realtime + timeout_ns;
    full = 1'b0;
    while (!full && $realtime < deadline) begin
      @(negedge core_clk);
      full = 1'b1;
      for (int c = 0; c < CHANNELS; c++)
        if (pending_beats(c) < BUFFER_BEATS)
          full = 1'b0;
    end
  endtask

  // Waits until no port has accepted an AW for a while and no channel has sent a beat
  task automatic wait_stuck(real timeout_ns, string where);
    real deadline;
    int quiet;
    int last_aw;
    int last_out;
    int aw_sum;
    int out_sum;
    deadline = $realtime + timeout_ns;
    quiet = 0;
    last_aw = -1;
    last_out = -1;
    while (quiet < 120) begin
      @(negedge core_clk);
      aw_sum = 0;
      out_sum = 0;
      for (int p = 0; p < PORTS; p++)
        aw_sum += aw_count[p];
      for (int c = 0; c < CHANNELS; c++)
        out_sum += beats_out[c];
      quiet = (aw_sum == last_aw && out_sum == last_out) ? quiet + 1 : 0;
      last_aw = aw_sum;
      last_out = out_sum;
      if ($realtime > deadline) begin
        fail($sformatf("%s: traffic did not come to a stop in %0.0f ns", where, timeout_ns));
        return;
      end
    end
  endtask

  // Beats owed to a starved channel once every window holds only its lines: a full buffer plus two per
  // window entry, less one for each port whose oldest line had only beat 0 granted when the buffer filled
  function automatic int starved_depth(int owed);
    for (int depth = 2; depth <= 3; depth++)
      if (owed >= BUFFER_BEATS + 8 * depth - PORTS && owed <= BUFFER_BEATS + 8 * depth)
        return depth;
    return 0;
  endfunction

  task automatic starve(int channel, output int depth);
    int owed;
    withhold[channel] = 1'b1;
    wait_stuck(3000.0, $sformatf("starving channel %0d", channel));
    owed = pending_beats(channel);
    depth = starved_depth(owed);
    note($sformatf("channel %0d starved: %0d beats owed", channel, owed));
    if (depth == 0)
      fail($sformatf("channel %0d starved: %0d beats owed, not a full buffer and full windows", channel, owed));
    for (int c = 0; c < CHANNELS; c++)
      if (c != channel && pending_beats(c) != 0)
        fail($sformatf("channel %0d starved: channel %0d still owes %0d beats", channel, c, pending_beats(c)));
  endtask

  // Port p fills channel p alone with credit withheld. One port per channel grants its lines whole,
  // and the limit (16) plus the buffer is even, so exactly the buffer and two beats per window entry
  // stay owed. A buffer short of even one entry shows.
  task automatic check_depth(string where);
    int owed;
    int depth;
    finish_traffic({where, ", before the depth check"});
    for (int c = 0; c < CHANNELS; c++) begin
      if (limit_bound[c] != 16)
        fail($sformatf("bench: depth check needs limit 16 on channel %0d", c));
      withhold[c] = 1'b1;
    end
    for (int p = 0; p < PORTS; p++)
      stream_target[p] = 2'(p);
    streams(MODE_CHANNEL);
    wait_stuck(3000.0, {where, ", filling each buffer from one port"});
    for (int c = 0; c < CHANNELS; c++) begin
      owed = pending_beats(c);
      if (owed != BUFFER_BEATS + 4 && owed != BUFFER_BEATS + 6)
        fail($sformatf("%s: channel %0d holds %0d beats from one port, expected %0d (window depth 2) or %0d (depth 3)",
                       where, c, owed, BUFFER_BEATS + 4, BUFFER_BEATS + 6));
      else if (c == 0)
        depth = (owed - BUFFER_BEATS) / 2;
      else if ((owed - BUFFER_BEATS) / 2 != depth)
        fail($sformatf("%s: channel %0d holds %0d beats, unlike channel 0", where, c, owed));
    end
    finish_traffic(where);
  endtask

  // Fills every buffer with credit withheld, then lets traffic flow again
  task automatic fill_buffers();
    for (int c = 0; c < CHANNELS; c++)
      withhold[c] = 1'b1;
    wait_stuck(3000.0, "filling the buffers");
    for (int c = 0; c < CHANNELS; c++)
      withhold[c] = 1'b0;
    wait_core(30);
  endtask

  // Withholds credit on one channel until it stops; what is then outstanding is the limit in use
  task automatic measure_plateau(int channel, output int value);
    int last;
    int quiet;
    withhold[channel] = 1'b1;
    last = -1;
    quiet = 0;
    while (quiet < 40) begin
      @(negedge chan_clk);
      quiet = (beats_out[channel] == last) ? quiet + 1 : 0;
      last = beats_out[channel];
    end
    value = occupancy[channel];
    withhold[channel] = 1'b0;
  endtask

  task automatic check_plateau(int channel, int want);
    int value;
    measure_plateau(channel, value);
    if (value != want)
      fail($sformatf("channel %0d stopped with %0d beats outstanding, limit in use should be %0d (%0d owed)",
                     channel, value, want, pending_beats(channel)));
  endtask

  function automatic int drain_since(int start [CHANNELS], int channel);
    return beats_out[channel] - start[channel];
  endfunction

  // Beats per channel clock, times 1000, the smallest over the channels not skipped
  task automatic measure_drain(int cycles, int skip, output int minimum);
    int start [CHANNELS];
    @(negedge chan_clk);
    start = beats_out;
    wait_chan(cycles);
    minimum = 1000000;
    for (int c = 0; c < CHANNELS; c++)
      if (c != skip && drain_since(start, c) * 1000 / cycles < minimum)
        minimum = drain_since(start, c) * 1000 / cycles;
  endtask

  task automatic measure_ingress(int cycles, output int minimum);
    int start [PORTS];
    @(negedge core_clk);
    start = w_count;
    wait_core(cycles);
    minimum = 1000000;
    for (int p = 0; p < PORTS; p++)
      if ((w_count[p] - start[p]) * 1000 / cycles < minimum)
        minimum = (w_count[p] - start[p]) * 1000 / cycles;
  endtask

  function automatic int reset_cycles(real period);
    int cycles;
    cycles = int'($ceil(20.0 / period));
    return cycles < 16 ? 16 : cycles;
  endfunction

  task automatic core_reset_pulse(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    check_access_core = 1'b1;
  endtask

  task automatic chan_reset_pulse(int cycles, int credit_pulses);
    @(negedge chan_clk);
    chan_rst_n = 1'b0;
    mark_optional(0);
    chan_mark_until = $realtime + 8.0 * core_period;
    for (int c = 0; c < CHANNELS; c++) begin
      limit_bound[c] = 0;
      limit_switch_pending[c] = 1'b0;
      spurious_requested[c] += credit_pulses;
    end
    repeat (cycles)
      @(negedge chan_clk);
    chan_rst_n = 1'b1;
    check_access_chan = 1'b1;
  endtask

  // A write and a read are posted in the last reset cycle, so both are valid in the first cycle after release
  task automatic reg_reset_pulse(int cycles, logic [7:0] write_target, logic [31:0] write_value, logic [7:0] read_target);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (cycles - 1)
      @(negedge reg_clk);
    csr_write_post(write_target, write_value, 4'hF);
    csr_read_post(read_target);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    check_access_reg = 1'b1;
    hash_register = '{31'd0, 31'd0};
    limit_register = '{8'd0, 8'd0, 8'd0, 8'd0};
  endtask

  task automatic finish_traffic(string where, real timeout_ns = 6000.0);
    stop_streams();
    for (int c = 0; c < CHANNELS; c++)
      withhold[c] = 1'b0;
    wait_drained(timeout_ns, where);
    purge_optional();
  endtask

  task automatic check_error_register(logic [3:0] want);
    wait_chan(24);
    expect_register(REG_ERROR, {28'd0, want});
  endtask

  // Runs

  localparam logic [30:0] SELECT0 = 31'h2C6A_9D13;
  localparam logic [30:0] SELECT1 = 31'h51B4_3E8D;

  task automatic run_workload();
    int ingress;
    int drain;
    int isolation_full;
    int isolation_empty;
    int start [CHANNELS];
    int stalled;
    bit full;
    real window_start;
    real window_end;
    real deadline;

    set_up(SELECT0, SELECT1, 16, 16, 3);

    // Ingress from empty buffers, port p to channel p
    step = "ingress phase";
    for (int p = 0; p < PORTS; p++)
      stream_target[p] = 2'(p);
    streams(MODE_CHANNEL);
    wait_core(40);
    measure_ingress(256, ingress);
    figure("ingress_milli", ingress);

    // Saturated sequential streams
    step = "saturated phase";
    streams(MODE_SEQUENTIAL);
    wait_full(4000.0, full);
    if (!full)
      note($sformatf("buffers did not fill, drain measured anyway; %s", drain_summary()));
    wait_chan(50);
    window_start = $realtime;
    measure_drain(400, -1, drain);
    window_end = $realtime;
    figure("drain_milli", drain);
    figure("full_start_ns", int'(window_start));
    figure("full_end_ns", int'(window_end));

    // 100-clock stall with full buffers
    stalled = 2;
    @(negedge chan_clk);
    withhold[stalled] = 1'b1;
    measure_drain(100, stalled, isolation_full);
    withhold[stalled] = 1'b0;
    figure("isolation_full_milli", isolation_full);

    // 100-clock stall with the other buffers nearly empty
    step = "stall with empty buffers";
    finish_traffic("workload before the second stall");
    withhold[stalled] = 1'b1;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < (BUFFER_BEATS + 16) / 8; i++) begin
        push_line(p, line_to_channel(stream_upper[p], 2'(stalled), hash_in_use[0], hash_in_use[1]));
        stream_upper[p]++;
      end
    deadline = $realtime + 2000.0 * core_period;
    while (!drained_ports() && $realtime < deadline)
      @(negedge core_clk);
    if (!drained_ports())
      note($sformatf("lines for the stalled channel not all buffered; %s", drain_summary()));
    for (int p = 0; p < PORTS; p++) begin
      push_line(p, line_to_channel(stream_upper[p], 2'(stalled), hash_in_use[0], hash_in_use[1]));
      stream_upper[p]++;
    end
    avoid_channel = stalled;
    streams(MODE_AVOID);
    @(negedge chan_clk);
    start = beats_out;
    deadline = $realtime + 500.0 * core_period;
    for (int c = 0; c < CHANNELS; c++)
      if (c != stalled)
        while (beats_out[c] - start[c] < 8 && $realtime < deadline)
          @(negedge chan_clk);
    measure_drain(100, stalled, isolation_empty);
    withhold[stalled] = 1'b0;
    figure("isolation_empty_milli", isolation_empty);
    figure("isolation_milli", isolation_full < isolation_empty ? isolation_full : isolation_empty);

    // Idle with clocks running
    step = "idle phase";
    finish_traffic("workload before idle");
    wait_core(50);
    window_start = $realtime;
    wait_core(300);
    window_end = $realtime;
    figure("idle_start_ns", int'(window_start));
    figure("idle_end_ns", int'(window_end));
  endtask

  task automatic run_random();
    logic [30:0] select0;
    logic [30:0] select1;
    int ingress;
    int drain;
    int isolation;
    real start;

    select0 = 31'(random_word()) | 31'd1;
    select1 = 31'(random_word()) | 31'd2;
    set_up(select0, select1, 16, 16, 3);
    strobe_mode = STROBE_RANDOM;
    start = $realtime;
    streams(MODE_RANDOM);
    wait_core(30);
    measure_ingress(200, ingress);
    figure("random_ingress_milli", ingress);
    while ($realtime < start + 1000.0 * core_period)
      @(negedge core_clk);
    measure_drain(400, -1, drain);
    figure("random_drain_milli", drain);
    @(negedge chan_clk);
    withhold[1] = 1'b1;
    measure_drain(100, 1, isolation);
    withhold[1] = 1'b0;
    figure("random_isolation_milli", isolation);

    // Repeated addresses from one port and from several, with B back-pressure
    collisions = 1'b1;
    for (int p = 0; p < PORTS; p++)
      bready_mode[p] = 2;
    wait_core(400);
    finish_traffic("random");
    for (int p = 0; p < PORTS; p++)
      bready_mode[p] = 1;
  endtask

  task automatic run_core_reset();
    int depth;
    int accepted [PORTS];
    real deadline;

    set_up(SELECT0, SELECT1, 16, 16, 3);
    streams(MODE_SEQUENTIAL);

    // Short pulse with full buffers and lines waiting
    step = "short core reset";
    fill_buffers();
    core_reset_pulse(reset_cycles(core_period));
    accepted = aw_count;
    wait_core(300);
    for (int p = 0; p < PORTS; p++)
      if (aw_count[p] == accepted[p])
        fail($sformatf("port %0d accepted nothing in 300 cycles after a core reset", p));

    // Long pulse with one channel starved
    step = "long core reset";
    starve(1, depth);
    fork
      core_reset_pulse(200);
      begin
        wait_core(100);
        withhold[1] = 1'b0;
      end
    join
    wait_core(300);

    // Core reset over a busy egress whose later credits are held back, released while the
    // channel side may still be stopping
    step = "core reset with egress busy";
    wait_core(100);
    fork
      core_reset_pulse(reset_cycles(core_period));
      withhold[0] = 1'b1;
    join
    accepted = aw_count;
    wait_core(100);
    withhold[0] = 1'b0;
    deadline = $realtime + 2000.0 * core_period;
    for (int p = 0; p < PORTS; p++)
      while (aw_count[p] == accepted[p] && $realtime < deadline)
        @(negedge core_clk);
    for (int p = 0; p < PORTS; p++)
      if (aw_count[p] == accepted[p])
        fail($sformatf("port %0d accepted no AW within 2000 cycles of a core reset", p));

    step = "depth after core resets";
    check_depth("core_reset");
  endtask

  task automatic run_chan_reset();
    int depth;
    int start [CHANNELS];

    set_up(SELECT0, SELECT1, 16, 16, 3);
    streams(MODE_SEQUENTIAL);

    // Short pulse in flowing traffic with full buffers; credit pulses during reset must be ignored
    step = "short channel reset";
    fill_buffers();
    lost_beats = '{0, 0, 0, 0};
    chan_reset_pulse(reset_cycles(chan_period), 2);
    wait_core(20);
    start = beats_out;
    wait_core(100);
    for (int c = 0; c < CHANNELS; c++)
      if (beats_out[c] != start[c])
        fail($sformatf("channel %0d sent beats after a channel reset before its limit was written", c));
    for (int c = 0; c < CHANNELS; c++)
      write_limit(c, 16);
    check_error_register(4'd0);
    wait_core(400);
    purge_optional();
    // A buffer holds 128 beats and egress up to a few more that it had read
    for (int c = 0; c < CHANNELS; c++)
      if (lost_beats[c] > BUFFER_BEATS + 4)
        fail($sformatf("channel %0d lost %0d beats to a channel reset, a buffer holds %0d",
                       c, lost_beats[c], BUFFER_BEATS));
    note($sformatf("short channel reset lost %0d %0d %0d %0d beats",
                   lost_beats[0], lost_beats[1], lost_beats[2], lost_beats[3]));

    // Long pulse with one channel starved, so every window holds its lines. With no credit egress
    // has read nothing ahead, so only the buffer is lost.
    step = "long channel reset";
    starve(3, depth);
    lost_beats = '{0, 0, 0, 0};
    chan_reset_pulse(160, 1);
    withhold[3] = 1'b0;
    wait_core(100);
    for (int c = 0; c < CHANNELS; c++)
      write_limit(c, 16);
    check_error_register(4'd0);
    wait_core(400);
    purge_optional();
    if (lost_beats[3] > BUFFER_BEATS)
      fail($sformatf("channel 3 lost %0d beats to a channel reset: lines in the windows were dropped", lost_beats[3]));
    note($sformatf("long channel reset lost %0d %0d %0d %0d beats",
                   lost_beats[0], lost_beats[1], lost_beats[2], lost_beats[3]));

    step = "depth after channel resets";
    check_depth("chan_reset");
  endtask

  task automatic run_reg_reset();
    int in_use;
    logic [1:0] resp;
    logic [31:0] data;
    logic [1:0] read_resp;

    set_up(SELECT0, SELECT1, 16, 16, 3);
    streams(MODE_SEQUENTIAL);
    fill_buffers();

    for (int pulse = 0; pulse < 2; pulse++) begin
      reg_reset_pulse(pulse == 0 ? reset_cycles(2.0 * core_period) : 100, REG_CREDIT_LIMIT0, 32'd16, REG_ID);
      csr_write_wait(resp);
      csr_read_wait(data, read_resp);
      limit_register[0] = 8'd16;
      if (resp !== RESP_OKAY || read_resp !== RESP_OKAY || data !== ID_VALUE)
        fail($sformatf("first register access after reset: bresp %0d, ID %08h rresp %0d", resp, data, read_resp));

      // Registers are back at reset, the copies in use are not
      expect_register(REG_HASH_SELECT0, 32'd0);
      expect_register(REG_HASH_SELECT1, 32'd0);
      expect_register(REG_CREDIT_LIMIT0, 32'd16);
      for (int c = 1; c < CHANNELS; c++)
        expect_register(REG_CREDIT_LIMIT0 + 8'(4 * c), 32'd0);
      wait_core(200);
      check_plateau(pulse == 0 ? 2 : 3, 16);
    end

    // Register reset a few cycles after a limit write was taken, while the channel may still be
    // loading it: the new limit must end up in use, never the cleared register
    step = "register reset during a limit transfer";
    write_limit(0, 2);
    for (int gap = 0; gap <= 8; gap++) begin
      wait_core(gap + 3);
      limit_register[0] = 8'd1;
      csr_write_post(REG_CREDIT_LIMIT0, 32'd1, 4'hF);
      while (!write_taken && !write_finished)
        @(negedge reg_clk);
      repeat (gap)
        @(negedge reg_clk);
      reg_rst_n = 1'b0;
      repeat (reset_cycles(2.0 * core_period))
        @(negedge reg_clk);
      reg_rst_n = 1'b1;
      csr_write_wait(resp);
      hash_register = '{31'd0, 31'd0};
      limit_register = '{8'd0, 8'd0, 8'd0, 8'd0};
      wait_core(40);
      expect_register(REG_CREDIT_LIMIT0, 32'd0);
      // A write answered before the reset is done; one cut off before its response may be lost
      measure_plateau(0, in_use);
      note($sformatf("register reset %0d cycles after the write (response %0s): limit in use %0d",
                     gap, write_aborted ? "cut off" : "given", in_use));
      if (in_use != 1 && (!write_aborted || in_use != 2))
        fail($sformatf("register reset %0d cycles after a CREDIT_LIMIT0 write of 1 (old limit 2, response %0s): limit in use %0d",
                       gap, write_aborted ? "cut off" : "given", in_use));
      if (!write_aborted && resp !== RESP_OKAY)
        fail($sformatf("CREDIT_LIMIT0 write answered with %0d", resp));
      write_limit(0, 2);
      wait_core(60);
    end
    write_limit(0, 16);
    finish_traffic("reg_reset");
  endtask

  task automatic run_hash_change();
    logic [30:0] value;
    real release_time;
    real response_time;
    logic [31:0] status;

    set_up(SELECT0, SELECT1, 16, 16, 3);

    // Write at the tail of a stream, at shifting phases of chan_clk
    for (int round = 0; round < 8; round++) begin
      streams(round % 2 == 0 ? MODE_SEQUENTIAL : MODE_RANDOM, 1'b1, 12);
      wait_core(4);
      wait_aw_sent(2000.0, "hash change stream");
      wait_core(round);
      value = 31'(mix64(64'(round + 17)));
      if (round == 5)
        value = 31'd0;
      write_hash(round % 2, value);
      if (round == 3)
        write_hash(1, ~value);
    end
    streams(MODE_SEQUENTIAL, 1'b1, 12);
    wait_core(4);
    wait_aw_sent(2000.0, "hash change stream");
    wait_drained(3000.0, "hash change rounds");

    // A second write waits while the first change is held by a channel without credit
    withhold[1] = 1'b1;
    streams(MODE_SEQUENTIAL, 1'b1, 16);
    wait_core(4);
    wait_aw_sent(2000.0, "hash change stream");
    wait_core(20);
    write_hash(0, SELECT1);
    response_time = 0.0;
    fork
      begin
        write_hash(1, SELECT0);
        response_time = $realtime;
      end
      begin
        wait_core(300);
        read_register(REG_HASH_STATUS, status);
        if (status !== 32'd1)
          fail($sformatf("HASH_STATUS %08h while a change waits for credit", status));
        if (response_time != 0.0)
          fail("second hash-select write answered while the first change was still held");
        release_time = $realtime;
        withhold[1] = 1'b0;
      end
    join
    if (response_time < release_time)
      fail("second hash-select write answered before the held change could end");
    streams(MODE_RANDOM, 1'b1, 24);
    wait_core(4);
    wait_aw_sent(3000.0, "hash change final stream");
    finish_traffic("hash_change");
    wait_core(50);
    expect_register(REG_HASH_STATUS, 32'd0);
    expect_register(REG_HASH_SELECT0, {1'b0, SELECT1});
    expect_register(REG_HASH_SELECT1, {1'b0, SELECT0});
  endtask

  task automatic run_credit();
    int start;

    set_up(SELECT0, SELECT1, 16, 16, 3);
    expect_register(REG_ERROR, 32'd0);
    streams(MODE_SEQUENTIAL);
    wait_core(300);

    // Lower a limit below the outstanding count
    credit_latency[1] = 14;
    wait_core(200);
    if (occupancy[1] <= 4)
      fail($sformatf("channel 1 has only %0d outstanding before the limit is lowered", occupancy[1]));
    write_limit(1, 3);
    start = beats_out[1];
    wait_core(400);
    if (beats_out[1] - start < 10)
      fail($sformatf("channel 1 sent %0d beats in 400 cycles at limit 3", beats_out[1] - start));
    write_limit(1, 16);
    credit_latency[1] = 3;
    check_plateau(1, 16);

    // Back-to-back writes to one limit: the second one wins
    fork
      write_limit(2, 8);
      begin
        wait_core(1);
        write_limit(2, 12);
      end
    join
    wait_core(60);
    limit_bound[2] = 12;
    check_plateau(2, 12);
    write_limit(2, 16);

    // A zero limit sends nothing
    write_limit(3, 0);
    wait_core(60);
    start = beats_out[3];
    wait_core(300);
    if (beats_out[3] != start)
      fail($sformatf("channel 3 sent %0d beats at limit 0", beats_out[3] - start));
    write_limit(3, 16);
    wait_core(100);

    // Credit with nothing outstanding sets ERROR, RW1C clears it
    finish_traffic("credit before spurious pulses");
    wait_chan(20);
    spurious_requested[0]++;
    spurious_requested[2]++;
    check_error_register(4'b0101);
    write_register(REG_ERROR, 32'h0000_0001);
    expect_register(REG_ERROR, 32'h0000_0004);
    write_register(REG_ERROR, 32'hFFFF_FFFA);
    expect_register(REG_ERROR, 32'h0000_0004);
    write_register(REG_ERROR, 32'h0000_0004);
    expect_register(REG_ERROR, 32'h0000_0000);

    // The ignored pulses left the counts alone
    streams(MODE_SEQUENTIAL);
    wait_core(100);
    check_plateau(0, 16);
    check_plateau(2, 16);
    wait_core(100);
    finish_traffic("credit");
    for (int c = 0; c < CHANNELS; c++)
      if (occupancy_peak[c] > 16)
        fail($sformatf("channel %0d had %0d beats outstanding", c, occupancy_peak[c]));
    check_error_register(4'd0);
  endtask

  task automatic push_unsupported(int port, logic [32:0] line, int kind);
    case (kind)
      0: push_burst(port, 8'hA0, {line, 6'd0}, 8'd0, 3'd5, 2'd1, LAST_NORMAL);
      1: push_burst(port, 8'hA1, {line, 6'd0}, 8'd3, 3'd5, 2'd1, LAST_NORMAL);
      2: push_burst(port, 8'hA2, {line, 6'd0}, 8'd255, 3'd5, 2'd1, LAST_NORMAL);
      3: push_burst(port, 8'hA3, {line, 6'd0}, 8'd1, 3'd4, 2'd1, LAST_NORMAL);
      4: push_burst(port, 8'hA4, {line, 6'd0}, 8'd1, 3'd5, 2'd0, LAST_NORMAL);
      5: push_burst(port, 8'hA5, {line, 6'd0}, 8'd1, 3'd5, 2'd2, LAST_NORMAL);
      6: push_burst(port, 8'hA6, {line, 6'h20}, 8'd1, 3'd5, 2'd1, LAST_NORMAL);
      7: push_burst(port, 8'hA7, {line, 6'h01}, 8'd1, 3'd5, 2'd1, LAST_NORMAL);
      8: push_burst(port, 8'hA8, {line, 6'd0}, 8'd2, 3'd6, 2'd3, LAST_NORMAL);
      default: push_burst(port, 8'hA9, {line, 6'h3F}, 8'd1, 3'd5, 2'd1, LAST_NORMAL);
    endcase
  endtask

  // Unsupported shapes with at most four beats
  localparam int SHORT_KINDS [9] = '{0, 1, 3, 4, 5, 6, 7, 8, 9};

  task automatic push_random_shape(int port);
    logic [32:0] line;
    line = random_line();
    if (random_below(2) == 0)
      push_line(port, line);
    else
      push_unsupported(port, line, SHORT_KINDS[random_below(9)]);
  endtask

  // Waits until every port has had all its B responses, then a little longer for any extra one
  task automatic wait_answered(real timeout_ns, string where);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (!drained_ports()) begin
      if ($realtime > deadline) begin
        fail($sformatf("%s: lines not answered in %0.0f ns; %s", where, timeout_ns, drain_summary()));
        return;
      end
      @(negedge core_clk);
    end
    wait_core(8);
  endtask

  task automatic run_shapes();
    int taken;
    int accepted;
    int start [PORTS];
    real deadline;
    bit filled;

    set_up(SELECT0, SELECT1, 16, 16, 3);
    strobe_mode = STROBE_RANDOM;

    // W offered before its AW: one beat may go ahead, the second must wait
    aw_enable[1] = 1'b0;
    push_line(1, 33'h1_2345_6780);
    wait_core(30);
    if (w_count[1] > 1)
      fail("port 1 took more than one W beat before its AW");
    aw_enable[1] = 1'b1;

    // Every unsupported shape among supported lines
    for (int kind = 0; kind < 10; kind++)
      for (int p = 0; p < PORTS; p++) begin
        if (p == 2)
          continue;
        push_line(p, 33'(p * 4096 + kind * 2));
        push_unsupported(p, 33'(p * 4096 + kind * 2 + 1), (kind + p) % 10);
      end

    // wlast is not checked: beats are counted from awlen
    push_burst(3, 8'h31, {33'h0_0ABC_0000, 6'd0}, 8'd1, 3'd5, 2'd1, LAST_NONE);
    push_burst(3, 8'h32, {33'h0_0ABC_0001, 6'd0}, 8'd1, 3'd5, 2'd1, LAST_FIRST);
    push_burst(3, 8'h33, {33'h0_0ABC_0002, 6'd0}, 8'd3, 3'd5, 2'd1, LAST_FIRST);
    push_line(3, 33'h0_0ABC_0003);

    // A full B queue stops AW on its port
    bready_mode[2] = 0;
    stream_mode[2] = MODE_SEQUENTIAL;
    stream_budget[2] = BQUEUE_LINES + 12;
    stream_on[2] = 1'b1;
    wait_core(600);
    accepted = aw_count[2];
    wait_core(100);
    if (aw_count[2] != accepted)
      fail("port 2 kept accepting AW with bready held low");
    if (b_waiting_peak[2] != BQUEUE_LINES)
      fail($sformatf("port 2 stopped with %0d lines waiting for B, expected %0d", b_waiting_peak[2], BQUEUE_LINES));
    bready_mode[2] = 2;
    finish_traffic("shapes");

    // Every port fills its B queue with bready low, supported lines on even places and unsupported
    // ones on odd places, then drains it. The second round starts one place further on, so each
    // place once holds a line whose response differs from that of the last line accepted.
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        for (int p = 0; p < PORTS; p++)
          push_line(p, 33'h0_7700_0000 + 33'(p));
        wait_answered(1000.0, "shapes, moving the queues on by one place");
      end
      start = aw_count;
      for (int p = 0; p < PORTS; p++) begin
        bready_mode[p] = 0;
        for (int place = 0; place < BQUEUE_LINES; place++)
          if (place % 2 == 0)
            push_line(p, 33'(p) << 28 | 33'(round) << 20 | 33'(place));
          else
            push_unsupported(p, 33'(p) << 28 | 33'(round) << 20 | 33'(place), SHORT_KINDS[(place / 2) % 9]);
      end
      deadline = $realtime + 3000.0 * core_period;
      do begin
        @(negedge core_clk);
        filled = 1'b1;
        for (int p = 0; p < PORTS; p++)
          if (aw_count[p] - start[p] != BQUEUE_LINES)
            filled = 1'b0;
      end while (!filled && $realtime < deadline);
      if (!filled)
        fail($sformatf("shapes: with bready low the ports took %0d %0d %0d %0d lines, not %0d each",
                       aw_count[0] - start[0], aw_count[1] - start[1], aw_count[2] - start[2],
                       aw_count[3] - start[3], BQUEUE_LINES));
      wait_core(40);
      for (int p = 0; p < PORTS; p++)
        bready_mode[p] = 1;
      wait_answered(3000.0, "shapes, draining full B queues");
    end

    // Bursts of three lines of random shape, each burst answered in full before the next, so a
    // queue stands empty at every third place. Two single lines move the phase on, and the queue
    // has then stood empty at each of its places.
    for (int phase = 0; phase < 3; phase++) begin
      for (int burst = 0; burst < BQUEUE_LINES / 3; burst++) begin
        for (int p = 0; p < PORTS; p++)
          repeat (3)
            push_random_shape(p);
        wait_answered(1000.0, "shapes, answering a burst");
      end
      if (phase < 2) begin
        for (int p = 0; p < PORTS; p++)
          push_random_shape(p);
        wait_answered(1000.0, "shapes, answering a single line");
      end
    end
    finish_traffic("shapes, after the bursts");

    taken = 0;
    for (int p = 0; p < PORTS; p++)
      taken += w_count[p];
    note($sformatf("shapes: %0d W beats taken, %0d lines", taken, aw_count[0] + aw_count[1] + aw_count[2] + aw_count[3]));
  endtask

  task automatic run_starve();
    logic [31:0] stall_before [CHANNELS];
    logic [31:0] stall_after [CHANNELS];
    int start [CHANNELS];
    int depth;
    int progress [CHANNELS];
    longint stall_begin;
    longint stall_end;
    longint want;
    longint rise;
    int accepted [PORTS];

    set_up(SELECT0, SELECT1, 16, 16, 3);
    streams(MODE_SEQUENTIAL);
    wait_core(300);

    // Each channel in turn
    for (int starved = 0; starved < CHANNELS; starved++) begin
      for (int c = 0; c < CHANNELS; c++)
        read_register(REG_STALL_COUNT0 + 8'(4 * c), stall_before[c]);

      @(negedge chan_clk);
      start = beats_out;
      withhold[starved] = 1'b1;
      wait_chan(1000);
      stall_begin = last_beat_cycle[starved];
      for (int c = 0; c < CHANNELS; c++)
        progress[c] = beats_out[c] - start[c];
      for (int c = 0; c < CHANNELS; c++)
        if (c != starved && progress[c] < 100)
          fail($sformatf("channel %0d sent only %0d beats while channel %0d starved", c, progress[c], starved));
      depth = starved_depth(pending_beats(starved));
      if (depth == 0)
        fail($sformatf("after 1000 starved clocks channel %0d owes %0d beats, not a full buffer and full windows",
                       starved, pending_beats(starved)));
      for (int c = 0; c < CHANNELS; c++)
        if (c != starved && pending_beats(c) != 0)
          fail($sformatf("channel %0d owes %0d beats while every window should hold channel %0d lines",
                         c, pending_beats(c), starved));
      withhold[starved] = 1'b0;
      while (last_credit_cycle[starved] <= stall_begin)
        @(negedge chan_clk);
      stall_end = last_credit_cycle[starved];

      // Recovery
      accepted = aw_count;
      wait_core(500);
      for (int p = 0; p < PORTS; p++)
        if (aw_count[p] - accepted[p] < 20)
          fail($sformatf("port %0d accepted only %0d lines after credit returned to channel %0d",
                         p, aw_count[p] - accepted[p], starved));
      for (int c = 0; c < CHANNELS; c++)
        read_register(REG_STALL_COUNT0 + 8'(4 * c), stall_after[c]);

      // The counter runs from the limit being reached, about three clocks before the last beat
      // shows, until the first returned credit is seen
      want = stall_end - stall_begin + 3;
      note($sformatf("STALL_COUNT%0d rose by %0d over a %0d-clock stall, window depth %0d",
                     starved, stall_after[starved] - stall_before[starved], want, depth));
      rise = longint'(stall_after[starved]) - longint'(stall_before[starved]);
      if (rise < want - 8 || rise > want + 8)
        fail($sformatf("STALL_COUNT%0d rose by %0d, expected about %0d", starved, stall_after[starved] - stall_before[starved], want));
      for (int c = 0; c < CHANNELS; c++)
        if (c != starved && stall_after[c] - stall_before[c] > 2)
          fail($sformatf("STALL_COUNT%0d rose by %0d on a channel with credit", c, stall_after[c] - stall_before[c]));
    end
    finish_traffic("starve");
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [1:0] resp;
    logic [31:0] read_data;
    logic [1:0] read_resp;
    logic [7:0] unmapped [8] = '{8'h34, 8'h38, 8'h3C, 8'h40, 8'h7C, 8'h80, 8'hC4, 8'hFC};

    // Reset values
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_HASH_SELECT0, 32'd0);
    expect_register(REG_HASH_SELECT1, 32'd0);
    expect_register(REG_HASH_STATUS, 32'd0);
    for (int c = 0; c < CHANNELS; c++) begin
      expect_register(REG_CREDIT_LIMIT0 + 8'(4 * c), 32'd0);
      expect_register(REG_STALL_COUNT0 + 8'(4 * c), 32'd0);
    end
    expect_register(REG_ERROR, 32'd0);

    // Field widths and byte strobes
    write_register(REG_HASH_SELECT0, 32'hFFFF_FFFF);
    hash_register[0] = 31'h7FFF_FFFF;
    hash_in_use[0] = 31'h7FFF_FFFF;
    expect_register(REG_HASH_SELECT0, 32'h7FFF_FFFF);
    write_register(REG_HASH_SELECT1, 32'h5A5A_5A5A, 4'b0101);
    hash_register[1] = 31'h005A_005A;
    hash_in_use[1] = 31'h005A_005A;
    expect_register(REG_HASH_SELECT1, 32'h005A_005A);
    write_register(REG_HASH_SELECT1, 32'hC3C3_C3C3, 4'b1000);
    hash_register[1] = 31'h435A_005A;
    hash_in_use[1] = 31'h435A_005A;
    expect_register(REG_HASH_SELECT1, 32'h435A_005A);
    wait_core(100);
    expect_register(REG_HASH_STATUS, 32'd0);
    for (int c = 0; c < CHANNELS; c++) begin
      write_register(REG_CREDIT_LIMIT0 + 8'(4 * c), 32'hFFFF_FF00 | 32'(c + 5), 4'b0001);
      expect_register(REG_CREDIT_LIMIT0 + 8'(4 * c), 32'(c + 5));
      write_register(REG_CREDIT_LIMIT0 + 8'(4 * c), 32'hFFFF_FFFF, 4'b1110);
      expect_register(REG_CREDIT_LIMIT0 + 8'(4 * c), 32'(c + 5));
      limit_register[c] = 8'(c + 5);
      limit_bound[c] = c + 5;
    end
    write_register(REG_CREDIT_LIMIT0 + 8'd4, 32'h0000_00FF);
    expect_register(REG_CREDIT_LIMIT0 + 8'd4, 32'h0000_00FF);
    write_register(REG_CREDIT_LIMIT0 + 8'd4, 32'h0000_0006);
    limit_bound[1] = 255;

    // Read-only registers keep their values
    write_register(REG_ID, 32'h0000_0000);
    write_register(REG_HASH_STATUS, 32'hFFFF_FFFF);
    write_register(REG_STALL_COUNT0 + 8'd8, 32'h1234_5678);
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_HASH_STATUS, 32'd0);
    expect_register(REG_STALL_COUNT0 + 8'd8, 32'd0);

    // Address bits 1:0 are ignored
    expect_register(8'h05, 32'h7FFF_FFFF);
    expect_register(8'h06, 32'h7FFF_FFFF);
    expect_register(8'h0B, 32'h435A_005A);
    write_register(8'h13, 32'h0000_0009);
    limit_register[0] = 8'd9;
    limit_bound[0] = 9;
    expect_register(REG_CREDIT_LIMIT0, 32'd9);

    // Unmapped addresses
    for (int i = 0; i < 8; i++) begin
      expect_register(unmapped[i], 32'd0, RESP_SLVERR);
      write_register(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    end
    expect_register(REG_HASH_SELECT0, 32'h7FFF_FFFF);
    expect_register(REG_HASH_SELECT1, 32'h435A_005A);
    expect_register(REG_ERROR, 32'd0);
    for (int c = 0; c < CHANNELS; c++)
      expect_register(REG_CREDIT_LIMIT0 + 8'(4 * c), 32'(limit_register[c]));

    // ERROR is set by a credit with nothing outstanding and cleared by writing ones
    spurious_requested[1]++;
    spurious_requested[3]++;
    check_error_register(4'b1010);
    write_register(REG_ERROR, 32'h0000_0002);
    expect_register(REG_ERROR, 32'h0000_0008);
    write_register(REG_ERROR, 32'h0000_0000);
    expect_register(REG_ERROR, 32'h0000_0008);
    write_register(REG_ERROR, 32'h0000_0008, 4'b1110);
    expect_register(REG_ERROR, 32'h0000_0008);
    write_register(REG_ERROR, 32'h0000_0008, 4'b0001);
    expect_register(REG_ERROR, 32'h0000_0000);

    // Handshake orders and back-pressure, read and write at once
    csr_write(REG_HASH_SELECT0, 32'h0000_1357, 4'hF, resp, 3, 0, 4);
    if (resp !== RESP_OKAY)
      fail("write with AW after W failed");
    csr_write(REG_HASH_SELECT1, 32'h0000_2468, 4'hF, resp, 0, 5, 0);
    if (resp !== RESP_OKAY)
      fail("write with W after AW failed");
    hash_register = '{31'h0000_1357, 31'h0000_2468};
    hash_in_use = hash_register;
    fork
      csr_write(REG_CREDIT_LIMIT0 + 8'd12, 32'd4, 4'hF, resp, 1, 2, 3);
      csr_read(REG_HASH_SELECT1, read_data, read_resp, 3);
    join
    limit_register[3] = 8'd4;
    limit_bound[3] = 8;
    if (resp !== RESP_OKAY || read_data !== 32'h0000_2468 || read_resp !== RESP_OKAY)
      fail($sformatf("read during write: %08h resp %0d, write resp %0d", read_data, read_resp, resp));
    csr_read(REG_CREDIT_LIMIT0 + 8'd12, data, resp, 2);
    if (data !== 32'd4)
      fail($sformatf("CREDIT_LIMIT3 reads %08h after a write of 4", data));

    // The limits written above are the ones in use
    wait_core(40);
    for (int c = 0; c < CHANNELS; c++)
      limit_bound[c] = int'(limit_register[c]);
    streams(MODE_SEQUENTIAL);
    wait_core(200);
    check_plateau(0, 9);
    check_plateau(3, 4);
    finish_traffic("registers");
    expect_register(REG_HASH_STATUS, 32'd0);
  endtask

  function automatic void push_lines_to(int port, int channel, int count);
    repeat (count) begin
      push_line(port, line_to_channel(stream_upper[port], 2'(channel), hash_in_use[0], hash_in_use[1]));
      stream_upper[port]++;
    end
  endfunction

  // With egress holding nothing, the answered beats not yet sent are the whole lines in the buffer
  task automatic expect_fill(int channel, int held, int owed, string where);
    if (answered_unsent(channel) != held || pending_beats(channel) != owed)
      fail($sformatf("%s: channel %0d has %0d answered beats unsent and %0d owed, expected %0d and %0d",
                     where, channel, answered_unsent(channel), pending_beats(channel), held, owed));
  endtask

  task automatic return_credit(int channel, string where);
    int sent;
    real deadline;
    sent = beats_out[channel];
    credit_release[channel]++;
    deadline = $realtime + 200.0 * core_period;
    while (beats_out[channel] == sent && $realtime < deadline)
      @(negedge core_clk);
    wait_core(60);
    if (beats_out[channel] != sent + 1)
      fail($sformatf("%s: channel %0d sent %0d beats for one credit", where, channel, beats_out[channel] - sent));
  endtask

  task automatic run_credit_trickle();
    int answered;

    set_up(SELECT0, SELECT1, 16, 16, 3);

    // Channel 0 at its limit of 16, its buffer full and two more lines in port 0's window. W beats
    // come one every eight cycles, so no two grants meet while the buffer fills and the first back
    // to back grants near full are those for the two held lines after a credit.
    step = "filling channel 0 from port 0";
    withhold[0] = 1'b1;
    w_enable[0] = 1'b0;
    push_lines_to(0, 0, (16 + BUFFER_BEATS) / 2 + 2);
    while (w_queue[0].size() > 0) begin
      w_enable[0] = 1'b1;
      wait_core(1);
      w_enable[0] = 1'b0;
      wait_core(7);
    end
    w_enable[0] = 1'b1;
    wait_stuck(3000.0, step);
    if (beats_out[0] != 16 || occupancy[0] != 16)
      fail($sformatf("channel 0 sent %0d beats with %0d outstanding, expected 16 at limit 16", beats_out[0], occupancy[0]));
    expect_fill(0, BUFFER_BEATS, BUFFER_BEATS + 4, "full buffer");
    answered = b_count[0];
    wait_core(200);
    if (b_count[0] != answered)
      fail("port 0 got an OKAY while channel 0's buffer was full and no credit came back");
    expect_fill(0, BUFFER_BEATS, BUFFER_BEATS + 4, "full buffer, 200 cycles on");

    // Every credit frees one entry and exactly one beat of the window takes it. After an odd
    // credit the last entry holds beat 0 of a line, so 127 beats are answered.
    step = "credits one at a time";
    for (int k = 1; k <= 4; k++) begin
      return_credit(0, step);
      expect_fill(0, BUFFER_BEATS - k % 2, BUFFER_BEATS + 4 - k, $sformatf("after credit %0d", k));
    end

    // At 127 beats with the window empty, of two new lines exactly one beat gets in
    step = "two lines into 127 beats";
    return_credit(0, step);
    expect_fill(0, BUFFER_BEATS - 1, BUFFER_BEATS - 1, "127 beats, window empty");
    push_lines_to(0, 0, 2);
    wait_core(100);
    expect_fill(0, BUFFER_BEATS - 1, BUFFER_BEATS + 3, "two lines offered at 127 beats");

    // Only a channel reset shows where beat 0 of the first new line is. In the buffer it is lost
    // with the other 127 beats, in the window it would be sent after the reset. Lines offered
    // during the reset keep AW and W valid at its release.
    step = "clearing 128 beats";
    lost_beats = '{0, 0, 0, 0};
    fork
      chan_reset_pulse(reset_cycles(chan_period), 0);
      begin
        wait_core(12);
        for (int p = 0; p < PORTS; p++)
          push_lines_to(p, 1 + p % 3, 1);
      end
    join
    for (int c = 0; c < CHANNELS; c++)
      write_limit(c, 16);
    finish_traffic("credit_trickle");
    note($sformatf("credit_trickle: at most %0d answered beats of channel 0 unsent, %0d beats lost to the reset",
                   held_peak[0], lost_beats[0]));
    for (int c = 0; c < CHANNELS; c++)
      if (lost_beats[c] != (c == 0 ? BUFFER_BEATS : 0))
        fail($sformatf("channel %0d lost %0d beats to the reset, expected %0d",
                       c, lost_beats[c], c == 0 ? BUFFER_BEATS : 0));
  endtask

  // A driver that waits for HASH_STATUS[0] before it writes the limits would wait for good, so
  // the late case is given this many core cycles and then released
  localparam int LATE_LIMIT_CYCLES = 2000;

  task automatic wait_hash_done(int cycles, output bit done, output int waited);
    logic [31:0] status;
    longint start;
    // Register reads end on a core rising edge, so the count is taken at falling edges only
    @(negedge core_clk);
    start = core_cycle;
    do begin
      wait_core(20);
      read_register(REG_HASH_STATUS, status);
      @(negedge core_clk);
    end while (status[0] !== 1'b0 && core_cycle - start < longint'(cycles));
    done = (status[0] === 1'b0);
    waited = int'(core_cycle - start);
  endtask

  task automatic reset_during_change(int channel, int index, logic [30:0] value, bit late);
    string where;
    logic [31:0] status;
    bit done;
    int waited;
    int start [CHANNELS];

    where = late ? "C4 late limits" : "C4 limits first";
    step = where;

    // Channel at its limit with credit withheld, its buffer full and two of its lines in each window
    withhold[channel] = 1'b1;
    for (int p = 0; p < PORTS; p++)
      push_lines_to(p, channel, (16 + BUFFER_BEATS) / 2 / PORTS + 2);
    wait_stuck(3000.0, where);
    wait_aw_sent(100.0, where);
    if (pending_beats(channel) != BUFFER_BEATS + 16)
      fail($sformatf("%s: channel %0d owes %0d beats before the change, expected %0d",
                     where, channel, pending_beats(channel), BUFFER_BEATS + 16));

    // The change waits at its drain step. Lines offered meanwhile are taken after it, with the new masks.
    write_hash(index, value);
    streams(MODE_RANDOM, 1'b1, 2);
    wait_core(40);
    read_register(REG_HASH_STATUS, status);
    if (status !== 32'd1)
      fail($sformatf("%s: HASH_STATUS %08h before the channel reset, the change should wait for credit", where, status));

    lost_beats = '{0, 0, 0, 0};
    chan_reset_pulse(reset_cycles(chan_period), 0);
    withhold[channel] = 1'b0;

    if (late) begin
      start = beats_out;
      wait_hash_done(LATE_LIMIT_CYCLES, done, waited);
      if (done)
        fail($sformatf("%s: hash change ended %0d cycles after the channel reset with no limit written, and channel %0d has sent %0d of the beats left in the windows",
                       where, waited, channel, beats_out[channel] - start[channel]));
      else
        note($sformatf("%s: hash change still pending after %0d cycles, as documented", where, waited));
    end
    for (int c = 0; c < CHANNELS; c++)
      write_limit(c, 16);
    wait_hash_done(LATE_LIMIT_CYCLES, done, waited);
    if (!done)
      fail($sformatf("%s: HASH_STATUS[0] still set %0d cycles after the last limit write", where, waited));
    else
      note($sformatf("%s: hash change ended %0d cycles after the last limit write", where, waited));

    // Window lines leave at the addresses of the old masks, later lines at those of the new
    streams(MODE_RANDOM, 1'b1, 12);
    wait_core(4);
    wait_aw_sent(2000.0, where);
    finish_traffic(where);
    note($sformatf("%s: channel reset lost %0d %0d %0d %0d beats", where,
                   lost_beats[0], lost_beats[1], lost_beats[2], lost_beats[3]));
    for (int c = 0; c < CHANNELS; c++)
      if (lost_beats[c] != (c == channel ? BUFFER_BEATS : 0))
        fail($sformatf("%s: channel %0d lost %0d beats, expected %0d (its full buffer, and none of the window lines)",
                       where, c, lost_beats[c], c == channel ? BUFFER_BEATS : 0));
    expect_register(REG_HASH_STATUS, 32'd0);
    expect_register(index == 0 ? REG_HASH_SELECT0 : REG_HASH_SELECT1, {1'b0, value});
    check_error_register(4'd0);
  endtask

  task automatic run_chan_reset_hash();
    set_up(SELECT0, SELECT1, 16, 16, 3);
    reset_during_change(1, 0, 31'h1B7E_5A93, 1'b0);
    reset_during_change(2, 1, 31'h64D2_0F4B, 1'b1);
    // End on a core falling edge, so both simulators print the same cycle count
    wait_core(10);
  endtask

  // Reference case written by the reference model
  logic [255:0] reference_config [4];
  logic [255:0] reference_stim [65536];
  logic [255:0] reference_egress [65536];
  logic [255:0] reference_responses [16384];

  // Every element starts as all ones, which no token of these files can be, so a missing file or a
  // short one shows as a token that was never read
  localparam logic [255:0] UNREAD = '1;

  function automatic bit token_missing(logic [255:0] token, string what);
    if (token !== UNREAD)
      return 1'b0;
    fail($sformatf("reference files: %s missing", what));
    return 1'b1;
  endfunction

  task automatic run_reference();
    int lines;
    int beats;
    int responses;
    int index;
    int port;
    int len;
    aw_t aw;
    w_t beat;
    beat_t entry;
    b_t response;
    string names [4] = '{"tests/cases/reference_config.hex", "tests/cases/reference_stim.hex",
                         "tests/cases/reference_egress.hex", "tests/cases/reference_b.hex"};

    foreach (reference_config[i])
      reference_config[i] = UNREAD;
    foreach (reference_stim[i])
      reference_stim[i] = UNREAD;
    foreach (reference_egress[i])
      reference_egress[i] = UNREAD;
    foreach (reference_responses[i])
      reference_responses[i] = UNREAD;
    $readmemh(names[0], reference_config);
    $readmemh(names[1], reference_stim);
    $readmemh(names[2], reference_egress);
    $readmemh(names[3], reference_responses);
    if (token_missing(reference_config[3], names[0]) || token_missing(reference_stim[0], names[1]) ||
        token_missing(reference_egress[0], names[2]) || token_missing(reference_responses[0], names[3]))
      return;
    if (reference_stim[0] == 0) begin
      fail("reference stimulus is empty");
      return;
    end

    set_up(31'(reference_config[0]), 31'(reference_config[1]), int'(reference_config[2]),
            int'(reference_config[2]) > 16 ? int'(reference_config[2]) : 16, int'(reference_config[3]));

    // Expected beats and responses
    beats = int'(reference_egress[0]);
    if (token_missing(reference_egress[5 * beats], $sformatf("%s beat %0d", names[2], beats - 1)))
      return;
    for (int i = 0; i < beats; i++) begin
      entry.addr = 34'(reference_egress[1 + 5 * i + 2]);
      entry.mask = 32'(reference_egress[1 + 5 * i + 3]);
      entry.data = reference_egress[1 + 5 * i + 4];
      entry.optional = 1'b0;
      entry.expiry_ps = '0;
      entry.tag = '0;
      entry.answered = 1'b0;
      reference_beats[int'(reference_egress[1 + 5 * i]) % CHANNELS][int'(reference_egress[1 + 5 * i + 1]) % PORTS].push_back(entry);
    end
    responses = int'(reference_responses[0]);
    if (token_missing(reference_responses[3 * responses], $sformatf("%s response %0d", names[3], responses - 1)))
      return;
    for (int i = 0; i < responses; i++) begin
      response.id = 8'(reference_responses[1 + 3 * i + 1]);
      response.resp = 2'(reference_responses[1 + 3 * i + 2]);
      response.w_total = '0;
      response.supported = 1'b0;
      response.channel = '0;
      response.tag = '0;
      reference_b[int'(reference_responses[1 + 3 * i]) % PORTS].push_back(response);
    end

    // Stimulus in file order per port
    lines = int'(reference_stim[0]);
    index = 1;
    for (int i = 0; i < lines; i++) begin
      port = int'(reference_stim[index]) % PORTS;
      aw.id = 8'(reference_stim[index + 1]);
      aw.addr = 39'(reference_stim[index + 2]);
      aw.len = 8'(reference_stim[index + 3]);
      aw.size = 3'(reference_stim[index + 4]);
      aw.burst = 2'(reference_stim[index + 5]);
      if (token_missing(reference_stim[index + 5], $sformatf("%s AW %0d", names[1], i)))
        return;
      index += 6;
      aw_queue[port].push_back(aw);
      len = int'(aw.len);
      for (int b = 0; b <= len; b++) begin
        if (token_missing(reference_stim[index + 1], $sformatf("%s AW %0d beat %0d", names[1], i, b)))
          return;
        beat.data = reference_stim[index];
        beat.strb = 32'(reference_stim[index + 1]);
        beat.last = (b == len);
        index += 2;
        w_queue[port].push_back(beat);
      end
    end
    note($sformatf("reference case: %0d AWs, %0d beats, %0d responses", lines, beats, responses));
    reference_active = 1'b1;
    finish_traffic("reference", 12000.0);
    for (int p = 0; p < PORTS; p++)
      if (reference_b[p].size() != 0)
        fail($sformatf("port %0d: %0d reference B responses never came", p, reference_b[p].size()));
  endtask

  initial begin : sequencer
    #0;
    start_up();
    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "core_reset": run_core_reset();
      "chan_reset": run_chan_reset();
      "reg_reset": run_reg_reset();
      "hash_change": run_hash_change();
      "credit": run_credit();
      "shapes": run_shapes();
      "starve": run_starve();
      "registers": run_registers();
      "reference": run_reference();
      "credit_trickle": run_credit_trickle();
      "chan_reset_hash": run_chan_reset_hash();
      // The bench may have twelve runs, so the two counterexamples share one
      "counterexamples": begin
        run_credit_trickle();
        run_chan_reset_hash();
      end
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    // End state
    for (int p = 0; p < PORTS; p++)
      if (early_count[p] > 0)
        note($sformatf("port %0d took %0d W beats before their AW", p, early_count[p]));
    for (int p = 0; p < PORTS; p++)
      if (aw_queue[p].size() != 0 || b_queue[p].size() != 0 || open_lines[p].size() != 0)
        fail($sformatf("port %0d ends with %0d AWs unsent, %0d B responses owed", p, aw_queue[p].size(), b_queue[p].size()));
    for (int c = 0; c < CHANNELS; c++) begin
      if (pending_beats(c) != 0)
        fail($sformatf("channel %0d ends owing %0d beats", c, pending_beats(c)));
      if (occupancy[c] != 0)
        fail($sformatf("channel %0d ends with %0d credits unreturned", c, occupancy[c]));
    end
    end_run();
  end

endmodule
