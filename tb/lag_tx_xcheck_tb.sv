module lag_tx_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MEMBERS = 8;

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

  // +undriven_in0_valid leaves in0_valid unknown, to show that the check below can fail
  logic                      in0_valid_at_port;
  bit                        undriven_in0_valid;

  initial
    undriven_in0_valid = $test$plusargs("undriven_in0_valid");

  assign in0_valid_at_port = undriven_in0_valid ? 1'bx : in0_valid;

  lag_tx dut (
    .*,
    .in0_valid(in0_valid_at_port)
  );

  lag_tx_env #(.MEMBERS(MEMBERS)) env (.*);

  // every output but the data buses, once the core reset has ended
  int unknown_cycles;

  always @(posedge clk) begin
    if (rst_n && env.cycle - env.reset_rise_cycle >= 8 && env.model != null) begin
      logic unknown;
      unknown = $isunknown({in0_ready, in1_ready, mac_valid, mac_link_reset, mac_port_reset, scan_out});
      for (int m = 0; m < MEMBERS; m++)
        if (mac_valid[m] === 1'b1)
          unknown |= $isunknown({mac_beat[2*m +: 2], mac_channel[3*m +: 3], mac_sequence[16*m +: 16], mac_last[m],
                                 mac_length[6*m +: 6], mac_poison[m], mac_error[m]});
      if (unknown) begin
        unknown_cycles++;
        if (unknown_cycles <= 3)
          env.model.error($sformatf("unknown control output at cycle %0d: ready %b%b valid %b link_reset %b port_reset %b",
                                    env.cycle, in0_ready, in1_ready, mac_valid, mac_link_reset, mac_port_reset));
      end
    end
  end

  always @(posedge ring_clk)
    if (ring_rst_n && rst_n && env.cycle - env.reset_rise_cycle >= 8 && $isunknown(ring_out_valid) && env.model != null)
      env.model.error("ring_out_valid unknown");

endmodule
