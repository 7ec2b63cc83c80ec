// Uncontended lines, one at a time into an empty buffer, with W at, after and before its AW
module wdd_latency_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 4;
  localparam int CHANNELS = 4;
  localparam int CASES = 4;
  localparam int LINES_PER_PORT = 4;
  localparam int CREDIT_DELAY = 3;

  // Beat 0 of each line against its AW handshake, in core cycles. A negative value offers beat 0
  // first and the AW that many cycles after beat 0 was taken.
  localparam int CASE_OFFSET [CASES] = '{0, 1, 2, -2};

  // Clocks as in the locked bench, reg_clk rising on core_clk rising edges
  logic core_clk = 1'b0;
  logic chan_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic chan_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  initial begin
    fork
      forever begin
        #0.5;
        core_clk = 1'b1;
        reg_clk = ~reg_clk;
        #0.5;
        core_clk = 1'b0;
      end
      begin
        #0.37;
        forever begin
          chan_clk = 1'b1;
          #0.625;
          chan_clk = 1'b0;
          #0.625;
        end
      end
      begin
        #20000;
        fail("watchdog: run still going after 20 us");
        finish_run();
      end
    join_none
  end

  // Ingress, egress and register pins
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
  wire         csr_bvalid;
  logic        csr_bready = 1'b0;
  wire  [1:0]  csr_bresp;
  wire         csr_arready;
  wire         csr_rvalid;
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

