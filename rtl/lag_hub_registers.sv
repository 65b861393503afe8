module lag_hub_registers #(
  parameter int MEMBERS = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         request,
  input  logic                         write,
  input  logic [7:0]                   address,
  input  logic [31:0]                  write_data,
  output logic [31:0]                  read_data,
  output logic                         valid_address,

  input  logic                         in0_accepted,
  input  logic                         in1_accepted,
  input  logic                         resprayed,
  input  logic                         dropped,
  input  logic [MEMBERS-1:0]           live,
  input  logic [MEMBERS-1:0]           waiting,
  input  logic                         respray_active,
  input  logic [2:0]                   respray_member,
  input  logic [MEMBERS-1:0][7:0]      latency,
  input  logic [7:0][MEMBERS-1:0][9:0] pool,
  input  logic [7:0][12:0]             free,

  output logic                         rebalance_enable,
  output logic [7:0]                   rebalance_interval,
  output logic                         grant_valid,
  output logic [2:0]                   grant_channel,
  output logic [12:0]                  grant_count
);

  localparam logic [31:0] ID = 32'h4C414701;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_GRANT = 8'h03;
  localparam logic [7:0] ADDRESS_IN0_FLITS = 8'h04;
  localparam logic [7:0] ADDRESS_IN1_FLITS = 8'h05;
  localparam logic [7:0] ADDRESS_RESPRAY_FLITS = 8'h06;
  localparam logic [7:0] ADDRESS_RESPRAY_DROPS = 8'h07;

  logic [31:0] in0_flits;
  logic [31:0] in1_flits;
  logic [31:0] respray_flits;
  logic [31:0] respray_drops;

  // control and grant writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rebalance_enable <= 1'b0;
      rebalance_interval <= '0;
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= request && write && address == ADDRESS_GRANT;
      if (request && write && address == ADDRESS_CONTROL) begin
        rebalance_enable <= write_data[0];
        rebalance_interval <= write_data[15:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request && write && address == ADDRESS_GRANT) begin
      grant_channel <= write_data[2:0];
      grant_count <= write_data[28:16];
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in0_flits <= '0;
      in1_flits <= '0;
      respray_flits <= '0;
      respray_drops <= '0;
    end else begin
      in0_flits <= in0_flits + 32'(in0_accepted);
      in1_flits <= in1_flits + 32'(in1_accepted);
      respray_flits <= respray_flits + 32'(resprayed);
      respray_drops <= respray_drops + 32'(dropped);
    end
  end

  // read multiplexer and address decode; pools sit at 0x40 + 16 * channel + member
  logic [7:0] pool_offset;
  logic       pool_range;
  logic [3:0] pool_member;
  logic [2:0] pool_channel;

  assign pool_offset = address - 8'h40;
  assign pool_range = address >= 8'h40 && address < 8'hC0;
  assign pool_member = pool_offset[3:0];
  assign pool_channel = pool_offset[6:4];

  always_comb begin
    read_data = '0;
    valid_address = 1'b0;
    case (address)
      ADDRESS_ID: begin
        read_data = ID;
        valid_address = 1'b1;
      end
      ADDRESS_CONTROL: begin
        read_data = {16'd0, rebalance_interval, 7'd0, rebalance_enable};
        valid_address = 1'b1;
      end
      ADDRESS_STATUS: begin
        read_data = {12'd0, respray_member, respray_active, 8'(waiting), 8'(live)};
        valid_address = 1'b1;
      end
      ADDRESS_GRANT: begin
        valid_address = 1'b1;
      end
      ADDRESS_IN0_FLITS: begin
        read_data = in0_flits;
        valid_address = 1'b1;
      end
      ADDRESS_IN1_FLITS: begin
        read_data = in1_flits;
        valid_address = 1'b1;
      end
      ADDRESS_RESPRAY_FLITS: begin
        read_data = respray_flits;
        valid_address = 1'b1;
      end
      ADDRESS_RESPRAY_DROPS: begin
        read_data = respray_drops;
        valid_address = 1'b1;
      end
      default: begin
        if (address[7:4] == 4'h1 && 32'(address[3:0]) < MEMBERS) begin
          read_data = 32'(latency[address[2:0]]);
          valid_address = 1'b1;
        end else if (pool_range && pool_member == 4'd8) begin
          read_data = 32'(free[pool_channel]);
          valid_address = 1'b1;
        end else if (pool_range && 32'(pool_member) < MEMBERS) begin
          read_data = 32'(pool[pool_channel][pool_member[2:0]]);
          valid_address = 1'b1;
        end
      end
    endcase
  end

endmodule
