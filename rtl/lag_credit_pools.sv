module lag_credit_pools #(
  parameter int MEMBERS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [MEMBERS-1:0]          live,

  input  logic [MEMBERS-1:0]          report_valid,
  input  logic [MEMBERS-1:0][2:0]     report_channel,
  input  logic [MEMBERS-1:0][15:0]    report_count,

  input  logic [MEMBERS-1:0]          in0_member,
  input  logic [2:0]                  in0_channel,
  input  logic [MEMBERS-1:0]          in1_member,
  input  logic [2:0]                  in1_channel,

  input  logic                        grant_valid,
  input  logic [2:0]                  grant_channel,
  input  logic [12:0]                 grant_count,

  input  logic                        move_valid,
  input  logic [MEMBERS-1:0]          move_member,

  input  logic                        rebalance_enable,
  input  logic [7:0]                  rebalance_interval,

  output logic [7:0][MEMBERS-1:0]     nonzero,
  output logic [7:0][MEMBERS-1:0][9:0] pool,
  output logic [7:0][12:0]            free,
  output logic [MEMBERS-1:0][7:0]     peer_credit
);

  localparam logic [9:0]  POOL_FULL = 10'd1023;
  localparam logic [12:0] FREE_FULL = 13'd8191;

  logic [7:0][15:0] last;

  // Reports are sorted by channel ahead of the hub return register, so that the
  // pool stage starts from one registered report per channel. When several
  // members report one channel in the same cycle, the winner rotates among
  // them and the others are dropped, so the credits spread over their pools
  // even when the far end sends each count on every link.
  logic [7:0][MEMBERS-1:0]      reported_next;
  logic [7:0]                   report_present_next;
  logic [7:0][MEMBERS-1:0]      report_member_next;
  logic [7:0][15:0]             report_value_next;
  logic [7:0][MEMBERS-1:0]      report_after;
  logic [7:0][MEMBERS-1:0]      report_after_next;

  // Precedence comes from the registered pointer alone, so the reports pass
  // the same depth of logic as with a fixed order: members above the last
  // winner first, then the rest, each in member order.
  logic [7:0][MEMBERS-1:0][MEMBERS-1:0] ahead;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      for (int m = 0; m < MEMBERS; m++) begin
        for (int j = 0; j < MEMBERS; j++) begin
          ahead[c][m][j] = j != m && ((report_after[c][j] && !report_after[c][m]) || (report_after[c][j] == report_after[c][m] && j < m));
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      for (int m = 0; m < MEMBERS; m++) begin
        reported_next[c][m] = report_valid[m] && report_channel[m] == 3'(c);
      end
      report_present_next[c] = |reported_next[c];
      report_value_next[c] = '0;
      for (int m = 0; m < MEMBERS; m++) begin
        report_member_next[c][m] = reported_next[c][m] && (reported_next[c] & ahead[c][m]) == '0;
        report_value_next[c] = report_value_next[c] | (report_member_next[c][m] ? report_count[m] : 16'd0);
      end
      for (int m = 0; m < MEMBERS; m++) begin
        report_after_next[c][m] = 1'b0;
        for (int j = 0; j < m; j++) begin
          report_after_next[c][m] = report_after_next[c][m] | report_member_next[c][j];
        end
      end
    end
  end

  // round-robin pointer per channel: members above the last winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_after <= '1;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (report_present_next[c]) begin
          report_after[c] <= report_after_next[c];
        end
      end
    end
  end

  // hub return register for credit reports
  logic [7:0][MEMBERS-1:0]      reported;
  logic [7:0]                   report_present;
  logic [7:0][MEMBERS-1:0]      report_member;
  logic [7:0][15:0]             report_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reported <= '0;
      report_present <= '0;
    end else begin
      reported <= reported_next;
      report_present <= report_present_next;
    end
  end

  always_ff @(posedge clk) begin
    report_member <= report_member_next;
    report_value <= report_value_next;
  end

  logic [7:0][15:0]             difference;
  logic [7:0]                   accept;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      difference[c] = report_value[c] - last[c];
      accept[c] = report_present[c] && difference[c] != 16'd0 && !difference[c][15];
    end
  end

  // split each accepted difference between the member pool and the free pool
  logic [7:0][MEMBERS-1:0][9:0] pool_add;
  logic [7:0][15:0]             excess;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic [9:0] added;
      added = '0;
      for (int m = 0; m < MEMBERS; m++) begin
        logic [9:0] room;
        room = ~pool[c][m];
        pool_add[c][m] = '0;
        if (accept[c] && report_member[c][m] && live[m]) begin
          if (difference[c][14:10] != 5'd0 || difference[c][9:0] > room) begin
            pool_add[c][m] = room;
          end else begin
            pool_add[c][m] = difference[c][9:0];
          end
        end
        added = added | pool_add[c][m];
      end
      excess[c] = accept[c] ? difference[c] - 16'(added) : 16'd0;
    end
  end

  // peer credit pulses for the credit age counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peer_credit <= '0;
    end else begin
      for (int m = 0; m < MEMBERS; m++) begin
        for (int c = 0; c < 8; c++) begin
          peer_credit[m][c] <= |(reported[c] & live & ~(MEMBERS'(1) << m));
        end
      end
    end
  end

  // One rebalancing mover per channel, all stepping together. A far end that
  // reports on one link alone puts every returned credit into that member's
  // pool, and a single mover visiting the channels in turn cannot empty it as
  // fast as the other members spend. Each mover snapshots its pools, plans
  // from them and applies after a fresh check.
  logic [7:0]                    interval_count;
  logic                          step;
  logic                          snapshot_valid;
  logic [7:0][MEMBERS-1:0][9:0]  snapshot_pool;
  logic [MEMBERS-1:0]            snapshot_live;
  logic [7:0]                    snapshot_free;
  logic [7:0]                    plan_valid;
  logic [7:0]                    plan_from_free;
  logic [7:0][MEMBERS-1:0]       plan_source;
  logic [7:0][MEMBERS-1:0]       plan_destination;

  assign step = rebalance_enable && interval_count == rebalance_interval;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval_count <= '0;
      snapshot_valid <= 1'b0;
    end else begin
      snapshot_valid <= step;
      if (step || !rebalance_enable) begin
        interval_count <= '0;
      end else begin
        interval_count <= interval_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      snapshot_pool <= pool;
      snapshot_live <= live;
      for (int c = 0; c < 8; c++) begin
        snapshot_free[c] <= free[c] != 13'd0;
      end
    end
  end

  // largest and smallest live pools per channel, ties to the lower member
  logic [7:0][MEMBERS-1:0] largest;
  logic [7:0][MEMBERS-1:0] smallest;
  logic [7:0][MEMBERS-1:0] open_destination;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      for (int i = 0; i < MEMBERS; i++) begin
        open_destination[c][i] = snapshot_live[i] && snapshot_pool[c][i] != POOL_FULL;
      end
      for (int i = 0; i < MEMBERS; i++) begin
        largest[c][i] = snapshot_live[i];
        smallest[c][i] = open_destination[c][i];
        for (int j = 0; j < MEMBERS; j++) begin
          if (j < i) begin
            largest[c][i] = largest[c][i] && !(snapshot_live[j] && snapshot_pool[c][j] >= snapshot_pool[c][i]);
            smallest[c][i] = smallest[c][i] && !(open_destination[c][j] && snapshot_pool[c][j] <= snapshot_pool[c][i]);
          end else if (j > i) begin
            largest[c][i] = largest[c][i] && !(snapshot_live[j] && snapshot_pool[c][j] > snapshot_pool[c][i]);
            smallest[c][i] = smallest[c][i] && !(open_destination[c][j] && snapshot_pool[c][j] < snapshot_pool[c][i]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_valid <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        plan_valid[c] <= snapshot_valid && (|smallest[c]) && (snapshot_free[c] || (|largest[c]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_valid) begin
      plan_from_free <= snapshot_free;
      plan_source <= largest;
      plan_destination <= smallest;
    end
  end

  // Each move is checked again against this cycle's registered counts, and it
  // is dropped when a report lands on its channel, so that neither pool can
  // pass its limit or go below zero with a pick in the same cycle.
  logic [7:0][9:0]         source_count;
  logic [7:0][9:0]         destination_count;
  logic [7:0]              move_allowed;
  logic [7:0][MEMBERS-1:0] rebalance_in;
  logic [7:0][MEMBERS-1:0] rebalance_out;
  logic [7:0]              rebalance_free_out;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      source_count[c] = '0;
      destination_count[c] = '0;
      for (int m = 0; m < MEMBERS; m++) begin
        source_count[c] = source_count[c] | (plan_source[c][m] ? pool[c][m] : 10'd0);
        destination_count[c] = destination_count[c] | (plan_destination[c][m] ? pool[c][m] : 10'd0);
      end
      move_allowed[c] = plan_valid[c] && !report_present[c] && (|(plan_destination[c] & live)) && destination_count[c] != POOL_FULL;
      if (plan_from_free[c]) begin
        move_allowed[c] = move_allowed[c] && free[c] != 13'd0;
      end else begin
        move_allowed[c] = move_allowed[c] && (|(plan_source[c] & live)) && plan_source[c] != plan_destination[c] && source_count[c] >= 10'd2 && {1'b0, source_count[c]} >= {1'b0, destination_count[c]} + 11'd2;
      end
      rebalance_in[c] = move_allowed[c] ? plan_destination[c] : '0;
      rebalance_out[c] = move_allowed[c] && !plan_from_free[c] ? plan_source[c] : '0;
      rebalance_free_out[c] = move_allowed[c] && plan_from_free[c];
    end
  end

  // member pools; the pick arrives late and only selects between two results
  logic [7:0][MEMBERS-1:0]       take;
  logic [7:0][MEMBERS-1:0][10:0] base;
  logic [7:0][MEMBERS-1:0][9:0]  pool_next;
  logic [7:0][MEMBERS-1:0]       nonzero_next;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      for (int m = 0; m < MEMBERS; m++) begin
        logic [9:0] kept;
        logic [9:0] kept_less;
        take[c][m] = (in0_member[m] && in0_channel == 3'(c)) || (in1_member[m] && in1_channel == 3'(c));
        base[c][m] = {1'b0, pool[c][m]} + {1'b0, pool_add[c][m]} + 11'(rebalance_in[c][m]) - 11'(rebalance_out[c][m]);
        kept = base[c][m][9:0];
        kept_less = kept - 10'd1;
        if (move_valid && move_member[m]) begin
          pool_next[c][m] = '0;
          nonzero_next[c][m] = 1'b0;
        end else if (take[c][m]) begin
          pool_next[c][m] = kept_less;
          nonzero_next[c][m] = kept != 10'd1;
        end else begin
          pool_next[c][m] = kept;
          nonzero_next[c][m] = kept != 10'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool <= '0;
      nonzero <= '0;
      last <= '0;
    end else begin
      pool <= pool_next;
      nonzero <= nonzero_next;
      for (int c = 0; c < 8; c++) begin
        if (accept[c]) begin
          last[c] <= report_value[c];
        end
      end
    end
  end

  // free pools take their additions one cycle late, off the pick path
  logic [7:0][12:0] excess_held;
  logic [7:0][12:0] grant_held;
  logic [7:0][9:0]  move_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      excess_held <= '0;
      grant_held <= '0;
      move_held <= '0;
      free <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        logic [9:0]  moved;
        logic [17:0] total;
        moved = '0;
        for (int m = 0; m < MEMBERS; m++) begin
          moved = moved | (move_member[m] ? pool[c][m] : 10'd0);
        end
        excess_held[c] <= excess[c] > 16'(FREE_FULL) ? FREE_FULL : excess[c][12:0];
        grant_held[c] <= grant_valid && grant_channel == 3'(c) ? grant_count : 13'd0;
        move_held[c] <= move_valid ? moved : 10'd0;
        total = 18'(free[c]) + 18'(excess_held[c]) + 18'(grant_held[c]) + 18'(move_held[c]) - 18'(rebalance_free_out[c]);
        free[c] <= total > 18'(FREE_FULL) ? FREE_FULL : total[12:0];
      end
    end
  end

  // pool invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < 8; c++) begin
        for (int m = 0; m < MEMBERS; m++) begin
          assert (base[c][m] <= 11'(POOL_FULL));
          assert (!take[c][m] || base[c][m] != 11'd0);
          assert (!take[c][m] || nonzero[c][m]);
          assert (nonzero[c][m] == (pool[c][m] != 10'd0));
          assert (!(move_valid && move_member[m]) || (!take[c][m] && pool_add[c][m] == 10'd0 && !rebalance_in[c][m]));
        end
        assert (!(rebalance_free_out[c] && free[c] == 13'd0));
        assert ((rebalance_in[c] & (rebalance_in[c] - MEMBERS'(1))) == '0);
        assert ((rebalance_in[c] & rebalance_out[c]) == '0);
      end
      for (int c = 0; c < 8; c++) begin
        assert ((report_member_next[c] & (report_member_next[c] - MEMBERS'(1))) == '0);
        assert ((report_member_next[c] & ~reported_next[c]) == '0);
        assert (report_present_next[c] == (report_member_next[c] != '0));
      end
      assert ((move_member & (move_member - 1'b1)) == '0);
      assert ((in0_member & in1_member) == '0);
    end
  end

endmodule
