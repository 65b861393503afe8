// A core reset that the clock samples low stays low for two more edges, so
// the synchronizer never sees a low run shorter than three cycles. Every
// reset of legal use is far longer, and a glitch that no edge samples reaches
// neither this register nor the synchronizer.
module reset_hold_env (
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

  logic [1:0] hold_count;
  logic       held_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= 2'd2;
    end else if (hold_count != 2'd0) begin
      hold_count <= hold_count - 2'd1;
    end
  end

  assign held_rst_n = rst_n && hold_count == 2'd0;

  lag_reset_control u_reset_control (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (held_rst_n),
    .ring_rst_n       (ring_rst_n),
    .member_rst_n     (member_rst_n),
    .member_ring_rst_n(member_ring_rst_n),
    .core_rst_n       (core_rst_n),
    .core_ring_rst_n  (core_ring_rst_n),
    .ingress_hold     (ingress_hold)
  );

endmodule
