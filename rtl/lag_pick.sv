module lag_pick #(
  parameter int MEMBERS = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,

  input  logic                            in0_valid,
  input  logic [2:0]                      in0_channel,
  input  logic [538:0]                    in0_flit,
  input  logic                            in1_valid,
  input  logic [2:0]                      in1_channel,
  input  logic [538:0]                    in1_flit,
  input  logic                            respray_valid,
  input  logic [538:0]                    respray_flit,

  input  logic [MEMBERS-1:0]              live,
  input  logic [MEMBERS-1:0]              space,
  input  logic [7:0][MEMBERS-1:0]         nonzero,
  input  logic [MEMBERS-1:0][MEMBERS-1:0] ahead,

  output logic                            in0_take,
  output logic                            in1_take,
  output logic                            respray_take,
  output logic [MEMBERS-1:0]              in0_member,
  output logic [MEMBERS-1:0]              in1_member,
  output logic [MEMBERS-1:0]              picked,

  output logic [2:0]                      source_valid,
  output logic [2:0][538:0]               source_flit,
  output logic [MEMBERS-1:0][1:0]         source_select
);

  // best-ranked member of a set, one AND-OR level over the precedence matrix
  function automatic logic [MEMBERS-1:0] best(
    input logic [MEMBERS-1:0]              eligible,
    input logic [MEMBERS-1:0][MEMBERS-1:0] order
  );
    for (int i = 0; i < MEMBERS; i++) begin
      best[i] = eligible[i];
      for (int j = 0; j < MEMBERS; j++) begin
        if (j != i) begin
          best[i] = best[i] & (!eligible[j] | order[i][j]);
        end
      end
    end
  endfunction

  logic [MEMBERS-1:0] picked_last;
  logic [MEMBERS-1:0] picked_before;
  logic               b_first;
  logic               respray_turn;

  // eligibility
  logic [MEMBERS-1:0] open;
  logic [MEMBERS-1:0] in0_eligible;
  logic [MEMBERS-1:0] in1_eligible;
  logic [MEMBERS-1:0] respray_eligible;
  logic               in1_ready;
  logic               respray_ready;
  logic               use_respray;
  logic [MEMBERS-1:0] b_eligible;

  assign open = live & space & ~(picked_last & picked_before);
  assign in0_eligible = {MEMBERS{in0_valid}} & open & nonzero[in0_channel];
  assign in1_eligible = {MEMBERS{in1_valid}} & open & nonzero[in1_channel];
  assign respray_eligible = {MEMBERS{respray_valid}} & open;

  // slot B source, alternating when both can go
  assign in1_ready = |in1_eligible;
  assign respray_ready = |respray_eligible;
  assign use_respray = respray_ready & (!in1_ready | respray_turn);
  assign b_eligible = use_respray ? respray_eligible : in1_eligible;

  // two slots, the registered priority bit decides which picks first
  logic [MEMBERS-1:0] a_alone;
  logic [MEMBERS-1:0] b_alone;
  logic [MEMBERS-1:0] a_member;
  logic [MEMBERS-1:0] b_member;
  logic               a_take;
  logic               b_take;

  assign a_alone = best(in0_eligible, ahead);
  assign b_alone = best(b_eligible, ahead);

  always_comb begin
    if (b_first) begin
      b_member = b_alone;
      a_member = best(in0_eligible & ~b_alone, ahead);
    end else begin
      a_member = a_alone;
      b_member = best(b_eligible & ~a_alone, ahead);
    end
  end

  assign a_take = |a_member;
  assign b_take = |b_member;
  assign in0_take = a_take;
  assign in1_take = b_take & !use_respray;
  assign respray_take = b_take & use_respray;
  assign in0_member = a_member;
  assign in1_member = use_respray ? '0 : b_member;
  assign picked = a_member | b_member;

  // pick history and order state
  logic a_wait;
  logic b_wait;

  assign a_wait = in0_valid;
  assign b_wait = in1_valid | respray_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_last <= '0;
      picked_before <= '0;
      b_first <= 1'b0;
      respray_turn <= 1'b0;
    end else begin
      picked_last <= picked;
      picked_before <= picked_last;
      if (b_wait && !b_take && a_take) begin
        b_first <= 1'b1;
      end else if (a_wait && !a_take && b_take) begin
        b_first <= 1'b0;
      end
      if (in1_valid && respray_valid && b_take) begin
        respray_turn <= !use_respray;
      end
    end
  end

  // source registers, loaded from each head while it is valid
  logic [2:0]          head_valid;
  logic [2:0][538:0]   head_flit;

  assign head_valid = {respray_valid, in1_valid, in0_valid};
  assign head_flit = {respray_flit, in1_flit, in0_flit};

  for (genvar source = 0; source < 3; source++) begin : g_source
    logic         source_clk;
    logic [538:0] stored;

    lag_clock_gate u_gate (
      .clk      (clk),
      .enable   (head_valid[source]),
      .test_mode(test_mode),
      .gated_clk(source_clk)
    );

    always_ff @(posedge source_clk) begin
      stored <= head_flit[source];
    end

    assign source_flit[source] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_valid <= '0;
      source_select <= '0;
    end else begin
      source_valid <= {respray_take, in1_take, in0_take};
      for (int m = 0; m < MEMBERS; m++) begin
        source_select[m] <= {b_member[m], a_member[m] | (b_member[m] & use_respray)};
      end
    end
  end

  // pick invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((a_member & b_member) == '0);
      assert ((a_member & (a_member - 1'b1)) == '0);
      assert ((b_member & (b_member - 1'b1)) == '0);
      assert ((picked & picked_last & picked_before) == '0);
      assert ((picked & ~live) == '0);
    end
  end

endmodule
