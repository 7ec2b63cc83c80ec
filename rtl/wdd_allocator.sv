// Port-to-channel allocator on core_clk. Each cycle we match ports to
// channels in two passes of a separable allocator: every unmatched port
// offers its oldest eligible request to that channel, and each channel takes
// one offer in round-robin order. The matching goes back to the ports in the
// same cycle and is registered for the crossbar and the buffers. A channel
// that grants a beat 0 keeps its round-robin turn at that port, so that the
// line's beat 1 follows and the port can take its next line sooner.
module wdd_allocator
  import wdd_pkg::*;
(
  input  logic                                                 core_clk,
  input  logic                                                 core_rst_n,

  input  logic [NUM_PORTS-1:0][NUM_CHANNELS-1:0]               request,
  input  logic [NUM_PORTS-1:0][NUM_CHANNELS-1:0][NUM_CHANNELS-1:0] request_older,
  input  logic [NUM_PORTS-1:0][NUM_CHANNELS-1:0]               request_first,
  input  logic [NUM_CHANNELS-1:0]                              can_grant,
  input  logic                                                 grant_enable,

  output logic [NUM_PORTS-1:0]                                 port_grant_valid,
  output logic [NUM_PORTS-1:0][1:0]                            port_grant_channel,
  output logic [NUM_CHANNELS-1:0]                              grant_valid,
  output logic [NUM_CHANNELS-1:0][1:0]                         grant_port
);

  // Round-robin order per channel. ahead[c][q][p] means that port q comes
  // before port p at channel c.
  logic [NUM_CHANNELS-1:0][1:0] round_robin;
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0][NUM_PORTS-1:0] ahead;

  always_comb begin
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      for (int first = 0; first < NUM_PORTS; first++) begin
        for (int second = 0; second < NUM_PORTS; second++) begin
          ahead[channel][first][second] = (2'(first) - round_robin[channel]) < (2'(second) - round_robin[channel]);
        end
      end
    end
  end

  // Eligible requests
  logic [NUM_PORTS-1:0][NUM_CHANNELS-1:0] eligible;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      eligible[port] = request[port] & can_grant & {NUM_CHANNELS{grant_enable}};
    end
  end

  // First pass
  logic [NUM_PORTS-1:0][NUM_CHANNELS-1:0] offer_first;
  logic [NUM_PORTS-1:0][NUM_CHANNELS-1:0] win_first;
  logic [NUM_PORTS-1:0]                   port_matched;
  logic [NUM_CHANNELS-1:0]                channel_matched;

  always_comb begin
    offer_first = oldest_offer(eligible, request_older);
    win_first   = channel_pick(offer_first, ahead);
    for (int port = 0; port < NUM_PORTS; port++) begin
      port_matched[port] = |win_first[port];
    end
    channel_matched = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      channel_matched = channel_matched | offer_first[port];
    end
  end

  // Second pass over what the first left unmatched
  logic [NUM_PORTS-1:0][NUM_CHANNELS-1:0] eligible_second;
  logic [NUM_PORTS-1:0][NUM_CHANNELS-1:0] win_second;
  logic [NUM_PORTS-1:0][NUM_CHANNELS-1:0] win;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      eligible_second[port] = eligible[port] & ~channel_matched & {NUM_CHANNELS{!port_matched[port]}};
    end
    win_second = channel_pick(oldest_offer(eligible_second, request_older), ahead);
    win        = win_first | win_second;
  end

  // Matching back to the ports
  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      port_grant_valid[port]   = |win[port];
      port_grant_channel[port] = {win[port][3] | win[port][2], win[port][3] | win[port][1]};
    end
  end

  // Grant register
  logic [NUM_CHANNELS-1:0]      channel_granted;
  logic [NUM_CHANNELS-1:0][1:0] channel_port;
  logic [NUM_CHANNELS-1:0]      channel_first;

  always_comb begin
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      channel_granted[channel] = win[0][channel] | win[1][channel] | win[2][channel] | win[3][channel];
      channel_port[channel]    = {win[3][channel] | win[2][channel], win[3][channel] | win[1][channel]};
      channel_first[channel]   = 1'b0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        channel_first[channel] = channel_first[channel] | (win[port][channel] & request_first[port][channel]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      grant_valid <= '0;
      round_robin <= '0;
    end else begin
      grant_valid <= channel_granted;
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        if (channel_granted[channel]) begin
          round_robin[channel] <= channel_port[channel] + {1'b0, !channel_first[channel]};
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    grant_port <= channel_port;
  end

  // Each port keeps only its oldest request among those given
  function automatic logic [NUM_PORTS-1:0][NUM_CHANNELS-1:0] oldest_offer(
      input logic [NUM_PORTS-1:0][NUM_CHANNELS-1:0]                   candidate,
      input logic [NUM_PORTS-1:0][NUM_CHANNELS-1:0][NUM_CHANNELS-1:0] older);
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        oldest_offer[port][channel] = candidate[port][channel];
        for (int other = 0; other < NUM_CHANNELS; other++) begin
          if (other != channel && candidate[port][other] && older[port][other][channel]) begin
            oldest_offer[port][channel] = 1'b0;
          end
        end
      end
    end
  endfunction

  // Each channel takes the first offer in its round-robin order
  function automatic logic [NUM_PORTS-1:0][NUM_CHANNELS-1:0] channel_pick(
      input logic [NUM_PORTS-1:0][NUM_CHANNELS-1:0]                offer,
      input logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0][NUM_PORTS-1:0] order);
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        channel_pick[port][channel] = offer[port][channel];
        for (int other = 0; other < NUM_PORTS; other++) begin
          if (other != port && offer[other][channel] && order[channel][other][port]) begin
            channel_pick[port][channel] = 1'b0;
          end
        end
      end
    end
  endfunction

endmodule
