module lag_respray_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         return_valid,
  input  logic [538:0] return_flit,
  input  logic         return_error,

  input  logic         start,
  input  logic         cancel,
  input  logic         discard,
  output logic         captured,
  output logic         dropped,
  output logic [2:0]   count,

  output logic         head_valid,
  output logic [538:0] head_flit,
  input  logic         take
);

  // hub capture register
  logic         capture_valid;
  logic [538:0] capture_flit;
  logic         capture_error;
  logic         capture_clk;

  lag_clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (return_valid),
    .test_mode(test_mode),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= return_valid;
    end
  end

  always_ff @(posedge capture_clk) begin
    capture_flit <= return_flit;
    capture_error <= return_error;
  end

  assign captured = capture_valid;
  assign dropped = capture_valid & capture_error & !discard;

  // four entries, every slot reserved before its read is issued
  logic [3:0][538:0] entry;
  logic [3:0]        entry_clk;
  logic [1:0]        write_pointer;
  logic [1:0]        read_pointer;
  logic              push;

  assign push = capture_valid & !capture_error & !discard;

  // Entries of the member now in re-spray sit behind any left by the member
  // before it, so a cancel takes back only that many from the tail.
  logic [2:0] owned;
  logic [2:0] removed;
  logic       take_owned;

  assign removed = cancel && !start ? owned : 3'd0;
  assign take_owned = take && count == owned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      owned <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      count <= count + 3'(push) - 3'(take) - removed;
      write_pointer <= write_pointer + 2'(push) - removed[1:0];
      if (start || cancel) begin
        owned <= '0;
      end else begin
        owned <= owned + 3'(push) - 3'(take_owned);
      end
      if (take) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_entry
    lag_clock_gate u_gate (
      .clk      (clk),
      .enable   (push && write_pointer == 2'(index)),
      .test_mode(test_mode),
      .gated_clk(entry_clk[index])
    );

    logic [538:0] stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= capture_flit;
    end

    assign entry[index] = stored;
  end

  assign head_valid = count != 3'd0;
  assign head_flit = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!push || count != 3'd4);
      assert (!take || head_valid);
      assert (owned <= count);
      assert (!cancel || (!take && !push));
    end
  end

endmodule
