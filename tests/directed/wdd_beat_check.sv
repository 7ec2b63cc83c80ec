// Beat latency, B timing and ingress handshake rules, bound into every wdd
module wdd_beat_check
  import wdd_pkg::*;
(
  input logic                                core_clock,
  input logic                                core_reset_n,
  input logic [NUM_PORTS-1:0]                awvalid,
  input logic [NUM_PORTS-1:0]                awready,
  input logic [NUM_PORTS-1:0][7:0]           awid,
  input logic [NUM_PORTS-1:0][38:0]          awaddr,
  input logic [NUM_PORTS-1:0][7:0]           awlen,
  input logic [NUM_PORTS-1:0][2:0]           awsize,
  input logic [NUM_PORTS-1:0][1:0]           awburst,
  input logic [NUM_PORTS-1:0]                wvalid,
  input logic [NUM_PORTS-1:0]                wready,
  input logic [NUM_PORTS-1:0][DATA_W-1:0]    wdata,
  input logic [NUM_PORTS-1:0][STRB_W-1:0]    wstrb,
  input logic [NUM_PORTS-1:0]                bvalid,
  input logic [NUM_PORTS-1:0]                bready,
  input logic [NUM_PORTS-1:0][7:0]           bid,
  input logic [NUM_PORTS-1:0][1:0]           bresp,
  input logic [LINE_W-3:0]                   select0,
  input logic [LINE_W-3:0]                   select1,
  input logic [NUM_CHANNELS-1:0]             wr_valid,
  input logic [NUM_CHANNELS-1:0][WORD_W-1:0] wr_word
);

  // Lines are sorted by when beat 0 was taken against its AW
  localparam int CASES = 5;
  localparam int CASE_EARLY = 0;
  localparam int CASE_WITH = 1;
  localparam int CASE_LATER = 4;
  localparam int LATENCY_TOP = 16;

  function automatic string case_name(int index);
    case (index)
      CASE_EARLY: return "W before AW";
      CASE_WITH: return "W with AW";
      2: return "W 1 after AW";
      3: return "W 2 after AW";
      default: return "W 3+ after AW";
    endcase
  endfunction

  typedef struct packed {
    logic [31:0] id_number;
    logic        supported;
    logic [1:0]  channel;
    logic [32:0] line;
    logic [8:0]  beats;
    logic [8:0]  taken;
    logic [63:0] aw_edge;
    logic [2:0]  category;
  } line_t;

  typedef struct packed {
    logic [DATA_W-1:0] data;
    logic [STRB_W-1:0] strb;
    logic [63:0]       taken_edge;
  } w_beat_t;

  typedef struct packed {
    logic [1:0]        port;
    logic [31:0]       id_number;
    logic              beat;
    logic [2:0]        category;
    logic [1:0]        channel;
    logic [32:0]       line;
    logic [DATA_W-1:0] data;
    logic [STRB_W-1:0] strb;
    logic [63:0]       ready_edge;
  } beat_t;

  typedef struct packed {
    logic [7:0]  id;
    logic [1:0]  resp;
    logic        supported;
    logic [31:0] id_number;
  } response_t;

  int     latency_limit = 0;
  int     error_count = 0;
  longint edge_count = 0;
  bit     armed = 1'b0;
  bit     reset_seen = 1'b0;

  line_t     open_lines [NUM_PORTS][$];
  w_beat_t   early_beats [NUM_PORTS][$];
  response_t responses [NUM_PORTS][$];
  beat_t     pending [logic [63:0]];
  int        written [int];
  longint    taken_edge [int];
  int        next_number = 0;

  // Counts for the summary
  int lines_seen [CASES];
  int latency_count [CASES][2][LATENCY_TOP + 1];
  int latency_worst [CASES][2];
  int aw_total [NUM_PORTS];
  int w_total [NUM_PORTS];
  int b_total [NUM_PORTS];
  int writes_total = 0;

  // Handshake state of the edge before
  logic [NUM_PORTS-1:0] aw_waiting;
  logic [NUM_PORTS-1:0] w_waiting;
  logic [NUM_PORTS-1:0] b_waiting;
  logic [NUM_PORTS-1:0] b_checked;
  logic [7:0]           aw_id_held [NUM_PORTS];
  logic [38:0]          aw_addr_held [NUM_PORTS];
  logic [12:0]          aw_shape_held [NUM_PORTS];
  logic [DATA_W-1:0]    w_data_held [NUM_PORTS];
  logic [STRB_W-1:0]    w_strb_held [NUM_PORTS];
  logic [9:0]           b_held [NUM_PORTS];

  initial begin
    void'($value$plusargs("latency_limit=%d", latency_limit));
    for (int index = 0; index < CASES; index++) begin
      lines_seen[index] = 0;
      for (int beat = 0; beat < 2; beat++) begin
        latency_worst[index][beat] = -1;
        for (int value = 0; value <= LATENCY_TOP; value++)
          latency_count[index][beat][value] = 0;
      end
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      aw_total[port] = 0;
      w_total[port] = 0;
      b_total[port] = 0;
    end
  end

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25)
      $display("ERROR at %0.3f ns (beat check, edge %0d): %s", $realtime, edge_count, message);
  endfunction

  function automatic void clear_state();
    for (int port = 0; port < NUM_PORTS; port++) begin
      open_lines[port].delete();
      early_beats[port].delete();
      responses[port].delete();
    end
    pending.delete();
    written.delete();
    taken_edge.delete();
    aw_waiting = '0;
    w_waiting = '0;
    b_waiting = '0;
    b_checked = '0;
  endfunction

  // Pairs taken W beats with the open line of their port, oldest first
  function automatic void pair_beats(int port);
    line_t   line;
    w_beat_t beat;
    beat_t   entry;
    longint  offset;
    logic [63:0] key;
    while (early_beats[port].size() > 0 && open_lines[port].size() > 0) begin
      beat = early_beats[port].pop_front();
      line = open_lines[port][0];
      if (line.taken == 0) begin
        offset = longint'(beat.taken_edge) - longint'(line.aw_edge);
        if (offset < 0)
          line.category = 3'(CASE_EARLY);
        else if (offset >= 3)
          line.category = 3'(CASE_LATER);
        else
          line.category = 3'(CASE_WITH + int'(offset));
        lines_seen[line.category]++;
      end
      if (line.supported) begin
        entry.port = 2'(port);
        entry.id_number = line.id_number;
        entry.beat = line.taken[0];
        entry.category = line.category;
        entry.channel = line.channel;
        entry.line = line.line;
        entry.data = beat.data;
        entry.strb = beat.strb;
        entry.ready_edge = (beat.taken_edge > line.aw_edge) ? beat.taken_edge : line.aw_edge;
        key = beat.data[63:0];
        if (pending.exists(key))
          fail($sformatf("port %0d: two beats in flight with data %016h", port, key));
        pending[key] = entry;
      end
      line.taken++;
      if (line.taken == line.beats) begin
        taken_edge[int'(line.id_number)] = longint'(beat.taken_edge);
        void'(open_lines[port].pop_front());
      end else
        open_lines[port][0] = line;
    end
  endfunction

  function automatic void take_aw(int port);
    line_t     line;
    response_t response;
    line.id_number = 32'(next_number);
    next_number++;
    line.supported = (awlen[port] == 8'd1) && (awsize[port] == 3'd5) && (awburst[port] == 2'd1) &&
                     (awaddr[port][5:0] == 6'd0);
    line.line = awaddr[port][38:6];
    line.channel = line.line[1:0] ^ hash_fold(line.line[32:2], select0, select1);
    line.beats = 9'(awlen[port]) + 9'd1;
    line.taken = '0;
    line.aw_edge = 64'(edge_count);
    line.category = 3'(CASE_LATER);
    open_lines[port].push_back(line);
    written[int'(line.id_number)] = 0;
    response.id = awid[port];
    response.resp = line.supported ? 2'd0 : 2'd2;
    response.supported = line.supported;
    response.id_number = line.id_number;
    responses[port].push_back(response);
    aw_total[port]++;
  endfunction

  function automatic void take_w(int port);
    w_beat_t beat;
    beat.data = wdata[port];
    beat.strb = wstrb[port];
    beat.taken_edge = 64'(edge_count);
    early_beats[port].push_back(beat);
    w_total[port]++;
  endfunction

  // Runs at the first edge that shows a response, before this edge's handshakes and writes are
  // counted, so everything it needs must have happened at an earlier edge
  function automatic void check_response(int port);
    response_t response;
    int number;
    if (responses[port].size() == 0) begin
      fail($sformatf("port %0d: bvalid with bid %02h and no AW waiting for its B", port, bid[port]));
      return;
    end
    response = responses[port][0];
    number = int'(response.id_number);
    if (bid[port] !== response.id || bresp[port] !== response.resp)
      fail($sformatf("port %0d: B with bid %02h bresp %0d, next in AW order is bid %02h bresp %0d",
                     port, bid[port], bresp[port], response.id, response.resp));
    if (!taken_edge.exists(number))
      fail($sformatf("port %0d: B for bid %02h before all W beats of its line were taken", port, response.id));
    else if (response.supported && written[number] < 2)
      fail($sformatf("port %0d: B for bid %02h with %0d of its 2 beats in the buffer",
                     port, response.id, written[number]));
  endfunction

  function automatic void take_write(int channel);
    logic [WORD_W-1:0] word;
    logic [63:0] key;
    beat_t entry;
    int latency;
    int number;
    word = wr_word[channel];
    key = word[WORD_DATA_LSB +: 64];
    writes_total++;
    if (!pending.exists(key)) begin
      fail($sformatf("channel %0d: buffer write of data %016h, which is no beat taken, or one already written",
                     channel, key));
      return;
    end
    entry = pending[key];
    pending.delete(key);
    if (int'(entry.channel) != channel)
      fail($sformatf("port %0d line %09h beat %0d written into buffer %0d, its channel is %0d",
                     entry.port, entry.line, entry.beat, channel, entry.channel));
    if (word[WORD_DATA_LSB +: DATA_W] !== entry.data || word[WORD_MASK_LSB +: STRB_W] !== entry.strb ||
        word[WORD_LINE_LSB +: LINE_W-2] !== entry.line[32:2] || word[WORD_BEAT_BIT] !== entry.beat)
      fail($sformatf("port %0d line %09h beat %0d: buffer word holds line %08h beat %0d mask %08h",
                     entry.port, entry.line, entry.beat, word[WORD_LINE_LSB +: LINE_W-2], word[WORD_BEAT_BIT],
                     word[WORD_MASK_LSB +: STRB_W]));
    latency = int'(edge_count - longint'(entry.ready_edge));
    latency_count[entry.category][entry.beat][latency < LATENCY_TOP ? latency : LATENCY_TOP]++;
    if (latency > latency_worst[entry.category][entry.beat])
      latency_worst[entry.category][entry.beat] = latency;
    if (latency_limit > 0 && latency > latency_limit)
      fail($sformatf("port %0d line %09h beat %0d (%s): written %0d core cycles after its later handshake, limit %0d",
                     entry.port, entry.line, entry.beat, case_name(int'(entry.category)), latency, latency_limit));
    number = int'(entry.id_number);
    written[number]++;
  endfunction

  always @(posedge core_clock) begin : watch
    edge_count++;
    if (core_reset_n !== 1'b1) begin
      reset_seen = (core_reset_n === 1'b0);
      armed = 1'b0;
      clear_state();
    end else if (!armed) begin
      armed = reset_seen;
    end else begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        // A valid, once raised, stays with its payload until ready
        if (aw_waiting[port] && (awvalid[port] !== 1'b1 || awid[port] !== aw_id_held[port] ||
            awaddr[port] !== aw_addr_held[port] ||
            {awlen[port], awsize[port], awburst[port]} !== aw_shape_held[port]))
          fail($sformatf("port %0d: AW dropped or changed before awready", port));
        if (w_waiting[port] && (wvalid[port] !== 1'b1 || wdata[port] !== w_data_held[port] ||
            wstrb[port] !== w_strb_held[port]))
          fail($sformatf("port %0d: W dropped or changed before wready", port));
        if (b_waiting[port] && (bvalid[port] !== 1'b1 || {bid[port], bresp[port]} !== b_held[port]))
          fail($sformatf("port %0d: B dropped or changed before bready", port));

        if (bvalid[port] === 1'b1 && !b_checked[port])
          check_response(port);
        if (awvalid[port] === 1'b1 && awready[port] === 1'b1)
          take_aw(port);
        if (wvalid[port] === 1'b1 && wready[port] === 1'b1)
          take_w(port);
        pair_beats(port);
        if (bvalid[port] === 1'b1 && bready[port] === 1'b1) begin
          if (responses[port].size() > 0) begin
            written.delete(int'(responses[port][0].id_number));
            taken_edge.delete(int'(responses[port][0].id_number));
            void'(responses[port].pop_front());
          end
          b_total[port]++;
        end

        aw_waiting[port] = (awvalid[port] === 1'b1) && (awready[port] !== 1'b1);
        w_waiting[port] = (wvalid[port] === 1'b1) && (wready[port] !== 1'b1);
        b_waiting[port] = (bvalid[port] === 1'b1) && (bready[port] !== 1'b1);
        b_checked[port] = b_waiting[port];
        aw_id_held[port] = awid[port];
        aw_addr_held[port] = awaddr[port];
        aw_shape_held[port] = {awlen[port], awsize[port], awburst[port]};
        w_data_held[port] = wdata[port];
        w_strb_held[port] = wstrb[port];
        b_held[port] = {bid[port], bresp[port]};
      end
      for (int channel = 0; channel < NUM_CHANNELS; channel++)
        if (wr_valid[channel] === 1'b1)
          take_write(channel);
    end
  end

  // Counts, and what is still owed at the end of a run. Returns the errors seen.
  function automatic int summary();
    string text;
    for (int port = 0; port < NUM_PORTS; port++) begin
      $display("BEATS port %0d: %0d AW, %0d W beats, %0d B", port, aw_total[port], w_total[port], b_total[port]);
      if (open_lines[port].size() != 0 || early_beats[port].size() != 0)
        fail($sformatf("port %0d ends with %0d lines short of W beats and %0d beats without an AW",
                       port, open_lines[port].size(), early_beats[port].size()));
      if (responses[port].size() != 0)
        fail($sformatf("port %0d ends with %0d B responses never given", port, responses[port].size()));
    end
    if (pending.num() != 0)
      fail($sformatf("%0d beats taken and never written into a buffer", pending.num()));
    for (int index = 0; index < CASES; index++)
      for (int beat = 0; beat < 2; beat++) begin
        if (latency_worst[index][beat] < 0)
          continue;
        text = "";
        for (int value = 0; value < LATENCY_TOP; value++)
          if (latency_count[index][beat][value] != 0)
            text = {text, $sformatf(" %0d:%0d", value, latency_count[index][beat][value])};
        if (latency_count[index][beat][LATENCY_TOP] != 0)
          text = {text, $sformatf(" %0d+:%0d", LATENCY_TOP, latency_count[index][beat][LATENCY_TOP])};
        $display("LATENCY %s, beat %0d: %0d lines, worst %0d, cycles:count%s", case_name(index), beat,
                 lines_seen[index], latency_worst[index][beat], text);
      end
    $display("BEATS %0d buffer writes, limit %0d, %0d errors", writes_total, latency_limit, error_count);
    return error_count;
  endfunction

endmodule

bind wdd wdd_beat_check u_beat_check (
  .core_clock   (core_clock),
  .core_reset_n (core_reset_n),
  .awvalid      ({in3_awvalid, in2_awvalid, in1_awvalid, in0_awvalid}),
  .awready      ({in3_awready, in2_awready, in1_awready, in0_awready}),
  .awid         ({in3_awid, in2_awid, in1_awid, in0_awid}),
  .awaddr       ({in3_awaddr, in2_awaddr, in1_awaddr, in0_awaddr}),
  .awlen        ({in3_awlen, in2_awlen, in1_awlen, in0_awlen}),
  .awsize       ({in3_awsize, in2_awsize, in1_awsize, in0_awsize}),
  .awburst      ({in3_awburst, in2_awburst, in1_awburst, in0_awburst}),
  .wvalid       ({in3_wvalid, in2_wvalid, in1_wvalid, in0_wvalid}),
  .wready       ({in3_wready, in2_wready, in1_wready, in0_wready}),
  .wdata        ({in3_wdata, in2_wdata, in1_wdata, in0_wdata}),
  .wstrb        ({in3_wstrb, in2_wstrb, in1_wstrb, in0_wstrb}),
  .bvalid       ({in3_bvalid, in2_bvalid, in1_bvalid, in0_bvalid}),
  .bready       ({in3_bready, in2_bready, in1_bready, in0_bready}),
  .bid          ({in3_bid, in2_bid, in1_bid, in0_bid}),
  .bresp        ({in3_bresp, in2_bresp, in1_bresp, in0_bresp}),
  .select0      (select0),
  .select1      (select1),
  .wr_valid     (wr_valid),
  .wr_word      (wr_word)
);
