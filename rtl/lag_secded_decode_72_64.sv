module lag_secded_decode_72_64 (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected_data,
  output logic        corrected,
  output logic        poisoned,
  output logic        uncorrectable
);

  // same columns as lag_secded_encode_72_64
  localparam logic [7:0] COLUMN [64] = '{
    8'h07, 8'h0b, 8'h13, 8'h23, 8'h43, 8'h83, 8'h0d, 8'h15,
    8'h25, 8'h45, 8'h85, 8'h19, 8'h29, 8'h49, 8'h89, 8'h31,
    8'h51, 8'h91, 8'h61, 8'ha1, 8'hc1, 8'h0e, 8'h16, 8'h26,
    8'h46, 8'h86, 8'h1a, 8'h2a, 8'h4a, 8'h8a, 8'h32, 8'h52,
    8'h92, 8'h62, 8'ha2, 8'hc2, 8'h1c, 8'h2c, 8'h4c, 8'h8c,
    8'h34, 8'h54, 8'h94, 8'h64, 8'ha4, 8'hc4, 8'h38, 8'h58,
    8'h98, 8'h68, 8'ha8, 8'hc8, 8'h70, 8'hb0, 8'hd0, 8'he0,
    8'h1f, 8'h3e, 8'h7c, 8'hf8, 8'hf1, 8'he3, 8'hc7, 8'h8f
  };

  // check bits 0 and 1 inverted on write
  localparam logic [7:0] POISON = 8'h03;

  logic [7:0]  expected_check;
  logic [7:0]  syndrome;
  logic [63:0] flip;
  logic        check_bit_error;

  lag_secded_encode_72_64 u_encode (
    .data(data),
    .check(expected_check)
  );

  assign syndrome = check ^ expected_check;

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      flip[index] = syndrome == COLUMN[index];
    end
  end

  assign check_bit_error = syndrome != '0 && (syndrome & (syndrome - 8'd1)) == '0;
  assign corrected_data = data ^ flip;
  assign corrected = |flip || check_bit_error;
  assign poisoned = syndrome == POISON;
  assign uncorrectable = syndrome != '0 && !corrected && !poisoned;

endmodule
