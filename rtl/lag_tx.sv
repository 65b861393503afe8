module lag_tx #(
  parameter int MEMBERS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [40+16*MEMBERS-1:0]  scan_in,
  output logic [40+16*MEMBERS-1:0]  scan_out,

  input  logic                      in0_valid,
  output logic                      in0_ready,
  input  logic [511:0]              in0_data,
  input  logic [2:0]                in0_channel,
  input  logic [15:0]               in0_sequence,
  input  logic                      in0_last,
  input  logic [5:0]                in0_length,

  input  logic                      in1_valid,
  output logic                      in1_ready,
  input  logic [511:0]              in1_data,
  input  logic [2:0]                in1_channel,
  input  logic [15:0]               in1_sequence,
  input  logic                      in1_last,
  input  logic [5:0]                in1_length,

  output logic [MEMBERS-1:0]        mac_valid,
  input  logic [MEMBERS-1:0]        mac_ready,
  output logic [128*MEMBERS-1:0]    mac_data,
  output logic [2*MEMBERS-1:0]      mac_beat,
  output logic [3*MEMBERS-1:0]      mac_channel,
  output logic [16*MEMBERS-1:0]     mac_sequence,
  output logic [MEMBERS-1:0]        mac_last,
  output logic [6*MEMBERS-1:0]      mac_length,
  output logic [MEMBERS-1:0]        mac_poison,
  output logic [MEMBERS-1:0]        mac_error,
  input  logic [MEMBERS-1:0]        mac_credit_valid,
  input  logic [3*MEMBERS-1:0]      mac_credit_channel,
  input  logic [16*MEMBERS-1:0]     mac_credit_count,
  input  logic [MEMBERS-1:0]        mac_ack_valid,
  input  logic [16*MEMBERS-1:0]     mac_ack_count,
  input  logic [MEMBERS-1:0]        mac_link_up,
  output logic [MEMBERS-1:0]        mac_link_reset,
  output logic [MEMBERS-1:0]        mac_port_reset,

  input  logic                      ring_in_valid,
  input  logic [15:0]               ring_in_data,
  output logic                      ring_out_valid,
  output logic [15:0]               ring_out_data
);

  localparam int FLIT = 539;

  // hub to corridor
  logic                         member_rst_n;
  logic                         member_ring_rst_n;
  logic [2:0]                   source_valid;
  logic [2:0][FLIT-1:0]         source_flit;
  logic [MEMBERS-1:0][1:0]      source_select;
  logic [MEMBERS-1:0]           hub_respray_request;
  logic [7:0]                   hub_respray_address;
  logic [MEMBERS-1:0]           hub_respray_done;
  logic [MEMBERS-1:0]           hub_respray_resume;
  logic                         hub_respray_release;
  logic [MEMBERS-1:0][7:0]      hub_peer_credit;

  // corridor to hub
  logic                         return_valid;
  logic [FLIT-1:0]              return_flit;
  logic                         return_error;
  logic [MEMBERS-1:0]           return_live;
  logic [MEMBERS-1:0]           return_ready;
  logic [MEMBERS-1:0]           return_seen_down;
  logic [MEMBERS-1:0]           return_reset_carried;
  logic [MEMBERS-1:0]           return_credit_valid;
  logic [MEMBERS-1:0][2:0]      return_credit_channel;
  logic [MEMBERS-1:0][15:0]     return_credit_count;
  logic [MEMBERS-1:0]           return_freed;
  logic [MEMBERS-1:0]           return_drained;

  // corridor to members
  logic [MEMBERS-1:0]           wr_valid;
  logic [MEMBERS-1:0][FLIT-1:0] wr_flit;
  logic [MEMBERS-1:0]           wr_respray;
  logic [MEMBERS-1:0][7:0]      wr_peer_credit;
  logic [MEMBERS-1:0]           respray_req_valid;
  logic [MEMBERS-1:0][7:0]      respray_req_address;
  logic [MEMBERS-1:0]           respray_req_done;
  logic [MEMBERS-1:0]           respray_req_resume;
  logic [MEMBERS-1:0]           respray_req_release;

  // members to corridor
  logic [MEMBERS-1:0]           respray_valid;
  logic [MEMBERS-1:0][FLIT-1:0] respray_flit;
  logic [MEMBERS-1:0]           respray_error;
  logic [MEMBERS-1:0]           status_live;
  logic [MEMBERS-1:0]           status_ready;
  logic [MEMBERS-1:0]           status_seen_down;
  logic [MEMBERS-1:0]           status_reset_carried;
  logic [MEMBERS-1:0]           status_credit_valid;
  logic [MEMBERS-1:0][2:0]      status_credit_channel;
  logic [MEMBERS-1:0][15:0]     status_credit_count;
  logic [MEMBERS-1:0]           status_freed;
  logic [MEMBERS-1:0]           status_drained;

  // ring
  logic                         hub_ring_valid;
  logic [15:0]                  hub_ring_data;
  logic [MEMBERS-1:0]           member_ring_valid;
  logic [MEMBERS-1:0][15:0]     member_ring_data;

  // the top's own chains are stitched in the layout flow
  assign scan_out[39:0] = '0;

  lag_hub #(
    .MEMBERS(MEMBERS)
  ) u_hub (
    .clk                  (clk),
    .rst_n                (rst_n),
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .test_mode            (test_mode),
    .in0_valid            (in0_valid),
    .in0_ready            (in0_ready),
    .in0_flit             ({in0_data, in0_channel, in0_sequence, in0_last, in0_length, 1'b0}),
    .in1_valid            (in1_valid),
    .in1_ready            (in1_ready),
    .in1_flit             ({in1_data, in1_channel, in1_sequence, in1_last, in1_length, 1'b0}),
    .member_rst_n         (member_rst_n),
    .member_ring_rst_n    (member_ring_rst_n),
    .source_valid         (source_valid),
    .source_flit          (source_flit),
    .source_select        (source_select),
    .respray_request      (hub_respray_request),
    .respray_address      (hub_respray_address),
    .respray_done         (hub_respray_done),
    .respray_resume       (hub_respray_resume),
    .respray_release      (hub_respray_release),
    .peer_credit          (hub_peer_credit),
    .return_valid         (return_valid),
    .return_flit          (return_flit),
    .return_error         (return_error),
    .return_live          (return_live),
    .return_ready         (return_ready),
    .return_seen_down     (return_seen_down),
    .return_reset_carried (return_reset_carried),
    .return_credit_valid  (return_credit_valid),
    .return_credit_channel(return_credit_channel),
    .return_credit_count  (return_credit_count),
    .return_freed         (return_freed),
    .return_drained       (return_drained),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (hub_ring_valid),
    .ring_out_data        (hub_ring_data)
  );

  lag_corridor #(
    .MEMBERS(MEMBERS)
  ) u_corridor (
    .clk                  (clk),
    .rst_n                (member_rst_n),
    .test_mode            (test_mode),
    .source_valid         (source_valid),
    .source_flit          (source_flit),
    .source_select        (source_select),
    .hub_respray_request  (hub_respray_request),
    .hub_respray_address  (hub_respray_address),
    .hub_respray_done     (hub_respray_done),
    .hub_respray_resume   (hub_respray_resume),
    .hub_respray_release  (hub_respray_release),
    .hub_peer_credit      (hub_peer_credit),
    .return_valid         (return_valid),
    .return_flit          (return_flit),
    .return_error         (return_error),
    .return_live          (return_live),
    .return_ready         (return_ready),
    .return_seen_down     (return_seen_down),
    .return_reset_carried (return_reset_carried),
    .return_credit_valid  (return_credit_valid),
    .return_credit_channel(return_credit_channel),
    .return_credit_count  (return_credit_count),
    .return_freed         (return_freed),
    .return_drained       (return_drained),
    .wr_valid             (wr_valid),
    .wr_flit              (wr_flit),
    .wr_respray           (wr_respray),
    .wr_peer_credit       (wr_peer_credit),
    .respray_req_valid    (respray_req_valid),
    .respray_req_address  (respray_req_address),
    .respray_req_done     (respray_req_done),
    .respray_req_resume   (respray_req_resume),
    .respray_req_release  (respray_req_release),
    .respray_valid        (respray_valid),
    .respray_flit         (respray_flit),
    .respray_error        (respray_error),
    .status_live          (status_live),
    .status_ready         (status_ready),
    .status_seen_down     (status_seen_down),
    .status_reset_carried (status_reset_carried),
    .status_credit_valid  (status_credit_valid),
    .status_credit_channel(status_credit_channel),
    .status_credit_count  (status_credit_count),
    .status_freed         (status_freed),
    .status_drained       (status_drained)
  );

  // member 2k east and 2k+1 west in row k
  for (genvar m = 0; m < MEMBERS; m++) begin : g_member
    logic        ring_in_valid_m;
    logic [15:0] ring_in_data_m;

    // ring order: hub, even members northward, odd members southward
    if (m == 0) begin : g_ring_first
      assign ring_in_valid_m = hub_ring_valid;
      assign ring_in_data_m = hub_ring_data;
    end else if (m == 1) begin : g_ring_turn
      assign ring_in_valid_m = member_ring_valid[MEMBERS-2];
      assign ring_in_data_m = member_ring_data[MEMBERS-2];
    end else begin : g_ring_next
      assign ring_in_valid_m = member_ring_valid[m-2];
      assign ring_in_data_m = member_ring_data[m-2];
    end

    lag_member u_member (
      .clk                  (clk),
      .ring_clk             (ring_clk),
      .rst_n                (member_rst_n),
      .ring_rst_n           (member_ring_rst_n),
      .scan_en              (scan_en),
      .test_mode            (test_mode),
      .scan_in              (scan_in[40+16*m +: 16]),
      .scan_out             (scan_out[40+16*m +: 16]),
      .wr_valid             (wr_valid[m]),
      .wr_data              (wr_flit[m][538:27]),
      .wr_channel           (wr_flit[m][26:24]),
      .wr_sequence          (wr_flit[m][23:8]),
      .wr_last              (wr_flit[m][7]),
      .wr_length            (wr_flit[m][6:1]),
      .wr_poison            (wr_flit[m][0]),
      .wr_respray           (wr_respray[m]),
      .wr_peer_credit       (wr_peer_credit[m]),
      .respray_req_valid    (respray_req_valid[m]),
      .respray_req_address  (respray_req_address[m]),
      .respray_req_done     (respray_req_done[m]),
      .respray_req_resume   (respray_req_resume[m]),
      .respray_req_release  (respray_req_release[m]),
      .respray_valid        (respray_valid[m]),
      .respray_data         (respray_flit[m][538:27]),
      .respray_channel      (respray_flit[m][26:24]),
      .respray_sequence     (respray_flit[m][23:8]),
      .respray_last         (respray_flit[m][7]),
      .respray_length       (respray_flit[m][6:1]),
      .respray_poison       (respray_flit[m][0]),
      .respray_error        (respray_error[m]),
      .status_live          (status_live[m]),
      .status_ready         (status_ready[m]),
      .status_seen_down     (status_seen_down[m]),
      .status_reset_carried (status_reset_carried[m]),
      .status_credit_valid  (status_credit_valid[m]),
      .status_credit_channel(status_credit_channel[m]),
      .status_credit_count  (status_credit_count[m]),
      .status_freed         (status_freed[m]),
      .status_drained       (status_drained[m]),
      .mac_valid            (mac_valid[m]),
      .mac_ready            (mac_ready[m]),
      .mac_data             (mac_data[128*m +: 128]),
      .mac_beat             (mac_beat[2*m +: 2]),
      .mac_channel          (mac_channel[3*m +: 3]),
      .mac_sequence         (mac_sequence[16*m +: 16]),
      .mac_last             (mac_last[m]),
      .mac_length           (mac_length[6*m +: 6]),
      .mac_poison           (mac_poison[m]),
      .mac_error            (mac_error[m]),
      .mac_credit_valid     (mac_credit_valid[m]),
      .mac_credit_channel   (mac_credit_channel[3*m +: 3]),
      .mac_credit_count     (mac_credit_count[16*m +: 16]),
      .mac_ack_valid        (mac_ack_valid[m]),
      .mac_ack_count        (mac_ack_count[16*m +: 16]),
      .mac_link_up          (mac_link_up[m]),
      .mac_link_reset       (mac_link_reset[m]),
      .mac_port_reset       (mac_port_reset[m]),
      .ring_in_valid        (ring_in_valid_m),
      .ring_in_data         (ring_in_data_m),
      .ring_out_valid       (member_ring_valid[m]),
      .ring_out_data        (member_ring_data[m]),
      .ring_node            (4'(1 + m))
    );
  end

  assign ring_out_valid = member_ring_valid[MEMBERS-1];
  assign ring_out_data = member_ring_data[MEMBERS-1];

  // members leave the port reset together
  always_ff @(posedge clk) begin
    if (member_rst_n) begin
      assert (mac_port_reset == '0 || mac_port_reset == '1);
    end
  end

endmodule
