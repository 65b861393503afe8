module lag_secded_encode_32_26 (
  input  logic [25:0] data,
  output logic [5:0]  check
);

  // all 20 weight-3 and all 6 weight-5 columns of six check bits
  localparam logic [5:0] COLUMN [26] = '{
    6'h07, 6'h0b, 6'h13, 6'h23, 6'h0d, 6'h15, 6'h25, 6'h19,
    6'h29, 6'h31, 6'h0e, 6'h16, 6'h26, 6'h1a, 6'h2a, 6'h32,
    6'h1c, 6'h2c, 6'h34, 6'h38, 6'h1f, 6'h2f, 6'h37, 6'h3b,
    6'h3d, 6'h3e
  };

  always_comb begin
    check = '0;
    for (int index = 0; index < 26; index++) begin
      check = check ^ (COLUMN[index] & {6{data[index]}});
    end
  end

endmodule