`define LATENCY_TB_INGRESS(n) \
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

`define LATENCY_TB_EGRESS(n) \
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
    `LATENCY_TB_INGRESS(0)
    `LATENCY_TB_INGRESS(1)
    `LATENCY_TB_INGRESS(2)
    `LATENCY_TB_INGRESS(3)
    `LATENCY_TB_EGRESS(0)
    `LATENCY_TB_EGRESS(1)
    `LATENCY_TB_EGRESS(2)
    `LATENCY_TB_EGRESS(3)
    .csr_awvalid (csr_awvalid),
    .csr_awready (csr_awready),
    .csr_awaddr  (csr_awaddr),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (csr_wready),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (4'hF),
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

`undef LATENCY_TB_INGRESS
`undef LATENCY_TB_EGRESS

  int  error_count = 0;
  bit  run_ended = 1'b0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25)
      $display("ERROR at %0.3f ns (latency): %s", $realtime, message);
  endfunction

  task automatic finish_run();
    int checker_errors;
    if (run_ended)
      return;
    run_ended = 1'b1;
    if (dut.u_beat_check.latency_limit <= 0)
      fail("no +latency_limit given, so no latency was checked");
    checker_errors = dut.u_beat_check.summary();
    if (error_count == 0 && checker_errors == 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL (bench %0d, beat check %0d errors)", error_count, checker_errors);
    $finish;
  endtask

  // The active line. Pins change at falling edges only, from what the rising edge before sampled.
  bit          line_active = 1'b0;
  int          line_port;
  int          line_offset;
  logic [32:0] line_address;
  logic [7:0]  line_id;
  logic [255:0] line_data [2];
  logic [31:0] line_strb [2];

  // +drop_w_valid lowers wvalid once while a beat waits for wready, to see the check fail
  bit     drop_valid = 1'b0;
  bit     dropped = 1'b0;
  bit     w_waited = 1'b0;

  initial
    drop_valid = $test$plusargs("drop_w_valid");

  longint edge_count = 0;
  bit     aw_taken;
  longint aw_edge;
  int     w_taken;
  longint w0_edge;
  bit     b_taken;

  typedef struct packed {
    logic [33:0]  addr;
    logic [31:0]  mask;
    logic [255:0] data;
  } beat_t;

  beat_t expected [CHANNELS][$];

  always @(posedge core_clk) begin : sample
    edge_count++;
    for (int port = 0; port < PORTS; port++) begin
      if (!line_active || port != line_port) begin
        if (awvalid[port] || wvalid[port] || bvalid[port] === 1'b1)
          fail($sformatf("port %0d: handshake signal high on an idle port", port));
        continue;
      end
      if (awvalid[port] && awready[port]) begin
        aw_taken = 1'b1;
        aw_edge = edge_count;
      end
      w_waited = wvalid[port] && !wready[port];
      if (wvalid[port] && wready[port]) begin
        if (w_taken == 0)
          w0_edge = edge_count;
        w_taken++;
      end
      if (bvalid[port] === 1'b1 && bready[port]) begin
        if (bid[port] !== line_id || bresp[port] !== 2'd0)
          fail($sformatf("port %0d: B bid %02h bresp %0d, expected bid %02h OKAY", port, bid[port], bresp[port], line_id));
        b_taken = 1'b1;
      end
    end
  end

  always @(negedge core_clk) begin : master
    longint coming;
    int port;
    coming = edge_count + 1;
    if (line_active) begin
      port = line_port;

      // AW
      if (aw_taken)
        awvalid[port] = 1'b0;
      else if (!awvalid[port] && (line_offset >= 0 || (w_taken > 0 && coming >= w0_edge - longint'(line_offset)))) begin
        awvalid[port] = 1'b1;
        awid[port] = line_id;
        awaddr[port] = {line_address, 6'd0};
      end

      // W, beat 1 straight after beat 0
      if (w_taken >= 2)
        wvalid[port] = 1'b0;
      else if (w_taken == 1) begin
        wvalid[port] = 1'b1;
        wdata[port] = line_data[1];
        wstrb[port] = line_strb[1];
        wlast[port] = 1'b1;
      end else if (!wvalid[port] &&
                   (line_offset < 0 || (line_offset == 0 && awvalid[port]) ||
                    (line_offset > 0 && aw_taken && coming >= aw_edge + longint'(line_offset)))) begin
        wvalid[port] = 1'b1;
        wdata[port] = line_data[0];
        wstrb[port] = line_strb[0];
        wlast[port] = 1'b0;
      end

      if (drop_valid && !dropped && w_waited) begin
        wvalid[port] = 1'b0;
        dropped = 1'b1;
      end
    end
  end

  // Controller: every beat is checked in order per channel and its credit comes back a few clocks later
  longint chan_cycle = 0;
  longint arrivals [CHANNELS][$];

  always @(posedge chan_clk) begin : controller
    beat_t beat;
    chan_cycle++;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (pc_valid[channel] === 1'b1 && chan_rst_n) begin
        if (expected[channel].size() == 0)
          fail($sformatf("channel %0d: beat addr %09h with none expected", channel, pc_addr[channel]));
        else begin
          beat = expected[channel].pop_front();
          if (pc_addr[channel] !== beat.addr || pc_mask[channel] !== beat.mask || pc_data[channel] !== beat.data)
            fail($sformatf("channel %0d: beat addr %09h mask %08h, expected addr %09h mask %08h",
                           channel, pc_addr[channel], pc_mask[channel], beat.addr, beat.mask));
        end
        arrivals[channel].push_back(chan_cycle);
      end
      if (arrivals[channel].size() > 0 && chan_cycle - arrivals[channel][0] >= CREDIT_DELAY) begin
        void'(arrivals[channel].pop_front());
        pc_credit[channel] <= 1'b1;
      end else
        pc_credit[channel] <= 1'b0;
    end
  end

  // Register writes, driven at falling edges of reg_clk
  task automatic write_register(logic [7:0] address, logic [31:0] value);
    bit address_done;
    bit data_done;
    int waited;
    @(negedge reg_clk);
    csr_awaddr = address;
    csr_wdata = value;
    csr_awvalid = 1'b1;
    csr_wvalid = 1'b1;
    csr_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      @(posedge reg_clk);
      address_done |= csr_awvalid && csr_awready;
      data_done |= csr_wvalid && csr_wready;
      @(negedge reg_clk);
      if (address_done)
        csr_awvalid = 1'b0;
      if (data_done)
        csr_wvalid = 1'b0;
      if (++waited > 200) begin
        fail($sformatf("register write %02h not taken", address));
        return;
      end
    end
    do begin
      @(posedge reg_clk);
      if (++waited > 400) begin
        fail($sformatf("register write %02h got no response", address));
        return;
      end
    end while (csr_bvalid !== 1'b1);
    if (csr_bresp !== 2'd0)
      fail($sformatf("register write %02h: bresp %0d", address, csr_bresp));
    @(negedge reg_clk);
    csr_bready = 1'b0;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles)
      @(negedge core_clk);
  endtask

  // With the hash masks at reset (zero), a line goes to channel L[1:0]
  task automatic send_line(int port, int offset, int number);
    int channel;
    int waited;
    channel = (port + number) % CHANNELS;
    waited = 0;
    while (dut.buffer_empty[channel] !== 1'b1) begin
      @(negedge core_clk);
      if (++waited > 500) begin
        fail($sformatf("buffer %0d not empty before a line", channel));
        break;
      end
    end
    @(negedge core_clk);
    line_port = port;
    line_offset = offset;
    line_address = {8'h5A, 4'(port), 8'(number), 11'd0, 2'(channel)};
    line_id = 8'(number * 16 + port);
    for (int beat = 0; beat < 2; beat++) begin
      line_data[beat] = {8{32'h3C00_0000 + 32'(number * 256 + port * 16 + beat * 4)}};
      line_data[beat][63:32] = {8'hC3, 8'(offset), 8'(port), 8'(beat)};
      line_strb[beat] = 32'hFFFF_0000 >> (4 * beat + number);
      expected[channel].push_back({line_address, 1'(beat), line_strb[beat], line_data[beat]});
    end
    aw_taken = 1'b0;
    w_taken = 0;
    b_taken = 1'b0;
    line_active = 1'b1;
    waited = 0;
    while (!b_taken) begin
      @(negedge core_clk);
      if (++waited > 200) begin
        fail($sformatf("port %0d line %0d: no B within 200 cycles", port, number));
        break;
      end
    end
    line_active = 1'b0;
    awvalid[port] = 1'b0;
    wvalid[port] = 1'b0;
    if (w0_edge - aw_edge != longint'(offset))
      fail($sformatf("port %0d line %0d: beat 0 taken %0d cycles after its AW, case asks %0d",
                     port, number, w0_edge - aw_edge, offset));
    wait_core(8);
  endtask

  initial begin : sequencer
    #0.2;
    core_rst_n = 1'b0;
    chan_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #40;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    chan_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_core(20);
    for (int channel = 0; channel < CHANNELS; channel++)
      write_register(8'h10 + 8'(4 * channel), 32'd16);
    wait_core(40);

    for (int index = 0; index < CASES; index++)
      for (int port = 0; port < PORTS; port++)
        for (int number = 0; number < LINES_PER_PORT; number++)
          send_line(port, CASE_OFFSET[index], index * LINES_PER_PORT + number);

    wait_core(100);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (expected[channel].size() != 0)
        fail($sformatf("channel %0d: %0d beats never left", channel, expected[channel].size()));
    finish_run();
  end

endmodule
