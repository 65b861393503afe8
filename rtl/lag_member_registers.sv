module lag_member_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] reg_write_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] reg_read_data,
  output logic        reg_valid_address,

  output logic        control_enable,
  output logic [19:0] tick_period,
  output logic        inject_single,
  output logic        inject_double,
  output logic [2:0]  inject_word,
  output logic [5:0]  inject_bit,
  output logic        inject_sideband,
  input  logic        inject_applied,
  input  logic        failure,

  input  logic        live,
  input  logic        failed,
  input  logic        link_up,
  input  logic [1:0]  cause,
  input  logic [7:0]  write_pointer,
  input  logic [7:0]  ack_pointer,

  input  logic [8:0]  corrected_flags,
  input  logic [7:0]  uncorrectable_flags,
  input  logic        sideband_error_flag,
  input  logic [7:0]  read_entry,
  input  logic        read_respray,
  input  logic        drained,
  input  logic        ack_error
);

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] TICK = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] INJECT = 8'h03;
  localparam logic [7:0] CORRECTED = 8'h04;
  localparam logic [7:0] UNCORRECTED = 8'h05;
  localparam logic [7:0] SIDEBAND_ERRORS = 8'h06;
  localparam logic [7:0] TX_FLITS = 8'h07;
  localparam logic [7:0] ACK_ERRORS = 8'h08;
  localparam logic [7:0] ERROR_CAPTURE = 8'h09;

  logic control_write;
  logic tick_write;
  logic inject_write;

  assign control_write = reg_request && reg_write && reg_address == CONTROL;
  assign tick_write = reg_request && reg_write && reg_address == TICK;
  assign inject_write = reg_request && reg_write && reg_address == INJECT;

  // a failure clears enable even against a write in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n || failure) begin
      control_enable <= 1'b0;
    end else if (control_write) begin
      control_enable <= reg_write_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_period <= 20'd1023;
    end else if (tick_write) begin
      tick_period <= reg_write_data[19:0];
    end
  end

  // a ring write in the cycle of an injected write takes the place of the cleared value
  logic [11:0] inject;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject <= '0;
    end else if (inject_write) begin
      inject <= reg_write_data[11:0];
    end else if (inject_applied) begin
      inject <= '0;
    end
  end

  assign inject_single = inject[0];
  assign inject_double = inject[1];
  assign inject_word = inject[4:2];
  assign inject_bit = inject[10:5];
  assign inject_sideband = inject[11];

  // error counts, summed one cycle before they are added
  logic [3:0] corrected_increment;
  logic [3:0] uncorrected_increment;
  logic       sideband_increment;
  logic       drained_increment;
  logic       ack_error_increment;

  logic [3:0] corrected_sum;
  logic [3:0] uncorrected_sum;

  always_comb begin
    corrected_sum = '0;
    uncorrected_sum = '0;
    for (int index = 0; index < 9; index++) begin
      corrected_sum = corrected_sum + 4'(corrected_flags[index]);
    end
    for (int index = 0; index < 8; index++) begin
      uncorrected_sum = uncorrected_sum + 4'(uncorrectable_flags[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_increment <= '0;
      uncorrected_increment <= '0;
      sideband_increment <= 1'b0;
      drained_increment <= 1'b0;
      ack_error_increment <= 1'b0;
    end else begin
      corrected_increment <= corrected_sum;
      uncorrected_increment <= uncorrected_sum;
      sideband_increment <= sideband_error_flag;
      drained_increment <= drained;
      ack_error_increment <= ack_error;
    end
  end

  logic [31:0] corrected_count;
  logic [31:0] uncorrected_count;
  logic [31:0] sideband_error_count;
  logic [31:0] tx_flit_count;
  logic [31:0] ack_error_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_count <= '0;
      uncorrected_count <= '0;
      sideband_error_count <= '0;
      tx_flit_count <= '0;
      ack_error_count <= '0;
    end else begin
      corrected_count <= corrected_count + 32'(corrected_increment);
      uncorrected_count <= uncorrected_count + 32'(uncorrected_increment);
      sideband_error_count <= sideband_error_count + 32'(sideband_increment);
      tx_flit_count <= tx_flit_count + 32'(drained_increment);
      ack_error_count <= ack_error_count + 32'(ack_error_increment);
    end
  end

  // entry and kind of each read, three cycles on to meet its decode flags
  logic [7:0] entry_sram;
  logic [7:0] entry_raw;
  logic [7:0] entry_flagged;
  logic       respray_sram;
  logic       respray_raw;
  logic       respray_flagged;

  always_ff @(posedge clk) begin
    entry_sram <= read_entry;
    entry_raw <= entry_sram;
    entry_flagged <= entry_raw;
    respray_sram <= read_respray;
    respray_raw <= respray_sram;
    respray_flagged <= respray_raw;
  end

  // first-error capture
  logic       capture_write;
  logic       capture_event;
  logic       capture_valid;
  logic       capture_sideband;
  logic [7:0] capture_words;
  logic       capture_respray;
  logic [7:0] capture_entry;

  assign capture_write = reg_request && reg_write && reg_address == ERROR_CAPTURE;
  assign capture_event = |uncorrectable_flags || sideband_error_flag;

  // a capture in the cycle of a write stays, since the write was meant for the older value
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_sideband <= 1'b0;
      capture_words <= '0;
      capture_respray <= 1'b0;
      capture_entry <= '0;
    end else if (capture_event && !capture_valid) begin
      capture_valid <= 1'b1;
      capture_sideband <= sideband_error_flag;
      capture_words <= uncorrectable_flags;
      capture_respray <= respray_flagged;
      capture_entry <= entry_flagged;
    end else if (capture_write) begin
      capture_valid <= 1'b0;
      capture_sideband <= 1'b0;
      capture_words <= '0;
      capture_respray <= 1'b0;
      capture_entry <= '0;
    end
  end

  // read side
  always_comb begin
    reg_valid_address = 1'b1;
    case (reg_address)
      CONTROL: reg_read_data = {31'd0, control_enable};
      TICK: reg_read_data = {12'd0, tick_period};
      STATUS: reg_read_data = {8'd0, ack_pointer, write_pointer, 2'd0, cause, 1'b0, link_up, failed, live};
      INJECT: reg_read_data = {20'd0, inject};
      CORRECTED: reg_read_data = corrected_count;
      UNCORRECTED: reg_read_data = uncorrected_count;
      SIDEBAND_ERRORS: reg_read_data = sideband_error_count;
      TX_FLITS: reg_read_data = tx_flit_count;
      ACK_ERRORS: reg_read_data = ack_error_count;
      ERROR_CAPTURE: reg_read_data = {8'd0, capture_entry, 5'd0, capture_respray, capture_words, capture_sideband, capture_valid};
      default: begin
        reg_read_data = '0;
        reg_valid_address = 1'b0;
      end
    endcase
  end

endmodule
