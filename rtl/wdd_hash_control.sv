// Hash-mask control on core_clk. We hold the core copy of the masks in use
// and load the egress copies, each by a four-phase request and acknowledge.
// A select write or a core reset stops AW, waits for an empty datapath, loads
// every egress and then the core copy. A select write that waits for an
// earlier change (hash_due) keeps AW stopped until its own change has ended. A channel reset holds AW and grants
// and reloads every egress from the masks in use. While the register side
// has a reset to finish (hash_clear_due), the sequence loads the masks in
// use again instead of the selects: after a register reset alone they stay
// as they were, and at power-up the core reset has cleared them to 0.
module wdd_hash_control
  import wdd_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    chan_rst_n,

  input  logic [LINE_W-3:0]       hash_select0,
  input  logic [LINE_W-3:0]       hash_select1,
  input  logic                    hash_req,
  input  logic                    hash_due,
  output logic                    hash_ack,
  output logic                    hash_busy,
  output logic                    chan_reset_seen_n,
  input  logic                    hash_clear_due,

  input  logic [NUM_PORTS-1:0]    window_empty,
  input  logic [NUM_CHANNELS-1:0] buffer_empty,
  input  logic [NUM_CHANNELS-1:0] buffer_running,

  output logic [LINE_W-3:0]       select0,
  output logic [LINE_W-3:0]       select1,
  output logic                    accept_enable,
  output logic                    grant_enable,

  output logic [LINE_W-3:0]       load_select0,
  output logic [LINE_W-3:0]       load_select1,
  output logic [NUM_CHANNELS-1:0] load_req,
  input  logic [NUM_CHANNELS-1:0] load_ack
);

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_DRAIN,
    SEQ_LOAD,
    SEQ_RELOAD
  } sequence_t;

  // Channel-domain inputs
  logic                    chan_rst_seen_n;
  logic [NUM_CHANNELS-1:0] load_ack_seen;

  wdd_sync #(
    .WIDTH (1)
  ) u_chan_rst_sync (
    .clk      (core_clk),
    .async_in (chan_rst_n),
    .sync_out (chan_rst_seen_n)
  );

  assign chan_reset_seen_n = chan_rst_seen_n;

  wdd_sync #(
    .WIDTH (NUM_CHANNELS)
  ) u_load_ack_sync (
    .clk      (core_clk),
    .async_in (load_ack),
    .sync_out (load_ack_seen)
  );

  // Datapath idle
  logic       datapath_idle;
  logic [1:0] drain_wait;

  always_ff @(posedge core_clk) begin
    datapath_idle <= (&window_empty) && (&buffer_empty);
  end

  // Sequence
  sequence_t               state;
  sequence_t               state_next;
  logic                    change_pending;
  logic                    change_pending_next;
  logic                    new_request;
  logic                    drained;
  logic                    loads_done;
  logic [NUM_CHANNELS-1:0] load_done;

  assign new_request = hash_req && !hash_ack;
  assign drained     = (drain_wait == 2'd3) && datapath_idle;
  assign loads_done  = &load_done;

  always_comb begin
    state_next          = state;
    change_pending_next = change_pending || new_request;
    if (!chan_rst_seen_n) begin
      state_next = SEQ_RELOAD;
    end else begin
      case (state)
        SEQ_IDLE: begin
          if (change_pending_next) begin
            state_next = SEQ_DRAIN;
          end
        end
        SEQ_DRAIN: begin
          if (drained) begin
            state_next = SEQ_LOAD;
          end
        end
        SEQ_LOAD: begin
          if (loads_done) begin
            state_next          = SEQ_IDLE;
            change_pending_next = 1'b0;
          end
        end
        SEQ_RELOAD: begin
          if (loads_done) begin
            state_next = change_pending_next ? SEQ_DRAIN : SEQ_IDLE;
          end
        end
        default: begin
          state_next = SEQ_DRAIN;
        end
      endcase
    end
  end

  // A core reset leaves a change pending, so that the sequence takes the
  // register values once the buffers run again.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state          <= SEQ_DRAIN;
      change_pending <= 1'b1;
      drain_wait     <= 2'd0;
      hash_busy      <= 1'b1;
      accept_enable  <= 1'b0;
      grant_enable   <= 1'b0;
    end else begin
      state          <= state_next;
      change_pending <= change_pending_next;
      hash_busy      <= (state_next != SEQ_IDLE) || change_pending_next;
      accept_enable  <= (state_next == SEQ_IDLE) && !change_pending_next && !hash_due && chan_rst_seen_n &&
                        (&buffer_running);
      grant_enable   <= ((state_next == SEQ_IDLE) || (state_next == SEQ_DRAIN)) && chan_rst_seen_n;
      if (state == SEQ_DRAIN && state_next == SEQ_DRAIN) begin
        drain_wait <= (drain_wait == 2'd3) ? drain_wait : drain_wait + 2'd1;
      end else begin
        drain_wait <= 2'd0;
      end
    end
  end

  // Software acknowledge. It also rises after a reload that no request
  // started, and then falls at once because hash_req is low.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hash_ack <= 1'b0;
    end else if (state == SEQ_LOAD && state_next == SEQ_IDLE) begin
      hash_ack <= 1'b1;
    end else if (!hash_req) begin
      hash_ack <= 1'b0;
    end
  end

  // Egress loads. A channel reset drops every request, and the egress side
  // is cleared with it, so the loads start again once it has ended.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !chan_rst_seen_n) begin
      load_req  <= '0;
      load_done <= '0;
    end else if (state == SEQ_LOAD || state == SEQ_RELOAD) begin
      if (loads_done) begin
        load_done <= '0;
      end else begin
        for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
          if (load_req[channel] && load_ack_seen[channel]) begin
            load_req[channel]  <= 1'b0;
            load_done[channel] <= 1'b1;
          end else if (!load_done[channel] && !load_ack_seen[channel]) begin
            load_req[channel] <= 1'b1;
          end
        end
      end
    end
  end

  // The egress samples load_select while its request is high, so the value
  // is set only while every request is low and has no reset.
  always_ff @(posedge core_clk) begin
    if (!chan_rst_seen_n) begin
      load_select0 <= select0;
      load_select1 <= select1;
    end else if (state == SEQ_DRAIN && state_next == SEQ_LOAD) begin
      load_select0 <= hash_clear_due ? select0 : hash_select0;
      load_select1 <= hash_clear_due ? select1 : hash_select1;
    end
  end

  // Masks in use
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      select0 <= '0;
      select1 <= '0;
    end else if (state == SEQ_LOAD && state_next == SEQ_IDLE) begin
      select0 <= load_select0;
      select1 <= load_select1;
    end
  end

endmodule
