// Buffer of one pseudo-channel: 128 beats in five macros, written on core_clk
// and read on chan_clk, with 8-bit pointers that cross in Gray code. A read
// issued in cycle n (rd_issue with rd_available) gives rd_valid and rd_word in
// cycle n + 3.
//
// Either datapath reset stops both sides. A side clears its own pointer only
// once it sees that the other side is not running, so a pointer never jumps
// while it is being read. The core side then raises core_cleared as a request
// and the channel side answers on chan_cleared once it has cleared too. The
// core drops its flag on seeing that answer, the channel side resumes when it
// sees the core's flag fall, and the core resumes when it sees the channel's
// flag fall.
//
// Core side: grant is the allocator's grant register for this channel (edge 1),
// and the beat's wr_valid follows two cycles later (edge 3). The allocator
// decides a grant only while can_grant is high. core_empty means the side is
// running, no entry is in use and no grant is on the grant input. Channel
// side: rd_issue is honoured only with rd_available. A read already issued
// still completes when the core domain is reset.
module wdd_channel_buffer
  import wdd_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              grant,
  input  logic              wr_valid,
  input  logic [WORD_W-1:0] wr_word,
  output logic              can_grant,
  output logic              core_empty,
  output logic              core_running,

  input  logic              chan_clk,
  input  logic              chan_rst_n,
  input  logic              test_mode,
  input  logic              rd_issue,
  output logic              rd_available,
  output logic              rd_valid,
  output logic [WORD_W-1:0] rd_word
);

  localparam int MACROS = WORD_W / 64;

  typedef enum logic [1:0] {
    SIDE_STOP,
    SIDE_CLEARED,
    SIDE_HANDSHAKE,
    SIDE_RUN
  } side_state_t;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] binary);
    to_gray = binary ^ (binary >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] gray);
    for (int bit_index = PTR_W - 1; bit_index >= 0; bit_index--) begin
      if (bit_index == PTR_W - 1) begin
        from_gray[bit_index] = gray[bit_index];
      end else begin
        from_gray[bit_index] = from_gray[bit_index + 1] ^ gray[bit_index];
      end
    end
  endfunction

  logic             core_cleared;
  logic [PTR_W-1:0] write_gray;
  logic             chan_running;
  logic             chan_cleared;
  logic [PTR_W-1:0] read_gray;

  // Channel-side signals seen by the core
  logic             chan_rst_seen_n;
  logic             chan_running_seen;
  logic             chan_cleared_seen;
  logic [PTR_W-1:0] read_gray_seen;

  wdd_sync #(
    .WIDTH (3)
  ) u_chan_state_sync (
    .clk      (core_clk),
    .async_in ({chan_rst_n, chan_running, chan_cleared}),
    .sync_out ({chan_rst_seen_n, chan_running_seen, chan_cleared_seen})
  );

  wdd_sync #(
    .WIDTH (PTR_W)
  ) u_read_ptr_sync (
    .clk      (core_clk),
    .async_in (read_gray),
    .sync_out (read_gray_seen)
  );

  // Core-side signals seen by the channel side
  logic             core_rst_seen_n;
  logic             core_running_seen;
  logic             core_cleared_seen;
  logic [PTR_W-1:0] write_gray_seen;

  wdd_sync #(
    .WIDTH (3)
  ) u_core_state_sync (
    .clk      (chan_clk),
    .async_in ({core_rst_n, core_running, core_cleared}),
    .sync_out ({core_rst_seen_n, core_running_seen, core_cleared_seen})
  );

  wdd_sync #(
    .WIDTH (PTR_W)
  ) u_write_ptr_sync (
    .clk      (chan_clk),
    .async_in (write_gray),
    .sync_out (write_gray_seen)
  );

  // Core side state
  side_state_t core_state;
  side_state_t core_state_next;
  logic [1:0]  drain_count;
  logic        core_drained;
  logic        write_clear;

  assign core_drained = (drain_count == 2'd3);

  always_comb begin
    core_state_next = core_state;
    case (core_state)
      SIDE_RUN: begin
        if (!chan_rst_seen_n) begin
          core_state_next = SIDE_STOP;
        end
      end
      SIDE_STOP: begin
        if (core_drained && !chan_running_seen) begin
          core_state_next = SIDE_CLEARED;
        end
      end
      SIDE_CLEARED: begin
        if (chan_cleared_seen && chan_rst_seen_n) begin
          core_state_next = SIDE_HANDSHAKE;
        end
      end
      SIDE_HANDSHAKE: begin
        if (!chan_rst_seen_n) begin
          core_state_next = SIDE_STOP;
        end else if (!chan_cleared_seen) begin
          core_state_next = SIDE_RUN;
        end
      end
    endcase
  end

  assign write_clear = (core_state == SIDE_STOP) && (core_state_next == SIDE_CLEARED);

  // A grant registered just before can_grant fell is written 3 cycles later,
  // so we count 3 cycles in STOP before the write pointer may be cleared.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state   <= SIDE_STOP;
      drain_count  <= 2'd0;
      core_cleared <= 1'b0;
      core_running <= 1'b0;
    end else begin
      core_state   <= core_state_next;
      core_cleared <= (core_state_next == SIDE_CLEARED);
      core_running <= (core_state_next == SIDE_RUN);
      if (core_state == SIDE_STOP && core_state_next == SIDE_STOP) begin
        drain_count <= core_drained ? drain_count : drain_count + 2'd1;
      end else begin
        drain_count <= 2'd0;
      end
    end
  end

  // Write pointer and free entries
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   write_ptr_next;
  logic [PTR_W-1:0]   read_seen;
  logic [PTR_W-1:0]   read_seen_next;
  logic [PTR_W-1:0]   free_count;
  logic [PTR_W-1:0]   free_count_next;

  assign write_ptr_next = write_clear ? '0 : write_ptr + PTR_W'(wr_valid);

  assign read_seen_next = write_clear ? '0 :
                          core_running ? from_gray(read_gray_seen) : read_seen;

  assign free_count_next = write_clear ? PTR_W'(BUF_DEPTH) :
                           free_count - PTR_W'(grant) + (read_seen_next - read_seen);

  // The pointers are left alone by reset, because the other side may still be
  // reading them. write_clear sets them before this side runs again.
  always_ff @(posedge core_clk) begin
    write_ptr  <= write_ptr_next;
    write_gray <= to_gray(write_ptr_next);
    read_seen  <= read_seen_next;
    free_count <= free_count_next;
  end

  // grant comes from the allocator's grant register, so the decision made in
  // the cycle before is not yet in free_count. While can_grant was high we keep
  // one entry back for it.
  logic free_all;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      can_grant <= 1'b0;
      free_all  <= 1'b0;
    end else begin
      can_grant <= (core_state_next == SIDE_RUN) &&
                   ((free_count_next > PTR_W'(1)) || ((free_count_next == PTR_W'(1)) && !can_grant));
      free_all  <= (core_state_next == SIDE_RUN) && (free_count_next == PTR_W'(BUF_DEPTH));
    end
  end

  assign core_empty = free_all && !grant;

  // Channel side state. The channel raises chan_cleared in HANDSHAKE, after it
  // has seen core_cleared, and holds it until core_cleared falls.
  side_state_t chan_state;
  side_state_t chan_state_next;
  logic        issue_valid;
  logic        read_clear;

  always_comb begin
    chan_state_next = chan_state;
    case (chan_state)
      SIDE_RUN: begin
        if (!core_rst_seen_n) begin
          chan_state_next = SIDE_STOP;
        end
      end
      SIDE_STOP: begin
        if (!issue_valid && !core_running_seen) begin
          chan_state_next = SIDE_CLEARED;
        end
      end
      SIDE_CLEARED: begin
        if (core_cleared_seen && core_rst_seen_n) begin
          chan_state_next = SIDE_HANDSHAKE;
        end
      end
      SIDE_HANDSHAKE: begin
        if (!core_rst_seen_n) begin
          chan_state_next = SIDE_STOP;
        end else if (!core_cleared_seen) begin
          chan_state_next = SIDE_RUN;
        end
      end
    endcase
  end

  assign read_clear = (chan_state == SIDE_STOP) && (chan_state_next == SIDE_CLEARED);

  always_ff @(posedge chan_clk) begin
    if (!chan_rst_n) begin
      chan_state   <= SIDE_STOP;
      chan_running <= 1'b0;
      chan_cleared <= 1'b0;
    end else begin
      chan_state   <= chan_state_next;
      chan_running <= (chan_state_next == SIDE_RUN);
      chan_cleared <= (chan_state_next == SIDE_HANDSHAKE);
    end
  end

  // Read pointers. released_ptr moves when the macros have been read, and it
  // is the pointer that the core side sees.
  logic             issue_accept;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] released_ptr;
  logic [PTR_W-1:0] released_ptr_next;
  logic [PTR_W-1:0] write_seen;

  assign rd_available = (chan_state == SIDE_RUN) && (write_seen != read_ptr);
  assign issue_accept = rd_issue && rd_available;

  assign released_ptr_next = read_clear ? '0 : released_ptr + PTR_W'(issue_valid);

  always_ff @(posedge chan_clk) begin
    if (read_clear) begin
      read_ptr   <= '0;
      write_seen <= '0;
    end else begin
      read_ptr <= read_ptr + PTR_W'(issue_accept);
      if (chan_state == SIDE_RUN) begin
        write_seen <= from_gray(write_gray_seen);
      end
    end
    released_ptr <= released_ptr_next;
    read_gray    <= to_gray(released_ptr_next);
  end

  // Read pipeline
  logic [6:0]        issue_addr;
  logic              macro_valid;
  logic [WORD_W-1:0] macro_word;

  always_ff @(posedge chan_clk) begin
    if (!chan_rst_n) begin
      issue_valid <= 1'b0;
      macro_valid <= 1'b0;
      rd_valid    <= 1'b0;
    end else begin
      issue_valid <= issue_accept;
      macro_valid <= issue_valid;
      rd_valid    <= macro_valid;
    end
  end

  always_ff @(posedge chan_clk) begin
    if (issue_accept) begin
      issue_addr <= read_ptr[6:0];
    end
  end

  // Read-data register. Its clock runs only for a word from the macros,
  // since it was the largest share of idle power, and test_mode opens the
  // gate for shift and capture.
  logic read_clk;

  wdd_clock_gate u_read_gate (
    .clk         (chan_clk),
    .enable      (macro_valid),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (macro_valid) begin
      rd_word <= macro_word;
    end
  end

  // Macros: four of data and one of mask, beat and L[32:2]
  for (genvar macro = 0; macro < MACROS; macro++) begin : gen_macro
    wdd_sram_128x64 u_sram (
      .write_clk    (core_clk),
      .write_enable (wr_valid),
      .write_addr   (write_ptr[6:0]),
      .write_data   (wr_word[macro*64 +: 64]),
      .read_clk     (chan_clk),
      .read_enable  (issue_valid),
      .read_addr    (issue_addr),
      .read_data    (macro_word[macro*64 +: 64])
    );
  end

endmodule
