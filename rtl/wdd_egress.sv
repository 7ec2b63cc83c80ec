// Egress of one pseudo-channel on chan_clk. We issue a buffer read only while
// the beats outstanding are below the credit limit in use and the masks are
// loaded, rebuild L[1:0] from the channel number and the masks after the
// buffer's read-data register, and drive the pins from registers. Limit,
// masks and error clear come in by four-phase handshakes.
module wdd_egress
  import wdd_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                   chan_clk,
  input  logic                   chan_rst_n,
  input  logic                   test_mode,

  output logic                   rd_issue,
  input  logic                   rd_available,
  input  logic                   rd_valid,
  input  logic [WORD_W-1:0]      rd_word,

  input  logic [LINE_W-3:0]      load_select0,
  input  logic [LINE_W-3:0]      load_select1,
  input  logic                   load_req,
  output logic                   load_ack,

  input  logic [7:0]             limit_value,
  input  logic                   limit_req,
  output logic                   limit_ack,
  input  logic                   error_clear_req,
  output logic                   error_clear_ack,
  output logic                   error_flag,
  output logic [31:0]            stall_count_gray,

  output logic                   pc_valid,
  output logic [DATA_W-1:0]      pc_data,
  output logic [STRB_W-1:0]      pc_mask,
  output logic [BEAT_ADDR_W-1:0] pc_addr,
  input  logic                   pc_credit
);

  localparam logic [1:0] CHANNEL_NUMBER = 2'(CHANNEL);

  // Requests from the other domains
  logic load_seen;
  logic limit_seen;
  logic clear_seen;

  wdd_sync #(
    .WIDTH (3)
  ) u_request_sync (
    .clk      (chan_clk),
    .async_in ({load_req, limit_req, error_clear_req}),
    .sync_out ({load_seen, limit_seen, clear_seen})
  );

  // Credit input
  logic credit_seen;

  always_ff @(posedge chan_clk) begin
    if (!chan_rst_n) begin
      credit_seen <= 1'b0;
    end else begin
      credit_seen <= pc_credit;
    end
  end

  // Credit limit in use
  logic [7:0] limit;

  always_ff @(posedge chan_clk) begin
    if (!chan_rst_n) begin
      limit     <= 8'd0;
      limit_ack <= 1'b0;
    end else if (limit_seen && !limit_ack) begin
      limit     <= limit_value;
      limit_ack <= 1'b1;
    end else if (!limit_seen) begin
      limit_ack <= 1'b0;
    end
  end

  // Issue and outstanding count
  logic       masks_valid;
  logic       credit_available;
  logic       issue;
  logic       credit_taken;
  logic       credit_spurious;
  logic [7:0] outstanding;

  assign credit_available = outstanding < limit;
  assign rd_issue         = credit_available && masks_valid && !load_seen;
  assign issue            = rd_issue && rd_available;
  assign credit_taken     = credit_seen && (outstanding != 8'd0);
  assign credit_spurious  = credit_seen && (outstanding == 8'd0);

  always_ff @(posedge chan_clk) begin
    if (!chan_rst_n) begin
      outstanding <= 8'd0;
    end else begin
      outstanding <= outstanding + 8'(issue) - 8'(credit_taken);
    end
  end

  // Spurious-credit error
  always_ff @(posedge chan_clk) begin
    if (!chan_rst_n) begin
      error_flag      <= 1'b0;
      error_clear_ack <= 1'b0;
    end else begin
      if (credit_spurious) begin
        error_flag <= 1'b1;
      end else if (clear_seen && !error_clear_ack) begin
        error_flag <= 1'b0;
      end
      error_clear_ack <= clear_seen;
    end
  end

  // Beats between issue and the buffer's read-data register
  logic issue_stage1;
  logic issue_stage2;
  logic pipeline_empty;

  always_ff @(posedge chan_clk) begin
    if (!chan_rst_n) begin
      issue_stage1 <= 1'b0;
      issue_stage2 <= 1'b0;
    end else begin
      issue_stage1 <= issue;
      issue_stage2 <= issue_stage1;
    end
  end

  assign pipeline_empty = !issue_stage1 && !issue_stage2 && !rd_valid;

  // Mask copy. Issue stops while a load is requested, and the masks change
  // only once the beats already read have passed the rebuild. The copy's
  // clock runs only in reset and for a load, since the masks change seldom
  // and were a large share of idle power.
  logic [LINE_W-3:0] select0;
  logic [LINE_W-3:0] select1;
  logic              mask_load;
  logic              mask_clk;

  assign mask_load = load_seen && !load_ack && pipeline_empty;

  wdd_clock_gate u_mask_gate (
    .clk         (chan_clk),
    .enable      (mask_load || !chan_rst_n),
    .test_enable (test_mode),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (!chan_rst_n) begin
      select0 <= '0;
      select1 <= '0;
    end else begin
      select0 <= load_select0;
      select1 <= load_select1;
    end
  end

  always_ff @(posedge chan_clk) begin
    if (!chan_rst_n) begin
      masks_valid <= 1'b0;
      load_ack    <= 1'b0;
    end else if (mask_load) begin
      masks_valid <= 1'b1;
      load_ack    <= 1'b1;
    end else if (!load_seen) begin
      load_ack <= 1'b0;
    end
  end

  // Stall counter, sent across in Gray code. The count and its Gray copy
  // change only on a stall, and their clock runs only then and in reset,
  // since they were a large share of idle power.
  logic        stall_seen;
  logic [31:0] stall_count;
  logic [31:0] stall_count_next;
  logic        stall_clk;

  assign stall_count_next = (stall_count == '1) ? stall_count : stall_count + 32'd1;

  always_ff @(posedge chan_clk) begin
    if (!chan_rst_n) begin
      stall_seen <= 1'b0;
    end else begin
      stall_seen <= rd_available && !credit_available;
    end
  end

  wdd_clock_gate u_stall_gate (
    .clk         (chan_clk),
    .enable      (stall_seen || !chan_rst_n),
    .test_enable (test_mode),
    .gated_clk   (stall_clk)
  );

  always_ff @(posedge stall_clk) begin
    if (!chan_rst_n) begin
      stall_count      <= '0;
      stall_count_gray <= '0;
    end else begin
      stall_count      <= stall_count_next;
      stall_count_gray <= stall_count_next ^ (stall_count_next >> 1);
    end
  end

  // Address rebuild
  logic [LINE_W-3:0]      line_upper;
  logic [1:0]             line_lower;
  logic [BEAT_ADDR_W-1:0] beat_addr;

  assign line_upper = rd_word[WORD_LINE_LSB +: LINE_W-2];
  assign line_lower = CHANNEL_NUMBER ^ hash_fold(line_upper, select0, select1);
  assign beat_addr  = {line_upper, line_lower, rd_word[WORD_BEAT_BIT]};

  // Output registers
  logic output_clk;

  wdd_clock_gate u_output_gate (
    .clk         (chan_clk),
    .enable      (rd_valid),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge chan_clk) begin
    if (!chan_rst_n) begin
      pc_valid <= 1'b0;
    end else begin
      pc_valid <= rd_valid;
    end
  end

  always_ff @(posedge output_clk) begin
    if (rd_valid) begin
      pc_data <= rd_word[WORD_DATA_LSB +: DATA_W];
      pc_mask <= rd_word[WORD_MASK_LSB +: STRB_W];
      pc_addr <= beat_addr;
    end
  end

endmodule
