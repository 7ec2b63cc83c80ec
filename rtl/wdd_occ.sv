// On-chip clock controller of one functional domain. In shift the mux passes
// scan_clk. In capture we synchronize scan_en into func_clk, let 8 more edges
// go by with the pulse gate closed, and then open it for exactly two edges.
// With test_mode low the gate is open whatever the counter holds.
module wdd_occ (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic       scan_en_seen;
  logic       armed;
  logic [3:0] wait_count;
  logic       pulse_enable;
  logic       gated_clk;

  // Controller flops run on the raw clock
  wdd_sync #(
    .WIDTH (1)
  ) u_scan_en_sync (
    .clk      (func_clk),
    .async_in (scan_en),
    .sync_out (scan_en_seen)
  );

  // These flops have no reset. scan_en high for three edges loads all of them.
  always_ff @(posedge func_clk) begin
    if (scan_en_seen) begin
      armed        <= 1'b1;
      wait_count   <= 4'd0;
      pulse_enable <= 1'b0;
    end else if (armed) begin
      wait_count   <= wait_count + 4'd1;
      pulse_enable <= (wait_count == 4'd7) || (wait_count == 4'd8);
      armed        <= (wait_count != 4'd9);
    end else begin
      pulse_enable <= 1'b0;
    end
  end

  // Pulse gate and mux
  wdd_clock_gate u_pulse_gate (
    .clk         (func_clk),
    .enable      (~test_mode | pulse_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  wdd_clock_mux u_clock_mux (
    .func_clk (gated_clk),
    .scan_clk (scan_clk),
    .select   (test_mode & scan_en),
    .clk_out  (clk_out)
  );

endmodule
