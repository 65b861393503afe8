module lag_corridor #(
  parameter int MEMBERS = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  input  logic [2:0]                   source_valid,
  input  logic [2:0][538:0]            source_flit,
  input  logic [MEMBERS-1:0][1:0]      source_select,
  input  logic [MEMBERS-1:0]           hub_respray_request,
  input  logic [7:0]                   hub_respray_address,
  input  logic [MEMBERS-1:0]           hub_respray_done,
  input  logic [MEMBERS-1:0]           hub_respray_resume,
  input  logic                         hub_respray_release,
  input  logic [MEMBERS-1:0][7:0]      hub_peer_credit,

  output logic                         return_valid,
  output logic [538:0]                 return_flit,
  output logic                         return_error,
  output logic [MEMBERS-1:0]           return_live,
  output logic [MEMBERS-1:0]           return_ready,
  output logic [MEMBERS-1:0]           return_seen_down,
  output logic [MEMBERS-1:0]           return_reset_carried,
  output logic [MEMBERS-1:0]           return_credit_valid,
  output logic [MEMBERS-1:0][2:0]      return_credit_channel,
  output logic [MEMBERS-1:0][15:0]     return_credit_count,
  output logic [MEMBERS-1:0]           return_freed,
  output logic [MEMBERS-1:0]           return_drained,

  output logic [MEMBERS-1:0]           wr_valid,
  output logic [MEMBERS-1:0][538:0]    wr_flit,
  output logic [MEMBERS-1:0]           wr_respray,
  output logic [MEMBERS-1:0][7:0]      wr_peer_credit,
  output logic [MEMBERS-1:0]           respray_req_valid,
  output logic [MEMBERS-1:0][7:0]      respray_req_address,
  output logic [MEMBERS-1:0]           respray_req_done,
  output logic [MEMBERS-1:0]           respray_req_resume,
  output logic [MEMBERS-1:0]           respray_req_release,

  input  logic [MEMBERS-1:0]           respray_valid,
  input  logic [MEMBERS-1:0][538:0]    respray_flit,
  input  logic [MEMBERS-1:0]           respray_error,
  input  logic [MEMBERS-1:0]           status_live,
  input  logic [MEMBERS-1:0]           status_ready,
  input  logic [MEMBERS-1:0]           status_seen_down,
  input  logic [MEMBERS-1:0]           status_reset_carried,
  input  logic [MEMBERS-1:0]           status_credit_valid,
  input  logic [MEMBERS-1:0][2:0]      status_credit_channel,
  input  logic [MEMBERS-1:0][15:0]     status_credit_count,
  input  logic [MEMBERS-1:0]           status_freed,
  input  logic [MEMBERS-1:0]           status_drained
);

  localparam int ROWS = MEMBERS / 2;
  localparam int NEAR = 4;

  // Rows 0 and 1 carry one matched register on the re-spray request and on the
  // returned data and status, rows 2 and up pass the corridor register instead,
  // so every member sees the same request and return latency for any MEMBERS.

  // reset taken once, like a member boundary
  logic corridor_rst_n;

  always_ff @(posedge clk) begin
    corridor_rst_n <= rst_n;
  end

  // per-row source view
  logic [ROWS-1:0][2:0][538:0] row_source_flit;
  logic [MEMBERS-1:0][1:0]     row_source_select;
  logic [ROWS-1:0]             row_valid;
  logic [ROWS-1:0][538:0]      row_flit;
  logic [ROWS-1:0]             row_error;

  // near rows
  logic [MEMBERS-1:0]          request;
  logic                        near_request_valid;
  logic [7:0]                  near_address;
  logic                        near_valid;
  logic [538:0]                near_flit;
  logic                        near_error;
  logic                        near_clk;

  for (genvar row = 0; row < 2; row++) begin : g_near_source
    assign row_source_flit[row] = source_flit;
  end

  for (genvar m = 0; m < NEAR; m++) begin : g_near_member
    assign row_source_select[m] = source_select[m];
    assign respray_req_valid[m] = request[m];
    assign respray_req_address[m] = near_address;
    assign respray_req_done[m] = hub_respray_done[m];
    assign wr_peer_credit[m] = hub_peer_credit[m];
  end

  assign near_request_valid = |hub_respray_request[NEAR-1:0];


  always_ff @(posedge clk) begin
    if (near_request_valid) begin
      near_address <= hub_respray_address;
    end
  end

  // near return
  lag_clock_gate u_near_return_gate (
    .clk      (clk),
    .enable   (row_valid[0] | row_valid[1]),
    .test_mode(test_mode),
    .gated_clk(near_clk)
  );

  always_ff @(posedge clk) begin
    if (!corridor_rst_n) begin
      near_valid <= 1'b0;
    end else begin
      near_valid <= row_valid[0] | row_valid[1];
    end
  end

  always_ff @(posedge near_clk) begin
    near_flit <= row_valid[1] ? row_flit[1] : row_flit[0];
    near_error <= row_valid[1] ? row_error[1] : row_error[0];
  end

  // corridor register between rows 1 and 2
  if (MEMBERS > NEAR) begin : g_far
    localparam int FAR = MEMBERS - NEAR;

    logic [2:0][538:0]    far_source_flit;
    logic [FAR-1:0][1:0]  far_select;
    logic                 far_request_valid;
    logic [7:0]           far_address;
    logic [FAR-1:0]       far_done;
    logic [FAR-1:0][7:0]  far_peer_credit;
    logic                 far_valid;
    logic [538:0]         far_flit;
    logic                 far_error;
    logic                 far_return_valid;
    logic [538:0]         far_return_flit;
    logic                 far_return_error;
    logic                 far_return_clk;

    // write buses, one gate per source
    for (genvar source = 0; source < 3; source++) begin : g_source
      logic source_clk;

      lag_clock_gate u_source_gate (
        .clk      (clk),
        .enable   (source_valid[source]),
        .test_mode(test_mode),
        .gated_clk(source_clk)
      );

      logic [538:0] stored;

      always_ff @(posedge source_clk) begin
        stored <= source_flit[source];
      end

      assign far_source_flit[source] = stored;
    end

    assign far_request_valid = |hub_respray_request[MEMBERS-1:NEAR];

    always_ff @(posedge clk) begin
      if (!corridor_rst_n) begin
        far_select <= '0;
        far_done <= '0;
        far_peer_credit <= '0;
      end else begin
        far_select <= source_select[MEMBERS-1:NEAR];
        far_done <= hub_respray_done[MEMBERS-1:NEAR];
        far_peer_credit <= hub_peer_credit[MEMBERS-1:NEAR];
      end
    end

    always_ff @(posedge clk) begin
      if (far_request_valid) begin
        far_address <= hub_respray_address;
      end
    end

    for (genvar row = 2; row < ROWS; row++) begin : g_far_source
      assign row_source_flit[row] = far_source_flit;
    end

    for (genvar m = NEAR; m < MEMBERS; m++) begin : g_far_member
      assign row_source_select[m] = far_select[m-NEAR];
      assign respray_req_valid[m] = request[m];
      assign respray_req_address[m] = far_address;
      assign respray_req_done[m] = far_done[m-NEAR];
      assign wr_peer_credit[m] = far_peer_credit[m-NEAR];
    end

    // far return, merged over rows 2 and up
    always_comb begin
      far_valid = 1'b0;
      far_flit = row_flit[2];
      far_error = row_error[2];
      for (int row = 2; row < ROWS; row++) begin
        far_valid = far_valid | row_valid[row];
        if (row_valid[row]) begin
          far_flit = row_flit[row];
          far_error = row_error[row];
        end
      end
    end

    lag_clock_gate u_far_return_gate (
      .clk      (clk),
      .enable   (far_valid),
      .test_mode(test_mode),
      .gated_clk(far_return_clk)
    );

    always_ff @(posedge clk) begin
      if (!corridor_rst_n) begin
        far_return_valid <= 1'b0;
      end else begin
        far_return_valid <= far_valid;
      end
    end

    always_ff @(posedge far_return_clk) begin
      far_return_flit <= far_flit;
      far_return_error <= far_error;
    end

    assign return_valid = near_valid | far_return_valid;
    assign return_flit = far_return_valid ? far_return_flit : near_flit;
    assign return_error = far_return_valid ? far_return_error : near_error;
  end else begin : g_near_only
    assign return_valid = near_valid;
    assign return_flit = near_flit;
    assign return_error = near_error;
  end

  // status and request valids, matched or corridor register by row

  always_ff @(posedge clk) begin
    if (!corridor_rst_n) begin
      request <= '0;
      respray_req_resume <= '0;
      respray_req_release <= '0;
      return_live <= '0;
      return_ready <= '0;
      return_seen_down <= '0;
      return_reset_carried <= '0;
      return_credit_valid <= '0;
      return_freed <= '0;
      return_drained <= '0;
    end else begin
      request <= hub_respray_request;
      respray_req_resume <= hub_respray_resume;
      respray_req_release <= {MEMBERS{hub_respray_release}};
      return_live <= status_live;
      return_ready <= status_ready;
      return_seen_down <= status_seen_down;
      return_reset_carried <= status_reset_carried;
      return_credit_valid <= status_credit_valid;
      return_freed <= status_freed;
      return_drained <= status_drained;
    end
  end

  always_ff @(posedge clk) begin
    return_credit_channel <= status_credit_channel;
    return_credit_count <= status_credit_count;
  end

  // rows
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    lag_corridor_row u_row (
      .source_flit  (row_source_flit[row]),
      .source_select(row_source_select[2*row +: 2]),
      .wr_valid     (wr_valid[2*row +: 2]),
      .wr_flit      (wr_flit[2*row +: 2]),
      .wr_respray   (wr_respray[2*row +: 2]),
      .respray_valid(respray_valid[2*row +: 2]),
      .respray_flit (respray_flit[2*row +: 2]),
      .respray_error(respray_error[2*row +: 2]),
      .row_valid    (row_valid[row]),
      .row_flit     (row_flit[row]),
      .row_error    (row_error[row])
    );
  end

endmodule
