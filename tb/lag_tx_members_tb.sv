module lag_tx_members_tb #(
  parameter int MEMBERS = 4
);

  timeunit 1ns;
  timeprecision 1ps;

  logic                      clk;
  logic                      rst_n;
  logic                      ring_clk;
  logic                      ring_rst_n;
  logic                      scan_en;
  logic                      test_mode;
  logic [40+16*MEMBERS-1:0]  scan_in;
  logic [40+16*MEMBERS-1:0]  scan_out;
  logic                      in0_valid;
  logic                      in0_ready;
  logic [511:0]              in0_data;
  logic [2:0]                in0_channel;
  logic [15:0]               in0_sequence;
  logic                      in0_last;
  logic [5:0]                in0_length;
  logic                      in1_valid;
  logic                      in1_ready;
  logic [511:0]              in1_data;
  logic [2:0]                in1_channel;
  logic [15:0]               in1_sequence;
  logic                      in1_last;
  logic [5:0]                in1_length;
  logic [MEMBERS-1:0]        mac_valid;
  logic [MEMBERS-1:0]        mac_ready;
  logic [128*MEMBERS-1:0]    mac_data;
  logic [2*MEMBERS-1:0]      mac_beat;
  logic [3*MEMBERS-1:0]      mac_channel;
  logic [16*MEMBERS-1:0]     mac_sequence;
  logic [MEMBERS-1:0]        mac_last;
  logic [6*MEMBERS-1:0]      mac_length;
  logic [MEMBERS-1:0]        mac_poison;
  logic [MEMBERS-1:0]        mac_error;
  logic [MEMBERS-1:0]        mac_credit_valid;
  logic [3*MEMBERS-1:0]      mac_credit_channel;
  logic [16*MEMBERS-1:0]     mac_credit_count;
  logic [MEMBERS-1:0]        mac_ack_valid;
  logic [16*MEMBERS-1:0]     mac_ack_count;
  logic [MEMBERS-1:0]        mac_link_up;
  logic [MEMBERS-1:0]        mac_link_reset;
  logic [MEMBERS-1:0]        mac_port_reset;
  logic                      ring_in_valid;
  logic [15:0]               ring_in_data;
  logic                      ring_out_valid;
  logic [15:0]               ring_out_data;

  lag_tx #(.MEMBERS(MEMBERS)) dut (.*);

  lag_tx_env #(.MEMBERS(MEMBERS)) env (.*);

  // capture probes inside each member
`ifndef VERILATOR
  for (genvar m = 0; m < MEMBERS; m++) begin : g_probe
    `LAG_ERROR_CAPTURE_PROBE(dut.g_member[m].u_member, m)
  end
`endif

endmodule
