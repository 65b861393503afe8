module lag_member_health (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       mac_link_up,
  input  logic       respray_req_done,
  input  logic       respray_req_resume,
  input  logic       respray_req_release,
  input  logic       control_enable,
  input  logic       credit_timeout,
  input  logic       ack_timeout,

  output logic       live,
  output logic       running,
  output logic       failure,
  output logic       restart,
  output logic       resume,
  output logic       ready,
  output logic       failed,
  output logic [1:0] cause,
  output logic       link_up,
  output logic       link_down,
  output logic       port_reset_carried,
  output logic       mac_link_reset,
  output logic       mac_port_reset
);

  localparam logic [1:0] CAUSE_RING_DISABLE = 2'd0;
  localparam logic [1:0] CAUSE_LINK_DOWN = 2'd1;
  localparam logic [1:0] CAUSE_CREDIT_TIMEOUT = 2'd2;
  localparam logic [1:0] CAUSE_ACK_TIMEOUT = 2'd3;

  // the link level is sampled through reset, so the first cycle after reset sees the pin
  logic done_input;
  logic resume_input;
  logic release_input;
  logic link_seen_down;

  always_ff @(posedge clk) begin
    link_up <= mac_link_up;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_input <= 1'b0;
      resume_input <= 1'b0;
      release_input <= 1'b0;
    end else begin
      done_input <= respray_req_done;
      resume_input <= respray_req_resume;
      release_input <= respray_req_release;
    end
  end

  assign failure = live && (!link_up || credit_timeout || ack_timeout || !control_enable);
  assign running = live && !failure;

  // rejoin conditions, with a core reset counted as a failure whose re-spray is done
  logic respray_done;
  logic rejoin_ready;

  assign rejoin_ready = !live && link_seen_down && link_up && control_enable && !mac_port_reset;
  assign restart = rejoin_ready && respray_done && !resume_input;
  assign failed = !live;

  // A resume makes the member live even if its link or enable has dropped
  // since it reported ready, because the hub has already taken it back. The
  // failure check then takes it down again with its pointers intact.
  assign resume = resume_input;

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
      if (restart || resume) begin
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

  // waiting only for its re-spray to end, reported to the hub
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= rejoin_ready && !restart && !resume;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!resume_input || !live);
      assert (!ready || !live);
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

  // port reset barrier, reported to the hub
  logic link_up_previous;
  logic port_reset_sampled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up_previous <= 1'b0;
      port_reset_sampled <= 1'b1;
    end else begin
      link_up_previous <= link_up;
      port_reset_sampled <= mac_port_reset;
    end
  end

  // The hub ends the port reset only with every link down in one cycle, so
  // it is sent the link state as it is now. This register keeps it in step
  // with the carried flag below.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_down <= 1'b0;
    end else begin
      link_down <= !link_up;
    end
  end

  // A link drop is judged against the port reset that was on the pin in the
  // cycle the drop was sampled. Drops during the core reset are not counted,
  // so a flag left by power-up or scan cannot release the barrier. A link that
  // is down may train once with the port reset, so some link still carries it
  // after the reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_reset_sampled) begin
      port_reset_carried <= 1'b0;
    end else if (link_up_previous && !link_up) begin
      port_reset_carried <= 1'b1;
    end
  end

  // retrain requests are held from a core reset until the hub's release, and
  // from a failure with the link up until the link drops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_link_reset <= 1'b1;
      mac_port_reset <= 1'b1;
    end else if (mac_port_reset) begin
      if (release_input) begin
        mac_link_reset <= 1'b0;
        mac_port_reset <= 1'b0;
      end
    end else begin
      if (!link_up) begin
        mac_link_reset <= 1'b0;
      end else if (failure) begin
        mac_link_reset <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!live || !mac_port_reset);
      assert (!release_input || mac_port_reset);
      assert (!mac_port_reset || mac_link_reset);
    end
  end

endmodule
