// Resets under traffic with written hash masks (review rows E1 and E2), one run per +test=NAME
module wdd_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 4;
  localparam int CHANNELS = 4;

  localparam logic [7:0] REG_HASH_SELECT0 = 8'h04;
  localparam logic [7:0] REG_HASH_SELECT1 = 8'h08;
  localparam logic [7:0] REG_HASH_STATUS = 8'h0C;
  localparam logic [7:0] REG_CREDIT_LIMIT0 = 8'h10;

  real core_period = 1.0;
  real chan_period = 1.25;
  real reg_period = 2.0;

  // Shortest legal pulses: 16 cycles of the domain's clock and at least 20 ns
  localparam int CHAN_RESET_CYCLES = 20;
  localparam int REG_RESET_CYCLES = 16;

  localparam int LIMIT = 16;
  localparam int CREDIT_DELAY = 3;

  // Beats still owed by more than the egress pipelines can hold mean a buffer or a window is not
  // empty, so a hash change is still in its drain
  localparam int DRAIN_MARGIN = 4 * CHANNELS;

  localparam logic [30:0] E1_SELECT0 = 31'h3A5C_6E91;
  localparam logic [30:0] E1_SELECT1 = 31'h1D27_B4C6;

  string test_name = "chan_reset";
  string step = "start-up";

  // Clocks. reg_clk toggles on every core rising edge, as both come from one source.
  logic core_clk = 1'b0;
  logic chan_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic chan_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  real  chan_phase = 0.37;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = 1'b1;
      reg_clk = ~reg_clk;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    real period;
    real phase_ps;
    period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    chan_period = 1.25 * period;
    reg_period = 2.0 * period;
    chan_phase = 0.37 * period;
    if ($value$plusargs("chan_phase_ps=%f", phase_ps))
      chan_phase = phase_ps / 1000.0;
    #(chan_phase);
    forever begin
      chan_clk = 1'b1;
      #(chan_period / 2.0);
      chan_clk = 1'b0;
      #(chan_period / 2.0);
    end
  end

  // Pins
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
  wire  [7:0]  scan_out;

  initial
    for (int port = 0; port < PORTS; port++) begin
      awid[port] = '0;
      awaddr[port] = '0;
      wdata[port] = '0;
      wstrb[port] = '0;
    end

`define RESET_TB_INGRESS(n) \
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

`define RESET_TB_EGRESS(n) \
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
    `RESET_TB_INGRESS(0)
    `RESET_TB_INGRESS(1)
    `RESET_TB_INGRESS(2)
    `RESET_TB_INGRESS(3)
    `RESET_TB_EGRESS(0)
    `RESET_TB_EGRESS(1)
    `RESET_TB_EGRESS(2)
    `RESET_TB_EGRESS(3)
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

