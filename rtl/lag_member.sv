module lag_member (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out,

  input  logic         wr_valid,
  input  logic [511:0] wr_data,
  input  logic [2:0]   wr_channel,
  input  logic [15:0]  wr_sequence,
  input  logic         wr_last,
  input  logic [5:0]   wr_length,
  input  logic         wr_poison,
  input  logic         wr_respray,
  input  logic [7:0]   wr_peer_credit,

  input  logic         respray_req_valid,
  input  logic [7:0]   respray_req_address,
  input  logic         respray_req_done,
  input  logic         respray_req_resume,
  input  logic         respray_req_release,
  output logic         respray_valid,
  output logic [511:0] respray_data,
  output logic [2:0]   respray_channel,
  output logic [15:0]  respray_sequence,
  output logic         respray_last,
  output logic [5:0]   respray_length,
  output logic         respray_poison,
  output logic         respray_error,

  output logic         status_live,
  output logic         status_ready,
  output logic         status_seen_down,
  output logic         status_reset_carried,
  output logic         status_credit_valid,
  output logic [2:0]   status_credit_channel,
  output logic [15:0]  status_credit_count,
  output logic         status_freed,
  output logic         status_drained,

  output logic         mac_valid,
  input  logic         mac_ready,
  output logic [127:0] mac_data,
  output logic [1:0]   mac_beat,
  output logic [2:0]   mac_channel,
  output logic [15:0]  mac_sequence,
  output logic         mac_last,
  output logic [5:0]   mac_length,
  output logic         mac_poison,
  output logic         mac_error,
  input  logic         mac_credit_valid,
  input  logic [2:0]   mac_credit_channel,
  input  logic [15:0]  mac_credit_count,
  input  logic         mac_ack_valid,
  input  logic [15:0]  mac_ack_count,
  input  logic         mac_link_up,
  output logic         mac_link_reset,
  output logic         mac_port_reset,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic [3:0]   ring_node
);

  // chains are stitched in the layout flow
  assign scan_out = '0;

  // boundary stage of the reset distribution
  logic core_reset_n;
  logic ring_reset_n;

  always_ff @(posedge clk) begin
    core_reset_n <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  // health
  logic       live;
  logic       running;
  logic       failure;
  logic       restart;
  logic       resume;
  logic       failed;
  logic [1:0] cause;
  logic       link_up;
  logic       control_enable;
  logic       credit_timeout;
  logic       ack_timeout;

  lag_member_health u_health (
    .clk(clk),
    .rst_n(core_reset_n),
    .mac_link_up(mac_link_up),
    .respray_req_done(respray_req_done),
    .respray_req_resume(respray_req_resume),
    .respray_req_release(respray_req_release),
    .control_enable(control_enable),
    .credit_timeout(credit_timeout),
    .ack_timeout(ack_timeout),
    .live(live),
    .running(running),
    .failure(failure),
    .restart(restart),
    .resume(resume),
    .ready(status_ready),
    .failed(failed),
    .cause(cause),
    .link_up(link_up),
    .link_down(status_seen_down),
    .port_reset_carried(status_reset_carried),
    .mac_link_reset(mac_link_reset),
    .mac_port_reset(mac_port_reset)
  );

  assign status_live = live;

  // write path
  logic         inject_single;
  logic         inject_double;
  logic [2:0]   inject_word;
  logic [5:0]   inject_bit;
  logic         inject_sideband;
  logic         inject_applied;
  logic         write_valid;
  logic [575:0] write_data;
  logic [31:0]  write_sideband;
  logic         write_respray;

  lag_member_write u_write (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .wr_channel(wr_channel),
    .wr_sequence(wr_sequence),
    .wr_last(wr_last),
    .wr_length(wr_length),
    .wr_poison(wr_poison),
    .wr_respray(wr_respray),
    .inject_single(inject_single),
    .inject_double(inject_double),
    .inject_word(inject_word),
    .inject_bit(inject_bit),
    .inject_sideband(inject_sideband),
    .inject_applied(inject_applied),
    .write_valid(write_valid),
    .write_data(write_data),
    .write_sideband(write_sideband),
    .write_respray(write_respray)
  );

  // re-spray request input register
  logic       respray_read_valid;
  logic [7:0] respray_read_address;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      respray_read_valid <= 1'b0;
    end else begin
      respray_read_valid <= respray_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    respray_read_address <= respray_req_address;
  end

  // replay buffer and shared read path
  logic [8:0]   write_pointer;
  logic [8:0]   ack_pointer;
  logic         drain_request;
  logic [7:0]   drain_address;
  logic         drain_grant;
  logic [7:0]   request_address;
  logic         request_respray;
  logic         raw_valid;
  logic         raw_drain;
  logic         raw_respray;
  logic [575:0] raw_data;
  logic [31:0]  raw_sideband;

  lag_replay_buffer u_replay (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .restart(restart),
    .write_valid(write_valid),
    .write_data(write_data),
    .write_sideband(write_sideband),
    .write_respray(write_respray),
    .write_pointer(write_pointer),
    .respray_read_valid(respray_read_valid),
    .respray_read_address(respray_read_address),
    .drain_request(drain_request),
    .drain_address(drain_address),
    .drain_grant(drain_grant),
    .request_address(request_address),
    .request_respray(request_respray),
    .raw_valid(raw_valid),
    .raw_drain(raw_drain),
    .raw_respray(raw_respray),
    .raw_data(raw_data),
    .raw_sideband(raw_sideband)
  );

  logic         decoded_valid;
  logic [511:0] decoded_data;
  logic [25:0]  decoded_sideband;
  logic         decoded_poison;
  logic         decoded_error;
  logic         decoded_respray;
  logic [8:0]   corrected_flags;
  logic [7:0]   uncorrectable_flags;
  logic         sideband_error_flag;

  lag_replay_decode u_decode (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .raw_valid(raw_valid),
    .raw_drain(raw_drain),
    .raw_respray(raw_respray),
    .raw_data(raw_data),
    .raw_sideband(raw_sideband),
    .decoded_valid(decoded_valid),
    .decoded_data(decoded_data),
    .decoded_sideband(decoded_sideband),
    .decoded_poison(decoded_poison),
    .decoded_error(decoded_error),
    .decoded_respray(decoded_respray),
    .respray_valid(respray_valid),
    .respray_data(respray_data),
    .respray_channel(respray_channel),
    .respray_sequence(respray_sequence),
    .respray_last(respray_last),
    .respray_length(respray_length),
    .respray_poison(respray_poison),
    .respray_error(respray_error),
    .corrected_flags(corrected_flags),
    .uncorrectable_flags(uncorrectable_flags),
    .sideband_error_flag(sideband_error_flag)
  );

  // drain toward the mac
  logic       drained;
  logic [2:0] drained_channel;
  logic       drained_respray;

  lag_drain u_drain (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .enable(running),
    .restart(restart),
    .resume(resume),
    .resume_pointer(ack_pointer),
    .write_pointer(write_pointer),
    .drain_request(drain_request),
    .drain_address(drain_address),
    .drain_grant(drain_grant),
    .decoded_valid(decoded_valid),
    .decoded_data(decoded_data),
    .decoded_sideband(decoded_sideband),
    .decoded_poison(decoded_poison),
    .decoded_error(decoded_error),
    .decoded_respray(decoded_respray),
    .mac_valid(mac_valid),
    .mac_ready(mac_ready),
    .mac_data(mac_data),
    .mac_beat(mac_beat),
    .mac_channel(mac_channel),
    .mac_sequence(mac_sequence),
    .mac_last(mac_last),
    .mac_length(mac_length),
    .mac_poison(mac_poison),
    .mac_error(mac_error),
    .drained(drained),
    .drained_channel(drained_channel),
    .drained_respray(drained_respray)
  );

  assign status_drained = drained;

  // credit reports and acknowledgments
  logic       credit_report;
  logic [2:0] credit_report_channel;
  logic       ack_advance;
  logic       ack_error;
  logic       unacknowledged;

  lag_member_link u_link (
    .clk(clk),
    .rst_n(core_reset_n),
    .running(running),
    .restart(restart),
    .resume(resume),
    .mac_credit_valid(mac_credit_valid),
    .mac_credit_channel(mac_credit_channel),
    .mac_credit_count(mac_credit_count),
    .mac_ack_valid(mac_ack_valid),
    .mac_ack_count(mac_ack_count),
    .drained(drained),
    .status_credit_valid(status_credit_valid),
    .status_credit_channel(status_credit_channel),
    .status_credit_count(status_credit_count),
    .status_freed(status_freed),
    .credit_report(credit_report),
    .credit_report_channel(credit_report_channel),
    .ack_advance(ack_advance),
    .ack_error(ack_error),
    .unacknowledged(unacknowledged),
    .ack_pointer(ack_pointer)
  );

  logic [19:0] tick_period;

  lag_aging u_aging (
    .clk(clk),
    .rst_n(core_reset_n),
    .running(running),
    .tick_period(tick_period),
    .wr_peer_credit(wr_peer_credit),
    .drained(drained),
    .drained_channel(drained_channel),
    .drained_respray(drained_respray),
    .credit_report(credit_report),
    .credit_report_channel(credit_report_channel),
    .ack_advance(ack_advance),
    .unacknowledged(unacknowledged),
    .credit_timeout(credit_timeout),
    .ack_timeout(ack_timeout)
  );

  // configuration ring
  logic [3:0]  node;
  logic        reg_request;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        reg_valid_address;

  always_ff @(posedge ring_clk) begin
    node <= ring_node;
  end

  lag_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .clk(clk),
    .rst_n(core_reset_n),
    .node(node),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .reg_valid_address(reg_valid_address)
  );

  lag_member_registers u_registers (
    .clk(clk),
    .rst_n(core_reset_n),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .reg_valid_address(reg_valid_address),
    .control_enable(control_enable),
    .tick_period(tick_period),
    .inject_single(inject_single),
    .inject_double(inject_double),
    .inject_word(inject_word),
    .inject_bit(inject_bit),
    .inject_sideband(inject_sideband),
    .inject_applied(inject_applied),
    .failure(failure),
    .live(live),
    .failed(failed),
    .link_up(link_up),
    .cause(cause),
    .write_pointer(write_pointer[7:0]),
    .ack_pointer(ack_pointer[7:0]),
    .corrected_flags(corrected_flags),
    .uncorrectable_flags(uncorrectable_flags),
    .sideband_error_flag(sideband_error_flag),
    .read_entry(request_address),
    .read_respray(request_respray),
    .drained(drained),
    .ack_error(ack_error)
  );

endmodule
