module lag_reset_control (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,

  output logic member_rst_n,
  output logic member_ring_rst_n,
  output logic core_rst_n,
  output logic core_ring_rst_n,
  output logic ingress_hold
);

  // Each reset is synchronized once and then passes two distribution stages.
  // Members and the corridor register the distributed reset once more at their
  // boundary, so the hub takes its own reset from a third stage to leave reset
  // in the same cycle as them.
  logic core_synchronized;
  logic core_stage;
  logic ring_synchronized;
  logic ring_stage;

  lag_sync u_core_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (core_synchronized)
  );

  always_ff @(posedge clk) begin
    core_stage <= core_synchronized;
    member_rst_n <= core_stage;
    core_rst_n <= member_rst_n;
  end

  lag_sync u_ring_sync (
    .clk(ring_clk),
    .d  (ring_rst_n),
    .q  (ring_synchronized)
  );

  always_ff @(posedge ring_clk) begin
    ring_stage <= ring_synchronized;
    member_ring_rst_n <= ring_stage;
    core_ring_rst_n <= member_ring_rst_n;
  end

  // ingress stays closed from the first synchronized edge of a reset
  assign ingress_hold = !(core_synchronized && core_stage && member_rst_n && core_rst_n);

endmodule
