module lag_member_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        running,
  input  logic        restart,
  input  logic        resume,

  input  logic        mac_credit_valid,
  input  logic [2:0]  mac_credit_channel,
  input  logic [15:0] mac_credit_count,
  input  logic        mac_ack_valid,
  input  logic [15:0] mac_ack_count,
  input  logic        drained,

  output logic        status_credit_valid,
  output logic [2:0]  status_credit_channel,
  output logic [15:0] status_credit_count,
  output logic        status_freed,

  output logic        credit_report,
  output logic [2:0]  credit_report_channel,
  output logic        ack_advance,
  output logic        ack_error,
  output logic        unacknowledged,
  output logic [8:0]  ack_pointer
);

  // input registers
  logic        credit_valid;
  logic [2:0]  credit_channel;
  logic [15:0] credit_count;
  logic        ack_valid;
  logic [15:0] ack_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_valid <= 1'b0;
      ack_valid <= 1'b0;
    end else begin
      credit_valid <= mac_credit_valid;
      ack_valid <= mac_ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    credit_channel <= mac_credit_channel;
    credit_count <= mac_credit_count;
    ack_count <= mac_ack_count;
  end

  // credit reports, forwarded as received
  assign credit_report = credit_valid && running;
  assign credit_report_channel = credit_channel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_credit_valid <= 1'b0;
    end else begin
      status_credit_valid <= credit_report;
    end
  end

  always_ff @(posedge clk) begin
    status_credit_channel <= credit_channel;
    status_credit_count <= credit_count;
  end

  // acknowledgment counts since the link last retrained
  logic [15:0] sent_count;
  logic [15:0] acked_count;
  logic [15:0] freed_count;
  logic [15:0] ack_distance;
  logic [15:0] sent_distance;
  logic        ack_accept;

  assign ack_distance = ack_count - acked_count;
  assign sent_distance = sent_count - acked_count;
  assign ack_accept = ack_valid && running && ack_distance <= sent_distance;
  assign ack_advance = ack_accept && ack_distance != '0;
  assign ack_error = ack_valid && running && !ack_accept;
  assign unacknowledged = sent_count != acked_count;

  // a resume restarts the counts with the far end's, and keeps the replay pointers
  always_ff @(posedge clk) begin
    if (!rst_n || restart || resume) begin
      sent_count <= '0;
    end else if (drained) begin
      sent_count <= sent_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart || resume) begin
      acked_count <= '0;
    end else if (ack_accept) begin
      acked_count <= ack_count;
    end
  end

  // free in order, one entry per cycle
  logic free_entry;

  assign free_entry = running && freed_count != acked_count;

  always_ff @(posedge clk) begin
    if (!rst_n || restart || resume) begin
      freed_count <= '0;
    end else if (free_entry) begin
      freed_count <= freed_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      ack_pointer <= '0;
    end else if (free_entry) begin
      ack_pointer <= ack_pointer + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_freed <= 1'b0;
    end else begin
      status_freed <= free_entry;
    end
  end

endmodule
