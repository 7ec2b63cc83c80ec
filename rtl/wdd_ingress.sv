// One AXI4 write port on core_clk. Each accepted AW takes a window entry and
// a B queue place, and is shape-checked and hashed from the AW inputs as it is
// taken, so that its beat 0 can request in the next cycle. For each channel we
// request the next received beat of the oldest line to it, and an entry is
// freed at the edge that registers its beat 1 grant. B responses leave in AW
// order once a line is written or dropped.
module wdd_ingress
  import wdd_pkg::*;
#(
  parameter int LOOKASIDE_DEPTH = 2
) (
  input  logic                                     core_clk,
  input  logic                                     core_rst_n,
  input  logic                                     test_mode,

  input  logic                                     awvalid,
  output logic                                     awready,
  input  logic [7:0]                               awid,
  input  logic [38:0]                              awaddr,
  input  logic [7:0]                               awlen,
  input  logic [2:0]                               awsize,
  input  logic [1:0]                               awburst,
  input  logic                                     wvalid,
  output logic                                     wready,
  input  logic [DATA_W-1:0]                        wdata,
  input  logic [STRB_W-1:0]                        wstrb,
  // Beats are counted from awlen
  // verilator lint_off UNUSEDSIGNAL
  input  logic                                     wlast,
  // verilator lint_on UNUSEDSIGNAL
  output logic                                     bvalid,
  input  logic                                     bready,
  output logic [7:0]                               bid,
  output logic [1:0]                               bresp,

  input  logic [LINE_W-3:0]                        select0,
  input  logic [LINE_W-3:0]                        select1,
  input  logic                                     accept_enable,

  output logic [NUM_CHANNELS-1:0]                  request,
  output logic [NUM_CHANNELS-1:0][NUM_CHANNELS-1:0] request_older,
  output logic [NUM_CHANNELS-1:0]                  request_first,
  input  logic                                     grant_valid,
  input  logic [1:0]                               grant_channel,
  output logic [WORD_W-1:0]                        port_word,
  output logic                                     window_empty
);

  localparam int ENTRIES = LOOKASIDE_DEPTH;
  localparam int SLOT_W  = $clog2(BQUEUE_DEPTH);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    ENTRY_FREE,
    ENTRY_EARLY,
    ENTRY_LINE
  } entry_state_t;

  // Window entry control
  entry_state_t            entry_state    [ENTRIES];
  logic [ENTRIES-1:0]      entry_older    [ENTRIES];
  logic [ENTRIES-1:0]      entry_supported;
  logic [1:0]              entry_channel  [ENTRIES];
  logic [LINE_W-3:0]       entry_line     [ENTRIES];
  logic [7:0]              entry_len      [ENTRIES];
  logic [8:0]              entry_rx_count [ENTRIES];
  logic [ENTRIES-1:0]      entry_rx_done;
  logic [1:0]              entry_received [ENTRIES];
  logic [ENTRIES-1:0]      entry_granted0;
  logic [SLOT_W-1:0]       entry_slot     [ENTRIES];

  // Window entry data, on the gated clock
  logic [DATA_W-1:0]       entry_data     [ENTRIES][2];
  logic [STRB_W-1:0]       entry_strb     [ENTRIES][2];

  // B queue
  logic [SLOT_W-1:0]       bq_head;
  logic [SLOT_W-1:0]       bq_tail;
  logic [SLOT_W:0]         bq_count;
  logic [BQUEUE_DEPTH-1:0] bq_ready;
  logic [7:0]              bq_id          [BQUEUE_DEPTH];
  logic [BQUEUE_DEPTH-1:0] bq_error;

  // Entry status
  logic [ENTRIES-1:0] is_free;
  logic [ENTRIES-1:0] is_early;
  logic [ENTRIES-1:0] is_line;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      is_free[entry]  = (entry_state[entry] == ENTRY_FREE);
      is_early[entry] = (entry_state[entry] == ENTRY_EARLY);
      is_line[entry]  = (entry_state[entry] == ENTRY_LINE);
    end
  end

  assign window_empty = ~|is_line;

  // AW and W destinations. An AW takes the entry that holds its early beat,
  // or else the lowest free entry, which is also where an early beat goes.
  logic               aw_take;
  logic               w_take;
  logic [ENTRIES-1:0] lowest_free;
  logic [ENTRIES-1:0] aw_select;
  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] w_target;
  logic               target_valid;
  logic [ENTRIES-1:0] w_dest;
  logic [ENTRIES-1:0] rx_last;
  logic [ENTRIES-1:0] w_write0;
  logic [ENTRIES-1:0] w_write1;

  assign aw_take     = awvalid && awready;
  assign w_take      = wvalid && wready;
  assign lowest_free = is_free & (~is_free + ENTRIES'(1));
  assign aw_select   = (|is_early) ? is_early : lowest_free;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      waiting[entry] = is_line[entry] && !entry_rx_done[entry];
      rx_last[entry] = (entry_rx_count[entry] == {1'b0, entry_len[entry]});
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      w_target[entry] = waiting[entry];
      for (int other = 0; other < ENTRIES; other++) begin
        if (other != entry && waiting[other] && entry_older[other][entry]) begin
          w_target[entry] = 1'b0;
        end
      end
    end
  end

  assign target_valid = |waiting;
  assign w_dest       = target_valid ? w_target : lowest_free;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      w_write0[entry] = w_dest[entry] && (!target_valid || (entry_rx_count[entry] == 9'd0));
      w_write1[entry] = w_dest[entry] && target_valid && (entry_rx_count[entry] == 9'd1);
    end
  end

  // Requests: per channel the oldest line to it, if its next beat is in
  logic [ENTRIES-1:0] line_valid;
  logic [ENTRIES-1:0] head;
  logic [ENTRIES-1:0] head_ready;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      line_valid[entry] = is_line[entry] && entry_supported[entry];
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      head[entry] = line_valid[entry];
      for (int other = 0; other < ENTRIES; other++) begin
        if (other != entry && line_valid[other] && (entry_channel[other] == entry_channel[entry]) &&
            entry_older[other][entry]) begin
          head[entry] = 1'b0;
        end
      end
      head_ready[entry] = head[entry] && (entry_granted0[entry] ? entry_received[entry][1] : entry_received[entry][0]);
    end
  end

  always_comb begin
    request       = '0;
    request_older = '0;
    request_first = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (head_ready[entry]) begin
        request[entry_channel[entry]]       = 1'b1;
        request_first[entry_channel[entry]] = !entry_granted0[entry];
      end
      for (int other = 0; other < ENTRIES; other++) begin
        if (other != entry && head_ready[entry] && head_ready[other] && entry_older[entry][other]) begin
          request_older[entry_channel[entry]][entry_channel[other]] = 1'b1;
        end
      end
    end
  end

  // Grants and freed entries
  logic [ENTRIES-1:0] granted;
  logic [ENTRIES-1:0] freed;
  logic               line_granted;
  logic [SLOT_W-1:0]  granted_slot;

  always_comb begin
    line_granted = 1'b0;
    granted_slot = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      granted[entry] = grant_valid && head_ready[entry] && (entry_channel[entry] == grant_channel);
      freed[entry]   = (granted[entry] && entry_granted0[entry]) ||
                       (is_line[entry] && !entry_supported[entry] && entry_rx_done[entry]);
      if (granted[entry] && entry_granted0[entry]) begin
        line_granted = 1'b1;
        granted_slot = entry_slot[entry];
      end
    end
  end

  // Next entry states
  entry_state_t       state_next [ENTRIES];
  logic [ENTRIES-1:0] rx_done_next;
  logic [ENTRIES-1:0] rx_first;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      state_next[entry]   = entry_state[entry];
      rx_done_next[entry] = entry_rx_done[entry];
      rx_first[entry]     = is_early[entry] || (w_take && w_dest[entry]);
      if (aw_take && aw_select[entry]) begin
        state_next[entry]   = ENTRY_LINE;
        rx_done_next[entry] = rx_first[entry] && (awlen == 8'd0);
      end else if (w_take && w_dest[entry] && is_free[entry]) begin
        state_next[entry] = ENTRY_EARLY;
      end else begin
        if (w_take && target_valid && w_target[entry] && rx_last[entry]) begin
          rx_done_next[entry] = 1'b1;
        end
        if (freed[entry]) begin
          state_next[entry] = ENTRY_FREE;
        end
      end
    end
  end

  // Entry control registers
  always_ff @(posedge core_clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!core_rst_n) begin
        entry_state[entry]    <= ENTRY_FREE;
        entry_older[entry]    <= '0;
        entry_rx_done[entry]  <= 1'b0;
        entry_granted0[entry] <= 1'b0;
        entry_received[entry] <= 2'b00;
      end else begin
        entry_state[entry]   <= state_next[entry];
        entry_rx_done[entry] <= rx_done_next[entry];

        if (aw_take && aw_select[entry]) begin
          entry_granted0[entry] <= 1'b0;
          entry_received[entry] <= {1'b0, rx_first[entry]};
          for (int other = 0; other < ENTRIES; other++) begin
            entry_older[entry][other] <= 1'b0;
            if (other != entry) begin
              entry_older[other][entry] <= 1'b1;
            end
          end
        end else if (w_take && w_dest[entry] && is_free[entry]) begin
          entry_received[entry] <= 2'b01;
        end else if (w_take && target_valid && w_target[entry]) begin
          if (w_write0[entry]) begin
            entry_received[entry][0] <= 1'b1;
          end
          if (w_write1[entry]) begin
            entry_received[entry][1] <= 1'b1;
          end
        end

        if (granted[entry]) begin
          entry_granted0[entry] <= 1'b1;
        end
      end
    end
  end

  // Beat counts and AW fields
  always_ff @(posedge core_clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (aw_take && aw_select[entry]) begin
        entry_rx_count[entry] <= 9'(rx_first[entry]);
        entry_len[entry]      <= awlen;
        entry_slot[entry]     <= bq_tail;
      end else if (w_take && w_dest[entry] && is_free[entry]) begin
        entry_rx_count[entry] <= 9'd1;
      end else if (w_take && target_valid && w_target[entry]) begin
        entry_rx_count[entry] <= entry_rx_count[entry] + 9'd1;
      end
    end
  end

  // Shape check and hash on the AW inputs
  logic       shape_ok;
  logic [1:0] aw_channel;

  assign shape_ok = (awlen == 8'd1) && (awsize == 3'd5) && (awburst == 2'd1) && (awaddr[5:0] == 6'd0);

  wdd_hash u_hash (
    .line    (awaddr[38:6]),
    .select0 (select0),
    .select1 (select1),
    .pc      (aw_channel)
  );

  // Entry address fields. The clock runs only while an AW is taken, since
  // these registers were a large share of idle power, and test_mode opens the
  // gate for shift and capture.
  logic entry_clk;

  wdd_clock_gate u_entry_gate (
    .clk         (core_clk),
    .enable      (aw_take),
    .test_enable (test_mode),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (aw_take && aw_select[entry]) begin
        entry_supported[entry] <= shape_ok;
        entry_channel[entry]   <= aw_channel;
        entry_line[entry]      <= awaddr[38:8];
      end
    end
  end

  // Window data. The clock runs only for a W beat, and test_mode opens the
  // gate for shift and capture.
  logic window_clk;

  wdd_clock_gate u_window_gate (
    .clk         (core_clk),
    .enable      (w_take),
    .test_enable (test_mode),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (w_take && w_write0[entry]) begin
        entry_data[entry][0] <= wdata;
        entry_strb[entry][0] <= wstrb;
      end
      if (w_take && w_write1[entry]) begin
        entry_data[entry][1] <= wdata;
        entry_strb[entry][1] <= wstrb;
      end
    end
  end

  // Granted beat to the crossbar, one cycle after the grant register
  logic [ENTRIES-1:0] word_entry;
  logic               word_beat;

  always_ff @(posedge core_clk) begin
    if (grant_valid) begin
      word_entry <= granted;
      word_beat  <= |(granted & entry_granted0);
    end
  end

  always_comb begin
    port_word = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (word_entry[entry]) begin
        port_word[WORD_DATA_LSB +: DATA_W]   = port_word[WORD_DATA_LSB +: DATA_W] | entry_data[entry][word_beat];
        port_word[WORD_MASK_LSB +: STRB_W]   = port_word[WORD_MASK_LSB +: STRB_W] | entry_strb[entry][word_beat];
        port_word[WORD_LINE_LSB +: LINE_W-2] = port_word[WORD_LINE_LSB +: LINE_W-2] | entry_line[entry];
      end
    end
    port_word[WORD_BEAT_BIT] = word_beat;
  end

  // Written flags. A line counts as written at the edge that puts its beat 1
  // into the macro, three edges after its grant is registered.
  logic                    written_valid [3];
  logic [SLOT_W-1:0]       written_slot  [3];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      written_valid[0] <= 1'b0;
      written_valid[1] <= 1'b0;
      written_valid[2] <= 1'b0;
    end else begin
      written_valid[0] <= line_granted;
      written_valid[1] <= written_valid[0];
      written_valid[2] <= written_valid[1];
    end
  end

  always_ff @(posedge core_clk) begin
    written_slot[0] <= granted_slot;
    written_slot[1] <= written_slot[0];
    written_slot[2] <= written_slot[1];
  end

  // B queue places and responses
  logic              b_take;
  logic              b_load;
  logic [SLOT_W:0]   bq_count_next;
  logic [ENTRIES-1:0] dropped;

  assign b_take        = bvalid && bready;
  assign b_load        = (!bvalid || bready) && bq_ready[bq_head];
  assign bq_count_next = bq_count + (SLOT_W+1)'(aw_take) - (SLOT_W+1)'(b_take);

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      dropped[entry] = is_line[entry] && !entry_supported[entry] && entry_rx_done[entry];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bq_head  <= '0;
      bq_tail  <= '0;
      bq_count <= '0;
      bq_ready <= '0;
      bvalid   <= 1'b0;
    end else begin
      bq_count <= bq_count_next;
      if (aw_take) begin
        bq_tail <= (bq_tail == SLOT_W'(BQUEUE_DEPTH - 1)) ? '0 : bq_tail + 1'b1;
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (dropped[entry]) begin
          bq_ready[entry_slot[entry]] <= 1'b1;
        end
      end
      if (written_valid[2]) begin
        bq_ready[written_slot[2]] <= 1'b1;
      end
      if (b_load) begin
        bq_ready[bq_head] <= 1'b0;
        bq_head           <= (bq_head == SLOT_W'(BQUEUE_DEPTH - 1)) ? '0 : bq_head + 1'b1;
        bvalid            <= 1'b1;
      end else if (bready) begin
        bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (b_load) begin
      bid <= bq_id[bq_head];
    end
  end

  // bresp is reset, so that no response code is unknown before the first B
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bresp <= RESP_OKAY;
    end else if (b_load) begin
      bresp <= bq_error[bq_head] ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // B queue IDs, written as the AW is taken
  logic bqueue_clk;

  wdd_clock_gate u_bqueue_gate (
    .clk         (core_clk),
    .enable      (aw_take),
    .test_enable (test_mode),
    .gated_clk   (bqueue_clk)
  );

  always_ff @(posedge bqueue_clk) begin
    if (aw_take) begin
      bq_id[bq_tail]    <= awid;
      bq_error[bq_tail] <= !shape_ok;
    end
  end

  // Handshake outputs, from the next entry states
  logic any_free_next;
  logic any_early_next;
  logic any_waiting_next;

  always_comb begin
    any_free_next    = 1'b0;
    any_early_next   = 1'b0;
    any_waiting_next = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      any_free_next    = any_free_next || (state_next[entry] == ENTRY_FREE);
      any_early_next   = any_early_next || (state_next[entry] == ENTRY_EARLY);
      any_waiting_next = any_waiting_next || ((state_next[entry] == ENTRY_LINE) && !rx_done_next[entry]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      awready <= 1'b0;
      wready  <= 1'b0;
    end else begin
      awready <= accept_enable && (bq_count_next < (SLOT_W+1)'(BQUEUE_DEPTH)) && (any_free_next || any_early_next);
      wready  <= any_waiting_next || (any_free_next && !any_early_next);
    end
  end

endmodule