`undef RESET_TB_INGRESS
`undef RESET_TB_EGRESS

  // Errors and the end of a run
  int error_count = 0;
  bit run_ended = 1'b0;
  bit armed = 1'b0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30)
      $display("ERROR at %0.3f ns (%s, %s): %s", $realtime, test_name, step, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE  at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void figure(string name, int value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  task automatic end_run();
    if (run_ended)
      return;
    run_ended = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  initial begin
    #60000;
    fail("watchdog: run still going after 60 us");
    end_run();
  end

  // Lines and beats. A line's data names its port, number and beat, so every beat that leaves is
  // traced to its line whatever channel it took.
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic int line_id(int port, int number);
    return (port << 24) | number;
  endfunction

  function automatic logic [32:0] line_of(int port, int number);
    return {2'(port), 7'h2B, 24'(number)};
  endfunction

  function automatic logic [255:0] beat_data(int port, int number, int beat);
    logic [255:0] data;
    for (int word = 0; word < 4; word++)
      data[64 * word +: 64] = mix64({30'd0, 2'(port), 24'(number), 7'(word), 1'(beat)});
    data[31:0] = {4'hB, 1'b0, 2'(port), 1'(beat), 24'(number)};
    return data;
  endfunction

  function automatic logic [31:0] beat_strobe(int port, int number, int beat);
    logic [63:0] value;
    value = mix64({32'h5357_0000, 2'(port), 24'(number), 5'd0, 1'(beat)});
    return (number % 7 == 0) ? 32'hFFFF_FFFF : value[31:0];
  endfunction

  function automatic logic [1:0] channel_of(logic [32:0] line, logic [30:0] select0, logic [30:0] select1);
    return {line[1] ^ (^(line[32:2] & select1)), line[0] ^ (^(line[32:2] & select0))};
  endfunction

  // Beat states, by line id * 2 + beat, deleted when the beat leaves. A beat is owed from its W
  // handshake. A beat taken before the release of a datapath reset that had not left when the reset
  // was asserted belongs to a line in flight, which is undefined in memory. It may be lost, and if
  // it leaves it is checked like any other. Every beat taken after the release must leave.
  localparam int BEAT_OWED = 1;
  localparam int BEAT_OPTIONAL = 2;

  int          beat_state [int];
  real         aw_time [int];
  int          beats_sent = 0;
  real         phase_since = 0.0;
  int          phase_sent = 0;
  int          optional_sent = 0;
  int          lines_accepted = 0;

  function automatic void mark_in_flight();
    foreach (beat_state[key])
      beat_state[key] = BEAT_OPTIONAL;
  endfunction

  function automatic int count_owed(real aw_before);
    int total;
    total = 0;
    foreach (beat_state[key])
      if (beat_state[key] == BEAT_OWED && aw_time.exists(key / 2) && aw_time[key / 2] < aw_before)
        total++;
    return total;
  endfunction

  function automatic int count_state(int state);
    int total;
    total = 0;
    foreach (beat_state[key])
      if (beat_state[key] == state)
        total++;
    return total;
  endfunction

  // Mask epochs. A hash change stops AW from the third core edge after the edge that takes the
  // select write, and the masks in use move only at its end, so a line's masks follow from when its
  // AW was accepted. After a write that a register reset cut into, an epoch has two candidate sets,
  // and every beat in it must agree with the same one.
  localparam int MAX_EPOCHS = 64;
  localparam int PREDICT_NONE = 0;
  localparam int PREDICT_OLD = 1;

  int          epoch_count = 0;
  real         epoch_start [MAX_EPOCHS];
  logic [30:0] epoch_old [MAX_EPOCHS][2];
  logic [30:0] epoch_new [MAX_EPOCHS][2];
  bit          epoch_two [MAX_EPOCHS];
  int          epoch_case [MAX_EPOCHS];
  int          epoch_predict [MAX_EPOCHS];
  bit          epoch_old_alive [MAX_EPOCHS];
  bit          epoch_new_alive [MAX_EPOCHS];
  bit          epoch_mix_seen [MAX_EPOCHS];
  int          epoch_beats [MAX_EPOCHS];
  int          epoch_told [MAX_EPOCHS];

  function automatic void add_epoch(real start, logic [30:0] old0, logic [30:0] old1, bit two,
                                    logic [30:0] new0, logic [30:0] new1, int case_index, int predict);
    if (epoch_count == MAX_EPOCHS) begin
      fail("bench: too many mask epochs");
      return;
    end
    epoch_start[epoch_count] = start;
    epoch_old[epoch_count] = '{old0, old1};
    epoch_new[epoch_count] = '{new0, new1};
    epoch_two[epoch_count] = two;
    epoch_case[epoch_count] = case_index;
    epoch_predict[epoch_count] = predict;
    epoch_old_alive[epoch_count] = 1'b1;
    epoch_new_alive[epoch_count] = two;
    epoch_mix_seen[epoch_count] = 1'b0;
    epoch_beats[epoch_count] = 0;
    epoch_told[epoch_count] = 0;
    epoch_count++;
  endfunction

  function automatic int epoch_of(real accepted);
    for (int index = epoch_count - 1; index >= 0; index--)
      if (epoch_start[index] <= accepted)
        return index;
    return 0;
  endfunction

  // Select registers and masks in use, as the reference model keeps them
  logic [30:0] registers [2] = '{31'd0, 31'd0};
  logic [30:0] in_use [2] = '{31'd0, 31'd0};

  initial
    add_epoch(0.0, 31'd0, 31'd0, 1'b0, 31'd0, 31'd0, -1, PREDICT_NONE);

  // Ingress masters. Each port sends its own sequential lines, AW with W beat 0 and beat 1 in the
  // next cycle, at full rate. Pins change at falling edges from what the rising edge sampled. The
  // logic behind a port in core reset ignores the handshakes of that edge, and so does the master.
  bit          streams_on = 1'b0;
  int          port_number [PORTS] = '{0, 0, 0, 0};
  bit          port_busy [PORTS] = '{0, 0, 0, 0};
  bit          port_aw_done [PORTS] = '{0, 0, 0, 0};
  int          port_w_done [PORTS] = '{0, 0, 0, 0};
  logic [7:0]  b_expected [PORTS][$];
  int          b_total = 0;

  always @(posedge core_clk) begin : masters
    int id;
    for (int port = 0; port < PORTS; port++) begin
      id = line_id(port, port_number[port]);
      if (!core_rst_n) begin
        if (port_busy[port] && (port_aw_done[port] || port_w_done[port] > 0))
          port_busy[port] = 1'b0;
        b_expected[port].delete();
        continue;
      end

      if (port_busy[port] && awvalid[port] && awready[port] === 1'b1) begin
        port_aw_done[port] = 1'b1;
        aw_time[id] = $realtime;
        b_expected[port].push_back(8'(port_number[port]));
        lines_accepted++;
      end
      if (port_busy[port] && wvalid[port] && wready[port] === 1'b1) begin
        beat_state[id * 2 + port_w_done[port]] = chan_rst_n ? BEAT_OWED : BEAT_OPTIONAL;
        port_w_done[port]++;
      end
      if (bvalid[port] === 1'b1 && bready[port]) begin
        if (b_expected[port].size() == 0)
          fail($sformatf("port %0d: B response bid %02h with no line waiting", port, bid[port]));
        else if (bid[port] !== b_expected[port][0] || bresp[port] !== 2'd0)
          fail($sformatf("port %0d: B response bid %02h bresp %0d, expected bid %02h OKAY", port, bid[port],
                         bresp[port], b_expected[port][0]));
        if (b_expected[port].size() != 0)
          void'(b_expected[port].pop_front());
        b_total++;
      end

      if (port_busy[port] && port_aw_done[port] && port_w_done[port] == 2)
        port_busy[port] = 1'b0;
      if (!port_busy[port] && streams_on) begin
        port_number[port]++;
        port_busy[port] = 1'b1;
        port_aw_done[port] = 1'b0;
        port_w_done[port] = 0;
      end
    end
  end

  always @(negedge core_clk) begin : master_pins
    for (int port = 0; port < PORTS; port++) begin
      awvalid[port] = port_busy[port] && !port_aw_done[port];
      awid[port] = 8'(port_number[port]);
      awaddr[port] = {line_of(port, port_number[port]), 6'd0};
      wvalid[port] = port_busy[port] && port_w_done[port] < 2;
      wdata[port] = beat_data(port, port_number[port], port_w_done[port] % 2);
      wstrb[port] = beat_strobe(port, port_number[port], port_w_done[port] % 2);
      wlast[port] = (port_w_done[port] == 1);
    end
  end

  // Egress check and controller model. Every beat that leaves is traced by its data to the line
  // it came from. Its channel must be the hash of that line with the masks in use when its AW was
  // accepted, its address {L, beat}, and its mask and data as written. Beats of one port on one
  // channel leave in AW order. Credits come back CREDIT_DELAY clocks after each beat.
  longint chan_cycle = 0;
  int     chan_reset_edges = 0;
  longint arrivals [CHANNELS][$];
  int     last_order [CHANNELS][PORTS];
  bit     withhold = 1'b0;

  initial
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int port = 0; port < PORTS; port++)
        last_order[channel][port] = -1;

  function automatic void check_set(int channel, logic [33:0] address, logic [32:0] line, int beat,
                                    logic [30:0] select0, logic [30:0] select1, string what);
    logic [1:0] want;
    want = channel_of(line, select0, select1);
    if (2'(channel) != want)
      fail($sformatf("line %09h beat %0d: wrong channel, left on pc%0d, the %s masks %08h %08h give pc%0d",
                     line, beat, channel, what, select0, select1, want));
    if (address !== {line, 1'(beat)})
      fail($sformatf("line %09h beat %0d on pc%0d: wrong address %09h, expected %09h (%s masks %08h %08h)",
                     line, beat, channel, address, {line, 1'(beat)}, what, select0, select1));
  endfunction

  function automatic void check_beat(int channel);
    logic [255:0] data;
    logic [33:0]  address;
    logic [32:0]  line;
    int port;
    int number;
    int beat;
    int id;
    int key;
    int epoch;
    bit old_fits;
    bit new_fits;
    data = pc_data[channel];
    address = pc_addr[channel];
    port = int'(data[26:25]);
    beat = int'(data[24]);
    number = int'(data[23:0]);
    id = line_id(port, number);
    key = id * 2 + beat;
    if (data[31:28] != 4'hB || !beat_state.exists(key)) begin
      fail($sformatf("pc%0d: beat addr %09h data %08h was never taken or has left before", channel,
                     address, data[31:0]));
      return;
    end
    if (!aw_time.exists(id)) begin
      fail($sformatf("pc%0d: beat addr %09h of port %0d line %0d left before its AW was accepted", channel,
                     address, port, number));
      return;
    end
    if (beat_state[key] == BEAT_OPTIONAL)
      optional_sent++;
    beat_state.delete(key);
    beats_sent++;
    if (aw_time[id] > phase_since)
      phase_sent++;
    line = line_of(port, number);

    if (data !== beat_data(port, number, beat) || pc_mask[channel] !== beat_strobe(port, number, beat))
      fail($sformatf("pc%0d: port %0d line %0d beat %0d with wrong data or mask %08h", channel, port, number,
                     beat, pc_mask[channel]));
    if (number * 2 + beat <= last_order[channel][port])
      fail($sformatf("pc%0d: port %0d line %0d beat %0d after line %0d beat %0d", channel, port, number, beat,
                     last_order[channel][port] / 2, last_order[channel][port] % 2));
    last_order[channel][port] = number * 2 + beat;

    epoch = epoch_of(aw_time[id]);
    epoch_beats[epoch]++;
    if (!epoch_two[epoch]) begin
      check_set(channel, address, line, beat, epoch_old[epoch][0], epoch_old[epoch][1], "written");
      return;
    end
    old_fits = (2'(channel) == channel_of(line, epoch_old[epoch][0], epoch_old[epoch][1])) &&
               (address === {line, 1'(beat)});
    new_fits = (2'(channel) == channel_of(line, epoch_new[epoch][0], epoch_new[epoch][1])) &&
               (address === {line, 1'(beat)});
    if (old_fits != new_fits)
      epoch_told[epoch]++;
    epoch_old_alive[epoch] &= old_fits;
    epoch_new_alive[epoch] &= new_fits;
    if (!epoch_old_alive[epoch] && !epoch_new_alive[epoch] && !epoch_mix_seen[epoch]) begin
      epoch_mix_seen[epoch] = 1'b1;
      fail($sformatf("case %0d: masks in use match neither the old nor the new set: line %09h beat %0d left on pc%0d with address %09h, old set gives pc%0d, new set pc%0d",
                     epoch_case[epoch], line, beat, channel, address,
                     channel_of(line, epoch_old[epoch][0], epoch_old[epoch][1]),
                     channel_of(line, epoch_new[epoch][0], epoch_new[epoch][1])));
    end
  endfunction

  always @(posedge chan_clk) begin : egress_check
    chan_cycle++;
    chan_reset_edges = chan_rst_n ? 0 : chan_reset_edges + 1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      // The first edge of a channel reset still shows the output register of the cycle before
      if (pc_valid[channel] === 1'b1) begin
        if (chan_reset_edges >= 2)
          fail($sformatf("pc%0d_valid high during channel reset", channel));
        else
          check_beat(channel);
        if (chan_reset_edges == 0)
          arrivals[channel].push_back(chan_cycle);
      end else if (pc_valid[channel] !== 1'b0 && armed)
        fail($sformatf("pc%0d_valid is unknown", channel));

      if (!chan_rst_n) begin
        arrivals[channel].delete();
        pc_credit[channel] <= 1'b0;
      end else if (!withhold && arrivals[channel].size() > 0 && chan_cycle - arrivals[channel][0] >= longint'(CREDIT_DELAY)) begin
        void'(arrivals[channel].pop_front());
        pc_credit[channel] <= 1'b1;
      end else
        pc_credit[channel] <= 1'b0;
    end
  end

  // Register master: one write and one read engine, each driven from the rising edge on requests
  // posted at a falling edge. A register reset ends a transfer in flight without a response.
  bit          write_request = 1'b0;
  bit          write_active = 1'b0;
  bit          write_finished = 1'b0;
  bit          write_aborted = 1'b0;
  bit          write_aw_done;
  bit          write_w_done;
  logic [7:0]  write_address;
  logic [31:0] write_value;
  logic [1:0]  write_response;
  real         write_taken_time;
  real         write_response_time;
  int          write_waited;

  always @(posedge reg_clk) begin : write_engine
    if (write_active) begin
      write_waited++;
      if (csr_awvalid && csr_awready === 1'b1) begin
        write_aw_done = 1'b1;
        csr_awvalid <= 1'b0;
      end
      if (csr_wvalid && csr_wready === 1'b1) begin
        write_w_done = 1'b1;
        csr_wvalid <= 1'b0;
      end
      if (write_aw_done && write_w_done && write_taken_time < 0.0)
        write_taken_time = $realtime;
      if (csr_bvalid === 1'b1 && write_response_time < 0.0)
        write_response_time = $realtime;
      if (!reg_rst_n || write_waited > 4000) begin
        if (reg_rst_n)
          fail($sformatf("register write %02h: no response in 4000 cycles", write_address));
        csr_awvalid <= 1'b0;
        csr_wvalid <= 1'b0;
        csr_bready <= 1'b0;
        write_aborted = 1'b1;
        write_active = 1'b0;
        write_finished = 1'b1;
      end else if (csr_bvalid === 1'b1 && csr_bready) begin
        write_response = csr_bresp;
        csr_bready <= 1'b0;
        write_active = 1'b0;
        write_finished = 1'b1;
      end
    end else if (write_request) begin
      write_request = 1'b0;
      write_active = 1'b1;
      write_waited = 0;
      write_aw_done = 1'b0;
      write_w_done = 1'b0;
      write_taken_time = -1.0;
      write_response_time = -1.0;
      csr_awaddr <= write_address;
      csr_wdata <= write_value;
      csr_wstrb <= 4'hF;
      csr_awvalid <= 1'b1;
      csr_wvalid <= 1'b1;
      csr_bready <= 1'b1;
    end
  end

  bit          read_request = 1'b0;
  bit          read_active = 1'b0;
  bit          read_finished = 1'b0;
  logic [7:0]  read_address;
  logic [31:0] read_value;
  int          read_waited;

  always @(posedge reg_clk) begin : read_engine
    if (read_active) begin
      read_waited++;
      if (csr_arvalid && csr_arready === 1'b1)
        csr_arvalid <= 1'b0;
      if (!reg_rst_n || read_waited > 400) begin
        if (reg_rst_n)
          fail($sformatf("register read %02h: no data in 400 cycles", read_address));
        csr_arvalid <= 1'b0;
        csr_rready <= 1'b0;
        read_value = 'x;
        read_active = 1'b0;
        read_finished = 1'b1;
      end else if (csr_rvalid === 1'b1 && csr_rready) begin
        read_value = csr_rdata;
        if (csr_rresp !== 2'd0)
          fail($sformatf("register read %02h: rresp %0d", read_address, csr_rresp));
        csr_rready <= 1'b0;
        read_active = 1'b0;
        read_finished = 1'b1;
      end
    end else if (read_request) begin
      read_request = 1'b0;
      read_active = 1'b1;
      read_waited = 0;
      csr_araddr <= read_address;
      csr_arvalid <= 1'b1;
      csr_rready <= 1'b1;
    end
  end

  task automatic post_write(logic [7:0] address, logic [31:0] value);
    @(negedge reg_clk);
    write_address = address;
    write_value = value;
    write_finished = 1'b0;
    write_aborted = 1'b0;
    write_taken_time = -1.0;
    write_response_time = -1.0;
    write_request = 1'b1;
  endtask

  task automatic wait_write();
    while (!write_finished)
      @(negedge reg_clk);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] value);
    post_write(address, value);
    wait_write();
    if (write_aborted || write_response !== 2'd0)
      fail($sformatf("register write %02h: %s", address,
                     write_aborted ? "no response" : $sformatf("bresp %0d", write_response)));
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    @(negedge reg_clk);
    read_address = address;
    read_finished = 1'b0;
    read_request = 1'b1;
    while (!read_finished)
      @(negedge reg_clk);
    value = read_value;
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] want);
    logic [31:0] value;
    read_register(address, value);
    if (value !== want)
      fail($sformatf("register %02h reads %08h, expected %08h", address, value, want));
  endtask

  // HASH_STATUS[0] must fall within the time given
  task automatic wait_status_clear(real timeout_ns);
    logic [31:0] status;
    real deadline;
    deadline = $realtime + timeout_ns;
    do begin
      read_register(REG_HASH_STATUS, status);
      if (status !== 32'd0 && $realtime > deadline) begin
        fail($sformatf("HASH_STATUS still %08h after %0.0f ns", status, timeout_ns));
        break;
      end
    end while (status !== 32'd0);
  endtask

  task automatic write_limits();
    for (int channel = 0; channel < CHANNELS; channel++)
      write_register(REG_CREDIT_LIMIT0 + 8'(4 * channel), 32'(LIMIT));
  endtask

  // A select write that no reset cuts into: lines whose AW comes after its change are hashed with
  // the registers as written. The response comes at the edge after the one that took the write.
  task automatic write_select(int index, logic [30:0] value);
    write_register(index == 0 ? REG_HASH_SELECT0 : REG_HASH_SELECT1, {1'b0, value});
    registers[index] = value;
    in_use = registers;
    add_epoch(write_response_time + 0.5 * core_period, registers[0], registers[1], 1'b0, 31'd0, 31'd0, -1,
              PREDICT_NONE);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles)
      @(negedge core_clk);
  endtask

  // Fills the buffers with credit held back, then lets them drain again
  task automatic fill_buffers();
    withhold = 1'b1;
    wait_core(200);
    withhold = 1'b0;
    wait_core(10);
  endtask

  // Resets are driven at a falling edge of their own clock
  task automatic core_reset_pulse(int cycles);
    @(negedge core_clk);
    mark_in_flight();
    core_rst_n = 1'b0;
    repeat (cycles)
      @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic chan_reset_pulse(int cycles);
    @(negedge chan_clk);
    mark_in_flight();
    chan_rst_n = 1'b0;
    repeat (cycles)
      @(negedge chan_clk);
    chan_rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(int cycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (cycles)
      @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic power_up(logic [30:0] select0, logic [30:0] select1);
    #0.2;
    core_rst_n = 1'b0;
    chan_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #40;
    @(negedge chan_clk);
    chan_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_core(20);
    armed = 1'b1;
    write_limits();
    write_select(0, select0);
    wait_status_clear(2000.0);
    write_select(1, select1);
    wait_status_clear(2000.0);
    expect_register(REG_HASH_SELECT0, {1'b0, select0});
    expect_register(REG_HASH_SELECT1, {1'b0, select1});
  endtask

  // Stops the streams and waits until every owed beat has left and every B has come
  task automatic drain(string where);
    real deadline;
    bit busy;
    streams_on = 1'b0;
    deadline = $realtime + 5000.0;
    do begin
      @(negedge core_clk);
      busy = count_state(BEAT_OWED) != 0;
      for (int port = 0; port < PORTS; port++)
        busy |= port_busy[port] || b_expected[port].size() != 0;
      if (busy && $realtime > deadline) begin
        fail($sformatf("%s: %0d beats owed, B responses owed %0d %0d %0d %0d after 5000 ns", where,
                       count_state(BEAT_OWED), b_expected[0].size(), b_expected[1].size(),
                       b_expected[2].size(), b_expected[3].size()));
        break;
      end
    end while (busy);
    wait_core(40);
  endtask

  // Traffic must flow again after a reset: beats of lines accepted since it must leave
  task automatic expect_traffic(string what);
    note($sformatf("%s: %0d beats of lines accepted since the release have left", what, phase_sent));
    if (phase_sent < 64)
      fail($sformatf("%s: only %0d beats of lines accepted since the release have left", what, phase_sent));
  endtask

  // Review row E1: a datapath reset alone during traffic, with non-zero masks written. The masks in use stay
  // the written ones throughout.
  task automatic run_datapath_reset(bit channel);
    int lost;
    string name;
    name = channel ? "channel reset" : "core reset";
    power_up(E1_SELECT0, E1_SELECT1);
    step = "traffic";
    streams_on = 1'b1;
    wait_core(800);
    for (int pulse = 0; pulse < 2; pulse++) begin
      step = $sformatf("%s %0d", name, pulse + 1);
      if (pulse == 1)
        fill_buffers();
      note($sformatf("%s of %0d cycles with %0d beats owed", name,
                     channel ? (pulse == 0 ? CHAN_RESET_CYCLES : 120) : (pulse == 0 ? pulse_cycles(core_period) : 200),
                     count_state(BEAT_OWED)));
      if (channel) begin
        chan_reset_pulse(pulse == 0 ? CHAN_RESET_CYCLES : 120);
        phase_since = $realtime;
        phase_sent = 0;
        // Limits in use are cleared by the reset, and software writes them again at once
        write_limits();
      end else begin
        core_reset_pulse(pulse == 0 ? pulse_cycles(core_period) : 200);
        phase_since = $realtime;
        phase_sent = 0;
      end
      wait_core(800);
      expect_traffic($sformatf("after %s %0d", name, pulse + 1));
      expect_register(REG_HASH_STATUS, 32'd0);
      expect_register(REG_HASH_SELECT0, {1'b0, E1_SELECT0});
      expect_register(REG_HASH_SELECT1, {1'b0, E1_SELECT1});
    end
    step = "drain";
    drain(name);
    lost = count_state(BEAT_OPTIONAL);
    figure("lines_accepted", lines_accepted);
    figure("b_responses", b_total);
    figure("beats_checked", beats_sent);
    figure("beats_in_flight_sent", optional_sent);
    figure("beats_in_flight_lost", lost);
  endtask

  // Review row E2: nine cases of a register reset k = 0 to 8 reg_clk edges after the edge that takes a select
  // write (k = 0: the reset is seen at that edge). Each case starts with a register reset alone,
  // so the registers hold 0 while the masks in use stay, and then writes one select, as software
  // rewriting the selects after a reset would. Old and new sets then differ in both selects, so a
  // select taken from each set shows.
  function automatic logic [30:0] case_value(int index, int which);
    logic [63:0] seed;
    logic [63:0] value;
    seed = 64'(index * 4 + which + 1);
    value = mix64(seed * 64'h9E37_79B9_7F4A_7C15);
    return value[30:0] | 31'h0000_0101;
  endfunction

  // Rule of the reference model's register_reset_outcome: a reset at the edge that takes the write
  // (the core never sees it) or during the change's drain ends with the old masks, one that finds
  // the change loading or done ends with the new ones
  function automatic int predicted_outcome(int edges_after, int owed);
    if (edges_after == 0 || owed > DRAIN_MARGIN)
      return PREDICT_OLD;
    return PREDICT_NONE;
  endfunction

  task automatic register_reset_case(int case_index);
    int index;
    int owed;
    logic [30:0] value;
    logic [30:0] asked [2];
    logic [30:0] rewrite [2];
    logic [31:0] status;
    real taken;
    real start;
    real select0_start;
    string response;

    // A register reset alone keeps the masks in use and clears what reads show
    step = $sformatf("case %0d, register reset alone", case_index);
    reg_reset_pulse(REG_RESET_CYCLES);
    registers = '{31'd0, 31'd0};
    expect_register(REG_HASH_STATUS, 32'd0);
    expect_register(REG_HASH_SELECT0, 32'd0);
    expect_register(REG_HASH_SELECT1, 32'd0);
    wait_core(100);

    // The select write and the reset that cuts into it, with full buffers draining
    step = $sformatf("case %0d, reset %0d cycles after the write", case_index, case_index);
    fill_buffers();
    index = case_index % 2;
    value = case_value(case_index, 0);
    asked = registers;
    asked[index] = value;
    post_write(index == 0 ? REG_HASH_SELECT0 : REG_HASH_SELECT1, {1'b0, value});
    while (write_taken_time < 0.0 && !write_finished)
      @(negedge reg_clk);
    taken = write_taken_time + reg_period;
    start = taken + 2.5 * core_period;
    repeat (case_index)
      @(negedge reg_clk);
    owed = count_owed(start);
    add_epoch(start, in_use[0], in_use[1], 1'b1, asked[0], asked[1], case_index,
              predicted_outcome(case_index, owed));
    reg_rst_n = 1'b0;
    repeat (REG_RESET_CYCLES)
      @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait_write();
    registers = '{31'd0, 31'd0};
    if (write_response_time >= 0.0 && (write_response_time - taken - reg_period > 0.01 ||
                                       taken + reg_period - write_response_time > 0.01))
      fail($sformatf("select write took effect at %0.3f ns, the bench counted from %0.3f ns",
                     write_response_time - reg_period, taken));
    response = write_aborted ? "cut off" : "given";
    note($sformatf("case %0d: HASH_SELECT%0d write of %08h taken at %0.3f ns, reset %0d cycles later with %0d beats owed, response %s",
                   case_index, index, value, taken, case_index, owed, response));

    // Pending while the change drains, then clear
    read_register(REG_HASH_STATUS, status);
    if (case_index == 0 && status !== 32'd0)
      fail($sformatf("HASH_STATUS %08h after a reset that the write never got past", status));
    if (case_index > 0 && count_owed(start) > DRAIN_MARGIN && status !== 32'd1)
      fail($sformatf("HASH_STATUS %08h while the cut change still drains %0d beats", status, count_owed(start)));
    wait_status_clear(4000.0);
    expect_register(REG_HASH_SELECT0, 32'd0);
    expect_register(REG_HASH_SELECT1, 32'd0);

    // Lines hashed with whatever set the change left in use
    step = $sformatf("case %0d, traffic after the reset", case_index);
    wait_core(300);

    // Software writes both selects again. No limit has been written since the register reset, so
    // the second write is answered at once while the first change drains, and HASH_STATUS stays 1
    // until the change that it asks for has ended.
    step = $sformatf("case %0d, selects written again", case_index);
    rewrite[0] = case_value(case_index, 1);
    rewrite[1] = case_value(case_index, 2);
    write_select(0, rewrite[0]);
    select0_start = epoch_start[epoch_count - 1];
    post_write(REG_HASH_SELECT1, {1'b0, rewrite[1]});
    wait_write();
    owed = count_owed(select0_start);
    if (write_aborted || write_response !== 2'd0)
      fail("HASH_SELECT1 write got no OKAY");
    else if (write_response_time - write_taken_time > 2.0 * reg_period + 0.01)
      fail($sformatf("HASH_SELECT1 write held for %0.3f ns after it was taken, with no limit written since the register reset",
                     write_response_time - write_taken_time));
    read_register(REG_HASH_STATUS, status);
    if (status !== 32'd1)
      fail($sformatf("HASH_STATUS %08h after the HASH_SELECT1 response, before its change can have ended", status));
    note($sformatf("case %0d: HASH_SELECT1 answered with %0d beats of the HASH_SELECT0 change still to drain",
                   case_index, owed));
    registers[1] = rewrite[1];
    in_use = registers;
    add_epoch(write_response_time + 0.5 * core_period, registers[0], registers[1], 1'b0, 31'd0, 31'd0, -1,
              PREDICT_NONE);
    wait_status_clear(4000.0);
    expect_register(REG_HASH_SELECT0, {1'b0, rewrite[0]});
    expect_register(REG_HASH_SELECT1, {1'b0, rewrite[1]});
    wait_core(400);
  endtask

  task automatic run_register_reset();
    string seen;
    string predicted;
    power_up(case_value(99, 0), case_value(99, 1));
    step = "traffic";
    streams_on = 1'b1;
    wait_core(600);
    for (int case_index = 0; case_index <= 8; case_index++)
      register_reset_case(case_index);
    step = "drain";
    drain("register resets");

    // Verdict of each case, once every beat has left
    for (int epoch = 0; epoch < epoch_count; epoch++) begin
      if (!epoch_two[epoch])
        continue;
      if (epoch_old_alive[epoch] && epoch_new_alive[epoch])
        seen = "not told apart";
      else if (epoch_old_alive[epoch])
        seen = "old set";
      else if (epoch_new_alive[epoch])
        seen = "new set";
      else
        seen = "neither set";
      predicted = epoch_predict[epoch] == PREDICT_OLD ? "old" : "either";
      $display("CASE %0d reset %0d cycles after the write: %s in use, %0d of %0d beats told the sets apart, rule gives %s",
               epoch_case[epoch], epoch_case[epoch], seen, epoch_told[epoch], epoch_beats[epoch], predicted);
      if (epoch_old_alive[epoch] && epoch_new_alive[epoch])
        fail($sformatf("case %0d: no beat told the old and new sets apart", epoch_case[epoch]));
      else if (epoch_predict[epoch] == PREDICT_OLD && !epoch_old_alive[epoch] && epoch_new_alive[epoch])
        fail($sformatf("case %0d: the new set in use after a register reset cut into its change, where release 1.2 keeps the old set",
                       epoch_case[epoch]));
    end
    figure("lines_accepted", lines_accepted);
    figure("b_responses", b_total);
    figure("beats_checked", beats_sent);
  endtask

  // Handshake outputs from the first edge of a reset. Each reset is asserted EDGE_DELAY after a
  // rising edge of its own clock while the masters hold valid, and every rising edge of that clock
  // until the release must see the domain's ready and valid outputs at 0.
  localparam real EDGE_DELAY = 0.3;
  localparam int CORE_DOMAIN = 0;
  localparam int CHAN_DOMAIN = 1;
  localparam int REG_DOMAIN = 2;

  bit edge_watch [3] = '{0, 0, 0};
  int edge_count [3] = '{0, 0, 0};
  int edges_checked = 0;

  function automatic void expect_low(int domain, string name, logic value);
    string clock_names [3] = '{"core_clk", "chan_clk", "reg_clk"};
    if (value !== 1'b0)
      fail($sformatf("%s %b at %s edge %0d after the reset was asserted", name, value, clock_names[domain],
                     edge_count[domain]));
  endfunction

  always @(posedge core_clk)
    if (edge_watch[CORE_DOMAIN] && !core_rst_n) begin
      edge_count[CORE_DOMAIN]++;
      edges_checked++;
      if (edge_count[CORE_DOMAIN] == 1 && !(awvalid[0] && wvalid[0]))
        fail("bench: port 0 not holding awvalid and wvalid at the first edge of the core reset");
      for (int port = 0; port < PORTS; port++) begin
        expect_low(CORE_DOMAIN, $sformatf("in%0d_awready", port), awready[port]);
        expect_low(CORE_DOMAIN, $sformatf("in%0d_wready", port), wready[port]);
        expect_low(CORE_DOMAIN, $sformatf("in%0d_bvalid", port), bvalid[port]);
      end
    end

  always @(posedge chan_clk)
    if (edge_watch[CHAN_DOMAIN] && !chan_rst_n) begin
      edge_count[CHAN_DOMAIN]++;
      edges_checked++;
      for (int channel = 0; channel < CHANNELS; channel++)
        expect_low(CHAN_DOMAIN, $sformatf("pc%0d_valid", channel), pc_valid[channel]);
    end

  always @(posedge reg_clk)
    if (edge_watch[REG_DOMAIN] && !reg_rst_n) begin
      edge_count[REG_DOMAIN]++;
      edges_checked++;
      if (edge_count[REG_DOMAIN] == 1 && !(csr_awvalid && csr_wvalid && csr_arvalid))
        fail("bench: the register master not holding csr_awvalid, csr_wvalid and csr_arvalid at the first edge");
      expect_low(REG_DOMAIN, "csr_awready", csr_awready);
      expect_low(REG_DOMAIN, "csr_wready", csr_wready);
      expect_low(REG_DOMAIN, "csr_arready", csr_arready);
      expect_low(REG_DOMAIN, "csr_bvalid", csr_bvalid);
      expect_low(REG_DOMAIN, "csr_rvalid", csr_rvalid);
    end

  // Shortest legal pulse in cycles of a clock: 16 cycles and at least 20 ns
  function automatic int pulse_cycles(real period);
    int cycles;
    cycles = 16;
    while (cycles * period < 20.0)
      cycles++;
    return cycles;
  endfunction

  // Port 0 is first made to wait with AW and W valid, by holding credit back until the buffers
  // fill. The core reset then comes after the edge at which its awready and wready rise, so a
  // design that keeps them a cycle into the reset completes both handshakes.
  task automatic core_reset_from_edge();
    int waited;
    bit found;
    withhold = 1'b1;
    wait_core(200);
    withhold = 1'b0;
    found = 1'b0;
    for (waited = 0; waited < 4000 && !found; waited++) begin
      @(posedge core_clk);
      #(EDGE_DELAY);
      found = awvalid[0] && wvalid[0] && port_busy[0] && !port_aw_done[0] && port_w_done[0] == 0 &&
              awready[0] === 1'b1 && wready[0] === 1'b1;
    end
    if (!found) begin
      fail("bench: port 0 never had awready and wready rise under a held AW and W");
      return;
    end
    note($sformatf("core reset asserted %0.1f ns after a core_clk edge, port 0 holding line %0d", EDGE_DELAY,
                   port_number[0]));
    mark_in_flight();
    edge_count[CORE_DOMAIN] = 0;
    edge_watch[CORE_DOMAIN] = 1'b1;
    core_rst_n = 1'b0;
    repeat (pulse_cycles(core_period))
      @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    edge_watch[CORE_DOMAIN] = 1'b0;
  endtask

  task automatic chan_reset_from_edge();
    int waited;
    bit found;
    found = 1'b0;
    for (waited = 0; waited < 4000 && !found; waited++) begin
      @(posedge chan_clk);
      #(EDGE_DELAY);
      found = (pc_valid !== '0) && !$isunknown(pc_valid);
    end
    if (!found) begin
      fail("bench: no channel sending");
      return;
    end
    note($sformatf("channel reset asserted %0.1f ns after a chan_clk edge, pc_valid %b", EDGE_DELAY, pc_valid));
    mark_in_flight();
    edge_count[CHAN_DOMAIN] = 0;
    edge_watch[CHAN_DOMAIN] = 1'b1;
    chan_rst_n = 1'b0;
    repeat (pulse_cycles(chan_period))
      @(posedge chan_clk);
    @(negedge chan_clk);
    chan_rst_n = 1'b1;
    edge_watch[CHAN_DOMAIN] = 1'b0;
  endtask

  // A write of the limit already in use and a read of HASH_STATUS start at one edge. The reset
  // follows while the slave shows every ready high, so a slave that keeps them a cycle into the
  // reset completes all three handshakes.
  task automatic reg_reset_from_edge();
    @(negedge reg_clk);
    write_address = REG_CREDIT_LIMIT0;
    write_value = 32'(LIMIT);
    write_finished = 1'b0;
    write_aborted = 1'b0;
    write_request = 1'b1;
    read_address = REG_HASH_STATUS;
    read_finished = 1'b0;
    read_request = 1'b1;
    @(posedge reg_clk);
    #(EDGE_DELAY);
    if (csr_awready !== 1'b1 || csr_wready !== 1'b1 || csr_arready !== 1'b1 || !csr_awvalid || !csr_arvalid)
      fail($sformatf("bench: register port not idle before the reset (awready %b wready %b arready %b)", csr_awready,
                     csr_wready, csr_arready));
    note($sformatf("register reset asserted %0.1f ns after a reg_clk edge, with a write and a read offered", EDGE_DELAY));
    edge_count[REG_DOMAIN] = 0;
    edge_watch[REG_DOMAIN] = 1'b1;
    reg_rst_n = 1'b0;
    repeat (pulse_cycles(reg_period))
      @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    edge_watch[REG_DOMAIN] = 1'b0;
    wait_write();
    while (!read_finished)
      @(negedge reg_clk);
    if (!write_aborted)
      fail("register write offered at a register reset got a response");
  endtask

  // Each reset alone under full traffic, asserted between two edges of its clock. The existing
  // checks of traffic, masks and B responses hold throughout.
  task automatic run_reset_edge();
    power_up(E1_SELECT0, E1_SELECT1);
    step = "traffic";
    streams_on = 1'b1;
    wait_core(400);
    if (EDGE_DELAY >= core_period / 2.0)
      fail("bench: EDGE_DELAY does not fall before the falling edge of core_clk");

    step = "core reset from an edge";
    core_reset_from_edge();
    phase_since = $realtime;
    phase_sent = 0;
    wait_core(800);
    expect_traffic("after the core reset");
    expect_register(REG_HASH_STATUS, 32'd0);

    step = "channel reset from an edge";
    chan_reset_from_edge();
    phase_since = $realtime;
    phase_sent = 0;
    write_limits();
    wait_core(800);
    expect_traffic("after the channel reset");
    expect_register(REG_HASH_STATUS, 32'd0);

    step = "register reset from an edge";
    phase_since = $realtime;
    phase_sent = 0;
    reg_reset_from_edge();
    registers = '{31'd0, 31'd0};
    expect_register(REG_HASH_STATUS, 32'd0);
    expect_register(REG_HASH_SELECT0, 32'd0);
    expect_register(REG_HASH_SELECT1, 32'd0);
    wait_core(800);
    expect_traffic("after the register reset");

    step = "drain";
    drain("reset edges");
    figure("edges_checked", edges_checked);
    figure("lines_accepted", lines_accepted);
    figure("b_responses", b_total);
    figure("beats_checked", beats_sent);
    figure("beats_in_flight_sent", optional_sent);
    figure("beats_in_flight_lost", count_state(BEAT_OPTIONAL));
  endtask

  // A register reset alone with no change pending, then a core reset alone. The first keeps the
  // written masks in use and clears the selects, including the copy that the core reloads from, so
  // the core reset's reload leaves masks of 0 and every line accepted after it is hashed with them.
  task automatic run_register_then_core();
    int told;
    power_up(E1_SELECT0, E1_SELECT1);
    step = "traffic";
    streams_on = 1'b1;
    wait_core(400);

    step = "register reset alone";
    reg_reset_pulse(REG_RESET_CYCLES);
    registers = '{31'd0, 31'd0};
    expect_register(REG_HASH_STATUS, 32'd0);
    expect_register(REG_HASH_SELECT0, 32'd0);
    expect_register(REG_HASH_SELECT1, 32'd0);
    phase_since = $realtime;
    phase_sent = 0;
    wait_core(400);
    expect_traffic("after the register reset");

    step = "core reset alone";
    core_reset_pulse(pulse_cycles(core_period));
    in_use = registers;
    add_epoch($realtime, 31'd0, 31'd0, 1'b0, 31'd0, 31'd0, -1, PREDICT_NONE);
    phase_since = $realtime;
    phase_sent = 0;
    wait_core(800);
    expect_traffic("after the core reset");
    expect_register(REG_HASH_STATUS, 32'd0);
    expect_register(REG_HASH_SELECT0, 32'd0);
    expect_register(REG_HASH_SELECT1, 32'd0);

    step = "drain";
    drain("register then core reset");

    // Lines after the core reset that the written masks would send elsewhere
    told = 0;
    foreach (aw_time[id])
      if (aw_time[id] > epoch_start[epoch_count - 1] &&
          channel_of(line_of(id >> 24, id & 24'hFF_FFFF), E1_SELECT0, E1_SELECT1) !=
          channel_of(line_of(id >> 24, id & 24'hFF_FFFF), 31'd0, 31'd0))
        told++;
    if (told == 0)
      fail("no line after the core reset tells masks of 0 from the written ones");
    figure("lines_told_apart", told);
    figure("lines_accepted", lines_accepted);
    figure("b_responses", b_total);
    figure("beats_checked", beats_sent);
    figure("beats_in_flight_sent", optional_sent);
    figure("beats_in_flight_lost", count_state(BEAT_OPTIONAL));
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "chan_reset": run_datapath_reset(1'b1);
      "core_reset": run_datapath_reset(1'b0);
      "reg_reset": run_register_reset();
      "reset_edge": run_reset_edge();
      "reg_then_core": run_register_then_core();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    end_run();
  end

endmodule
