// AXI4-Lite slave and register file on reg_clk. Each direction takes one
// transfer at a time: the address and data are held in registers, the access
// is done from them, and the response comes from a register. A write whose
// target still has a change in progress is held, with no response, until that
// change has finished. A hash-select write is held so only while the last
// credit limit written to each channel since the last register or channel
// reset is other than 0, since otherwise the change may wait for a limit
// write that the held write keeps out. Otherwise it is answered at once,
// reads back at once, and its change starts when the earlier one has ended.
//
// Core interface (core_clk, synchronous to reg_clk): hash_select0/1 change
// only while hash_req, hash_ack and hash_busy are all low. hash_req rises when
// a change starts and falls when hash_ack is seen. hash_due is high from a
// select write that found a change pending until its change starts, and the
// core takes no AW meanwhile. The core raises
// hash_ack once the change is complete, lowers it after hash_req falls, and
// must start a change or a reload even if hash_req has already fallen, which
// reg_rst_n can cause. hash_clear_due is high from reg_rst_n until the
// selects have been cleared, and the selects are then not to be loaded.
//
// Channel interface (chan_clk, asynchronous): limit_req and error_clear_req
// are four-phase requests answered on limit_ack and error_clear_ack.
// limit_value is stable from the rise of limit_req until limit_ack has been
// seen low again. error_flag and stall_count_gray are synchronized here.
module wdd_csr
  import wdd_pkg::*;
