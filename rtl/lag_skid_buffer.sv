module lag_skid_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,
  input  logic         test_mode,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [538:0] in_flit,

  output logic         head_valid,
  output logic [2:0]   head_channel,
  output logic [538:0] head_flit,
  input  logic         take
);

  logic [1:0][538:0] entry;
  logic [1:0]        entry_clk;
  logic [1:0]        count;
  logic              write_pointer;
  logic              read_pointer;
  logic              push;
  logic              pop;
  logic [1:0]        count_next;

  assign push = in_valid & in_ready;
  assign pop = take;
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // ready is held low through every stage of the reset chain
  always_ff @(posedge clk) begin
    if (hold) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= count_next != 2'd2;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_entry
    lag_clock_gate u_gate (
      .clk      (clk),
      .enable   (push && write_pointer == index[0]),
      .test_mode(test_mode),
      .gated_clk(entry_clk[index])
    );

    logic [538:0] stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= in_flit;
    end

    assign entry[index] = stored;
  end

  assign head_valid = count != 2'd0;
  assign head_flit = entry[read_pointer];
  assign head_channel = head_flit[26:24];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!pop || head_valid);
      assert (!push || count != 2'd2);
    end
  end

endmodule
