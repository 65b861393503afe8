module lag_secded_decode_32_26 (
  input  logic [25:0] data,
  input  logic [5:0]  check,
  output logic [25:0] corrected_data,
  output logic        corrected,
  output logic        uncorrectable
);

  // same columns as lag_secded_encode_32_26
  localparam logic [5:0] COLUMN [26] = '{
    6'h07, 6'h0b, 6'h13, 6'h23, 6'h0d, 6'h15, 6'h25, 6'h19,
    6'h29, 6'h31, 6'h0e, 6'h16, 6'h26, 6'h1a, 6'h2a, 6'h32,
    6'h1c, 6'h2c, 6'h34, 6'h38, 6'h1f, 6'h2f, 6'h37, 6'h3b,
    6'h3d, 6'h3e
  };

  logic [5:0]  expected_check;
  logic [5:0]  syndrome;
  logic [25:0] flip;
  logic        check_bit_error;

  lag_secded_encode_32_26 u_encode (
    .data(data),
    .check(expected_check)
  );

  assign syndrome = check ^ expected_check;

  always_comb begin
    for (int index = 0; index < 26; index++) begin
      flip[index] = syndrome == COLUMN[index];
    end
  end

  assign check_bit_error = syndrome != '0 && (syndrome & (syndrome - 6'd1)) == '0;
  assign corrected_data = data ^ flip;
  assign corrected = |flip || check_bit_error;
  assign uncorrectable = syndrome != '0 && !corrected;

endmodule