(
  input  logic                                 reg_clk,
  input  logic                                 reg_rst_n,

  input  logic                                 csr_awvalid,
  output logic                                 csr_awready,
  // Address bits [1:0] are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]                           csr_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                                 csr_wvalid,
  output logic                                 csr_wready,
  input  logic [31:0]                          csr_wdata,
  input  logic [3:0]                           csr_wstrb,
  output logic                                 csr_bvalid,
  input  logic                                 csr_bready,
  output logic [1:0]                           csr_bresp,
  input  logic                                 csr_arvalid,
  output logic                                 csr_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]                           csr_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic                                 csr_rvalid,
  input  logic                                 csr_rready,
  output logic [31:0]                          csr_rdata,
  output logic [1:0]                           csr_rresp,

  output logic [LINE_W-3:0]                    hash_select0,
  output logic [LINE_W-3:0]                    hash_select1,
  output logic                                 hash_req,
  output logic                                 hash_due,
  input  logic                                 hash_ack,
  input  logic                                 hash_busy,
  input  logic                                 chan_reset_seen_n,
  output logic                                 hash_clear_due,

  output logic [NUM_CHANNELS-1:0][7:0]         limit_value,
  output logic [NUM_CHANNELS-1:0]              limit_req,
  input  logic [NUM_CHANNELS-1:0]              limit_ack,
  output logic [NUM_CHANNELS-1:0]              error_clear_req,
  input  logic [NUM_CHANNELS-1:0]              error_clear_ack,
  input  logic [NUM_CHANNELS-1:0]              error_flag,
  input  logic [NUM_CHANNELS-1:0][31:0]        stall_count_gray
);

  localparam logic [31:0] BLOCK_ID = 32'h5744_0100;

  localparam logic [5:0] INDEX_ID           = 6'd0;
  localparam logic [5:0] INDEX_HASH_SELECT0 = 6'd1;
  localparam logic [5:0] INDEX_HASH_SELECT1 = 6'd2;
  localparam logic [5:0] INDEX_HASH_STATUS  = 6'd3;
  localparam logic [5:0] INDEX_ERROR        = 6'd12;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  function automatic logic [31:0] merge_bytes(input logic [31:0] previous,
                                              input logic [31:0] data,
                                              input logic [3:0]  strobe);
    for (int lane = 0; lane < 4; lane++) begin
      merge_bytes[lane*8 +: 8] = strobe[lane] ? data[lane*8 +: 8] : previous[lane*8 +: 8];
    end
  endfunction

  function automatic logic [31:0] from_gray(input logic [31:0] gray);
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      if (bit_index == 31) begin
        from_gray[bit_index] = gray[bit_index];
      end else begin
        from_gray[bit_index] = from_gray[bit_index + 1] ^ gray[bit_index];
      end
    end
  endfunction

  // Channel-domain inputs
  logic [NUM_CHANNELS-1:0]       limit_ack_seen;
  logic [NUM_CHANNELS-1:0]       error_ack_seen;
  logic [NUM_CHANNELS-1:0]       error_seen;
  logic [NUM_CHANNELS-1:0][31:0] stall_gray_seen;

  wdd_sync #(
    .WIDTH (NUM_CHANNELS)
  ) u_limit_ack_sync (
    .clk      (reg_clk),
    .async_in (limit_ack),
    .sync_out (limit_ack_seen)
  );

  wdd_sync #(
    .WIDTH (NUM_CHANNELS)
  ) u_error_ack_sync (
    .clk      (reg_clk),
    .async_in (error_clear_ack),
    .sync_out (error_ack_seen)
  );

  wdd_sync #(
    .WIDTH (NUM_CHANNELS)
  ) u_error_flag_sync (
    .clk      (reg_clk),
    .async_in (error_flag),
    .sync_out (error_seen)
  );

  wdd_sync #(
    .WIDTH (NUM_CHANNELS * 32)
  ) u_stall_count_sync (
    .clk      (reg_clk),
    .async_in (stall_count_gray),
    .sync_out (stall_gray_seen)
  );

  // Write address and data capture
  logic        aw_take;
  logic        w_take;
  logic        b_take;
  logic        aw_held;
  logic        w_held;
  logic [5:0]  aw_index;
  logic [31:0] w_data;
  logic [3:0]  w_strb;

  assign aw_take = csr_awvalid && csr_awready;
  assign w_take  = csr_wvalid && csr_wready;
  assign b_take  = csr_bvalid && csr_bready;

  always_ff @(posedge reg_clk) begin
    if (aw_take) begin
      aw_index <= csr_awaddr[7:2];
    end
    if (w_take) begin
      w_data <= csr_wdata;
      w_strb <= csr_wstrb;
    end
  end

  // Write decode
  logic                    hash_pending;
  logic                    hash_status;
  logic [NUM_CHANNELS-1:0] limit_open;
  logic                    write_hash;
  logic                    write_limit;
  logic [1:0]              limit_channel;
  logic [NUM_CHANNELS-1:0] clear_mask;
  logic                    write_mapped;
  logic                    write_blocked;
  logic                    write_fire;

  assign hash_pending  = hash_req || hash_ack || hash_busy;
  assign hash_status   = hash_pending || hash_due;
  assign write_hash    = ((aw_index == INDEX_HASH_SELECT0) || (aw_index == INDEX_HASH_SELECT1)) && (w_strb != 4'b0);
  assign write_limit   = (aw_index[5:2] == 4'd1) && w_strb[0];
  assign limit_channel = aw_index[1:0];
  assign clear_mask    = ((aw_index == INDEX_ERROR) && w_strb[0]) ? w_data[NUM_CHANNELS-1:0] : '0;
  assign write_mapped  = (aw_index <= INDEX_ERROR);

  assign write_blocked = (write_hash && hash_status && (&limit_open)) ||
                         (write_limit && (limit_req[limit_channel] || limit_ack_seen[limit_channel])) ||
                         ((clear_mask & (error_clear_req | error_ack_seen)) != '0);

  assign write_fire = aw_held && w_held && !write_blocked;

  // Write handshake
  logic error_wait;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      aw_held     <= 1'b0;
      w_held      <= 1'b0;
      error_wait  <= 1'b0;
      csr_awready <= 1'b0;
      csr_wready  <= 1'b0;
      csr_bvalid  <= 1'b0;
      csr_bresp   <= RESP_OKAY;
    end else begin
      if (write_fire) begin
        aw_held    <= 1'b0;
        w_held     <= 1'b0;
        error_wait <= (clear_mask != '0);
        csr_bvalid <= (clear_mask == '0);
        csr_bresp  <= write_mapped ? RESP_OKAY : RESP_SLVERR;
        csr_awready <= 1'b0;
        csr_wready  <= 1'b0;
      end else if (error_wait) begin
        if (error_clear_req == '0) begin
          error_wait <= 1'b0;
          csr_bvalid <= 1'b1;
        end
      end else if (b_take) begin
        csr_bvalid  <= 1'b0;
        csr_awready <= 1'b1;
        csr_wready  <= 1'b1;
      end else begin
        if (aw_take) begin
          aw_held     <= 1'b1;
          csr_awready <= 1'b0;
        end else if (!aw_held && !csr_bvalid) begin
          csr_awready <= 1'b1;
        end
        if (w_take) begin
          w_held     <= 1'b1;
          csr_wready <= 1'b0;
        end else if (!w_held && !csr_bvalid) begin
          csr_wready <= 1'b1;
        end
      end
    end
  end

  // Hash selects. The written values are the ones that software reads, and
  // they go to the core when a change starts. A reset that arrives while a
  // change is pending clears the core's copy only once it has finished,
  // because the core may still be loading it. The core, seeing
  // hash_clear_due, keeps the masks in use instead of loading the selects.
  logic [LINE_W-3:0] written0;
  logic [LINE_W-3:0] written1;
  logic [LINE_W-3:0] written0_next;
  logic [LINE_W-3:0] written1_next;
  logic              change_start;

  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] hash_merged0;
  logic [31:0] hash_merged1;
  // verilator lint_on UNUSEDSIGNAL

  assign hash_merged0 = merge_bytes({1'b0, written0}, w_data, w_strb);
  assign hash_merged1 = merge_bytes({1'b0, written1}, w_data, w_strb);

  always_comb begin
    written0_next = written0;
    written1_next = written1;
    if (write_fire && write_hash && (aw_index == INDEX_HASH_SELECT0)) begin
      written0_next = hash_merged0[LINE_W-3:0];
    end
    if (write_fire && write_hash && (aw_index == INDEX_HASH_SELECT1)) begin
      written1_next = hash_merged1[LINE_W-3:0];
    end
  end

  assign change_start = ((write_fire && write_hash) || hash_due) && !hash_pending;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      written0 <= '0;
      written1 <= '0;
    end else begin
      written0 <= written0_next;
      written1 <= written1_next;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (change_start) begin
      hash_select0 <= written0_next;
      hash_select1 <= written1_next;
    end else if (hash_clear_due && !hash_pending) begin
      hash_select0 <= '0;
      hash_select1 <= '0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      hash_req       <= 1'b0;
      hash_due       <= 1'b0;
      hash_clear_due <= 1'b1;
    end else begin
      if (change_start) begin
        hash_req <= 1'b1;
      end else if (hash_ack) begin
        hash_req <= 1'b0;
      end
      if (change_start) begin
        hash_due <= 1'b0;
      end else if (write_fire && write_hash) begin
        hash_due <= 1'b1;
      end
      if (!hash_pending) begin
        hash_clear_due <= 1'b0;
      end
    end
  end

  // Channels with a limit other than 0 in use, as far as the register side
  // knows. A limit written during a channel reset is in use after it, but is
  // counted here only from the next write.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      limit_open <= '0;
    end else begin
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        if (!chan_reset_seen_n) begin
          limit_open[channel] <= 1'b0;
        end else if (write_fire && write_limit && (limit_channel == 2'(channel))) begin
          limit_open[channel] <= (w_data[7:0] != 8'd0);
        end
      end
    end
  end

  // Credit limits and error clears. limit_value has no reset: after a reset
  // the channel may still sample it for a request cut short. limit_written
  // makes it read as 0 until the next write.
  logic [NUM_CHANNELS-1:0] limit_written;

  always_ff @(posedge reg_clk) begin
    if (write_fire && write_limit) begin
      limit_value[limit_channel] <= w_data[7:0];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      limit_req       <= '0;
      limit_written   <= '0;
      error_clear_req <= '0;
    end else begin
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        if (write_fire && write_limit && (limit_channel == 2'(channel))) begin
          limit_req[channel]     <= 1'b1;
          limit_written[channel] <= 1'b1;
        end else if (limit_ack_seen[channel]) begin
          limit_req[channel] <= 1'b0;
        end
        if (write_fire && clear_mask[channel]) begin
          error_clear_req[channel] <= 1'b1;
        end else if (error_ack_seen[channel]) begin
          error_clear_req[channel] <= 1'b0;
        end
      end
    end
  end

  // Read channel
  logic        ar_take;
  logic        r_take;
  logic        ar_held;
  logic [5:0]  ar_index;
  logic [31:0] read_value;
  logic        read_mapped;

  assign ar_take = csr_arvalid && csr_arready;
  assign r_take  = csr_rvalid && csr_rready;

  always_comb begin
    read_value  = 32'b0;
    read_mapped = 1'b1;
    if (ar_index == INDEX_ID) begin
      read_value = BLOCK_ID;
    end else if (ar_index == INDEX_HASH_SELECT0) begin
      read_value = {1'b0, written0};
    end else if (ar_index == INDEX_HASH_SELECT1) begin
      read_value = {1'b0, written1};
    end else if (ar_index == INDEX_HASH_STATUS) begin
      read_value = {31'b0, hash_status};
    end else if (ar_index[5:2] == 4'd1) begin
      read_value = limit_written[ar_index[1:0]] ? {24'b0, limit_value[ar_index[1:0]]} : 32'b0;
    end else if (ar_index[5:2] == 4'd2) begin
      read_value = from_gray(stall_gray_seen[ar_index[1:0]]);
    end else if (ar_index == INDEX_ERROR) begin
      read_value = {{(32 - NUM_CHANNELS){1'b0}}, error_seen};
    end else begin
      read_mapped = 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (ar_take) begin
      ar_index <= csr_araddr[7:2];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      ar_held     <= 1'b0;
      csr_arready <= 1'b0;
      csr_rvalid  <= 1'b0;
      csr_rdata   <= 32'b0;
      csr_rresp   <= RESP_OKAY;
    end else begin
      if (ar_held) begin
        ar_held    <= 1'b0;
        csr_rvalid <= 1'b1;
        csr_rdata  <= read_value;
        csr_rresp  <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (r_take) begin
        csr_rvalid  <= 1'b0;
        csr_arready <= 1'b1;
      end else if (ar_take) begin
        ar_held     <= 1'b1;
        csr_arready <= 1'b0;
      end else if (!csr_rvalid) begin
        csr_arready <= 1'b1;
      end
    end
  end

endmodule
