// Longyan-WDD top level
module wdd
  import wdd_pkg::*;
#(
  parameter int LOOKASIDE_DEPTH = 3
) (
  input  logic         core_clk,
  input  logic         chan_clk,
  input  logic         reg_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         chan_rst_n,
  input  logic         reg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // Chains are stitched in layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out,

  input  logic         in0_awvalid,
  output logic         in0_awready,
  input  logic [7:0]   in0_awid,
  input  logic [38:0]  in0_awaddr,
  input  logic [7:0]   in0_awlen,
  input  logic [2:0]   in0_awsize,
  input  logic [1:0]   in0_awburst,
  input  logic         in0_wvalid,
  output logic         in0_wready,
  input  logic [255:0] in0_wdata,
  input  logic [31:0]  in0_wstrb,
  input  logic         in0_wlast,
  output logic         in0_bvalid,
  input  logic         in0_bready,
  output logic [7:0]   in0_bid,
  output logic [1:0]   in0_bresp,

  input  logic         in1_awvalid,
  output logic         in1_awready,
  input  logic [7:0]   in1_awid,
  input  logic [38:0]  in1_awaddr,
  input  logic [7:0]   in1_awlen,
  input  logic [2:0]   in1_awsize,
  input  logic [1:0]   in1_awburst,
  input  logic         in1_wvalid,
  output logic         in1_wready,
  input  logic [255:0] in1_wdata,
  input  logic [31:0]  in1_wstrb,
  input  logic         in1_wlast,
  output logic         in1_bvalid,
  input  logic         in1_bready,
  output logic [7:0]   in1_bid,
  output logic [1:0]   in1_bresp,

  input  logic         in2_awvalid,
  output logic         in2_awready,
  input  logic [7:0]   in2_awid,
  input  logic [38:0]  in2_awaddr,
  input  logic [7:0]   in2_awlen,
  input  logic [2:0]   in2_awsize,
  input  logic [1:0]   in2_awburst,
  input  logic         in2_wvalid,
  output logic         in2_wready,
  input  logic [255:0] in2_wdata,
  input  logic [31:0]  in2_wstrb,
  input  logic         in2_wlast,
  output logic         in2_bvalid,
  input  logic         in2_bready,
  output logic [7:0]   in2_bid,
  output logic [1:0]   in2_bresp,

  input  logic         in3_awvalid,
  output logic         in3_awready,
  input  logic [7:0]   in3_awid,
  input  logic [38:0]  in3_awaddr,
  input  logic [7:0]   in3_awlen,
  input  logic [2:0]   in3_awsize,
  input  logic [1:0]   in3_awburst,
  input  logic         in3_wvalid,
  output logic         in3_wready,
  input  logic [255:0] in3_wdata,
  input  logic [31:0]  in3_wstrb,
  input  logic         in3_wlast,
  output logic         in3_bvalid,
  input  logic         in3_bready,
  output logic [7:0]   in3_bid,
  output logic [1:0]   in3_bresp,

  output logic         pc0_valid,
  output logic [255:0] pc0_data,
  output logic [31:0]  pc0_mask,
  output logic [33:0]  pc0_addr,
  input  logic         pc0_credit,

  output logic         pc1_valid,
  output logic [255:0] pc1_data,
  output logic [31:0]  pc1_mask,
  output logic [33:0]  pc1_addr,
  input  logic         pc1_credit,

  output logic         pc2_valid,
  output logic [255:0] pc2_data,
  output logic [31:0]  pc2_mask,
  output logic [33:0]  pc2_addr,
  input  logic         pc2_credit,

  output logic         pc3_valid,
  output logic [255:0] pc3_data,
  output logic [31:0]  pc3_mask,
  output logic [33:0]  pc3_addr,
  input  logic         pc3_credit,

  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [7:0]   csr_awaddr,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  output logic [1:0]   csr_bresp,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  input  logic [7:0]   csr_araddr,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp
);

  assign scan_out = 8'b0;

  // Clock controllers
  logic core_clock;
  logic chan_clock;
  logic reg_clock;

  wdd_occ u_core_occ (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (core_clock)
  );

  wdd_occ u_chan_occ (
    .func_clk  (chan_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (chan_clock)
  );

  wdd_occ u_reg_occ (
    .func_clk  (reg_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (reg_clock)
  );

  // Reset synchronizers
  logic core_reset_n;
  logic chan_reset_n;
  logic reg_reset_n;

  wdd_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .test_mode (test_mode),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_n)
  );

  wdd_reset_sync u_chan_reset_sync (
    .clk       (chan_clock),
    .test_mode (test_mode),
    .rst_in_n  (chan_rst_n),
    .rst_out_n (chan_reset_n)
  );

  wdd_reset_sync u_reg_reset_sync (
    .clk       (reg_clock),
    .test_mode (test_mode),
    .rst_in_n  (reg_rst_n),
    .rst_out_n (reg_reset_n)
  );

  // Handshake outputs. The registers behind them clear only at the first
  // edge in reset, so each is also gated by its reset pin, which makes it 0
  // from the assertion on. On the tester the pins are scan inputs like any
  // other, and the gates stay open.
  logic core_ports_on;
  logic chan_ports_on;
  logic reg_ports_on;

  assign core_ports_on = core_rst_n || test_mode;
  assign chan_ports_on = chan_rst_n || test_mode;
  assign reg_ports_on  = reg_rst_n || test_mode;

  logic [NUM_PORTS-1:0]    port_awready;
  logic [NUM_PORTS-1:0]    port_wready;
  logic [NUM_PORTS-1:0]    port_bvalid;
  logic [NUM_CHANNELS-1:0] channel_valid;
  logic                    register_awready;
  logic                    register_wready;
  logic                    register_bvalid;
  logic                    register_arready;
  logic                    register_rvalid;

  assign in0_awready = port_awready[0] && core_ports_on;
  assign in0_wready  = port_wready[0] && core_ports_on;
  assign in0_bvalid  = port_bvalid[0] && core_ports_on;
  assign in1_awready = port_awready[1] && core_ports_on;
  assign in1_wready  = port_wready[1] && core_ports_on;
  assign in1_bvalid  = port_bvalid[1] && core_ports_on;
  assign in2_awready = port_awready[2] && core_ports_on;
  assign in2_wready  = port_wready[2] && core_ports_on;
  assign in2_bvalid  = port_bvalid[2] && core_ports_on;
  assign in3_awready = port_awready[3] && core_ports_on;
  assign in3_wready  = port_wready[3] && core_ports_on;
  assign in3_bvalid  = port_bvalid[3] && core_ports_on;

  assign pc0_valid = channel_valid[0] && chan_ports_on;
  assign pc1_valid = channel_valid[1] && chan_ports_on;
  assign pc2_valid = channel_valid[2] && chan_ports_on;
  assign pc3_valid = channel_valid[3] && chan_ports_on;

  assign csr_awready = register_awready && reg_ports_on;
  assign csr_wready  = register_wready && reg_ports_on;
  assign csr_bvalid  = register_bvalid && reg_ports_on;
  assign csr_arready = register_arready && reg_ports_on;
  assign csr_rvalid  = register_rvalid && reg_ports_on;

  // Core-domain nets
  logic [LINE_W-3:0]                          select0;
  logic [LINE_W-3:0]                          select1;
  logic                                       accept_enable;
  logic                                       grant_enable;
  logic [NUM_PORTS-1:0]                       window_empty;
  logic [NUM_PORTS-1:0][NUM_CHANNELS-1:0]     request;
  logic [NUM_PORTS-1:0][NUM_CHANNELS-1:0][NUM_CHANNELS-1:0] request_older;
  logic [NUM_PORTS-1:0][NUM_CHANNELS-1:0]     request_first;
  logic [NUM_PORTS-1:0]                       port_grant_valid;
  logic [NUM_PORTS-1:0][1:0]                  port_grant_channel;
  logic [NUM_PORTS-1:0][WORD_W-1:0]           port_word;
  logic [NUM_CHANNELS-1:0]                    grant_valid;
  logic [NUM_CHANNELS-1:0][1:0]               grant_port;
  logic [NUM_CHANNELS-1:0]                    wr_valid;
  logic [NUM_CHANNELS-1:0][WORD_W-1:0]        wr_word;
  logic [NUM_CHANNELS-1:0]                    can_grant;
  logic [NUM_CHANNELS-1:0]                    buffer_empty;
  logic [NUM_CHANNELS-1:0]                    buffer_running;

  // Channel-domain nets
  logic [NUM_CHANNELS-1:0]                    rd_issue;
  logic [NUM_CHANNELS-1:0]                    rd_available;
  logic [NUM_CHANNELS-1:0]                    rd_valid;
  logic [NUM_CHANNELS-1:0][WORD_W-1:0]        rd_word;

  // Crossings
  logic [LINE_W-3:0]                          load_select0;
  logic [LINE_W-3:0]                          load_select1;
  logic [NUM_CHANNELS-1:0]                    load_req;
  logic [NUM_CHANNELS-1:0]                    load_ack;
  logic [LINE_W-3:0]                          hash_select0;
  logic [LINE_W-3:0]                          hash_select1;
  logic                                       hash_req;
  logic                                       hash_due;
  logic                                       chan_reset_seen_n;
  logic                                       hash_ack;
  logic                                       hash_busy;
  logic                                       hash_clear_due;
  logic [NUM_CHANNELS-1:0][7:0]               limit_value;
  logic [NUM_CHANNELS-1:0]                    limit_req;
  logic [NUM_CHANNELS-1:0]                    limit_ack;
  logic [NUM_CHANNELS-1:0]                    error_clear_req;
  logic [NUM_CHANNELS-1:0]                    error_clear_ack;
  logic [NUM_CHANNELS-1:0]                    error_flag;
  logic [NUM_CHANNELS-1:0][31:0]              stall_count_gray;

  // Ingress ports
  wdd_ingress #(
    .LOOKASIDE_DEPTH (LOOKASIDE_DEPTH)
  ) u_ingress0 (
    .core_clk      (core_clock),
    .core_rst_n    (core_reset_n),
    .test_mode     (test_mode),
    .awvalid       (in0_awvalid),
    .awready       (port_awready[0]),
    .awid          (in0_awid),
    .awaddr        (in0_awaddr),
    .awlen         (in0_awlen),
    .awsize        (in0_awsize),
    .awburst       (in0_awburst),
    .wvalid        (in0_wvalid),
    .wready        (port_wready[0]),
    .wdata         (in0_wdata),
    .wstrb         (in0_wstrb),
    .wlast         (in0_wlast),
    .bvalid        (port_bvalid[0]),
    .bready        (in0_bready),
    .bid           (in0_bid),
    .bresp         (in0_bresp),
    .select0       (select0),
    .select1       (select1),
    .accept_enable (accept_enable),
    .request       (request[0]),
    .request_older (request_older[0]),
    .request_first (request_first[0]),
    .grant_valid   (port_grant_valid[0]),
    .grant_channel (port_grant_channel[0]),
    .port_word     (port_word[0]),
    .window_empty  (window_empty[0])
  );

  wdd_ingress #(
    .LOOKASIDE_DEPTH (LOOKASIDE_DEPTH)
  ) u_ingress1 (
    .core_clk      (core_clock),
    .core_rst_n    (core_reset_n),
    .test_mode     (test_mode),
    .awvalid       (in1_awvalid),
    .awready       (port_awready[1]),
    .awid          (in1_awid),
    .awaddr        (in1_awaddr),
    .awlen         (in1_awlen),
    .awsize        (in1_awsize),
    .awburst       (in1_awburst),
    .wvalid        (in1_wvalid),
    .wready        (port_wready[1]),
    .wdata         (in1_wdata),
    .wstrb         (in1_wstrb),
    .wlast         (in1_wlast),
    .bvalid        (port_bvalid[1]),
    .bready        (in1_bready),
    .bid           (in1_bid),
    .bresp         (in1_bresp),
    .select0       (select0),
    .select1       (select1),
    .accept_enable (accept_enable),
    .request       (request[1]),
    .request_older (request_older[1]),
    .request_first (request_first[1]),
    .grant_valid   (port_grant_valid[1]),
    .grant_channel (port_grant_channel[1]),
    .port_word     (port_word[1]),
    .window_empty  (window_empty[1])
  );

  wdd_ingress #(
    .LOOKASIDE_DEPTH (LOOKASIDE_DEPTH)
  ) u_ingress2 (
    .core_clk      (core_clock),
    .core_rst_n    (core_reset_n),
    .test_mode     (test_mode),
    .awvalid       (in2_awvalid),
    .awready       (port_awready[2]),
    .awid          (in2_awid),
    .awaddr        (in2_awaddr),
    .awlen         (in2_awlen),
    .awsize        (in2_awsize),
    .awburst       (in2_awburst),
    .wvalid        (in2_wvalid),
    .wready        (port_wready[2]),
    .wdata         (in2_wdata),
    .wstrb         (in2_wstrb),
    .wlast         (in2_wlast),
    .bvalid        (port_bvalid[2]),
    .bready        (in2_bready),
    .bid           (in2_bid),
    .bresp         (in2_bresp),
    .select0       (select0),
    .select1       (select1),
    .accept_enable (accept_enable),
    .request       (request[2]),
    .request_older (request_older[2]),
    .request_first (request_first[2]),
    .grant_valid   (port_grant_valid[2]),
    .grant_channel (port_grant_channel[2]),
    .port_word     (port_word[2]),
    .window_empty  (window_empty[2])
  );

  wdd_ingress #(
    .LOOKASIDE_DEPTH (LOOKASIDE_DEPTH)
  ) u_ingress3 (
    .core_clk      (core_clock),
    .core_rst_n    (core_reset_n),
    .test_mode     (test_mode),
    .awvalid       (in3_awvalid),
    .awready       (port_awready[3]),
    .awid          (in3_awid),
    .awaddr        (in3_awaddr),
    .awlen         (in3_awlen),
    .awsize        (in3_awsize),
    .awburst       (in3_awburst),
    .wvalid        (in3_wvalid),
    .wready        (port_wready[3]),
    .wdata         (in3_wdata),
    .wstrb         (in3_wstrb),
    .wlast         (in3_wlast),
    .bvalid        (port_bvalid[3]),
    .bready        (in3_bready),
    .bid           (in3_bid),
    .bresp         (in3_bresp),
    .select0       (select0),
    .select1       (select1),
    .accept_enable (accept_enable),
    .request       (request[3]),
    .request_older (request_older[3]),
    .request_first (request_first[3]),
    .grant_valid   (port_grant_valid[3]),
    .grant_channel (port_grant_channel[3]),
    .port_word     (port_word[3]),
    .window_empty  (window_empty[3])
  );

  // Allocator and crossbar
  wdd_allocator u_allocator (
    .core_clk           (core_clock),
    .core_rst_n         (core_reset_n),
    .request            (request),
    .request_older      (request_older),
    .request_first      (request_first),
    .can_grant          (can_grant),
    .grant_enable       (grant_enable),
    .port_grant_valid   (port_grant_valid),
    .port_grant_channel (port_grant_channel),
    .grant_valid        (grant_valid),
    .grant_port         (grant_port)
  );

  wdd_crossbar u_crossbar (
    .core_clk    (core_clock),
    .core_rst_n  (core_reset_n),
    .test_mode   (test_mode),
    .port_word   (port_word),
    .grant_valid (grant_valid),
    .grant_port  (grant_port),
    .wr_valid    (wr_valid),
    .wr_word     (wr_word)
  );

  // Channel buffers
  wdd_channel_buffer u_buffer0 (
    .core_clk     (core_clock),
    .core_rst_n   (core_reset_n),
    .grant        (grant_valid[0]),
    .wr_valid     (wr_valid[0]),
    .wr_word      (wr_word[0]),
    .can_grant    (can_grant[0]),
    .core_empty   (buffer_empty[0]),
    .core_running (buffer_running[0]),
    .chan_clk     (chan_clock),
    .chan_rst_n   (chan_reset_n),
    .test_mode    (test_mode),
    .rd_issue     (rd_issue[0]),
    .rd_available (rd_available[0]),
    .rd_valid     (rd_valid[0]),
    .rd_word      (rd_word[0])
  );

  wdd_channel_buffer u_buffer1 (
    .core_clk     (core_clock),
    .core_rst_n   (core_reset_n),
    .grant        (grant_valid[1]),
    .wr_valid     (wr_valid[1]),
    .wr_word      (wr_word[1]),
    .can_grant    (can_grant[1]),
    .core_empty   (buffer_empty[1]),
    .core_running (buffer_running[1]),
    .chan_clk     (chan_clock),
    .chan_rst_n   (chan_reset_n),
    .test_mode    (test_mode),
    .rd_issue     (rd_issue[1]),
    .rd_available (rd_available[1]),
    .rd_valid     (rd_valid[1]),
    .rd_word      (rd_word[1])
  );

  wdd_channel_buffer u_buffer2 (
    .core_clk     (core_clock),
    .core_rst_n   (core_reset_n),
    .grant        (grant_valid[2]),
    .wr_valid     (wr_valid[2]),
    .wr_word      (wr_word[2]),
    .can_grant    (can_grant[2]),
    .core_empty   (buffer_empty[2]),
    .core_running (buffer_running[2]),
    .chan_clk     (chan_clock),
    .chan_rst_n   (chan_reset_n),
    .test_mode    (test_mode),
    .rd_issue     (rd_issue[2]),
    .rd_available (rd_available[2]),
    .rd_valid     (rd_valid[2]),
    .rd_word      (rd_word[2])
  );

  wdd_channel_buffer u_buffer3 (
    .core_clk     (core_clock),
    .core_rst_n   (core_reset_n),
    .grant        (grant_valid[3]),
    .wr_valid     (wr_valid[3]),
    .wr_word      (wr_word[3]),
    .can_grant    (can_grant[3]),
    .core_empty   (buffer_empty[3]),
    .core_running (buffer_running[3]),
    .chan_clk     (chan_clock),
    .chan_rst_n   (chan_reset_n),
    .test_mode    (test_mode),
    .rd_issue     (rd_issue[3]),
    .rd_available (rd_available[3]),
    .rd_valid     (rd_valid[3]),
    .rd_word      (rd_word[3])
  );

  // Egress ports
  wdd_egress #(
    .CHANNEL (0)
  ) u_egress0 (
    .chan_clk         (chan_clock),
    .chan_rst_n       (chan_reset_n),
    .test_mode        (test_mode),
    .rd_issue         (rd_issue[0]),
    .rd_available     (rd_available[0]),
    .rd_valid         (rd_valid[0]),
    .rd_word          (rd_word[0]),
    .load_select0     (load_select0),
    .load_select1     (load_select1),
    .load_req         (load_req[0]),
    .load_ack         (load_ack[0]),
    .limit_value      (limit_value[0]),
    .limit_req        (limit_req[0]),
    .limit_ack        (limit_ack[0]),
    .error_clear_req  (error_clear_req[0]),
    .error_clear_ack  (error_clear_ack[0]),
    .error_flag       (error_flag[0]),
    .stall_count_gray (stall_count_gray[0]),
    .pc_valid         (channel_valid[0]),
    .pc_data          (pc0_data),
    .pc_mask          (pc0_mask),
    .pc_addr          (pc0_addr),
    .pc_credit        (pc0_credit)
  );

  wdd_egress #(
    .CHANNEL (1)
  ) u_egress1 (
    .chan_clk         (chan_clock),
    .chan_rst_n       (chan_reset_n),
    .test_mode        (test_mode),
    .rd_issue         (rd_issue[1]),
    .rd_available     (rd_available[1]),
    .rd_valid         (rd_valid[1]),
    .rd_word          (rd_word[1]),
    .load_select0     (load_select0),
    .load_select1     (load_select1),
    .load_req         (load_req[1]),
    .load_ack         (load_ack[1]),
    .limit_value      (limit_value[1]),
    .limit_req        (limit_req[1]),
    .limit_ack        (limit_ack[1]),
    .error_clear_req  (error_clear_req[1]),
    .error_clear_ack  (error_clear_ack[1]),
    .error_flag       (error_flag[1]),
    .stall_count_gray (stall_count_gray[1]),
    .pc_valid         (channel_valid[1]),
    .pc_data          (pc1_data),
    .pc_mask          (pc1_mask),
    .pc_addr          (pc1_addr),
    .pc_credit        (pc1_credit)
  );

  wdd_egress #(
    .CHANNEL (2)
  ) u_egress2 (
    .chan_clk         (chan_clock),
    .chan_rst_n       (chan_reset_n),
    .test_mode        (test_mode),
    .rd_issue         (rd_issue[2]),
    .rd_available     (rd_available[2]),
    .rd_valid         (rd_valid[2]),
    .rd_word          (rd_word[2]),
    .load_select0     (load_select0),
    .load_select1     (load_select1),
    .load_req         (load_req[2]),
    .load_ack         (load_ack[2]),
    .limit_value      (limit_value[2]),
    .limit_req        (limit_req[2]),
    .limit_ack        (limit_ack[2]),
    .error_clear_req  (error_clear_req[2]),
    .error_clear_ack  (error_clear_ack[2]),
    .error_flag       (error_flag[2]),
    .stall_count_gray (stall_count_gray[2]),
    .pc_valid         (channel_valid[2]),
    .pc_data          (pc2_data),
    .pc_mask          (pc2_mask),
    .pc_addr          (pc2_addr),
    .pc_credit        (pc2_credit)
  );

  wdd_egress #(
    .CHANNEL (3)
  ) u_egress3 (
    .chan_clk         (chan_clock),
    .chan_rst_n       (chan_reset_n),
    .test_mode        (test_mode),
    .rd_issue         (rd_issue[3]),
    .rd_available     (rd_available[3]),
    .rd_valid         (rd_valid[3]),
    .rd_word          (rd_word[3]),
    .load_select0     (load_select0),
    .load_select1     (load_select1),
    .load_req         (load_req[3]),
    .load_ack         (load_ack[3]),
    .limit_value      (limit_value[3]),
    .limit_req        (limit_req[3]),
    .limit_ack        (limit_ack[3]),
    .error_clear_req  (error_clear_req[3]),
    .error_clear_ack  (error_clear_ack[3]),
    .error_flag       (error_flag[3]),
    .stall_count_gray (stall_count_gray[3]),
    .pc_valid         (channel_valid[3]),
    .pc_data          (pc3_data),
    .pc_mask          (pc3_mask),
    .pc_addr          (pc3_addr),
    .pc_credit        (pc3_credit)
  );

  // Hash-mask control
  wdd_hash_control u_hash_control (
    .core_clk       (core_clock),
    .core_rst_n     (core_reset_n),
    .chan_rst_n     (chan_reset_n),
    .hash_select0   (hash_select0),
    .hash_select1   (hash_select1),
    .hash_req       (hash_req),
    .hash_due       (hash_due),
    .chan_reset_seen_n (chan_reset_seen_n),
    .hash_ack       (hash_ack),
    .hash_busy      (hash_busy),
    .hash_clear_due (hash_clear_due),
    .window_empty   (window_empty),
    .buffer_empty   (buffer_empty),
    .buffer_running (buffer_running),
    .select0        (select0),
    .select1        (select1),
    .accept_enable  (accept_enable),
    .grant_enable   (grant_enable),
    .load_select0   (load_select0),
    .load_select1   (load_select1),
    .load_req       (load_req),
    .load_ack       (load_ack)
  );

  // Registers
  wdd_csr u_csr (
    .reg_clk          (reg_clock),
    .reg_rst_n        (reg_reset_n),
    .csr_awvalid      (csr_awvalid),
    .csr_awready      (register_awready),
    .csr_awaddr       (csr_awaddr),
    .csr_wvalid       (csr_wvalid),
    .csr_wready       (register_wready),
    .csr_wdata        (csr_wdata),
    .csr_wstrb        (csr_wstrb),
    .csr_bvalid       (register_bvalid),
    .csr_bready       (csr_bready),
    .csr_bresp        (csr_bresp),
    .csr_arvalid      (csr_arvalid),
    .csr_arready      (register_arready),
    .csr_araddr       (csr_araddr),
    .csr_rvalid       (register_rvalid),
    .csr_rready       (csr_rready),
    .csr_rdata        (csr_rdata),
    .csr_rresp        (csr_rresp),
    .hash_select0     (hash_select0),
    .hash_select1     (hash_select1),
    .hash_req         (hash_req),
    .hash_due         (hash_due),
    .chan_reset_seen_n (chan_reset_seen_n),
    .hash_ack         (hash_ack),
    .hash_busy        (hash_busy),
    .hash_clear_due   (hash_clear_due),
    .limit_value      (limit_value),
    .limit_req        (limit_req),
    .limit_ack        (limit_ack),
    .error_clear_req  (error_clear_req),
    .error_clear_ack  (error_clear_ack),
    .error_flag       (error_flag),
    .stall_count_gray (stall_count_gray)
  );

endmodule
