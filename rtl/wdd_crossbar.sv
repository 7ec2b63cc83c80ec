// 4x4 beat crossbar on core_clk. Each channel slice takes the beat of its
// granted port into the crossbar register, then into the transit register
// that drives the buffer write. A grant registered at edge 1 is written into
// the macros at edge 4. port_word[p] must hold the beat granted to port p in
// the cycle after the grant register, and grant_port[c] is read only with
// grant_valid[c].
module wdd_crossbar
  import wdd_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_rst_n,
  input  logic                                test_mode,
  input  logic [NUM_PORTS-1:0][WORD_W-1:0]    port_word,
  input  logic [NUM_CHANNELS-1:0]             grant_valid,
  input  logic [NUM_CHANNELS-1:0][1:0]        grant_port,
  output logic [NUM_CHANNELS-1:0]             wr_valid,
  output logic [NUM_CHANNELS-1:0][WORD_W-1:0] wr_word
);

  for (genvar channel = 0; channel < NUM_CHANNELS; channel++) begin : gen_slice

    logic              slice_valid;
    logic [WORD_W-1:0] slice_word;
    logic              transit_valid;
    logic [WORD_W-1:0] transit_word;
    logic              slice_clk;

    // Valid bits on the free-running clock
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        slice_valid   <= 1'b0;
        transit_valid <= 1'b0;
      end else begin
        slice_valid   <= grant_valid[channel];
        transit_valid <= slice_valid;
      end
    end

    // Data flops stop while the slice is idle
    wdd_clock_gate u_slice_gate (
      .clk         (core_clk),
      .enable      (grant_valid[channel] | slice_valid | transit_valid),
      .test_enable (test_mode),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice_word   <= port_word[grant_port[channel]];
      transit_word <= slice_word;
    end

    assign wr_valid[channel] = transit_valid;
    assign wr_word[channel]  = transit_word;

  end

endmodule
