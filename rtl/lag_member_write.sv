module lag_member_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         wr_valid,
  input  logic [511:0] wr_data,
  input  logic [2:0]   wr_channel,
  input  logic [15:0]  wr_sequence,
  input  logic         wr_last,
  input  logic [5:0]   wr_length,
  input  logic         wr_poison,
  input  logic         wr_respray,

  input  logic         inject_single,
  input  logic         inject_double,
  input  logic [2:0]   inject_word,
  input  logic [5:0]   inject_bit,
  input  logic         inject_sideband,
  output logic         inject_applied,

  output logic         write_valid,
  output logic [575:0] write_data,
  output logic [31:0]  write_sideband,
  output logic         write_respray
);

  logic         input_valid;
  logic [511:0] input_data;
  logic [25:0]  input_sideband;
  logic         input_poison;
  logic         input_respray;
  logic         input_clock;
  logic         encode_clock;

  // input register
  lag_clock_gate u_input_gate (
    .clk(clk),
    .enable(wr_valid),
    .test_mode(test_mode),
    .gated_clk(input_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= wr_valid;
    end
  end

  always_ff @(posedge input_clock) begin
    input_data <= wr_data;
    input_sideband <= {wr_channel, wr_sequence, wr_last, wr_length};
    input_poison <= wr_poison;
    input_respray <= wr_respray;
  end

  // error injection masks
  logic         inject_active;
  logic [63:0]  bit_mask;
  logic [31:0]  sideband_mask;
  logic [511:0] data_mask;

  assign inject_active = inject_single || inject_double;
  assign inject_applied = input_valid && inject_active;

  always_comb begin
    bit_mask = 64'd1 << inject_bit;
    if (inject_double) begin
      bit_mask = bit_mask | (64'd1 << (inject_bit + 6'd1));
    end
  end

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      if (inject_active && !inject_sideband && inject_word == word[2:0]) begin
        data_mask[64*word +: 64] = bit_mask;
      end else begin
        data_mask[64*word +: 64] = '0;
      end
    end
  end

  always_comb begin
    sideband_mask = '0;
    if (inject_active && inject_sideband) begin
      sideband_mask = 32'd1 << inject_bit[4:0];
      if (inject_double) begin
        sideband_mask = sideband_mask | (32'd1 << (inject_bit[4:0] + 5'd1));
      end
    end
  end

  // encoders
  logic [63:0] check_word;
  logic [5:0]  sideband_check;

  for (genvar word = 0; word < 8; word++) begin : g_encode
    logic [7:0] check;

    lag_secded_encode_72_64 u_encode (
      .data(input_data[64*word +: 64]),
      .check(check)
    );

    assign check_word[8*word +: 8] = check ^ {6'b0, input_poison, input_poison};
  end

  lag_secded_encode_32_26 u_sideband_encode (
    .data(input_sideband),
    .check(sideband_check)
  );

  // encode register
  lag_clock_gate u_encode_gate (
    .clk(clk),
    .enable(input_valid),
    .test_mode(test_mode),
    .gated_clk(encode_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= input_valid;
    end
  end

  always_ff @(posedge encode_clock) begin
    write_data <= {check_word, input_data ^ data_mask};
    write_sideband <= {sideband_check, input_sideband} ^ sideband_mask;
    write_respray <= input_respray;
  end

endmodule
