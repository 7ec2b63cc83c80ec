// Reset synchronizer: asserts with rst_in_n, releases two clk edges after it.
// In test mode rst_out_n follows the reset port directly.
module wdd_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1_qn;
  logic stage2_qn;

  // The kit flop has only an inverted output. We let reset set the first stage
  // and clear the second, so the two chain QN to D with no inverter between
  // them and stage2_qn is an active-high reset.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (stage2_qn)
  );

  assign rst_out_n = test_mode ? rst_in_n : ~stage2_qn;

endmodule
