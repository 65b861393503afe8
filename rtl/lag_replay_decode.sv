module lag_replay_decode (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         raw_valid,
  input  logic         raw_drain,
  input  logic         raw_respray,
  input  logic [575:0] raw_data,
  input  logic [31:0]  raw_sideband,

  output logic         decoded_valid,
  output logic [511:0] decoded_data,
  output logic [25:0]  decoded_sideband,
  output logic         decoded_poison,
  output logic         decoded_error,
  output logic         decoded_respray,

  output logic         respray_valid,
  output logic [511:0] respray_data,
  output logic [2:0]   respray_channel,
  output logic [15:0]  respray_sequence,
  output logic         respray_last,
  output logic [5:0]   respray_length,
  output logic         respray_poison,
  output logic         respray_error,

  output logic [8:0]   corrected_flags,
  output logic [7:0]   uncorrectable_flags,
  output logic         sideband_error_flag
);

  logic [7:0] word_corrected;
  logic [7:0] word_poisoned;
  logic [7:0] word_uncorrectable;
  logic       sideband_corrected;

  for (genvar word = 0; word < 8; word++) begin : g_decode
    lag_secded_decode_72_64 u_decode (
      .data(raw_data[64*word +: 64]),
      .check(raw_data[512 + 8*word +: 8]),
      .corrected_data(decoded_data[64*word +: 64]),
      .corrected(word_corrected[word]),
      .poisoned(word_poisoned[word]),
      .uncorrectable(word_uncorrectable[word])
    );
  end

  lag_secded_decode_32_26 u_sideband_decode (
    .data(raw_sideband[25:0]),
    .check(raw_sideband[31:26]),
    .corrected_data(decoded_sideband),
    .corrected(sideband_corrected),
    .uncorrectable(decoded_error)
  );

  assign decoded_valid = raw_valid && raw_drain;
  assign decoded_poison = |(word_poisoned | word_uncorrectable);
  assign decoded_respray = raw_respray;

  // re-spray output register
  logic respray_load;
  logic respray_clock;

  assign respray_load = raw_valid && !raw_drain;

  lag_clock_gate u_respray_gate (
    .clk(clk),
    .enable(respray_load),
    .test_mode(test_mode),
    .gated_clk(respray_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      respray_valid <= 1'b0;
    end else begin
      respray_valid <= respray_load;
    end
  end

  always_ff @(posedge respray_clock) begin
    respray_data <= decoded_data;
    {respray_channel, respray_sequence, respray_last, respray_length} <= decoded_sideband;
    respray_poison <= decoded_poison;
    respray_error <= decoded_error;
  end

  // error events for the counters
  always_ff @(posedge clk) begin
    if (!rst_n || !raw_valid) begin
      corrected_flags <= '0;
      uncorrectable_flags <= '0;
      sideband_error_flag <= 1'b0;
    end else begin
      corrected_flags <= {sideband_corrected, word_corrected};
      uncorrectable_flags <= word_uncorrectable;
      sideband_error_flag <= decoded_error;
    end
  end

endmodule
