module lag_hub #(
  parameter int MEMBERS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic                     test_mode,

  input  logic                     in0_valid,
  output logic                     in0_ready,
  input  logic [538:0]             in0_flit,
  input  logic                     in1_valid,
  output logic                     in1_ready,
  input  logic [538:0]             in1_flit,

  output logic                     member_rst_n,
  output logic                     member_ring_rst_n,

  output logic [2:0]               source_valid,
  output logic [2:0][538:0]        source_flit,
  output logic [MEMBERS-1:0][1:0]  source_select,
  output logic [MEMBERS-1:0]       respray_request,
  output logic [7:0]               respray_address,
  output logic [MEMBERS-1:0]       respray_done,
  output logic [MEMBERS-1:0]       respray_resume,
  output logic                     respray_release,
  output logic [MEMBERS-1:0][7:0]  peer_credit,

  input  logic                     return_valid,
  input  logic [538:0]             return_flit,
  input  logic                     return_error,
  input  logic [MEMBERS-1:0]       return_live,
  input  logic [MEMBERS-1:0]       return_ready,
  input  logic [MEMBERS-1:0]       return_seen_down,
  input  logic [MEMBERS-1:0]       return_reset_carried,
  input  logic [MEMBERS-1:0]       return_credit_valid,
  input  logic [MEMBERS-1:0][2:0]  return_credit_channel,
  input  logic [MEMBERS-1:0][15:0] return_credit_count,
  input  logic [MEMBERS-1:0]       return_freed,
  input  logic [MEMBERS-1:0]       return_drained,

  input  logic                     ring_in_valid,
  input  logic [15:0]              ring_in_data,
  output logic                     ring_out_valid,
  output logic [15:0]              ring_out_data
);

  // resets
  logic core_rst_n;
  logic core_ring_rst_n;
  logic ingress_hold;

  lag_reset_control u_reset_control (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .member_rst_n     (member_rst_n),
    .member_ring_rst_n(member_ring_rst_n),
    .core_rst_n       (core_rst_n),
    .core_ring_rst_n  (core_ring_rst_n),
    .ingress_hold     (ingress_hold)
  );

  // hub return registers; credit reports are registered in the pools
  logic [MEMBERS-1:0]       status_live;
  logic [MEMBERS-1:0]       status_ready;
  logic [MEMBERS-1:0]       link_down;
  logic [MEMBERS-1:0]       reset_carried;
  logic [MEMBERS-1:0]       freed;
  logic [MEMBERS-1:0]       drained;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status_live <= '0;
      status_ready <= '0;
      link_down <= '0;
      reset_carried <= '0;
      freed <= '0;
      drained <= '0;
    end else begin
      status_live <= return_live;
      status_ready <= return_ready;
      link_down <= return_seen_down;
      reset_carried <= return_reset_carried;
      freed <= return_freed;
      drained <= return_drained;
    end
  end

  // The port reset ends once per core reset, with every link down in the
  // same cycle and one drop that carried it. A link that has merely been down
  // since the reset may have trained again with reports from before the far
  // end's last clear.
  logic released;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      released <= 1'b0;
      respray_release <= 1'b0;
    end else if (!released && &link_down && |reset_carried) begin
      released <= 1'b1;
      respray_release <= 1'b1;
    end else begin
      respray_release <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (released || status_live == '0);
    end
  end

  // ingress
  logic         in0_head_valid;
  logic [2:0]   in0_head_channel;
  logic [538:0] in0_head_flit;
  logic         in1_head_valid;
  logic [2:0]   in1_head_channel;
  logic [538:0] in1_head_flit;
  logic         in0_take;
  logic         in1_take;

  lag_skid_buffer u_in0_skid (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .hold        (ingress_hold),
    .test_mode   (test_mode),
    .in_valid    (in0_valid),
    .in_ready    (in0_ready),
    .in_flit     (in0_flit),
    .head_valid  (in0_head_valid),
    .head_channel(in0_head_channel),
    .head_flit   (in0_head_flit),
    .take        (in0_take)
  );

  lag_skid_buffer u_in1_skid (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .hold        (ingress_hold),
    .test_mode   (test_mode),
    .in_valid    (in1_valid),
    .in_ready    (in1_ready),
    .in_flit     (in1_flit),
    .head_valid  (in1_head_valid),
    .head_channel(in1_head_channel),
    .head_flit   (in1_head_flit),
    .take        (in1_take)
  );

  // member health and re-spray
  logic [MEMBERS-1:0]       live;
  logic [MEMBERS-1:0]       rejoin;
  logic [MEMBERS-1:0]       resumed;
  logic [MEMBERS-1:0][8:0]  write_pointer;
  logic [MEMBERS-1:0][8:0]  ack_pointer;
  logic                     move_valid;
  logic [MEMBERS-1:0]       move_member;
  logic                     captured;
  logic                     queue_start;
  logic                     queue_cancel;
  logic                     queue_discard;
  logic                     dropped;
  logic [2:0]               queue_count;
  logic                     respray_head_valid;
  logic [538:0]             respray_head_flit;
  logic                     respray_take;
  logic [MEMBERS-1:0]       waiting;
  logic                     respray_active;
  logic [2:0]               respray_member;
  logic [MEMBERS-1:0][7:0]  latency;

  lag_respray_control #(
    .MEMBERS(MEMBERS)
  ) u_respray_control (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .status_live   (status_live),
    .status_ready  (status_ready),
    .live          (live),
    .rejoin        (rejoin),
    .resumed       (resumed),
    .write_pointer (write_pointer),
    .ack_pointer   (ack_pointer),
    .move_valid    (move_valid),
    .move_member   (move_member),
    .captured      (captured),
    .queue_count   (queue_count),
    .queue_start   (queue_start),
    .queue_cancel  (queue_cancel),
    .queue_discard (queue_discard),
    .request       (respray_request),
    .address       (respray_address),
    .done          (respray_done),
    .resume        (respray_resume),
    .waiting       (waiting),
    .active        (respray_active),
    .current_member(respray_member),
    .latency       (latency)
  );

  lag_respray_queue u_respray_queue (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .return_valid(return_valid),
    .return_flit (return_flit),
    .return_error(return_error),
    .start       (queue_start),
    .cancel      (queue_cancel),
    .discard     (queue_discard),
    .captured    (captured),
    .dropped     (dropped),
    .count       (queue_count),
    .head_valid  (respray_head_valid),
    .head_flit   (respray_head_flit),
    .take        (respray_take)
  );

  // ranking and mirrors
  logic [MEMBERS-1:0][MEMBERS-1:0] ahead;
  logic [MEMBERS-1:0]              space;
  logic [MEMBERS-1:0]              picked;

  lag_rank #(
    .MEMBERS(MEMBERS)
  ) u_rank (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .picked       (picked),
    .drained      (drained),
    .freed        (freed),
    .clear        (rejoin),
    .resume       (resumed),
    .ahead       (ahead),
    .space        (space),
    .write_pointer(write_pointer),
    .ack_pointer  (ack_pointer)
  );

  // credits
  logic [7:0][MEMBERS-1:0]       nonzero;
  logic [7:0][MEMBERS-1:0][9:0]  pool;
  logic [7:0][12:0]              free;
  logic [MEMBERS-1:0]            in0_member;
  logic [MEMBERS-1:0]            in1_member;
  logic                          grant_valid;
  logic [2:0]                    grant_channel;
  logic [12:0]                   grant_count;
  logic                          rebalance_enable;
  logic [7:0]                    rebalance_interval;

  lag_credit_pools #(
    .MEMBERS(MEMBERS)
  ) u_credit_pools (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .live              (live),
    .report_valid      (return_credit_valid),
    .report_channel    (return_credit_channel),
    .report_count      (return_credit_count),
    .in0_member        (in0_member),
    .in0_channel       (in0_head_channel),
    .in1_member        (in1_member),
    .in1_channel       (in1_head_channel),
    .grant_valid       (grant_valid),
    .grant_channel     (grant_channel),
    .grant_count       (grant_count),
    .move_valid        (move_valid),
    .move_member       (move_member),
    .rebalance_enable  (rebalance_enable),
    .rebalance_interval(rebalance_interval),
    .nonzero           (nonzero),
    .pool              (pool),
    .free              (free),
    .peer_credit       (peer_credit)
  );

  // pick; a member whose live status has just dropped is not picked again
  lag_pick #(
    .MEMBERS(MEMBERS)
  ) u_pick (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .in0_valid    (in0_head_valid),
    .in0_channel  (in0_head_channel),
    .in0_flit     (in0_head_flit),
    .in1_valid    (in1_head_valid),
    .in1_channel  (in1_head_channel),
    .in1_flit     (in1_head_flit),
    .respray_valid(respray_head_valid),
    .respray_flit (respray_head_flit),
    .live         (live & status_live),
    .space        (space),
    .nonzero      (nonzero),
    .ahead       (ahead),
    .in0_take     (in0_take),
    .in1_take     (in1_take),
    .respray_take (respray_take),
    .in0_member   (in0_member),
    .in1_member   (in1_member),
    .picked       (picked),
    .source_valid (source_valid),
    .source_flit  (source_flit),
    .source_select(source_select)
  );

  // configuration
  logic        register_request;
  logic        register_write;
  logic [7:0]  register_address;
  logic [31:0] register_write_data;
  logic [31:0] register_read_data;
  logic        register_valid_address;

  lag_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_rst_n        (core_ring_rst_n),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .node              (4'd0),
    .in_valid          (ring_in_valid),
    .in_data           (ring_in_data),
    .out_valid         (ring_out_valid),
    .out_data          (ring_out_data),
    .reg_request       (register_request),
    .reg_write         (register_write),
    .reg_address       (register_address),
    .reg_write_data    (register_write_data),
    .reg_read_data     (register_read_data),
    .reg_valid_address (register_valid_address)
  );

  lag_hub_registers #(
    .MEMBERS(MEMBERS)
  ) u_hub_registers (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .request           (register_request),
    .write             (register_write),
    .address           (register_address),
    .write_data        (register_write_data),
    .read_data         (register_read_data),
    .valid_address     (register_valid_address),
    .in0_accepted      (in0_valid & in0_ready),
    .in1_accepted      (in1_valid & in1_ready),
    .resprayed         (respray_take),
    .dropped           (dropped),
    .live              (live),
    .waiting           (waiting),
    .respray_active    (respray_active),
    .respray_member    (respray_member),
    .latency           (latency),
    .pool              (pool),
    .free              (free),
    .rebalance_enable  (rebalance_enable),
    .rebalance_interval(rebalance_interval),
    .grant_valid       (grant_valid),
    .grant_channel     (grant_channel),
    .grant_count       (grant_count)
  );

endmodule
