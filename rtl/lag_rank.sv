module lag_rank #(
  parameter int MEMBERS = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [MEMBERS-1:0]              picked,
  input  logic [MEMBERS-1:0]              drained,
  input  logic [MEMBERS-1:0]              freed,
  input  logic [MEMBERS-1:0]              clear,
  input  logic [MEMBERS-1:0]              resume,

  output logic [MEMBERS-1:0][MEMBERS-1:0] ahead,
  output logic [MEMBERS-1:0]              space,
  output logic [MEMBERS-1:0][8:0]         write_pointer,
  output logic [MEMBERS-1:0][8:0]         ack_pointer
);

  // mirrors of each member's queue and replay buffer
  logic [MEMBERS-1:0][8:0] depth;
  logic [MEMBERS-1:0][8:0] written;
  logic [MEMBERS-1:0][8:0] acknowledged;
  logic [MEMBERS-1:0][8:0] depth_next;
  logic [MEMBERS-1:0][8:0] written_next;
  logic [MEMBERS-1:0][8:0] acknowledged_next;

  always_comb begin
    for (int m = 0; m < MEMBERS; m++) begin
      if (clear[m]) begin
        depth_next[m] = '0;
        written_next[m] = '0;
        acknowledged_next[m] = '0;
      end else if (resume[m]) begin
        depth_next[m] = written[m] - acknowledged[m];
        written_next[m] = written[m];
        acknowledged_next[m] = acknowledged[m];
      end else begin
        depth_next[m] = depth[m] + 9'(picked[m]) - 9'(drained[m]);
        written_next[m] = written[m] + 9'(picked[m]);
        acknowledged_next[m] = acknowledged[m] + 9'(freed[m]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth <= '0;
      written <= '0;
      acknowledged <= '0;
      space <= '0;
      ahead <= '0;
    end else begin
      depth <= depth_next;
      written <= written_next;
      acknowledged <= acknowledged_next;
      for (int m = 0; m < MEMBERS; m++) begin
        space[m] <= written_next[m] - acknowledged_next[m] != 9'd256;
      end

      // ranking from this cycle's depths, used by the next pick
      for (int i = 0; i < MEMBERS; i++) begin
        for (int j = 0; j < MEMBERS; j++) begin
          ahead[i][j] <= depth[i] < depth[j] || (depth[i] == depth[j] && i < j);
        end
      end
    end
  end

  for (genvar m = 0; m < MEMBERS; m++) begin : g_pointer
    assign write_pointer[m] = written[m];
    assign ack_pointer[m] = acknowledged[m];
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int m = 0; m < MEMBERS; m++) begin
        assert (!picked[m] || space[m]);
        assert (!drained[m] || depth[m] != 9'd0 || clear[m]);
        assert (!freed[m] || written[m] != acknowledged[m] || clear[m]);
        assert (!resume[m] || (!clear[m] && !picked[m] && !drained[m] && !freed[m]));
        assert (!resume[m] || written[m] - acknowledged[m] <= 9'd256);
        assert (depth[m] <= written[m] - acknowledged[m] || clear[m] || resume[m]);
      end
    end
  end

endmodule
