module lag_corridor_row #(
  parameter int FLIT = 539
) (
  input  logic [2:0][FLIT-1:0] source_flit,
  input  logic [1:0][1:0]      source_select,
  output logic [1:0]           wr_valid,
  output logic [1:0][FLIT-1:0] wr_flit,
  output logic [1:0]           wr_respray,

  input  logic [1:0]           respray_valid,
  input  logic [1:0][FLIT-1:0] respray_flit,
  input  logic [1:0]           respray_error,
  output logic                 row_valid,
  output logic [FLIT-1:0]      row_flit,
  output logic                 row_error
);

  // write multiplexers, east then west
  for (genvar side = 0; side < 2; side++) begin : g_side
    assign wr_valid[side] = |source_select[side];
    assign wr_respray[side] = &source_select[side];

    always_comb begin
      case (source_select[side])
        2'd1:    wr_flit[side] = source_flit[0];
        2'd2:    wr_flit[side] = source_flit[1];
        default: wr_flit[side] = source_flit[2];
      endcase
    end
  end

  // re-spray return merge, at most one member of the port answers at a time
  assign row_valid = |respray_valid;
  assign row_flit = respray_valid[1] ? respray_flit[1] : respray_flit[0];
  assign row_error = respray_valid[1] ? respray_error[1] : respray_error[0];

endmodule
