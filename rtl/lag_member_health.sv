module lag_member_health (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       mac_link_up,
  input  logic       respray_req_done,
  input  logic       control_enable,
  input  logic       credit_timeout,
  input  logic       ack_timeout,

  output logic       live,
  output logic       running,
  output logic       failure,
  output logic       restart,
  output logic       failed,
  output logic [1:0] cause,
  output logic       link_up,
  output logic       mac_link_reset,
  output logic       mac_port_reset
);

  localparam logic [1:0] CAUSE_RING_DISABLE = 2'd0;
  localparam logic [1:0] CAUSE_LINK_DOWN = 2'd1;
  localparam logic [1:0] CAUSE_CREDIT_TIMEOUT = 2'd2;
  localparam logic [1:0] CAUSE_ACK_TIMEOUT = 2'd3;

  // the link level is sampled through reset, so the first cycle after reset sees the pin
  logic done_input;
  logic link_seen_down;

  always_ff @(posedge clk) begin
    link_up <= mac_link_up;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_input <= 1'b0;
    end else begin
      done_input <= respray_req_done;
    end
  end

  assign failure = live && (!link_up || credit_timeout || ack_timeout || !control_enable);
  assign running = live && !failure;

  // rejoin conditions, with a core reset counted as a failure whose re-spray is done
  logic respray_done;

  assign restart = !live && respray_done && link_seen_down && link_up && control_enable;
  assign failed = !live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= 1'b0;
      respray_done <= 1'b1;
      link_seen_down <= 1'b0;
    end else if (failure) begin
      live <= 1'b0;
      respray_done <= 1'b0;
      link_seen_down <= !link_up;
    end else begin
      if (restart) begin
        live <= 1'b1;
      end
      if (done_input) begin
        respray_done <= 1'b1;
      end
      if (!link_up) begin
        link_seen_down <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cause <= CAUSE_RING_DISABLE;
    end else if (failure) begin
      if (!link_up) begin
        cause <= CAUSE_LINK_DOWN;
      end else if (credit_timeout) begin
        cause <= CAUSE_CREDIT_TIMEOUT;
      end else if (ack_timeout) begin
        cause <= CAUSE_ACK_TIMEOUT;
      end else begin
        cause <= CAUSE_RING_DISABLE;
      end
    end
  end

  // retrain requests are held from a core reset, or from a failure with the link up, until the link drops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_link_reset <= 1'b1;
      mac_port_reset <= 1'b1;
    end else begin
      if (!link_up) begin
        mac_link_reset <= 1'b0;
        mac_port_reset <= 1'b0;
      end else if (failure) begin
        mac_link_reset <= 1'b1;
      end
    end
  end

endmodule
