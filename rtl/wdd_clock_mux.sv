// Clock mux for the clock controllers, built from kit cells so that the
// select pins (u_select_inv/A, u_mux/B2) can carry case analysis. It is not
// glitch-free: both inputs must be low while select changes.
module wdd_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx2_ASAP7_75t_SL u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_SL u_mux (
    .A1 (func_clk),
    .A2 (select_n),
    .B1 (scan_clk),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
