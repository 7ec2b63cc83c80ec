// Control outputs of wdd after the shortest reset, from an unknown start

module wdd_reset_xcheck;
  timeunit 1ns;
  timeprecision 1ps;

  // Shortest pulses: 16 cycles of the domain's clock and at least 20 ns
  localparam real CORE_PERIOD = 1.0;
  localparam real CHAN_PERIOD = 1.25;
  localparam real REG_PERIOD = 2.0;
  localparam real CORE_PULSE = 20.0;
  localparam real CHAN_PULSE = 20.0;
  localparam real REG_PULSE = 32.0;
  localparam real RUN_AFTER = 300.0;
  localparam int ERROR_LIMIT = 20;

  logic core_clk = 1'b0;
  logic chan_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic chan_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [7:0] scan_out;

  // Ingress ports
  logic [3:0] awready;
  logic [3:0] wready;
  logic [3:0] bvalid;
  logic [1:0] bresp [4];
  logic [7:0] bid [4];

  // Egress ports
  logic [3:0] pc_valid;
  logic [255:0] pc_data [4];
  logic [31:0] pc_mask [4];
  logic [33:0] pc_addr [4];

  // Register port
  logic csr_awready;
  logic csr_wready;
  logic csr_bvalid;
  logic [1:0] csr_bresp;
  logic csr_arready;
  logic csr_rvalid;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;

  // Inputs idle: no request, every ready high, test pins low
  wdd dut (
    .core_clk (core_clk), .chan_clk (chan_clk), .reg_clk (reg_clk), .scan_clk (1'b0),
    .core_rst_n (core_rst_n), .chan_rst_n (chan_rst_n), .reg_rst_n (reg_rst_n),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (8'd0), .scan_out (scan_out),

    .in0_awvalid (1'b0), .in0_awready (awready[0]), .in0_awid (8'd0), .in0_awaddr (39'd0),
    .in0_awlen (8'd0), .in0_awsize (3'd0), .in0_awburst (2'd0),
    .in0_wvalid (1'b0), .in0_wready (wready[0]), .in0_wdata (256'd0), .in0_wstrb (32'd0), .in0_wlast (1'b0),
    .in0_bvalid (bvalid[0]), .in0_bready (1'b1), .in0_bid (bid[0]), .in0_bresp (bresp[0]),

    .in1_awvalid (1'b0), .in1_awready (awready[1]), .in1_awid (8'd0), .in1_awaddr (39'd0),
    .in1_awlen (8'd0), .in1_awsize (3'd0), .in1_awburst (2'd0),
    .in1_wvalid (1'b0), .in1_wready (wready[1]), .in1_wdata (256'd0), .in1_wstrb (32'd0), .in1_wlast (1'b0),
    .in1_bvalid (bvalid[1]), .in1_bready (1'b1), .in1_bid (bid[1]), .in1_bresp (bresp[1]),

    .in2_awvalid (1'b0), .in2_awready (awready[2]), .in2_awid (8'd0), .in2_awaddr (39'd0),
    .in2_awlen (8'd0), .in2_awsize (3'd0), .in2_awburst (2'd0),
    .in2_wvalid (1'b0), .in2_wready (wready[2]), .in2_wdata (256'd0), .in2_wstrb (32'd0), .in2_wlast (1'b0),
    .in2_bvalid (bvalid[2]), .in2_bready (1'b1), .in2_bid (bid[2]), .in2_bresp (bresp[2]),

    .in3_awvalid (1'b0), .in3_awready (awready[3]), .in3_awid (8'd0), .in3_awaddr (39'd0),
    .in3_awlen (8'd0), .in3_awsize (3'd0), .in3_awburst (2'd0),
    .in3_wvalid (1'b0), .in3_wready (wready[3]), .in3_wdata (256'd0), .in3_wstrb (32'd0), .in3_wlast (1'b0),
    .in3_bvalid (bvalid[3]), .in3_bready (1'b1), .in3_bid (bid[3]), .in3_bresp (bresp[3]),

    .pc0_valid (pc_valid[0]), .pc0_data (pc_data[0]), .pc0_mask (pc_mask[0]), .pc0_addr (pc_addr[0]), .pc0_credit (1'b0),
    .pc1_valid (pc_valid[1]), .pc1_data (pc_data[1]), .pc1_mask (pc_mask[1]), .pc1_addr (pc_addr[1]), .pc1_credit (1'b0),
    .pc2_valid (pc_valid[2]), .pc2_data (pc_data[2]), .pc2_mask (pc_mask[2]), .pc2_addr (pc_addr[2]), .pc2_credit (1'b0),
    .pc3_valid (pc_valid[3]), .pc3_data (pc_data[3]), .pc3_mask (pc_mask[3]), .pc3_addr (pc_addr[3]), .pc3_credit (1'b0),

    .csr_awvalid (1'b0), .csr_awready (csr_awready), .csr_awaddr (8'd0),
    .csr_wvalid (1'b0), .csr_wready (csr_wready), .csr_wdata (32'd0), .csr_wstrb (4'd0),
    .csr_bvalid (csr_bvalid), .csr_bready (1'b1), .csr_bresp (csr_bresp),
    .csr_arvalid (1'b0), .csr_arready (csr_arready), .csr_araddr (8'd0),
    .csr_rvalid (csr_rvalid), .csr_rready (1'b1), .csr_rdata (csr_rdata), .csr_rresp (csr_rresp)
  );

  // Clocks, with reg_clk rising on core_clk's rising edges
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always @(posedge core_clk) reg_clk <= ~reg_clk;
  initial begin
    #(0.37);
    forever #(CHAN_PERIOD / 2.0) chan_clk = ~chan_clk;
  end

  initial #(CORE_PULSE) core_rst_n = 1'b1;
  initial #(CHAN_PULSE) chan_rst_n = 1'b1;
  initial #(REG_PULSE) reg_rst_n = 1'b1;

  int errors = 0;
  int samples = 0;
  bit reported [string];

  function automatic void check(bit unknown, string name);
    samples++;
    if (unknown && !reported.exists(name)) begin
      reported[name] = 1'b1;
      errors++;
      $error("%s is unknown at %0.3f ns", name, $realtime);
    end
  endfunction

  // Each domain's outputs are read mid-cycle once its reset has been released
  always @(negedge core_clk)
    if (core_rst_n)
      for (int port = 0; port < 4; port++) begin
        check($isunknown(awready[port]), $sformatf("in%0d_awready", port));
        check($isunknown(wready[port]), $sformatf("in%0d_wready", port));
        check($isunknown(bvalid[port]), $sformatf("in%0d_bvalid", port));
        check($isunknown(bresp[port]), $sformatf("in%0d_bresp", port));
      end

  always @(negedge chan_clk)
    if (chan_rst_n)
      for (int channel = 0; channel < 4; channel++)
        check($isunknown(pc_valid[channel]), $sformatf("pc%0d_valid", channel));

  always @(negedge reg_clk)
    if (reg_rst_n) begin
      check($isunknown(csr_awready), "csr_awready");
      check($isunknown(csr_wready), "csr_wready");
      check($isunknown(csr_bvalid), "csr_bvalid");
      check($isunknown(csr_bresp), "csr_bresp");
      check($isunknown(csr_arready), "csr_arready");
      check($isunknown(csr_rvalid), "csr_rvalid");
    end

  always @(negedge core_clk)
    if (core_rst_n && chan_rst_n && reg_rst_n)
      check($isunknown(scan_out), "scan_out");

  initial begin
    #(REG_PULSE + RUN_AFTER);
    if (errors == 0 && samples > 0)
      $display("XCHECK PASS: %0d samples of the control outputs, none unknown", samples);
    else
      $display("XCHECK FAIL: %0d control outputs unknown after reset", errors);
    $finish;
  end
endmodule
