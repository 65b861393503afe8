module fakeram_256x64 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] storage [256];

  // single port: a write replaces the word, and the read data follows the clock edge
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        storage[addr_in] <= wd_in;
      rd_out <= storage[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
