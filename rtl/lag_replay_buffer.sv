module lag_replay_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         restart,

  input  logic         write_valid,
  input  logic [575:0] write_data,
  input  logic [31:0]  write_sideband,
  input  logic         write_respray,
  output logic [8:0]   write_pointer,

  input  logic         respray_read_valid,
  input  logic [7:0]   respray_read_address,

  input  logic         drain_request,
  input  logic [7:0]   drain_address,
  output logic         drain_grant,
  output logic [7:0]   request_address,
  output logic         request_respray,

  output logic         raw_valid,
  output logic         raw_drain,
  output logic         raw_respray,
  output logic [575:0] raw_data,
  output logic [31:0]  raw_sideband
);

  // port arbiter: re-spray read, then write, then drain read
  logic       memory_enable;
  logic       memory_write;
  logic [7:0] memory_address;

  assign drain_grant = drain_request && !write_valid && !respray_read_valid;
  assign memory_write = write_valid && !respray_read_valid;
  assign memory_enable = respray_read_valid || write_valid || drain_request;

  always_comb begin
    if (respray_read_valid) begin
      memory_address = respray_read_address;
    end else if (write_valid) begin
      memory_address = write_pointer[7:0];
    end else begin
      memory_address = drain_address;
    end
  end

  assign request_address = memory_address;
  assign request_respray = respray_read_valid;

  // re-spray reads only reach a failed member, which gets no writes
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_valid && respray_read_valid));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      write_pointer <= '0;
    end else if (memory_write) begin
      write_pointer <= write_pointer + 9'd1;
    end
  end

  // replay entry: eight data words, the check word, the sideband codeword
  logic [575:0] read_data;
  logic [31:0]  read_sideband;

  for (genvar word = 0; word < 9; word++) begin : g_word
    lag_sram_256x64 u_sram (
      .clk(clk),
      .enable(memory_enable),
      .write(memory_write),
      .address(memory_address),
      .write_data(write_data[64*word +: 64]),
      .read_data(read_data[64*word +: 64])
    );
  end

  lag_sram_256x32 u_sideband_sram (
    .clk(clk),
    .enable(memory_enable),
    .write(memory_write),
    .address(memory_address),
    .write_data(write_sideband),
    .read_data(read_sideband)
  );

  // re-spray marks, one per entry, read with the drain
  logic [255:0] respray_marks;

  always_ff @(posedge clk) begin
    if (memory_write) begin
      respray_marks[write_pointer[7:0]] <= write_respray;
    end
  end

  // the macro output is valid only in the cycle after the read, so the raw register loads exactly then
  logic read_valid;
  logic read_drain;
  logic read_respray;
  logic raw_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      raw_valid <= 1'b0;
    end else begin
      read_valid <= respray_read_valid || drain_grant;
      raw_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_drain <= drain_grant;
    read_respray <= respray_marks[drain_address];
  end

  lag_clock_gate u_raw_gate (
    .clk(clk),
    .enable(read_valid),
    .test_mode(test_mode),
    .gated_clk(raw_clock)
  );

  always_ff @(posedge raw_clock) begin
    raw_drain <= read_drain;
    raw_respray <= read_respray;
    raw_data <= read_data;
    raw_sideband <= read_sideband;
  end

endmodule
