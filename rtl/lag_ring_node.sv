module lag_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  node,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic        reg_request,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  input  logic        reg_valid_address
);

  localparam logic [2:0] STATUS_DONE = 3'd0;
  localparam logic [2:0] STATUS_NOT_READY = 3'd1;
  localparam logic [2:0] STATUS_NO_REGISTER = 3'd2;
  localparam logic [2:0] STATUS_REQUEST = 3'd7;

  typedef enum logic [1:0] {
    IDLE,
    RECEIVE,
    ACCESS,
    RESPOND
  } state_t;

  // crossings
  logic request;
  logic request_core;
  logic acknowledge;
  logic acknowledge_ring;
  logic core_running_ring;

  lag_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_core)
  );

  lag_sync u_acknowledge_sync (
    .clk(ring_clk),
    .d(acknowledge),
    .q(acknowledge_ring)
  );

  lag_sync u_core_reset_sync (
    .clk(ring_clk),
    .d(rst_n),
    .q(core_running_ring)
  );

  // core side, one access per request
  logic [31:0] read_data;
  logic        valid_address;

  assign reg_request = rst_n && request_core && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (reg_request) begin
      acknowledge <= 1'b1;
    end else if (!request_core) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_request) begin
      read_data <= reg_read_data;
      valid_address <= reg_valid_address;
    end
  end

  // frame position
  logic [1:0] word_index;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !in_valid) begin
      word_index <= '0;
    end else if (word_index != 2'd3) begin
      word_index <= word_index + 2'd1;
    end
  end

  // ring side
  state_t      state;
  logic [1:0]  status;
  logic [1:0]  response_index;
  logic        claim;
  logic        consume;
  logic        respond_word;
  logic [15:0] response;

  assign claim = state == IDLE && in_valid && word_index == 2'd0 && in_data[15:12] == node && in_data[10:8] == STATUS_REQUEST;
  assign consume = claim || (state == RECEIVE && in_valid);
  assign respond_word = state == RESPOND;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      response_index <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (claim) begin
            state <= RECEIVE;
          end
        end
        RECEIVE: begin
          if (!in_valid) begin
            state <= IDLE;
          end else if (word_index == 2'd2) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (!core_running_ring) begin
            request <= 1'b0;
            state <= RESPOND;
          end else if (!request && !acknowledge_ring) begin
            request <= 1'b1;
          end else if (request && acknowledge_ring) begin
            request <= 1'b0;
            state <= RESPOND;
          end
        end
        RESPOND: begin
          response_index <= response_index + 2'd1;
          if (response_index == 2'd2) begin
            response_index <= '0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // frame fields, held stable for the core side while the request is up
  always_ff @(posedge ring_clk) begin
    if (claim) begin
      reg_write <= in_data[11];
      reg_address <= in_data[7:0];
    end
    if (state == RECEIVE && in_valid && word_index == 2'd1) begin
      reg_write_data[31:16] <= in_data;
    end
    if (state == RECEIVE && in_valid && word_index == 2'd2) begin
      reg_write_data[15:0] <= in_data;
    end
    if (state == ACCESS && !core_running_ring) begin
      status <= STATUS_NOT_READY[1:0];
    end else if (state == ACCESS && request && acknowledge_ring) begin
      status <= valid_address ? STATUS_DONE[1:0] : STATUS_NO_REGISTER[1:0];
      if (valid_address && !reg_write) begin
        reg_write_data <= read_data;
      end
    end
  end

  always_comb begin
    case (response_index)
      2'd0: response = {node, reg_write, 1'b0, status, reg_address};
      2'd1: response = reg_write_data[31:16];
      default: response = reg_write_data[15:0];
    endcase
  end

  // one register per node on the ring
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= respond_word || (in_valid && !consume);
    end
  end

  always_ff @(posedge ring_clk) begin
    out_data <= respond_word ? response : in_data;
  end

endmodule
