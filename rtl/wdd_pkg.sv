// Shared widths and the buffer word layout
package wdd_pkg;

  localparam int NUM_PORTS    = 4;
  localparam int NUM_CHANNELS = 4;

  localparam int DATA_W      = 256;
  localparam int STRB_W      = 32;
  localparam int LINE_W      = 33;
  localparam int BEAT_ADDR_W = 34;
  localparam int WORD_W      = 320;

  localparam int BUF_DEPTH    = 128;
  localparam int PTR_W        = 8;
  localparam int BQUEUE_DEPTH = 48;

  // Buffer word fields
  localparam int WORD_DATA_LSB = 0;
  localparam int WORD_MASK_LSB = 256;
  localparam int WORD_BEAT_BIT = 288;
  localparam int WORD_LINE_LSB = 289;

  // XOR fold of L[32:2] for hash bits 1 and 0. L[1:0] are left out so that
  // the same fold rebuilds them from the pseudo-channel.
  function automatic logic [1:0] hash_fold(input logic [LINE_W-3:0] line_upper,
                                           input logic [LINE_W-3:0] select0,
                                           input logic [LINE_W-3:0] select1);
    hash_fold = {^(line_upper & select1), ^(line_upper & select0)};
  endfunction

endpackage
