module lag_aging (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        running,
  input  logic [19:0] tick_period,

  input  logic [7:0]  wr_peer_credit,
  input  logic        drained,
  input  logic [2:0]  drained_channel,
  input  logic        drained_respray,
  input  logic        credit_report,
  input  logic [2:0]  credit_report_channel,
  input  logic        ack_advance,
  input  logic        unacknowledged,

  output logic        credit_timeout,
  output logic        ack_timeout
);

  logic [7:0] peer_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peer_credit <= '0;
    end else begin
      peer_credit <= wr_peer_credit;
    end
  end

  // global tick, counting down so that a new period starts at the next tick
  logic [19:0] prescaler;
  logic        tick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescaler <= 20'd1023;
      tick <= 1'b0;
    end else if (prescaler == '0) begin
      prescaler <= tick_period;
      tick <= 1'b1;
    end else begin
      prescaler <= prescaler - 20'd1;
      tick <= 1'b0;
    end
  end

  // credit age per channel
  logic [7:0] outstanding;
  logic [7:0] peer_seen;
  logic [1:0] credit_age [8];
  logic [7:0] channel_timeout;

  for (genvar channel = 0; channel < 8; channel++) begin : g_channel
    logic reported;
    logic sent;
    logic peer;

    assign reported = credit_report && credit_report_channel == channel[2:0];
    assign sent = drained && !drained_respray && drained_channel == channel[2:0];
    assign peer = peer_seen[channel] || peer_credit[channel];

    // a flit sent in the cycle of a report may not be covered by it
    always_ff @(posedge clk) begin
      if (!rst_n || !running) begin
        outstanding[channel] <= 1'b0;
      end else if (sent) begin
        outstanding[channel] <= 1'b1;
      end else if (reported) begin
        outstanding[channel] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || !running || tick) begin
        peer_seen[channel] <= 1'b0;
      end else if (peer_credit[channel]) begin
        peer_seen[channel] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || !running || reported) begin
        credit_age[channel] <= '0;
      end else if (tick && outstanding[channel] && peer && credit_age[channel] != 2'd3) begin
        credit_age[channel] <= credit_age[channel] + 2'd1;
      end
    end

    assign channel_timeout[channel] = credit_age[channel] == 2'd3;
  end

  assign credit_timeout = |channel_timeout;

  // acknowledgment age
  logic [1:0] ack_age;

  always_ff @(posedge clk) begin
    if (!rst_n || !running || ack_advance) begin
      ack_age <= '0;
    end else if (tick && unacknowledged && ack_age != 2'd3) begin
      ack_age <= ack_age + 2'd1;
    end
  end

  assign ack_timeout = ack_age == 2'd3;

endmodule
