module lag_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         restart,
  input  logic         resume,
  input  logic [8:0]   resume_pointer,

  input  logic [8:0]   write_pointer,
  output logic         drain_request,
  output logic [7:0]   drain_address,
  input  logic         drain_grant,

  input  logic         decoded_valid,
  input  logic [511:0] decoded_data,
  input  logic [25:0]  decoded_sideband,
  input  logic         decoded_poison,
  input  logic         decoded_error,
  input  logic         decoded_respray,

  output logic         mac_valid,
  input  logic         mac_ready,
  output logic [127:0] mac_data,
  output logic [1:0]   mac_beat,
  output logic [2:0]   mac_channel,
  output logic [15:0]  mac_sequence,
  output logic         mac_last,
  output logic [5:0]   mac_length,
  output logic         mac_poison,
  output logic         mac_error,

  output logic         drained,
  output logic [2:0]   drained_channel,
  output logic         drained_respray
);

  // read issue: a flit counts from its read grant until its beat 2 is loaded,
  // which gives each read five cycles of lead on the beats
  logic [8:0] drain_pointer;
  logic [1:0] occupancy;
  logic       flit_retire;

  assign drain_address = drain_pointer[7:0];
  assign drain_request = enable && drain_pointer != write_pointer && occupancy != 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      drain_pointer <= '0;
    end else if (resume) begin
      drain_pointer <= resume_pointer;
    end else if (drain_grant) begin
      drain_pointer <= drain_pointer + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      occupancy <= '0;
    end else if (drain_grant && !flit_retire) begin
      occupancy <= occupancy + 2'd1;
    end else if (!drain_grant && flit_retire) begin
      occupancy <= occupancy - 2'd1;
    end
  end

  // two-flit buffer, filled in read order
  logic [1:0]   slot_full;
  logic         fill_slot;
  logic         head_slot;
  logic [1:0]   next_beat;
  logic [511:0] slot_data [2];
  logic [25:0]  slot_sideband [2];
  logic [1:0]   slot_poison;
  logic [1:0]   slot_error;
  logic [1:0]   slot_respray;
  logic         beat_load;
  logic         slot_release;
  logic         fill_free;
  logic         slot_fill;
  logic         arrival_waiting;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic         slot_clock;
    logic [511:0] data;
    logic [25:0]  sideband;
    logic         poison;
    logic         error;
    logic         respray;

    lag_clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_fill && fill_slot == slot[0]),
      .test_mode(test_mode),
      .gated_clk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      data <= decoded_data;
      sideband <= decoded_sideband;
      poison <= decoded_poison;
      error <= decoded_error;
      respray <= decoded_respray;
    end

    assign slot_data[slot] = data;
    assign slot_sideband[slot] = sideband;
    assign slot_poison[slot] = poison;
    assign slot_error[slot] = error;
    assign slot_respray[slot] = respray;
  end

  // mac_ready is taken through a boundary register, so every beat presented
  // is accepted and up to two beats leave after mac_ready falls
  logic ready_registered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_registered <= 1'b0;
    end else begin
      ready_registered <= mac_ready;
    end
  end

  assign beat_load = enable && slot_full[head_slot] && ready_registered;
  assign flit_retire = beat_load && next_beat == 2'd2;
  assign slot_release = beat_load && next_beat == 2'd3;

  // a read that returns before its slot has sent beat 3 waits in the raw data
  // register, which no other read reloads while the drain runs
  assign fill_free = !slot_full[fill_slot] || (slot_release && head_slot == fill_slot);
  assign slot_fill = (decoded_valid || arrival_waiting) && fill_free;

  // the occupancy count keeps a second read from landing on a waiting one
  always_ff @(posedge clk) begin
    if (rst_n && enable) begin
      assert (!(decoded_valid && arrival_waiting));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      slot_full <= '0;
      fill_slot <= 1'b0;
      head_slot <= 1'b0;
      next_beat <= '0;
      arrival_waiting <= 1'b0;
    end else begin
      if (beat_load) begin
        next_beat <= next_beat + 2'd1;
      end
      if (slot_release) begin
        slot_full[head_slot] <= 1'b0;
        head_slot <= !head_slot;
      end
      if (slot_fill) begin
        slot_full[fill_slot] <= 1'b1;
        fill_slot <= !fill_slot;
      end
      arrival_waiting <= (decoded_valid || arrival_waiting) && !fill_free;
    end
  end

  // beat register toward the mac
  logic mac_clock;

  lag_clock_gate u_mac_gate (
    .clk(clk),
    .enable(beat_load),
    .test_mode(test_mode),
    .gated_clk(mac_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      mac_valid <= 1'b0;
    end else begin
      mac_valid <= beat_load;
    end
  end

  logic mac_respray;

  always_ff @(posedge mac_clock) begin
    mac_data <= slot_data[head_slot][128*next_beat +: 128];
    mac_beat <= next_beat;
    if (next_beat == 2'd0) begin
      {mac_channel, mac_sequence, mac_last, mac_length} <= slot_sideband[head_slot];
      mac_poison <= slot_poison[head_slot];
      mac_error <= slot_error[head_slot];
      mac_respray <= slot_respray[head_slot];
    end
  end

  // last beat sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= mac_valid && mac_beat == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    drained_channel <= mac_channel;
    drained_respray <= mac_respray;
  end

endmodule
