module lag_tx_env #(
  parameter int MEMBERS = 8
) (
  output logic                      clk,
  output logic                      rst_n,
  output logic                      ring_clk,
  output logic                      ring_rst_n,
  output logic                      scan_en,
  output logic                      test_mode,
  output logic [40+16*MEMBERS-1:0]  scan_in,
  input  logic [40+16*MEMBERS-1:0]  scan_out,

  output logic                      in0_valid,
  input  logic                      in0_ready,
  output logic [511:0]              in0_data,
  output logic [2:0]                in0_channel,
  output logic [15:0]               in0_sequence,
  output logic                      in0_last,
  output logic [5:0]                in0_length,

  output logic                      in1_valid,
  input  logic                      in1_ready,
  output logic [511:0]              in1_data,
  output logic [2:0]                in1_channel,
  output logic [15:0]               in1_sequence,
  output logic                      in1_last,
  output logic [5:0]                in1_length,

  input  logic [MEMBERS-1:0]        mac_valid,
  output logic [MEMBERS-1:0]        mac_ready,
  input  logic [128*MEMBERS-1:0]    mac_data,
  input  logic [2*MEMBERS-1:0]      mac_beat,
  input  logic [3*MEMBERS-1:0]      mac_channel,
  input  logic [16*MEMBERS-1:0]     mac_sequence,
  input  logic [MEMBERS-1:0]        mac_last,
  input  logic [6*MEMBERS-1:0]      mac_length,
  input  logic [MEMBERS-1:0]        mac_poison,
  input  logic [MEMBERS-1:0]        mac_error,
  output logic [MEMBERS-1:0]        mac_credit_valid,
  output logic [3*MEMBERS-1:0]      mac_credit_channel,
  output logic [16*MEMBERS-1:0]     mac_credit_count,
  output logic [MEMBERS-1:0]        mac_ack_valid,
  output logic [16*MEMBERS-1:0]     mac_ack_count,
  output logic [MEMBERS-1:0]        mac_link_up,
  input  logic [MEMBERS-1:0]        mac_link_reset,
  input  logic [MEMBERS-1:0]        mac_port_reset,

  output logic                      ring_in_valid,
  output logic [15:0]               ring_in_data,
  input  logic                      ring_out_valid,
  input  logic [15:0]               ring_out_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import lag_tx_model_pkg::*;
  import lag_far_end_pkg::*;

  localparam logic [7:0] ALL_MEMBERS = 8'((1 << MEMBERS) - 1);
  localparam int RESET_SETTLE = 8;
  localparam int READY_FALL_EDGE = 3;
  localparam int RING_SETTLE = 7;
  localparam int RING_TIMEOUT = 200;
  localparam int PORT_RESET_END_LIMIT = 64;

  lag_tx_model model;
  lag_far_end far;
  lag_tx_probes #(.MEMBERS(MEMBERS)) probes ();
  longint watchdog_limit = 80000;

  localparam int RESET_ACTED_CYCLE = 16;

  string test_name;
  real period_ns;
  longint cycle;
  int unsigned random_state;

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9;
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the ring clock starts off the core clock's edges, because the two are asynchronous
  initial begin
    ring_clk = 0;
    #3.3;
    forever #5 ring_clk = ~ring_clk;
  end

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // ingress streams

  bit traffic[2];
  int load_percent[2];
  bit [7:0] channel_mask[2];
  int favoured_channel = -1;
  int favoured_percent;
  bit stream_valid[2];
  logic [511:0] stream_data[2];
  logic [2:0] stream_channel[2];
  logic [15:0] stream_sequence[2];
  logic stream_last[2];
  logic [5:0] stream_length[2];
  int next_sequence[CHANNELS];
  longint accepted_in_window[2];
  longint favoured_in_window;
  bit progress_check;
  int progress_limit = 256;
  int stall_run[2];
  int longest_stall[2];

  // monitors

  longint reset_fall_cycle;
  longint reset_rise_cycle;
  bit [MEMBERS-1:0] failure_allowed;
  bit [MEMBERS-1:0] previous_link_reset;
  bit [MEMBERS-1:0] ready_one_back;
  bit [MEMBERS-1:0] ready_two_back;
  int next_beat_number[MEMBERS];
  int port_resets_seen;
  bit port_reset_dropped;
  bit port_reset_split;
  bit [MEMBERS-1:0] previous_port_reset;
  bit [MEMBERS-1:0] link_seen_down;
  int port_resets_at_reset;
  longint port_reset_due;
  longint first_accept[2];

  bit window_active;
  longint window_cycles;
  longint window_beats[MEMBERS];
  longint window_idle[MEMBERS];
  longint window_favoured_flits[MEMBERS];
  longint total_beats;

  bit capture_armed[MEMBERS];
  bit capture_done[MEMBERS];
  bit capture_expect_poison[MEMBERS];
  int captured_channel[MEMBERS];
  int captured_sequence[MEMBERS];
  logic captured_poison[MEMBERS];
  logic captured_error[MEMBERS];

  bit latency_armed;
  longint latency_result;
  longint report_cycle;

  // link and cycle of the last beat of every flit at the MAC pins
  bit track_flits;
  int sent_link[int];
  longint sent_cycle[int];
  longint last_beat[MEMBERS];
  longint flits_sent[MEMBERS];
  int accepted_keys[$];

  // cycles at which the counter under a timed read moved at the pins
  int traced_node = -1;
  longint advances[$];

  // mac_ready dropped ahead of a chosen beat
  bit drop_armed[MEMBERS];
  int drop_position[MEMBERS];
  int drop_length[MEMBERS];
  int drop_left[MEMBERS];
  longint drop_gap_cycle[MEMBERS];
  bit [3:0] drop_hits[MEMBERS];

  function automatic void new_flit(int s);
    int c;
    do
      c = random32() % CHANNELS;
    while (!channel_mask[s][c]);
    if (favoured_channel >= 0 && random32() % 100 < favoured_percent)
      c = favoured_channel;
    stream_channel[s] = c;
    stream_sequence[s] = next_sequence[c];
    next_sequence[c]++;
    for (int w = 0; w < 16; w++)
      stream_data[s][32*w +: 32] = random32();
    stream_last[s] = random32() % 4 == 0;
    stream_length[s] = random32();
    stream_valid[s] = 1;
  endfunction

  // one bench cycle on the falling edge: a transfer at a rising edge is judged from the
  // previous falling edge's sample and drive, so nothing races the edge that moves the port
  bit sampled_ready[2];
  logic [MEMBERS-1:0] sampled_valid;
  logic [128*MEMBERS-1:0] sampled_data;
  logic [2*MEMBERS-1:0] sampled_beat;
  logic [3*MEMBERS-1:0] sampled_channel;
  logic [16*MEMBERS-1:0] sampled_sequence;
  logic [MEMBERS-1:0] sampled_last;
  logic [6*MEMBERS-1:0] sampled_length;
  logic [MEMBERS-1:0] sampled_poison;
  logic [MEMBERS-1:0] sampled_error;
  logic [MEMBERS-1:0] sampled_link_reset;
  logic [MEMBERS-1:0] sampled_port_reset;
  logic [MEMBERS-1:0] driven_ready;
  logic [MEMBERS-1:0] next_link_up;
  logic [MEMBERS-1:0] next_credit_valid;
  logic [3*MEMBERS-1:0] next_credit_channel;
  logic [16*MEMBERS-1:0] next_credit_count;
  logic [MEMBERS-1:0] next_ack_valid;
  logic [16*MEMBERS-1:0] next_ack_count;
  logic sampled_rst_n;

  always @(negedge clk) begin
    if (far != null) begin

      // resets at the ports; ingress closes on the third edge after rst_n falls, the first after
      // the synchronizer's output falls, except for the reset held from the start
      if (!sampled_rst_n && cycle - reset_fall_cycle > (reset_fall_cycle < RESET_ACTED_CYCLE ? RESET_SETTLE : READY_FALL_EDGE)
          && (sampled_ready[0] !== 1'b0 || sampled_ready[1] !== 1'b0))
        model.error($sformatf("ingress ready not 0 after edge %0d of the core reset, cycle %0d", cycle - reset_fall_cycle - 1,
                              cycle));
      if (!sampled_rst_n && cycle - reset_fall_cycle > RESET_SETTLE) begin
        if (sampled_valid !== '0)
          model.error($sformatf("mac_valid %b in core reset, cycle %0d", sampled_valid, cycle));
        if (sampled_link_reset !== ALL_MEMBERS[MEMBERS-1:0] || sampled_port_reset !== ALL_MEMBERS[MEMBERS-1:0])
          model.error($sformatf("mac_link_reset %b mac_port_reset %b in core reset, cycle %0d",
                                sampled_link_reset, sampled_port_reset, cycle));
      end
      if (sampled_rst_n && reset_rise_cycle > reset_fall_cycle && cycle - reset_rise_cycle > RESET_SETTLE) begin
        if ($isunknown({sampled_ready[0], sampled_ready[1], sampled_valid, sampled_link_reset, sampled_port_reset}))
          model.error($sformatf("unknown control output after reset, cycle %0d", cycle));
        if ((sampled_port_reset & ~sampled_link_reset) != '0)
          model.error($sformatf("mac_port_reset %b without mac_link_reset %b, cycle %0d", sampled_port_reset,
                                sampled_link_reset, cycle));
        if (sampled_port_reset != '0 && sampled_port_reset != ALL_MEMBERS[MEMBERS-1:0] && !port_reset_split) begin
          port_reset_split = 1;
          model.error($sformatf("members dropped mac_port_reset in different cycles (%b), cycle %0d",
                                sampled_port_reset, cycle));
        end
        if (sampled_port_reset == '0) begin
          if (!port_reset_dropped)
            port_reset_end();
          port_reset_dropped = 1;
        end else if (port_reset_dropped) begin
          model.error($sformatf("mac_port_reset %b after it was dropped, cycle %0d", sampled_port_reset, cycle));
        end else if (port_reset_due >= 0 && cycle - port_reset_due == PORT_RESET_END_LIMIT) begin
          model.error($sformatf("mac_port_reset %b still 1 %0d cycles after every link was seen down and one went down with it",
                                sampled_port_reset, PORT_RESET_END_LIMIT));
        end
      end

      // ingress handshakes
      for (int s = 0; s < 2; s++) begin
        if (stream_valid[s] && sampled_ready[s] === 1'b1) begin
          if (!sampled_rst_n && cycle - reset_fall_cycle > RESET_SETTLE)
            model.error($sformatf("in%0d accepted a flit in core reset, cycle %0d", s, cycle));
          model.accept(s, stream_channel[s], stream_sequence[s], stream_data[s], stream_last[s], stream_length[s]);
          if (track_flits)
            accepted_keys.push_back(model.key(stream_channel[s], stream_sequence[s]));
          if (first_accept[s] < 0 && sampled_rst_n)
            first_accept[s] = cycle;
          if (s == 0 && traced_node == 0)
            advances.push_back(cycle);
          if (!sampled_rst_n)
            model.allow_loss(stream_channel[s], stream_sequence[s]);
          stream_valid[s] = 0;
          stall_run[s] = 0;
          if (window_active) begin
            accepted_in_window[s]++;
            if (stream_channel[s] == favoured_channel)
              favoured_in_window++;
          end
        end else if (stream_valid[s]) begin
          stall_run[s]++;
          if (stall_run[s] > longest_stall[s])
            longest_stall[s] = stall_run[s];
          if (progress_check && stall_run[s] == progress_limit)
            model.error($sformatf("in%0d made no progress for %0d cycles, cycle %0d", s, progress_limit, cycle));
        end
      end

      // MAC beats
      for (int m = 0; m < MEMBERS; m++) begin
        bit link_reset;
        bit after_reset;
        link_reset = sampled_link_reset[m] === 1'b1;
        after_reset = sampled_rst_n && cycle - reset_rise_cycle > RESET_SETTLE;
        // beats stop in the cycle in which mac_link_reset rises, not one later
        if (after_reset && sampled_valid[m] === 1'b1 && link_reset)
          model.error($sformatf("member %0d: sends while it drives mac_link_reset%s, cycle %0d", m,
                                previous_link_reset[m] ? "" : ", in the cycle in which it rose", cycle));
        if (after_reset && sampled_valid[m] === 1'b1 && sampled_port_reset != '0)
          model.error($sformatf("member %0d: sends while mac_port_reset is %b, cycle %0d", m, sampled_port_reset, cycle));
        if (after_reset && link_reset && !previous_link_reset[m] && cycle - reset_rise_cycle > RESET_SETTLE + 16) begin
          if (!failure_allowed[m])
            model.error($sformatf("member %0d failed unexpectedly (mac_link_reset), cycle %0d", m, cycle));
        end
        if (after_reset && previous_link_reset[m] && !link_reset && mac_link_up[m] && !previous_port_reset[m])
          model.error($sformatf("member %0d: mac_link_reset fell while the link was up, cycle %0d", m, cycle));
        if (capture_armed[m] && sampled_valid[m] === 1'b1 && sampled_beat[2*m +: 2] == 0) begin
          capture_armed[m] = 0;
          capture_done[m] = 1;
          captured_channel[m] = sampled_channel[3*m +: 3];
          captured_sequence[m] = sampled_sequence[16*m +: 16];
          captured_poison[m] = sampled_poison[m];
          captured_error[m] = sampled_error[m];
          if (capture_expect_poison[m])
            model.expect_poison(captured_channel[m], captured_sequence[m]);
        end
        if (drop_gap_cycle[m] == cycle) begin
          if (sampled_valid[m] !== 1'b1)
            drop_hits[m][next_beat_number[m]] = 1;
          drop_gap_cycle[m] = -1;
        end

        // every beat presented is taken, and mac_ready two cycles earlier must have been high
        if (cycle >= RESET_ACTED_CYCLE && sampled_valid[m] === 1'b1) begin
          if (!sampled_rst_n && cycle - reset_fall_cycle > RESET_SETTLE)
            model.error($sformatf("member %0d: beat accepted in core reset, cycle %0d", m, cycle));
          if (!ready_two_back[m])
            model.error($sformatf("member %0d: beat %0d sent two cycles after mac_ready was low, cycle %0d", m,
                                  sampled_beat[2*m +: 2], cycle));
          next_beat_number[m] = (int'(sampled_beat[2*m +: 2]) + 1) % 4;
          if (drop_armed[m] && int'(sampled_beat[2*m +: 2]) == (drop_position[m] + 1) % 4) begin
            drop_armed[m] = 0;
            drop_left[m] = drop_length[m];
            drop_gap_cycle[m] = cycle + 3;
          end
          probes.mac_beat(m, sampled_beat[2*m +: 2], sampled_channel[3*m +: 3], sampled_sequence[16*m +: 16],
                          sampled_poison[m]);
          far.beat(m, cycle, sampled_beat[2*m +: 2], sampled_data[128*m +: 128], sampled_channel[3*m +: 3],
                   sampled_sequence[16*m +: 16], sampled_last[m], sampled_length[6*m +: 6], sampled_poison[m],
                   sampled_error[m]);
          total_beats++;
          last_beat[m] = cycle;
          if (window_active)
            window_beats[m]++;
          if (sampled_beat[2*m +: 2] == 2'd3)
            flits_sent[m]++;
          if (sampled_beat[2*m +: 2] == 2'd3 && traced_node == node_of(m))
            advances.push_back(cycle);
          if (window_active && sampled_beat[2*m +: 2] == 2'd3 && sampled_channel[3*m +: 3] == favoured_channel)
            window_favoured_flits[m]++;
          if (track_flits && sampled_beat[2*m +: 2] == 2'd3) begin
            int k;
            k = model.key(sampled_channel[3*m +: 3], sampled_sequence[16*m +: 16]);
            sent_link[k] = m;
            sent_cycle[k] = cycle;
          end
        end else if (sampled_valid[m] !== 1'b0 && sampled_valid[m] !== 1'b1 && after_reset) begin
          model.error($sformatf("member %0d: mac_valid unknown, cycle %0d", m, cycle));
        end else if (window_active) begin
          window_idle[m]++;
        end
        ready_two_back[m] = ready_one_back[m];
        ready_one_back[m] = driven_ready[m] === 1'b1;
        previous_link_reset[m] = link_reset;
        previous_port_reset[m] = sampled_port_reset[m] === 1'b1;
        if (!mac_link_up[m])
          link_seen_down[m] = 1;
      end
      if (window_active)
        window_cycles++;

      // links and the far end, with drops counted once the core logic is surely out of reset
      if (sampled_rst_n && reset_rise_cycle > reset_fall_cycle && cycle - reset_rise_cycle == RESET_SETTLE) begin
        far.core_reset_ended();
        port_resets_at_reset = port_resets_seen;
        port_reset_due = -1;
      end
      far.arrivals(cycle);
      far.links_cycle(8'(sampled_link_reset), 8'(sampled_port_reset));
      if (far.port_reset_count() != port_resets_seen) begin
        port_resets_seen = far.port_reset_count();
        model.far_end_cleared();
      end
      if (!port_reset_dropped && port_reset_due < 0 && mac_link_up == '0 && port_resets_seen != port_resets_at_reset
          && sampled_rst_n && cycle - reset_rise_cycle > RESET_SETTLE)
        port_reset_due = cycle;
      far.advance(cycle);

      // credit latency: the first cycle with in0_ready high after the report's cycle
      if (latency_armed && far.report_injected(report_cycle) && cycle > report_cycle && in0_ready === 1'b1) begin
        latency_armed = 0;
        latency_result = credit_latency(report_cycle, cycle);
      end

      for (int s = 0; s < 2; s++)
        if (!stream_valid[s] && traffic[s] && random32() % 100 < load_percent[s])
          new_flit(s);

      // inputs for this cycle
      for (int m = 0; m < MEMBERS; m++) begin
        bit ready_pin;
        bit link_up_pin;
        bit credit_valid_pin;
        logic [2:0] credit_channel_pin;
        logic [15:0] credit_count_pin;
        bit ack_valid_pin;
        logic [15:0] ack_count_pin;
        far.pins(m, ready_pin, link_up_pin, credit_valid_pin, credit_channel_pin, credit_count_pin, ack_valid_pin,
                 ack_count_pin);
        probes.hold_back(m, credit_valid_pin, credit_channel_pin, ack_valid_pin);
        if (drop_left[m] > 0) begin
          ready_pin = 0;
          drop_left[m]--;
        end
        driven_ready[m] = ready_pin;
        next_link_up[m] = link_up_pin;
        next_credit_valid[m] = credit_valid_pin;
        next_credit_channel[3*m +: 3] = credit_channel_pin;
        next_credit_count[16*m +: 16] = credit_count_pin;
        next_ack_valid[m] = ack_valid_pin;
        next_ack_count[16*m +: 16] = ack_count_pin;
      end
    end

    // outputs of this cycle, judged at the next falling edge
    sampled_rst_n = rst_n;
    sampled_ready[0] = in0_ready;
    sampled_ready[1] = in1_ready;
    sampled_valid = mac_valid;
    sampled_data = mac_data;
    sampled_beat = mac_beat;
    sampled_channel = mac_channel;
    sampled_sequence = mac_sequence;
    sampled_last = mac_last;
    sampled_length = mac_length;
    sampled_poison = mac_poison;
    sampled_error = mac_error;
    sampled_link_reset = mac_link_reset;
    sampled_port_reset = mac_port_reset;
    cycle++;
  end

  // inputs change an eighth of a period after the falling edge, after the bench cycle has
  // run and clear of the edge on which the clock gate latches open

  always @(negedge clk) begin
    #(period_ns / 8.0);
    if (far != null) begin
      mac_ready = driven_ready;
      mac_link_up = next_link_up;
      mac_credit_valid = next_credit_valid;
      mac_credit_channel = next_credit_channel;
      mac_credit_count = next_credit_count;
      mac_ack_valid = next_ack_valid;
      mac_ack_count = next_ack_count;
      in0_valid = stream_valid[0];
      in0_data = stream_data[0];
      in0_channel = stream_channel[0];
      in0_sequence = stream_sequence[0];
      in0_last = stream_last[0];
      in0_length = stream_length[0];
      in1_valid = stream_valid[1];
      in1_data = stream_data[1];
      in1_channel = stream_channel[1];
      in1_sequence = stream_sequence[1];
      in1_last = stream_last[1];
      in1_length = stream_length[1];
    end
  end

  // configuration ring

  logic [15:0] ring_words[3];
  int ring_run;
  logic [47:0] ring_responses[$];
  int ring_reset_cycles;

  // ring_out is sampled on the falling edge, clear of the edge that moves it
  always @(negedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      ring_reset_cycles++;
      if (ring_reset_cycles >= RING_SETTLE && ring_out_valid !== 1'b0 && model != null)
        model.error("ring_out_valid not 0 in ring reset");
      ring_run = 0;
    end else begin
      ring_reset_cycles = 0;
      if (ring_out_valid === 1'b1) begin
        if (ring_run < 3)
          ring_words[ring_run] = ring_out_data;
        ring_run++;
      end else begin
        if (ring_run == 3)
          ring_responses.push_back({ring_words[0], ring_words[1], ring_words[2]});
        else if (ring_run != 0)
          model.error($sformatf("ring_out carried a frame of %0d words", ring_run));
        ring_run = 0;
      end
    end
  end

  // ring words change on the falling edge, half a period clear of the edge that samples them
  task automatic ring_send(int node, bit write, int address, logic [31:0] data);
    ring_in_valid <= 1;
    ring_in_data <= {4'(node), write, 3'b111, 8'(address)};
    @(negedge ring_clk);
    ring_in_data <= data[31:16];
    @(negedge ring_clk);
    ring_in_data <= data[15:0];
    @(negedge ring_clk);
    ring_in_valid <= 0;
    ring_in_data <= '0;
  endtask

  // returns the response status, or -1 when no response came back
  task automatic ring_response(int node, bit write, int address, logic [31:0] data, output int status,
                               output logic [31:0] read_data);
    int waited = 0;
    logic [47:0] frame;
    while (ring_responses.size() == 0 && waited < RING_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    @(posedge ring_clk);
    if (ring_responses.size() == 0) begin
      status = -1;
      read_data = 'x;
      return;
    end
    frame = ring_responses.pop_front();
    status = frame[42:40];
    read_data = frame[31:0];
    if (frame[47:44] != 4'(node) || frame[43] != write || frame[39:32] != 8'(address))
      model.error($sformatf("ring response header %h to a request for node %0d address %h", frame[47:32], node, address));
    if (write && status == STATUS_DONE && read_data !== data)
      model.error($sformatf("ring write to node %0d address %h echoed %h, not %h", node, address, read_data, data));
  endtask

  task automatic ring_access(int node, bit write, int address, logic [31:0] data, output int status,
                             output logic [31:0] read_data);
    ring_responses.delete();
    @(negedge ring_clk);
    ring_send(node, write, address, data);
    ring_response(node, write, address, data, status, read_data);
  endtask

  function automatic int node_of(int member);
    return member < 0 ? 0 : member + 1;
  endfunction

  task automatic ring_write(int member, int address, logic [31:0] data);
    int status;
    logic [31:0] read_data;
    ring_access(node_of(member), 1, address, data, status, read_data);
    if (status != STATUS_DONE)
      model.error($sformatf("ring write node %0d address %h: status %0d", node_of(member), address, status));
  endtask

  task automatic ring_read(int member, int address, output logic [31:0] value);
    int status;
    ring_access(node_of(member), 0, address, 0, status, value);
    if (status != STATUS_DONE)
      model.error($sformatf("ring read node %0d address %h: status %0d", node_of(member), address, status));
  endtask

  task automatic ring_expect(int member, int address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    ring_read(member, address, value);
    if ((value & mask) !== (expected & mask))
      model.error($sformatf("node %0d register %h reads %h, expected %h under mask %h", node_of(member), address,
                            value, expected, mask));
  endtask

  task automatic ring_expect_status(int node, bit write, int address, int expected);
    int status;
    logic [31:0] read_data;
    ring_access(node, write, address, 32'h0, status, read_data);
    if (status != expected)
      model.error($sformatf("node %0d address %h %s: status %0d, expected %0d", node, address,
                            write ? "write" : "read", status, expected));
  endtask

  // A read returns the count in the cycle in which the node's core side sees the request. That
  // is about half a ring period after ring_send returns for the hub, and one ring period more for
  // each node ahead on the ring. The count read must be one that the pins showed within ten
  // cycles of that, which covers the crossing and the counter's own registers.
  localparam real RING_PERIOD_NS = 10.0;
  localparam int TIMED_READ_SLACK = 10;

  function automatic int ring_position(int member);
    if (member < 0)
      return 0;
    return 1 + (member % 2 == 0 ? member / 2 : MEMBERS / 2 + member / 2);
  endfunction

  // a member's TX_FLITS against its flits at the MAC, or the hub's IN0_FLITS against in0
  task automatic timed_count_read(int member);
    int address = member < 0 ? HUB_IN0_FLITS : MEMBER_TX_FLITS;
    longint low = member < 0 ? model.accepted[0] : flits_sent[member];
    longint high = low;
    longint sent;
    longint seen;
    int status;
    logic [31:0] value;
    advances.delete();
    traced_node = node_of(member);
    ring_responses.delete();
    @(negedge ring_clk);
    ring_send(node_of(member), 0, address, 0);
    sent = cycle;
    ring_response(node_of(member), 0, address, 0, status, value);
    traced_node = -1;
    seen = sent + longint'((ring_position(member) + 0.5) * RING_PERIOD_NS / period_ns);
    foreach (advances[i]) begin
      if (advances[i] <= seen - TIMED_READ_SLACK)
        low++;
      if (advances[i] <= seen + TIMED_READ_SLACK)
        high++;
    end
    $display("node %0d read %0d under traffic, the pins counted %0d to %0d around cycle %0d", node_of(member), value, low,
             high, seen);
    if (status != STATUS_DONE || value < low || value > high)
      model.error($sformatf("node %0d read %0d with status %0d under traffic, the pins counted %0d to %0d around cycle %0d",
                            node_of(member), value, status, low, high, seen));
  endtask

  // test steps

  // the test steps act a quarter period after the rising edge, clear of both edges
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic wait_links_up(bit [7:0] mask, int limit);
    int waited = 0;
    bit all_up;
    do begin
      all_up = 1;
      for (int m = 0; m < MEMBERS; m++)
        if (mask[m] && !far.link_up[m])
          all_up = 0;
      if (!all_up)
        wait_cycles(1);
      waited++;
    end while (!all_up && waited < limit);
    if (!all_up)
      model.error($sformatf("links %b not up after %0d cycles", mask, limit));
  endtask

  task automatic hub_status(output logic [31:0] value);
    ring_read(-1, HUB_STATUS, value);
  endtask

  task automatic wait_live(bit [7:0] mask, int limit, output bit live);
    logic [31:0] value;
    longint start = cycle;
    do
      hub_status(value);
    while ((value[7:0] & mask) != mask && cycle - start < limit);
    live = (value[7:0] & mask) == mask;
    if (!live)
      model.error($sformatf("members %b not live after %0d cycles, hub status %h", mask, limit, value));
  endtask

  task automatic wait_respray_idle(bit [7:0] not_live, int limit);
    logic [31:0] value;
    longint start = cycle;
    do
      hub_status(value);
    while (((value[7:0] & not_live) != 0 || value[15:8] != 0 || value[16]) && cycle - start < limit);
    if ((value[7:0] & not_live) != 0 || value[15:8] != 0 || value[16])
      model.error($sformatf("re-spray not finished after %0d cycles, hub status %h", limit, value));
  endtask

  // the model learns of a grant first, because the port may use it before the response returns
  task automatic grant(int channel, int count);
    model.grant(channel, count);
    ring_write(-1, HUB_GRANT, (32'(count) << 16) | 32'(channel));
  endtask

  // the port reset ends when every member drops mac_port_reset: by then every link must have
  // been seen down and one must have gone down with it after the core reset, and the far end
  // holds nothing older
  function automatic void port_reset_end();
    if (mac_link_up != '0 || port_resets_seen == port_resets_at_reset)
      model.error($sformatf("mac_port_reset dropped at cycle %0d with links seen down %b and %0d far-end clears after the core reset",
                            cycle, link_seen_down, port_resets_seen - port_resets_at_reset));
    model.port_reset_ended();
    for (int c = 0; c < CHANNELS; c++)
      if (far.held(c) > model.granted[c])
        model.error($sformatf("channel %0d: far end holds %0d flits against a grant of %0d after the port reset, cycle %0d",
                              c, far.held(c), model.granted[c], cycle));
    $display("port reset ended at cycle %0d, %0d cycles after rst_n rose, after %0d far-end clears after the core reset", cycle,
             cycle - reset_rise_cycle, port_resets_seen - port_resets_at_reset);
  endfunction

  task automatic assert_core_reset();
    wait_cycles(1);
    rst_n = 0;
    reset_fall_cycle = cycle;
    model.begin_port_reset();
    model.clear_member_registers();
    link_seen_down = '0;
    port_resets_at_reset = port_resets_seen;
    port_reset_due = -1;
    port_reset_dropped = 0;
  endtask

  // rst_n rises a quarter period after an edge, so the next edge is the synchronizer's capture;
  // base is the first sequence of each channel after the reset, the offered flits included
  task automatic release_core_reset();
    int base[CHANNELS];
    wait_cycles(1);
    rst_n = 1;
    port_reset_split = 0;
    reset_rise_cycle = cycle;
    first_accept[0] = -1;
    first_accept[1] = -1;
    for (int c = 0; c < CHANNELS; c++) begin
      base[c] = next_sequence[c];
      for (int s = 0; s < 2; s++)
        if (stream_valid[s] && stream_channel[s] == c && int'(stream_sequence[s]) < base[c])
          base[c] = stream_sequence[s];
    end
    model.end_core_reset(base);
  endtask

  task automatic start_resets();
    assert_core_reset();
    ring_rst_n = 0;
    wait_cycles(60);
    @(negedge ring_clk);
    ring_rst_n = 1;
    wait_cycles(1);
    release_core_reset();
    repeat (6) @(posedge ring_clk);
  endtask

  task automatic configure(int grant_per_channel, int tick, logic [31:0] hub_control = 32'h0000_0001);
    bit live;
    wait_links_up(ALL_MEMBERS, 400);
    ring_write(-1, HUB_CONTROL, hub_control);
    for (int m = 0; m < MEMBERS; m++) begin
      if (tick != TICK_RESET)
        ring_write(m, MEMBER_TICK, tick);
      ring_write(m, MEMBER_CONTROL, 1);
    end
    wait_live(ALL_MEMBERS, 2000, live);
    if (grant_per_channel > 0)
      for (int c = 0; c < CHANNELS; c++)
        grant(c, grant_per_channel);
  endtask

  task automatic bring_up(int grant_per_channel, int tick, logic [31:0] hub_control = 32'h0000_0001);
    start_resets();
    configure(grant_per_channel, tick, hub_control);
  endtask

  task automatic set_traffic(bit on, bit [7:0] mask = 8'hFF);
    for (int s = 0; s < 2; s++) begin
      traffic[s] = on;
      channel_mask[s] = mask;
      load_percent[s] = 100;
    end
  endtask

  // stops new flits and waits until every accepted flit has reached the far end
  task automatic drain(int limit);
    longint start = cycle;
    traffic[0] = 0;
    traffic[1] = 0;
    while ((stream_valid[0] || stream_valid[1]) && cycle - start < limit)
      wait_cycles(8);
    if (stream_valid[0] || stream_valid[1])
      model.error($sformatf("ingress still holds a flit %0d cycles after traffic stopped", limit));
    while (model.missing() > model.unknown_losses_allowed && cycle - start < limit)
      wait_cycles(16);
    if (model.missing() > model.unknown_losses_allowed)
      model.error($sformatf("%0d accepted flits not delivered %0d cycles after traffic stopped", model.missing(), limit));
    wait_cycles(64);
  endtask

  task automatic check_pool_totals(int channel);
    logic [31:0] value;
    longint total = 0;
    ring_write(-1, HUB_CONTROL, 0);
    wait_cycles(16);
    for (int m = 0; m <= FREE_POOL; m++) begin
      if (m < MEMBERS || m == FREE_POOL) begin
        ring_read(-1, pool_address(channel, m), value);
        if (m < FREE_POOL && value > MEMBER_POOL_LIMIT)
          model.error($sformatf("pool %0d of channel %0d holds %0d", m, channel, value));
        total += value;
      end
    end
    $display("channel %0d: the pools hold %0d credits at rest, %0d granted", channel, total, model.granted[channel]);
    if (total != model.granted[channel])
      model.error($sformatf("channel %0d: the pools hold %0d credits at rest, expected %0d", channel, total,
                            model.granted[channel]));
  endtask

  task automatic quiesce();
    drain(4000);
    wait_cycles(32);
  endtask

  // poisoned deliveries are counted after the final flush, because a flit lost to a
  // sideband error holds its channel's later flits back until then
  int expected_poisoned = -1;

  task automatic finish_run();
    longint lost = 0;
    model.finish();
    if (expected_poisoned >= 0 && model.poisoned_seen != expected_poisoned)
      model.error($sformatf("%0d poisoned flits delivered, expected %0d", model.poisoned_seen, expected_poisoned));
    $display("flits: %0d accepted on in0, %0d on in1, %0d delivered, %0d duplicate copies discarded, %0d lost to resets",
             model.accepted[0], model.accepted[1], model.delivered_total, far.duplicates, model.stale_total);
    for (int m = 0; m < MEMBERS; m++)
      lost += far.lost_beats[m];
    $display("%0d beats sent after a link went down and lost with it", lost);
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors, the first: %s", model.errors, model.first_error);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // runs

  localparam int TICK_FAST = 63;

  task automatic open_window();
    for (int m = 0; m < MEMBERS; m++) begin
      window_beats[m] = 0;
      window_idle[m] = 0;
      window_favoured_flits[m] = 0;
    end
    favoured_in_window = 0;
    accepted_in_window[0] = 0;
    accepted_in_window[1] = 0;
    window_cycles = 0;
    window_active = 1;
  endtask

  task automatic wait_link_reset(int member, int limit, output int waited);
    longint start = cycle;
    while (mac_link_reset[member] !== 1'b1 && cycle - start < limit)
      wait_cycles(1);
    waited = int'(cycle - start);
    if (mac_link_reset[member] !== 1'b1)
      model.error($sformatf("member %0d did not fail within %0d cycles", member, limit));
  endtask

  task automatic wait_retrained(int member, longint retrains_before, int limit);
    longint start = cycle;
    while (!(far.retrains[member] > retrains_before && far.link_up[member]) && cycle - start < limit)
      wait_cycles(1);
    if (!far.link_up[member])
      model.error($sformatf("link %0d did not retrain within %0d cycles", member, limit));
  endtask

  task automatic rejoin(int member);
    bit live;
    wait_links_up(8'(1 << member), 400);
    ring_write(member, MEMBER_CONTROL, 1);
    wait_live(8'(1 << member), 2000, live);
    failure_allowed[member] = 0;
  endtask

  function automatic real window_bits();
    longint beats = 0;
    for (int m = 0; m < MEMBERS; m++) begin
      beats += window_beats[m];
      $display("member %0d mac_idle_cycles %0d of %0d", m, window_idle[m], window_cycles);
    end
    $display("steady state: %0d cycles, %0d flits accepted on in0, %0d on in1", window_cycles, accepted_in_window[0],
             accepted_in_window[1]);
    return real'(beats) * 128.0 / real'(window_cycles);
  endfunction

  task automatic test_workload();
    real bits;
    real threshold = MEMBERS * 128 - 2;
    $display("workload: full load on in0 and in1 over all channels with ample credits");
    $display("checks: delivery once per channel and sequence with its data, beat order, far-end occupancy, throughput");
    bring_up(128, TICK_RESET);
    set_traffic(1);
    wait_cycles(1500);
    open_window();
    wait_cycles(3000);
    window_active = 0;
    drain(3000);
    bits = window_bits();
    $display("FIGURE tx_bits_per_cycle %.2f", bits);
    if (bits < threshold)
      model.error($sformatf("%.2f bits per cycle leave the MACs, the specification asks for %.0f", bits, threshold));
  endtask

  task automatic test_link_down();
    logic [31:0] value;
    int largest = 0;
    int smallest = 1 << 30;
    $display("link_down: each member's link drops in turn under full traffic, then the member rejoins");
    $display("checks: unacknowledged flits delivered once through the survivors, failure cause, re-spray latency per member, pool totals at rest");
    far.ack_delay = 24;
    bring_up(96, TICK_FAST);
    set_traffic(1);
    wait_cycles(400);
    for (int k = 0; k < MEMBERS; k++) begin
      failure_allowed[k] = 1;
      far.force_down[k] = 1;
      wait_cycles(40);
      wait_respray_idle(8'(1 << k), 3000);
      ring_expect(k, MEMBER_STATUS, 32'h12, 32'h37);
      ring_read(-1, HUB_RESPRAY_LATENCY + k, value);
      $display("respray_latency member %0d %0d", k, value);
      if (value == 0)
        model.error($sformatf("member %0d: no re-spray latency was measured", k));
      if (int'(value) > largest)
        largest = value;
      if (int'(value) < smallest)
        smallest = value;
      far.force_down[k] = 0;
      rejoin(k);
      wait_cycles(200);
    end
    drain(4000);
    $display("FIGURE respray_latency_cycles %0d", largest);
    $display("FIGURE respray_latency_spread_cycles %0d", largest - smallest);
    if (largest > RESPRAY_LATENCY_LIMIT)
      model.error($sformatf("re-spray latency %0d above the specification's %0d", largest, RESPRAY_LATENCY_LIMIT));
    if (largest != smallest)
      model.error($sformatf("re-spray latency differs between members by %0d cycles", largest - smallest));
    if (largest != RESPRAY_LATENCY || smallest != RESPRAY_LATENCY)
      model.error($sformatf("re-spray latency %0d to %0d cycles, the interface gives %0d", smallest, largest,
                            RESPRAY_LATENCY));
    check_pool_totals(0);
    check_pool_totals(5);
  endtask

  task automatic test_credit_timeout();
    int member = 3;
    int waited;
    longint start;
    logic [31:0] value;
    $display("credit_timeout: the far end stops credit reports on member %0d's link alone under full traffic, then sends reports on link 0 alone, then on every link", member);
    $display("checks: that member fails by credit timeout within three tick periods, no other member fails, every other member times out with reports on one link, none with reports on every link, none on a channel that it has not sent, delivery once, pool totals at rest");
    bring_up(96, TICK_FAST);
    set_traffic(1);
    wait_cycles(500);
    failure_allowed[member] = 1;
    far.report_enable[member] = 0;
    wait_link_reset(member, 3000, waited);
    $display("member %0d timed out %0d cycles after its link's reports stopped", member, waited);
    if (waited > 3 * (TICK_FAST + 1) + 32)
      model.error($sformatf("credit timeout took %0d cycles at a tick period of %0d", waited, TICK_FAST + 1));
    far.report_enable[member] = 1;
    wait_cycles(20);
    ring_expect(member, MEMBER_STATUS, 32'h22, 32'h33);
    wait_cycles(1000);
    hub_status(value);
    if (value[7:0] != (ALL_MEMBERS & ~8'(1 << member)))
      model.error($sformatf("hub live mask %b after the credit timeout of member %0d", value[7:0], member));
    drain(4000);
    check_pool_totals(1);
    check_pool_totals(6);
    ring_write(-1, HUB_CONTROL, 1);
    rejoin(member);

    // every count on link 0 alone: each other member still sees its peers' reports and times out
    $display("reports on link 0 only, then on every link again");
    failure_allowed = ALL_MEMBERS & ~8'h01;
    for (int m = 1; m < MEMBERS; m++)
      far.report_enable[m] = 0;
    set_traffic(1);
    start = cycle;
    do
      hub_status(value);
    while (value[7:0] != 8'h01 && cycle - start < 3000);
    $display("hub live mask %b %0d cycles after reports went to link 0 alone", value[7:0], cycle - start);
    if (value[7:0] != 8'h01)
      model.error($sformatf("hub live mask %b with reports on link 0 alone, expected only member 0 live", value[7:0]));
    ring_expect(1, MEMBER_STATUS, 32'h22, 32'h33);

    // with every count repeated on every live link, no healthy member times out
    for (int m = 1; m < MEMBERS; m++)
      far.report_enable[m] = 1;
    for (int m = 1; m < MEMBERS; m++)
      rejoin(m);
    failure_allowed = '0;
    wait_cycles(16 * (TICK_FAST + 1));
    hub_status(value);
    if (value[7:0] != ALL_MEMBERS)
      model.error($sformatf("hub live mask %b with reports on every link", value[7:0]));
    drain(4000);
    check_pool_totals(2);
    probes.unused_channels();
    probes.silent_channel_sweep();
    probes.silent_acks_sweep();
    probes.respray_without_aging();
    probes.copies_in_every_entry();
    probes.single_backpressure();
    drain(4000);
  endtask

  localparam int READY_WITH_0 = 2;

  task automatic test_all_fail();
    bit live;
    longint beats;
    longint other_beats;
    longint start;
    logic [31:0] value;
    $display("all_fail: every link drops under full traffic, member 0 resumes alone with member 2 ready in the same cycle and fails again before the re-spray queue drains, resumes again, then each other member resumes alone once the one before it fails, then every member returns");
    $display("checks: each member resumes when it is the only one ready, of two ready in one cycle only the one that failed first, the port recovers and every unacknowledged flit is delivered once");
    far.ack_delay = 24;
    bring_up(96, TICK_FAST);
    set_traffic(1);
    wait_cycles(500);
    failure_allowed = '1;
    for (int m = 0; m < MEMBERS; m++)
      far.force_down[m] = 1;
    wait_cycles(300);

    // Members 0 and 2 are enabled while their links are down, and both links come up in one
    // cycle, so both report ready together. Member 0 goes live on its own link and the hub starts
    // the others' re-spray through it, while member 2, which failed after it, must keep waiting.
    ring_write(0, MEMBER_CONTROL, 1);
    ring_write(READY_WITH_0, MEMBER_CONTROL, 1);
    beats = far.beats[0];
    other_beats = far.beats[READY_WITH_0];
    far.force_down[0] = 0;
    far.force_down[READY_WITH_0] = 0;
    wait_links_up(8'h01 | 8'(1 << READY_WITH_0), 400);
    start = cycle;
    while (far.beats[0] == beats && cycle - start < 3000)
      wait_cycles(1);
    if (far.beats[0] == beats)
      model.error("member 0 did not resume on its own link while no member was live");
    wait_cycles(20);
    $display("members 0 and %0d ready in one cycle: member 0 sent %0d beats, member %0d sent %0d", READY_WITH_0,
             far.beats[0] - beats, READY_WITH_0, far.beats[READY_WITH_0] - other_beats);
    if (far.beats[READY_WITH_0] != other_beats)
      model.error($sformatf("member %0d sent while member 0, which failed before it and was ready in the same cycle, resumed",
                            READY_WITH_0));

    // member 2 stops being ready before member 0 fails again, and its enable is cleared again
    far.force_down[READY_WITH_0] = 1;
    wait_cycles(4);
    far.force_down[0] = 1;
    wait_cycles(40);
    hub_status(value);
    $display("member 0 failed again 24 cycles after its first beat on resuming: hub status %h", value);
    if (value[7:0] != 0 || value[15:8] == 0)
      model.error($sformatf("member 0 did not fail again with re-spray still pending, hub status %h", value));
    ring_write(READY_WITH_0, MEMBER_CONTROL, 0);

    // member 0 resumes a second time, then each other member in turn fails the one before it
    // and resumes alone, then every member returns
    far.force_down[0] = 0;
    wait_links_up(8'h01, 400);
    ring_write(0, MEMBER_CONTROL, 1);
    wait_live(8'h01, 4000, live);
    for (int m = 1; m < MEMBERS; m++)
      resume_alone(m);
    for (int m = 0; m < MEMBERS; m++)
      far.force_down[m] = 0;
    wait_links_up(ALL_MEMBERS, 400);
    for (int m = 0; m < MEMBERS - 1; m++)
      ring_write(m, MEMBER_CONTROL, 1);
    wait_live(ALL_MEMBERS, 6000, live);
    if (!live) begin
      model.error("the port hangs after every member failed: not every member went live again");
      finish_run();
    end
    failure_allowed = '0;
    wait_cycles(800);

    settle_window_search();
    drain(4000);
  endtask

  task automatic resume_alone(int member);
    longint beats;
    longint start;
    far.force_down[member - 1] = 1;
    wait_cycles(40);
    far.force_down[member] = 0;
    wait_links_up(8'(1 << member), 400);
    beats = far.beats[member];
    start = cycle;
    ring_write(member, MEMBER_CONTROL, 1);
    while (far.beats[member] == beats && cycle - start < 3000)
      wait_cycles(1);
    if (far.beats[member] == beats)
      model.error($sformatf("member %0d did not resume on its own link after member %0d, the last live one, failed",
                            member, member - 1));
    else
      $display("member %0d resumed alone %0d cycles after the write of its enable began", member, cycle - start);
  endtask

  // Member 0 is the last live member, 1 the older and 2 the younger waiting member. Member 0's
  // MAC is held not ready until its 256 entries fill, so re-spray copies stay in the queue, and
  // member 1 holds flits that no link has carried. Member 1's re-spray stops with four copies
  // queued, member 2 is enabled again, and then member 0 sends just enough flits for the
  // acknowledgments to let the last read through. Member 0's link drops at a swept delay after
  // the last of those acknowledgments, aiming inside the settle wait that follows.
  //
  // The re-spray ends 18 cycles after that acknowledgment at the pins, and a link drop reaches
  // the hub 6 cycles after the pins show it, so drops 13 to 20 cycles after the acknowledgment
  // reach the hub in the 8 cycles after the re-spray's end.
  localparam int OLDER = 1;
  localparam int YOUNGER = 2;
  localparam int SETTLE_DELAYS[4] = '{14, 17, 20, 11};
  localparam int SETTLE_FIRST = 13;
  localparam int SETTLE_LAST = 20;
  int settle_lost;

  task automatic settle_window_search();
    int hits = 0;
    int hit;
    $display("re-spray settle window: member 0 fails last while member %0d waits, just after member %0d's re-spray",
             YOUNGER, OLDER);
    failure_allowed = ALL_MEMBERS;
    for (int m = 3; m < MEMBERS; m++)
      far.force_down[m] = 1;
    wait_respray_idle(ALL_MEMBERS & ~8'h07, 4000);
    for (int c = 0; c < CHANNELS; c++)
      grant(c, 256);
    track_flits = 1;
    foreach (SETTLE_DELAYS[i]) begin
      settle_window_attempt(SETTLE_DELAYS[i], hit);
      hits += hit;
    end
    track_flits = 0;
    $display("the last live member failed inside the settle window in %0d of %0d attempts", hits, $size(SETTLE_DELAYS));
    if (hits == 0)
      model.error("no attempt dropped the last live link in the settle wait with copies still queued");
    for (int m = 3; m < MEMBERS; m++)
      far.force_down[m] = 0;
    for (int m = 3; m < MEMBERS; m++)
      rejoin(m);
    failure_allowed = '0;
  endtask

  task automatic settle_window_attempt(int delay, output int hit);
    int held[$];
    longint start;
    longint older_drop;
    longint younger_drop;
    longint last_drop;
    longint ack_cycle;
    longint accepted;
    logic [15:0] ack_base;
    longint sent_base;
    bit quiet;
    bit live;
    int late;
    string verdict;

    // fill member 0, then let the other two drain and be acknowledged
    wait_live(8'h07, 2000, live);
    far.ready_mode[0] = 1;
    set_traffic(1);
    wait_cycles(1200);
    traffic[0] = 0;
    traffic[1] = 0;
    start = cycle;
    while ((far.rx_count[OLDER] != far.ack_sent[OLDER] || far.rx_count[YOUNGER] != far.ack_sent[YOUNGER]
            || stream_valid[0] || stream_valid[1] || cycle - last_beat[OLDER] < 16 || cycle - last_beat[YOUNGER] < 16)
           && cycle - start < 3000)
      wait_cycles(1);

    // a short burst with member 1's MAC not ready: what member 2 does not send is held in member 1
    far.ready_mode[OLDER] = 1;
    accepted = accepted_keys.size();
    set_traffic(1);
    wait_cycles(40);
    traffic[0] = 0;
    traffic[1] = 0;
    while ((stream_valid[0] || stream_valid[1] || cycle - last_beat[YOUNGER] < 16) && cycle - start < 4000)
      wait_cycles(1);
    wait_cycles(far.ack_delay + 8);
    foreach (accepted_keys[i])
      if (i >= accepted && !sent_link.exists(accepted_keys[i]))
        held.push_back(accepted_keys[i]);

    // member 1 fails, member 2 fails two cycles later, retrains and is enabled again
    far.retrain_cycles = 4;
    older_drop = cycle;
    far.force_down[OLDER] = 1;
    far.ready_mode[OLDER] = 0;
    wait_cycles(2);
    younger_drop = cycle;
    far.force_down[YOUNGER] = 1;
    wait_cycles(1);
    far.force_down[YOUNGER] = 0;
    wait_links_up(8'(1 << YOUNGER), 100);
    ring_write(YOUNGER, MEMBER_CONTROL, 1);
    far.retrain_cycles = 24;

    // member 0 sends one flit more than the copies still to be read, and each acknowledgment lets one copy in
    ack_base = far.ack_sent[0];
    sent_base = flits_sent[0];
    far.ready_mode[0] = 0;
    while (flits_sent[0] - sent_base < held.size() - 3 && cycle - older_drop < 3000)
      wait_cycles(1);
    far.ready_mode[0] = 1;
    while (int'(16'(far.ack_sent[0] - ack_base)) < held.size() - 4 && cycle - older_drop < 3000)
      wait_cycles(1);
    ack_cycle = cycle;
    while (cycle - ack_cycle < delay)
      wait_cycles(1);
    last_drop = cycle;
    quiet = last_beat[YOUNGER] <= younger_drop;
    far.force_down[0] = 1;
    far.ready_mode[0] = 0;
    wait_cycles(300);

    // member 2 waited and member 1's re-spray had just ended, so member 2 resumes in the settle
    // wait, and the copies still queued must leave through it
    late = 0;
    foreach (held[i])
      if (sent_link.exists(held[i]) && sent_link[held[i]] == YOUNGER && sent_cycle[held[i]] > last_drop)
        late++;
    hit = held.size() > 4 && quiet && last_drop - ack_cycle >= SETTLE_FIRST && last_drop - ack_cycle <= SETTLE_LAST;
    verdict = hit ? "resumed in the settle wait" : "outside the window";
    $display("delay %0d: member %0d dropped at cycle %0d holding %0d unsent flits, acknowledgment at %0d, last drop at %0d, %0d of them sent by member %0d after it, %s",
             delay, OLDER, older_drop, held.size(), ack_cycle, last_drop, late, YOUNGER, verdict);
    if (hit && late == 0)
      model.error($sformatf("member %0d resumed in the settle wait, but none of member %0d's queued copies left through it",
                            YOUNGER, OLDER));

    wait_respray_idle(8'h03, 4000);
    far.force_down[0] = 0;
    far.force_down[OLDER] = 0;
    rejoin(0);
    rejoin(OLDER);
    failure_allowed = ALL_MEMBERS;

    // member 0 held 256 entries, and with traffic stopped every flit must have reached the far end by now
    wait_cycles(400);
    if (model.missing() > settle_lost)
      model.error($sformatf("%0d flits not delivered after member 0 failed with its replay buffer full",
                            model.missing() - settle_lost));
    settle_lost = model.missing();
  endtask

  task automatic test_rejoin();
    int members_used[3];
    int causes[3];
    int waited;
    longint retrains;
    longint flits;
    logic [31:0] value;
    members_used = '{1, 2, MEMBERS - 1};
    causes = '{CAUSE_LINK_DOWN, CAUSE_CREDIT_TIMEOUT, CAUSE_RING_DISABLE};
    $display("rejoin: members fail by link down, credit timeout and ring disable under traffic, then rejoin");
    $display("checks: failure cause, rejoin after re-spray and retrain, first flit after rejoin acknowledged, no credit age carried across a rejoin, acknowledgments beyond what was sent counted, delivery once");
    bring_up(96, TICK_FAST);
    set_traffic(1);
    wait_cycles(400);
    for (int i = 0; i < 3; i++) begin
      int member;
      member = members_used[i];
      failure_allowed[member] = 1;
      retrains = far.retrains[member];
      case (causes[i])
        CAUSE_LINK_DOWN: begin
          far.force_down[member] = 1;
          wait_cycles(100);
        end
        CAUSE_CREDIT_TIMEOUT: begin
          far.report_enable[member] = 0;
          wait_link_reset(member, 3000, waited);
          far.report_enable[member] = 1;
        end
        default:
          ring_write(member, MEMBER_CONTROL, 0);
      endcase
      wait_respray_idle(8'(1 << member), 3000);
      ring_expect(member, MEMBER_STATUS, 32'h2 | 32'(causes[i] << 4), 32'h33);
      far.force_down[member] = 0;
      wait_retrained(member, retrains, 600);
      flits = far.flits[member];
      rejoin(member);
      while (far.flits[member] == flits && cycle < 1000000)
        wait_cycles(1);
      wait_cycles(far.ack_delay + 40);
      ring_read(member, MEMBER_STATUS, value);
      $display("member %0d rejoined after cause %0d: status %h", member, causes[i], value);
      if (!value[0] || value[1])
        model.error($sformatf("member %0d not live after rejoin, status %h", member, value));
      if (value[23:16] == 0)
        model.error($sformatf("member %0d: no flit acknowledged after rejoin, status %h", member, value));
      ring_expect(member, MEMBER_ACK_ERRORS, 0);
    end
    probes.rejoin_peer_flags();
    probes.ack_beyond_sent();
    drain(4000);
  endtask

  task automatic test_congestion();
    logic [31:0] value;
    $display("congestion: far-end congestion with credits withheld on every link, then long and random MAC backpressure, then one heavy channel with changed counts on the lowest link");
    $display("checks: no member fails, beats within the ready latency under backpressure, the heavy channel's share above five eighths, progress on both streams, pool totals at rest, delivery once");
    bring_up(64, TICK_FAST);
    set_traffic(1);
    wait_cycles(400);
    far.frozen = 1;
    for (int m = 0; m < MEMBERS; m++)
      far.report_enable[m] = 0;
    wait_cycles(1200);
    far.frozen = 0;
    for (int m = 0; m < MEMBERS; m++)
      far.report_enable[m] = 1;
    wait_cycles(400);
    for (int m = 0; m < MEMBERS; m++)
      far.ready_mode[m] = 1;
    wait_cycles(1200);
    for (int m = 0; m < MEMBERS; m++)
      far.ready_mode[m] = 2;
    wait_cycles(1000);
    for (int m = 0; m < MEMBERS; m++)
      far.ready_mode[m] = 0;
    wait_cycles(300);
    hub_status(value);
    if (value[7:0] != ALL_MEMBERS)
      model.error($sformatf("hub live mask %b after congestion", value[7:0]));

    // throughput with every changed count on every live link at once, then on the lowest live link alone
    for (int c = 0; c < CHANNELS; c++)
      grant(c, 64);
    report_window("every_link", REPORT_EVERY_LINK);
    report_window("lowest_link", REPORT_LOWEST_LINK);
    heavy_channel_lowest_link();
  endtask

  // The heavy channel takes about three quarters of the flits while every changed count goes to
  // link 0. Above five eighths no interval moves credits fast enough, so the rate falls and is
  // not judged, but no member may fail and neither stream may stall. The share is measured,
  // because the random mix sets it.
  localparam int HEAVY_CHANNEL = 4;
  localparam int HEAVY_PERCENT = 72;
  localparam real HEAVY_SHARE_LIMIT = 62.5;

  task automatic heavy_channel_lowest_link();
    real bits;
    real share;
    logic [31:0] value;
    $display("channel %0d heads about three quarters of the flits with changed counts on the lowest live link alone",
             HEAVY_CHANNEL);
    far.report_mode = REPORT_LOWEST_LINK;
    favoured_channel = HEAVY_CHANNEL;
    favoured_percent = HEAVY_PERCENT;
    set_traffic(1);
    longest_stall = '{0, 0};
    progress_limit = 256;
    progress_check = 1;
    wait_cycles(400);
    open_window();
    wait_cycles(2000);
    window_active = 0;
    progress_check = 0;
    bits = window_bits();
    share = 100.0 * real'(favoured_in_window) / real'(accepted_in_window[0] + accepted_in_window[1]);
    $display("channel %0d heavy on the lowest link: %0d of %0d flits accepted (%.1f%%), %.2f bits per cycle, longest stall %0d and %0d cycles",
             HEAVY_CHANNEL, favoured_in_window, accepted_in_window[0] + accepted_in_window[1], share, bits,
             longest_stall[0], longest_stall[1]);
    for (int m = 0; m < MEMBERS; m++)
      $display("member %0d sent %0d flits of channel %0d", m, window_favoured_flits[m], HEAVY_CHANNEL);
    if (share <= HEAVY_SHARE_LIMIT)
      model.error($sformatf("channel %0d took %.1f%% of the flits, not above the specification's %.1f%%", HEAVY_CHANNEL,
                            share, HEAVY_SHARE_LIMIT));
    favoured_channel = -1;
    far.report_mode = REPORT_IN_TURN;
    hub_status(value);
    if (value[7:0] != ALL_MEMBERS)
      model.error($sformatf("hub live mask %b with channel %0d heavy on the lowest link", value[7:0], HEAVY_CHANNEL));
    drain(4000);
    check_pool_totals(HEAVY_CHANNEL);
  endtask

  task automatic report_window(string name, int mode);
    real bits;
    real threshold = MEMBERS * 128 - 2;
    far.report_mode = mode;
    wait_cycles(600);
    open_window();
    wait_cycles(2000);
    window_active = 0;
    bits = window_bits();
    $display("changed counts on %s: %.2f bits per cycle", name, bits);
    if (bits < threshold)
      model.error($sformatf("%.2f bits per cycle leave the MACs with changed counts on %s, the specification asks for %.0f",
                            bits, name, threshold));
  endtask

  task automatic test_rebalance();
    logic [31:0] value;
    longint accepted;
    int waited = 0;
    $display("rebalance: two credits per channel and one on channel 7 spread by rebalancing under full traffic, then the interval lowered from 200 to 3, then a large grant with one live member");
    $display("checks: far-end occupancy never above the grant, progress, no member fails, steps resume after the lowered interval, each move of channel 1 at rest to the smallest pool, member pool at most 1023, pool totals at rest");
    start_resets();
    configure(0, TICK_FAST);
    for (int c = 0; c < CHANNELS; c++)
      grant(c, c == 7 ? 1 : 2);
    set_traffic(1);
    accepted = model.accepted_total;
    wait_cycles(2500);
    accepted = model.accepted_total - accepted;
    $display("%0d flits accepted in 2500 cycles with two credits per channel", accepted);
    for (int c = 0; c < CHANNELS; c++)
      $display("channel %0d: far end held at most %0d of %0d granted", c, far.peak_occupancy[c], model.granted[c]);
    if (accepted < 100)
      model.error("traffic did not move with near-empty pools");
    drain(4000);
    check_pool_totals(7);
    check_pool_totals(0);
    lowered_interval();
    ring_write(-1, HUB_CONTROL, 1);

    for (int m = 1; m < MEMBERS; m++) begin
      failure_allowed[m] = 1;
      far.force_down[m] = 1;
    end
    wait_respray_idle(ALL_MEMBERS & ~8'h1, 4000);
    grant(0, 8000);
    set_traffic(1, 8'h01);
    progress_limit = 400;
    progress_check = 1;
    wait_cycles(2000);
    progress_check = 0;
    drain(4000);

    // with the port at rest, rebalancing fills the one live pool up to its cap
    do begin
      wait_cycles(2000);
      waited += 2000;
      ring_read(-1, pool_address(0, 0), value);
      if (value > MEMBER_POOL_LIMIT)
        model.error($sformatf("member 0 pool of channel 0 holds %0d", value));
    end while (value < MEMBER_POOL_LIMIT && waited < 12000);
    $display("member 0 pool of channel 0: %0d credits after %0d cycles at rest", value, waited);
    if (value != MEMBER_POOL_LIMIT)
      model.error($sformatf("member 0 pool of channel 0 reached %0d, not its cap", value));

    // reports on a full pool spill into the free pool while the channel keeps moving, and
    // rebalancing steps into a pool one below its cap meet reports in the same cycle
    set_traffic(1, 8'h01);
    progress_check = 1;
    waited = 0;
    for (longint start = cycle; cycle - start < 1500; waited++) begin
      ring_read(-1, pool_address(0, 0), value);
      if (value > MEMBER_POOL_LIMIT)
        model.error($sformatf("member 0 pool of channel 0 holds %0d under traffic", value));
    end
    progress_check = 0;
    $display("member 0 pool of channel 0 read %0d times under traffic, last %0d", waited, value);
    drain(4000);
    check_pool_totals(0);
  endtask

  // A lowered interval applies at once, but when the cycles since the last step have already
  // passed it, the 8-bit count wraps first, so the next step can come 256 cycles late. After
  // that a step every 4 cycles moves one credit out of a waiting free pool.
  localparam logic [31:0] CONTROL_SLOW = 32'h0000_C801;
  localparam logic [31:0] CONTROL_FAST = 32'h0000_0301;
  localparam int LOWERED_CHANNEL = 5;
  localparam int LOWERED_GRANT = 200;
  localparam int LOWERED_WAIT = 1000;
  localparam int LOWERED_MOVES = (LOWERED_WAIT - 256) / 4 - 1;

  // Channel 1 holds its two credits at rest while the free pool of channel 5 empties, and a grant
  // of 40 more spreads over its pools in the same steps. Its pools are read with rebalancing off
  // before and after, and each move must have gone to the smallest pool, ties to the lowest member.
  localparam int SPREAD_CHANNEL = 1;
  localparam int SPREAD_GRANT = 40;
  int spread_start[MAX_MEMBERS];
  logic [31:0] spread_free;

  task automatic lowered_interval();
    logic [31:0] value;
    logic [31:0] free_before;
    int moved;
    int expected;
    $display("rebalance interval lowered from 200 to 3 under traffic, then at rest with %0d credits in the free pool of channel %0d",
             LOWERED_GRANT, LOWERED_CHANNEL);
    ring_write(-1, HUB_CONTROL, CONTROL_SLOW);
    set_traffic(1);
    longest_stall = '{0, 0};
    progress_limit = 400;
    progress_check = 1;
    wait_cycles(700);
    ring_write(-1, HUB_CONTROL, CONTROL_FAST);
    wait_cycles(1500);
    progress_check = 0;
    $display("interval lowered under traffic: longest stall %0d and %0d cycles", longest_stall[0], longest_stall[1]);
    hub_status(value);
    if (value[7:0] != ALL_MEMBERS)
      model.error($sformatf("hub live mask %b after the interval was lowered", value[7:0]));
    drain(4000);

    // at rest the free pool empties into the member pools
    ring_write(-1, HUB_CONTROL, 0);
    wait_cycles(16);
    read_channel_pools(SPREAD_CHANNEL, spread_start, spread_free);
    grant(SPREAD_CHANNEL, SPREAD_GRANT);
    ring_write(-1, HUB_CONTROL, CONTROL_SLOW);
    grant(LOWERED_CHANNEL, LOWERED_GRANT);
    wait_cycles(300);
    ring_read(-1, pool_address(LOWERED_CHANNEL, FREE_POOL), free_before);
    ring_write(-1, HUB_CONTROL, CONTROL_FAST);
    wait_cycles(LOWERED_WAIT);
    ring_read(-1, pool_address(LOWERED_CHANNEL, FREE_POOL), value);
    moved = int'(free_before) - int'(value);
    expected = int'(free_before) < LOWERED_MOVES ? int'(free_before) : LOWERED_MOVES;
    $display("free pool of channel %0d: %0d credits before the interval was lowered, %0d moved in the next %0d cycles",
             LOWERED_CHANNEL, free_before, moved, LOWERED_WAIT);
    if (moved < expected)
      model.error($sformatf("rebalancing moved %0d credits of channel %0d in %0d cycles after the interval was lowered to 3, expected at least %0d",
                            moved, LOWERED_CHANNEL, LOWERED_WAIT, expected));
    check_pool_totals(LOWERED_CHANNEL);
    check_spread(spread_start, int'(spread_free) + SPREAD_GRANT);
  endtask

  task automatic read_channel_pools(int channel, output int pools[MAX_MEMBERS], output logic [31:0] free);
    logic [31:0] value;
    for (int m = 0; m < MAX_MEMBERS; m++) begin
      pools[m] = 0;
      if (m < MEMBERS) begin
        ring_read(-1, pool_address(channel, m), value);
        pools[m] = int'(value);
      end
    end
    ring_read(-1, pool_address(channel, FREE_POOL), free);
  endtask

  // rebalancing is off here, since check_pool_totals turned it off
  task automatic check_spread(int start[MAX_MEMBERS], int credits);
    int expected[MAX_MEMBERS];
    int pools[MAX_MEMBERS];
    logic [31:0] free;
    string shares = "";
    expected = start;
    rebalance_from_free(expected, MEMBERS, credits);
    read_channel_pools(SPREAD_CHANNEL, pools, free);
    for (int m = 0; m < MEMBERS; m++)
      shares = {shares, $sformatf(" %0d", pools[m])};
    $display("channel %0d: pools%s and %0d free after %0d credits left its free pool", SPREAD_CHANNEL, shares, free,
             credits);
    for (int m = 0; m < MEMBERS; m++)
      if (pools[m] != expected[m] || free != 0)
        model.error($sformatf("channel %0d: member %0d pool holds %0d with %0d free, the moves to the smallest pool give %0d",
                              SPREAD_CHANNEL, m, pools[m], free, expected[m]));
  endtask

  task automatic test_starve();
    longint accepted_before[2];
    longint taken[2];
    $display("starve: each stream alone over every channel but 3, then channel 3 gets one freed slot every four cycles and heads both streams");
    $display("checks: each stream alone reaches every member, and in0 also behind a waiting in1, each stream progresses (no stall beyond 256 cycles), share between streams, delivery once");
    start_resets();
    configure(0, TICK_FAST);
    for (int c = 0; c < CHANNELS; c++)
      grant(c, c == 3 ? 6 : 64);
    single_stream_spread();
    far.free_interval[3] = 4;
    progress_limit = 256;
    progress_check = 1;
    accepted_before[0] = model.accepted[0];
    accepted_before[1] = model.accepted[1];
    set_traffic(1, 8'h08);
    wait_cycles(2000);
    for (int s = 0; s < 2; s++)
      taken[s] = model.accepted[s] - accepted_before[s];
    $display("channel 3 alone: in0 %0d flits, in1 %0d flits, longest stall %0d and %0d cycles", taken[0], taken[1],
             longest_stall[0], longest_stall[1]);
    for (int s = 0; s < 2; s++)
      if (taken[s] * 10 < (taken[0] + taken[1]) * 3)
        model.error($sformatf("in%0d took %0d of %0d flits on the starved channel", s, taken[s], taken[0] + taken[1]));
    favoured_channel = 3;
    favoured_percent = 50;
    set_traffic(1);
    accepted_before[0] = model.accepted[0];
    accepted_before[1] = model.accepted[1];
    wait_cycles(2000);
    $display("channel 3 mixed with the others: in0 %0d flits, in1 %0d flits, longest stall %0d and %0d cycles",
             model.accepted[0] - accepted_before[0], model.accepted[1] - accepted_before[1], longest_stall[0], longest_stall[1]);
    progress_check = 0;
    drain(4000);
    probes.expect_clean_reads();
    probes.fill_replay_buffers();
    probes.pair_pick();
  endtask

  // Each stream alone must reach every member. in1 goes first, while the slot order is still
  // as the core reset left it, because the order only changes while both streams wait. in0 then
  // runs again behind in1, which waits on channel 3 while the far end holds its slots, so slot
  // B picks first.
  task automatic single_stream_spread();
    stream_spread(1, "alone");
    stream_spread(0, "alone");
    far.free_interval[3] = 1 << 30;
    channel_mask[1] = 8'h08;
    load_percent[1] = 100;
    traffic[1] = 1;
    wait_cycles(200);
    traffic[1] = 0;
    if (!stream_valid[1])
      model.error("in1 does not wait on channel 3 with the far end holding its slots");
    stream_spread(0, "behind in1");
    far.free_interval[3] = 0;
  endtask

  task automatic stream_spread(int s, string how);
    longint start_count[MEMBERS];
    longint taken[MEMBERS];
    longint total = 0;
    string shares = "";
    for (int m = 0; m < MEMBERS; m++)
      start_count[m] = flits_sent[m];
    channel_mask[s] = 8'hF7;
    load_percent[s] = 100;
    traffic[s] = 1;
    wait_cycles(400);
    traffic[s] = 0;
    wait_cycles(100);
    for (int m = 0; m < MEMBERS; m++) begin
      taken[m] = flits_sent[m] - start_count[m];
      total += taken[m];
      shares = {shares, $sformatf(" %0d", taken[m])};
    end
    $display("in%0d %s: flits per member%s", s, how, shares);
    for (int m = 0; m < MEMBERS; m++)
      if (taken[m] * MEMBERS * 4 < total)
        model.error($sformatf("member %0d took %0d of %0d flits from in%0d %s", m, taken[m], total, s, how));
  endtask

  task automatic arm_capture(int member, bit poison);
    capture_done[member] = 0;
    capture_expect_poison[member] = poison;
    capture_armed[member] = 1;
  endtask

  task automatic wait_capture(int member, int limit);
    longint start = cycle;
    while (!capture_done[member] && cycle - start < limit)
      wait_cycles(1);
    if (!capture_done[member])
      model.error($sformatf("member %0d sent no flit after the injection", member));
    else
      $display("member %0d: first flit after the injection is channel %0d sequence %0d, poison %b, error %b", member,
               captured_channel[member], captured_sequence[member], captured_poison[member], captured_error[member]);
  endtask

  // A member held not ready presents nothing, so single cycles of mac_ready are given until
  // the head flit's beat 0 leaves. The rest of the flit stays unsent and unacknowledged.
  task automatic release_one_beat(int member, int limit);
    longint start = cycle;
    while (!capture_done[member] && cycle - start < limit) begin
      far.ready_pulses[member] = 1;
      wait_cycles(16);
    end
    far.ready_pulses[member] = 0;
    wait_capture(member, 1);
  endtask

  // members 0 to 3 carry the earlier cases, and member 2 is free again by then at four members
  localparam int SIDEBAND_HELD = MEMBERS / 2;

  task automatic test_errors();
    logic [31:0] value;
    $display("errors: single, double and sideband errors injected over the ring, a poisoned flit re-sprayed, and a flit with a sideband error re-sprayed, then ring writes aimed at the cycle of an error");
    $display("checks: correction and counters, poison delivered, mac_error discarded, poison kept through re-spray, re-spray drop counted, every member's ERROR_CAPTURE, UNCORRECTED and SIDEBAND_ERRORS against the model");
    bring_up(64, TICK_FAST);
    set_traffic(1);
    wait_cycles(300);

    // single data error, corrected
    quiesce();
    ring_write(1, MEMBER_INJECT, 32'h1 | (2 << 2) | (17 << 5));
    ring_expect(1, MEMBER_INJECT, 32'h1 | (2 << 2) | (17 << 5));
    arm_capture(1, 0);
    set_traffic(1);
    wait_capture(1, 1000);
    wait_cycles(300);
    if (captured_poison[1] !== 1'b0 || captured_error[1] !== 1'b0)
      model.error("a corrected single error left the MAC marked");
    ring_expect(1, MEMBER_CORRECTED, 1);
    ring_expect(1, MEMBER_UNCORRECTED, 0);
    ring_expect(1, MEMBER_INJECT, 0);

    // double data error, poisoned
    quiesce();
    ring_write(2, MEMBER_INJECT, 32'h2 | (5 << 2) | (40 << 5));
    arm_capture(2, 1);
    set_traffic(1);
    wait_capture(2, 1000);
    wait_cycles(300);
    if (captured_poison[2] !== 1'b1)
      model.error("a double data error left the MAC without poison");
    model.uncorrectable_read(2, 0, -1, 8'h20);
    ring_expect(2, MEMBER_UNCORRECTED, 1);

    // double sideband error
    quiesce();
    model.allow_unknown_loss();
    ring_write(3, MEMBER_INJECT, 32'h2 | (1 << 11) | (7 << 5));
    arm_capture(3, 0);
    set_traffic(1);
    wait_capture(3, 1000);
    wait_cycles(300);
    if (captured_error[3] !== 1'b1)
      model.error("a double sideband error left the MAC without mac_error");
    if (far.error_flits[3] != 1)
      model.error($sformatf("%0d flits with mac_error on link 3, expected 1", far.error_flits[3]));
    model.uncorrectable_read(3, 0, -1, 8'h00, 1);
    ring_expect(3, MEMBER_SIDEBAND_ERRORS, 1);

    // poisoned flit held at the MAC, then re-sprayed through the survivors
    quiesce();
    far.ready_mode[0] = 1;
    ring_write(0, MEMBER_INJECT, 32'h2 | (0 << 2) | (3 << 5));
    arm_capture(0, 1);
    set_traffic(1);
    release_one_beat(0, 1000);
    wait_cycles(100);
    if (captured_poison[0] !== 1'b1)
      model.error("the flit held at member 0 is not poisoned");
    model.uncorrectable_read(0, 0, -1, 8'h01);
    failure_allowed[0] = 1;
    far.force_down[0] = 1;
    far.ready_mode[0] = 0;
    wait_respray_idle(8'h1, 3000);
    model.uncorrectable_read(0, 1, -1, 8'h01);
    wait_cycles(200);
    far.force_down[0] = 0;
    rejoin(0);
    drain(4000);
    ring_read(-1, HUB_RESPRAY_FLITS, value);
    $display("%0d flits re-sprayed from member 0", value);
    if (value == 0)
      model.error("nothing was re-sprayed from member 0");

    // double sideband error in an entry held at the MAC, then re-sprayed: the hub drops it
    quiesce();
    model.allow_unknown_loss();
    far.ready_mode[SIDEBAND_HELD] = 1;
    ring_write(SIDEBAND_HELD, MEMBER_INJECT, 32'h2 | (1 << 11) | (20 << 5));
    arm_capture(SIDEBAND_HELD, 0);
    set_traffic(1);
    release_one_beat(SIDEBAND_HELD, 1000);
    wait_cycles(100);
    if (captured_error[SIDEBAND_HELD] !== 1'b1)
      model.error($sformatf("the flit held at member %0d does not carry mac_error", SIDEBAND_HELD));
    model.uncorrectable_read(SIDEBAND_HELD, 0, -1, 8'h00, 1);
    failure_allowed[SIDEBAND_HELD] = 1;
    far.force_down[SIDEBAND_HELD] = 1;
    far.ready_mode[SIDEBAND_HELD] = 0;
    wait_respray_idle(8'(1 << SIDEBAND_HELD), 3000);
    model.uncorrectable_read(SIDEBAND_HELD, 1, -1, 8'h00, 1);
    wait_cycles(200);
    far.force_down[SIDEBAND_HELD] = 0;
    rejoin(SIDEBAND_HELD);
    drain(4000);
    ring_read(-1, HUB_RESPRAY_DROPS, value);
    $display("%0d re-spray entries dropped for a sideband error", value);
    if (value != 1)
      model.error($sformatf("RESPRAY_DROPS reads %0d after one re-sprayed sideband error, expected 1", value));
    if (far.error_flits[SIDEBAND_HELD] != 0)
      model.error($sformatf("%0d flits with mac_error reached link %0d, which took one beat of it",
                            far.error_flits[SIDEBAND_HELD], SIDEBAND_HELD));
    expected_poisoned = 2;
    probes.error_sweep();
    probes.poisoned_copy_error();
    probes.respray_capture();
    probes.aimed_capture_writes();
    probes.expect_every_error_capture(1);
  endtask

  task automatic test_core_reset();
    longint accepted_at_release[2];
    longint trained[MEMBERS];
    int retrained;
    bit any_up;
    longint beats;
    longint kept_before;
    int ready_edges[2];
    bit live;
    logic [31:0] value;
    $display("core_reset: rst_n alone under full traffic with flits in flight on a link, ring reads while the core is in reset, an ingress flit from the first cycle after it");
    $display("then a second core reset with one link down, flits in flight on another and one link held up long after the reset");
    $display("then a third core reset in which every link goes down early and stays down until well after the reset");
    $display("then two core resets that start with every link down, in which link 0 alone and then every link trains with the port reset and drops again");
    $display("checks: no transfer in reset, ready timing at both edges of a reset, every node not ready in reset, port-reset barrier, no member live in the port reset, far-end occupancy against the grant, delivery once after each reset, the re-spray of a member that fails after a reset, no port hang after links trained inside a reset, ERROR_CAPTURE of every member set before the first reset and clear after it");
    bring_up(64, TICK_FAST);
    far.link_delay[0] = 40;
    probes.inject_every_member();
    set_traffic(1);
    wait_cycles(200);
    probes.expect_every_error_capture();
    wait_cycles(400);

    // link 0 stays up with flits in flight after the first far-end clear, and the last link
    // takes the retrain request only after the core reset has ended
    for (int m = 0; m < MEMBERS; m++)
      far.link_reset_delay[m] = m == 0 ? 300 : m == MEMBERS - 1 ? 700 : 2 + 5 * m;
    kept_before = model.old_kept_between_clears;
    assert_core_reset();
    failure_allowed = '1;
    wait_cycles(20);
    ring_expect_status(0, 0, HUB_ID, STATUS_NOT_READY);
    ring_expect_status(1, 0, MEMBER_STATUS, STATUS_NOT_READY);
    ring_expect_status(0, 1, HUB_GRANT, STATUS_NOT_READY);
    while (cycle - reset_fall_cycle < 600)
      wait_cycles(1);

    release_core_reset();
    accepted_at_release[0] = model.accepted[0];
    accepted_at_release[1] = model.accepted[1];
    if (!stream_valid[0] || !stream_valid[1])
      model.error("ingress offers no flit in the first cycle after the core reset");
    $display("in0 offers channel %0d sequence %0d from the first cycle after the reset", stream_channel[0],
             stream_sequence[0]);

    // counted from the release, ready rises on the sixth edge and the first transfer is on the seventh
    ready_edges[0] = -1;
    ready_edges[1] = -1;
    for (int edges = 1; edges <= 40; edges++) begin
      wait_cycles(1);
      if (in0_ready === 1'b1 && ready_edges[0] < 0)
        ready_edges[0] = edges;
      if (in1_ready === 1'b1 && ready_edges[1] < 0)
        ready_edges[1] = edges;
    end
    $display("in0_ready rose on rising edge %0d and in1_ready on edge %0d after rst_n, first transfers on edges %0d and %0d",
             ready_edges[0], ready_edges[1], first_accept[0] - reset_rise_cycle, first_accept[1] - reset_rise_cycle);
    for (int s = 0; s < 2; s++) begin
      if (ready_edges[s] != 6)
        model.error($sformatf("in%0d_ready rose on edge %0d after rst_n, the interface gives 6", s, ready_edges[s]));
      if (first_accept[s] != reset_rise_cycle + 7)
        model.error($sformatf("in%0d took its first flit on edge %0d after rst_n, the interface gives 7", s,
                              first_accept[s] - reset_rise_cycle));
    end

    while (!port_reset_dropped && cycle - reset_rise_cycle < 2000)
      wait_cycles(1);
    failure_allowed = '0;
    $display("%0d flits from before the reset reached the far end between two of its clears",
             model.old_kept_between_clears - kept_before);
    if (model.old_kept_between_clears == kept_before)
      model.error("no flit from before the reset was in flight across a far-end clear");

    beats = total_beats;
    configure(0, TICK_FAST);
    wait_cycles(200);
    if (total_beats != beats)
      model.error("flits left a MAC after the core reset before any credit was granted");
    probes.expect_every_error_capture();
    for (int c = 0; c < CHANNELS; c++)
      grant(c, 64);
    wait_cycles(1500);
    fail_after_reset(3);
    drain(4000);
    ring_expect(-1, HUB_IN0_FLITS, 32'(model.accepted[0] - accepted_at_release[0]));
    ring_expect(-1, HUB_IN1_FLITS, 32'(model.accepted[1] - accepted_at_release[1]));

    // second reset: link 0 is down when it starts and trains once with the port reset, link 1
    // has flits in flight, and link 7 holds the port reset long after the core reset, while
    // every member is enabled and every channel granted
    far.link_delay[1] = 40;
    set_traffic(1);
    wait_cycles(300);
    failure_allowed[0] = 1;
    far.force_down[0] = 1;
    wait_cycles(60);
    for (int m = 0; m < MEMBERS; m++)
      far.link_reset_delay[m] = m == 0 ? 2 : m == 1 ? 100 : m == MEMBERS - 1 ? 6000 : 150 + 10 * m;
    kept_before = model.old_kept_between_clears;
    assert_core_reset();
    failure_allowed = '1;
    while (mac_port_reset[0] !== 1'b1 && cycle - reset_fall_cycle < 20)
      wait_cycles(1);
    wait_cycles(2);
    far.force_down[0] = 0;
    while (cycle - reset_fall_cycle < 600)
      wait_cycles(1);
    release_core_reset();
    accepted_at_release[0] = model.accepted[0];
    accepted_at_release[1] = model.accepted[1];
    wait_cycles(40);
    ring_write(-1, HUB_CONTROL, 1);
    for (int m = 0; m < MEMBERS; m++)
      ring_write(m, MEMBER_CONTROL, 1);
    for (int c = 0; c < CHANNELS; c++)
      grant(c, 64);
    hub_status(value);
    if (value[7:0] != 0)
      model.error($sformatf("hub live mask %b while the port reset is held", value[7:0]));
    ring_expect(0, MEMBER_STATUS, 32'h2);
    ring_expect(MEMBERS - 1, MEMBER_STATUS, 32'h6);
    $display("link 0 trained %0s with the port reset, %0d flits from before the reset reached the far end between two of its clears",
             far.trained_in_port_reset[0] ? "once" : "never", model.old_kept_between_clears - kept_before);
    if (!far.trained_in_port_reset[0])
      model.error("link 0, down at the second reset, did not train with the port reset");
    if (model.old_kept_between_clears == kept_before)
      model.error("no flit from before the second reset was in flight across a far-end clear");
    if (port_reset_dropped)
      model.error($sformatf("the port reset ended before link %0d went down", MEMBERS - 1));
    while (!port_reset_dropped && cycle - reset_rise_cycle < 8000)
      wait_cycles(1);
    wait_live(ALL_MEMBERS, 2000, live);
    failure_allowed = '0;
    wait_cycles(1500);
    drain(4000);
    ring_expect(-1, HUB_IN0_FLITS, 32'(model.accepted[0] - accepted_at_release[0]));
    ring_expect(-1, HUB_IN1_FLITS, 32'(model.accepted[1] - accepted_at_release[1]));
    check_pool_totals(2);

    // third reset: every link carries the port reset down inside the core reset and is held
    // down until 200 cycles after it, so only a link that trains again can end the port reset
    ring_write(-1, HUB_CONTROL, 1);
    set_traffic(1);
    wait_cycles(300);
    for (int m = 0; m < MEMBERS; m++) begin
      far.link_reset_delay[m] = 2;
      trained[m] = far.trained_after_reset[m];
    end
    assert_core_reset();
    failure_allowed = '1;
    do begin
      wait_cycles(1);
      any_up = 0;
      for (int m = 0; m < MEMBERS; m++)
        any_up |= far.link_up[m];
    end while (any_up && cycle - reset_fall_cycle < 100);
    for (int m = 0; m < MEMBERS; m++)
      far.force_down[m] = 1;

    // this reset runs past 600 cycles, because every member node must answer not ready
    for (int m = 0; m < MEMBERS; m++)
      ring_expect_status(node_of(m), 0, MEMBER_STATUS, STATUS_NOT_READY);
    while (cycle - reset_fall_cycle < 600)
      wait_cycles(1);
    release_core_reset();
    wait_cycles(200);
    $display("every link down for 200 cycles after the core reset: mac_port_reset %b, %0d far-end clears after the reset",
             mac_port_reset, port_resets_seen - port_resets_at_reset);
    if (port_reset_dropped)
      model.error("the port reset ended while every link stayed down after the core reset");
    for (int m = 0; m < MEMBERS; m++)
      far.force_down[m] = 0;
    while (!port_reset_dropped && cycle - reset_rise_cycle < 2000)
      wait_cycles(1);
    retrained = 0;
    for (int m = 0; m < MEMBERS; m++)
      retrained += int'(far.trained_after_reset[m] - trained[m]);
    $display("%0d links trained with the port reset after the core reset before it ended", retrained);
    if (retrained == 0)
      model.error("the port reset ended with no link trained with it after the core reset");
    failure_allowed = '0;
    configure(0, TICK_FAST);
    for (int c = 0; c < CHANNELS; c++)
      grant(c, 64);
    wait_cycles(800);
    drain(4000);

    // a fourth reset in which link 0 alone trains and drops, and a fifth in which every link does
    train_inside_reset(8'h01);
    train_inside_reset(ALL_MEMBERS);
  endtask

  // Every link is down when the core reset starts. The links in training are let up inside
  // the reset, train once with the port reset and drop again carrying it, which clears the far
  // end but must not end the port reset. After the core reset some link must still be able to
  // train and carry it, or the port hangs. A training rule given on the command line applies
  // from here on, because the earlier resets of the run would refute it otherwise.
  task automatic train_inside_reset(bit [7:0] training);
    longint drops[MEMBERS];
    int clears;
    bit any_up;
    $display("core reset with every link down, in which links %b train with the port reset and drop again", training);
    far.use_variant_rule();
    set_traffic(1);
    wait_cycles(300);
    failure_allowed = '1;
    for (int m = 0; m < MEMBERS; m++)
      far.force_down[m] = 1;
    wait_cycles(100);
    assert_core_reset();
    while (mac_port_reset !== ALL_MEMBERS[MEMBERS-1:0] && cycle - reset_fall_cycle < 40)
      wait_cycles(1);
    wait_cycles(8);
    clears = port_resets_seen;
    for (int m = 0; m < MEMBERS; m++) begin
      drops[m] = far.retrains[m];
      if (training[m])
        far.force_down[m] = 0;
    end
    wait_cycles(40);
    any_up = 0;
    for (int m = 0; m < MEMBERS; m++) begin
      any_up |= far.link_up[m];
      if (training[m] && far.retrains[m] == drops[m])
        model.error($sformatf("link %0d did not train and drop again inside the core reset", m));
    end
    if (any_up || port_resets_seen == clears)
      model.error($sformatf("links %b did not all carry the port reset down inside the core reset, %0d far-end clears",
                            training, port_resets_seen - clears));
    for (int m = 0; m < MEMBERS; m++)
      far.force_down[m] = 0;
    while (cycle - reset_fall_cycle < 600)
      wait_cycles(1);
    release_core_reset();
    while (!port_reset_dropped && cycle - reset_rise_cycle < 2000)
      wait_cycles(1);
    if (!port_reset_dropped) begin
      model.error($sformatf("the port reset still holds 2000 cycles after a core reset in which links %b trained and dropped",
                            training));
      finish_run();
    end
    failure_allowed = '0;
    configure(0, TICK_FAST);
    for (int c = 0; c < CHANNELS; c++)
      grant(c, 64);
    wait_cycles(600);
    drain(4000);
  endtask

  // The member's MAC is held for a while before its link drops, so it fails with flits both
  // unsent and unacknowledged. The hub must re-spray exactly the entries between the member's
  // own pointers, which restarted at the core reset.
  task automatic fail_after_reset(int member);
    logic [31:0] count_start;
    logic [31:0] count_end;
    logic [31:0] status;
    int unacknowledged;
    ring_read(-1, HUB_RESPRAY_FLITS, count_start);
    far.ready_mode[member] = 1;
    wait_cycles(60);
    failure_allowed[member] = 1;
    far.force_down[member] = 1;
    far.ready_mode[member] = 0;
    wait_respray_idle(8'(1 << member), 3000);
    ring_read(member, MEMBER_STATUS, status);
    ring_read(-1, HUB_RESPRAY_FLITS, count_end);
    unacknowledged = int'(8'(status[15:8] - status[23:16]));
    $display("member %0d failed after the core reset with %0d unacknowledged entries, %0d flits re-sprayed", member,
             unacknowledged, count_end - count_start);
    if (unacknowledged == 0)
      model.error($sformatf("member %0d failed after the core reset with no unacknowledged entry", member));
    if (count_end - count_start != 32'(unacknowledged))
      model.error($sformatf("member %0d failed after the core reset with %0d unacknowledged entries, the hub re-sprayed %0d",
                            member, unacknowledged, count_end - count_start));
    far.force_down[member] = 0;
    rejoin(member);
  endtask

  task automatic test_ring_reset();
    int status;
    logic [31:0] value;
    longint accepted;
    longint beats;
    $display("ring_reset: ring_rst_n alone under full traffic with a frame in flight, then a frame in the first cycle the ring takes one");
    $display("checks: traffic flows through the ring reset, ring_out_valid 0 in it, the frame in flight dropped, configuration and ERROR_CAPTURE kept");
    bring_up(64, TICK_FAST, 32'h0000_0301);
    probes.inject_every_member();
    set_traffic(1);
    wait_cycles(300);

    ring_responses.delete();
    @(negedge ring_clk);
    ring_send(0, 0, HUB_ID, 0);
    ring_rst_n = 0;
    accepted = model.accepted_total;
    beats = total_beats;
    repeat (40) @(negedge ring_clk);
    $display("%0d flits accepted and %0d beats sent during the ring reset", model.accepted_total - accepted,
             total_beats - beats);
    if (model.accepted_total == accepted || total_beats == beats)
      model.error("traffic stopped during the ring reset");
    ring_responses.delete();
    ring_rst_n = 1;

    // the ring logic leaves reset on the fifth edge after the one that captures ring_rst_n high
    repeat (6) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_send(0, 0, HUB_CONTROL, 0);
    ring_response(0, 0, HUB_CONTROL, 0, status, value);
    $display("frame in the first cycle after the ring reset: status %0d, data %h", status, value);
    if (status != STATUS_DONE || value !== 32'h0000_0301)
      model.error($sformatf("first frame after the ring reset: status %0d data %h", status, value));
    ring_expect(0, MEMBER_TICK, TICK_FAST);
    ring_expect(MEMBERS - 1, MEMBER_CONTROL, 1);
    probes.expect_every_error_capture();
    hub_status(value);
    if (value[7:0] != ALL_MEMBERS)
      model.error($sformatf("hub live mask %b after the ring reset", value[7:0]));
    drain(4000);
  endtask

  // in0 holds a head of the channel, in0_ready has been low for 64 cycles and the far end holds
  // nothing of it, so every pool of the channel is empty
  task automatic wait_channel_starved(int channel, int limit);
    longint start = cycle;
    int low_run = 0;
    while (!(low_run >= 64 && far.occupancy[channel] == 0 && stream_valid[0] && stream_channel[0] == channel)
           && cycle - start < limit) begin
      wait_cycles(1);
      low_run = in0_ready === 1'b0 ? low_run + 1 : 0;
    end
  endtask

  // every channel on every member, each channel withheld in turn, except one whose saturated
  // grant keeps its pools from emptying
  task automatic measure_credit_latency();
    int largest = -1;
    longint start;
    // a report on one link pulses peer credit to the others, so ticks are stopped to
    // keep the members that hold the withheld channel from a credit timeout
    for (int m = 0; m < MEMBERS; m++)
      ring_write(m, MEMBER_TICK, 32'h000F_FFFF);
    ring_write(-1, HUB_CONTROL, 0);
    traffic[1] = 0;
    traffic[0] = 1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (model.granted[c] >= FREE_POOL_LIMIT)
        continue;
      far.channel_report_enable[c] = 0;
      channel_mask[0] = 8'(1 << c);
      for (int m = 0; m < MEMBERS; m++) begin
        wait_channel_starved(c, 4000);
        latency_result = -1;
        latency_armed = 1;
        far.inject_channel = c;
        far.inject_link = m;
        start = cycle;
        while (latency_armed && cycle - start < 200)
          wait_cycles(1);
        if (latency_armed) begin
          latency_armed = 0;
          model.error($sformatf("in0_ready did not rise after a credit report of channel %0d on member %0d", c, m));
        end else begin
          $display("credit report of channel %0d on member %0d usable after %0d cycles", c, m, latency_result);
          if (latency_result > largest)
            largest = int'(latency_result);
        end
      end
      far.channel_report_enable[c] = 1;
    end
    traffic[0] = 0;
    $display("FIGURE credit_latency_cycles %0d", largest);
    if (largest > CREDIT_LATENCY_LIMIT || largest < 0)
      model.error($sformatf("credit latency %0d, the specification's limit is %0d", largest, CREDIT_LATENCY_LIMIT));
    else if (largest != CREDIT_LATENCY)
      model.error($sformatf("credit latency %0d, the interface gives %0d", largest, CREDIT_LATENCY));
  endtask

  // Several links report one channel with one count in one cycle. One report is taken, that of
  // the lowest reporting member above the member taken last, or else of the lowest, and its
  // credit sends the starved head of the channel to that member. The first report on every link
  // finds where the rotation stands. Every link then reports each channel until every member has
  // taken the credit once, which tests each member's precedence over every other, and channel 0
  // also takes reports on smaller sets of links.
  localparam bit [7:0] REPORT_SETS[10] = '{8'h05, 8'h05, 8'h05, 8'h0A, 8'h09, 8'h06, 8'h0C, 8'h90, 8'h90, 8'h60};

  task automatic concurrent_report(int channel, bit [7:0] links, inout int last);
    longint start;
    longint flits[MEMBERS];
    bit [7:0] takers;
    int taken;
    int expected;
    if ($countones(links) < 2)
      return;
    wait_channel_starved(channel, 4000);
    for (int m = 0; m < MEMBERS; m++)
      flits[m] = probes.channel_flits[m][channel];
    far.inject_channel = channel;
    far.inject_links = links;
    start = cycle;
    takers = 0;
    while (takers == 0 && cycle - start < 200) begin
      wait_cycles(1);
      for (int m = 0; m < MEMBERS; m++)
        takers[m] = probes.channel_flits[m][channel] != flits[m];
    end
    wait_cycles(32);
    for (int m = 0; m < MEMBERS; m++)
      takers[m] = probes.channel_flits[m][channel] != flits[m];
    taken = -1;
    for (int m = MEMBERS - 1; m >= 0; m--)
      if (takers[m])
        taken = m;
    expected = report_taken(links, last, MEMBERS);
    $display("reports of channel %0d on links %b after %s: members %b took the credit", channel, links,
             last < -1 ? "an unknown member" : $sformatf("member %0d", last), takers);
    if ($countones(takers) != 1) begin
      model.error($sformatf("reports of channel %0d on links %b in one cycle: members %b took the credit, not one", channel,
                            links, takers));
    end else begin
      if (last >= -1 && taken != expected)
        model.error($sformatf("reports of channel %0d on links %b in one cycle after member %0d: member %0d took the credit, the rotation gives member %0d",
                              channel, links, last, taken, expected));
      last = taken;
    end
  endtask

  task automatic concurrent_reports();
    int last;
    $display("reports of one channel on several links in one cycle, with the channel's pools empty");
    traffic[1] = 0;
    traffic[0] = 1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (model.granted[c] >= FREE_POOL_LIMIT)
        continue;
      far.channel_report_enable[c] = 0;
      channel_mask[0] = 8'(1 << c);
      last = -2;
      for (int i = 0; i <= MEMBERS; i++)
        concurrent_report(c, ALL_MEMBERS, last);
      if (c == 0)
        foreach (REPORT_SETS[i])
          concurrent_report(c, REPORT_SETS[i] & ALL_MEMBERS, last);
      far.channel_report_enable[c] = 1;
    end
    traffic[0] = 0;
    channel_mask[0] = 8'hFF;
  endtask

  task automatic test_registers();
    bit defined;
    logic [31:0] expected;
    $display("registers: every hub and member register over the ring, reset values, access, counters under traffic");
    $display("checks: reset values, read-write masks, status codes, grant saturation, counters against the bench, counter reads under traffic against the pins, pointers held at rest, credit latency on every channel and member, one report taken of several in one cycle");
    start_resets();
    wait_links_up(ALL_MEMBERS, 400);

    // hub reset values
    for (int address = HUB_ID; address <= HUB_RESPRAY_DROPS; address++)
      if (address != HUB_STATUS && address != HUB_GRANT) begin
        expected = hub_reset_value(address, defined);
        ring_expect(-1, address, expected);
      end
    ring_expect(-1, HUB_STATUS, 0);
    ring_expect(-1, HUB_GRANT, 0);
    for (int m = 0; m < 8; m++)
      if (m < MEMBERS)
        ring_expect(-1, HUB_RESPRAY_LATENCY + m, 0);
      else
        ring_expect_status(0, 0, HUB_RESPRAY_LATENCY + m, STATUS_NO_REGISTER);
    for (int c = 0; c < CHANNELS; c++)
      for (int m = 0; m <= FREE_POOL; m++)
        if (m < MEMBERS || m == FREE_POOL)
          ring_expect(-1, pool_address(c, m), 0);
        else
          ring_expect_status(0, 0, pool_address(c, m), STATUS_NO_REGISTER);
    ring_expect_status(0, 0, 8'h08, STATUS_NO_REGISTER);
    ring_expect_status(0, 0, pool_address(7, 9), STATUS_NO_REGISTER);
    ring_expect_status(0, 0, 8'hFF, STATUS_NO_REGISTER);
    ring_expect_status(15, 0, 0, STATUS_UNCLAIMED);
    if (MEMBERS < 8)
      ring_expect_status(MEMBERS + 1, 0, 0, STATUS_UNCLAIMED);

    // member reset values
    for (int m = 0; m < MEMBERS; m++) begin
      for (int address = MEMBER_CONTROL; address <= MEMBER_ERROR_CAPTURE; address++)
        if (address != MEMBER_STATUS) begin
          expected = member_reset_value(address, defined);
          ring_expect(m, address, expected);
        end
      ring_expect(m, MEMBER_STATUS, 32'h6);
      ring_expect_status(node_of(m), 0, MEMBER_UNMAPPED, STATUS_NO_REGISTER);
    end

    // access rules
    ring_write(-1, HUB_ID, 0);
    ring_expect(-1, HUB_ID, HUB_ID_VALUE);
    ring_write(-1, HUB_CONTROL, 32'hFFFF_FFFF);
    ring_expect(-1, HUB_CONTROL, writable_mask(0, HUB_CONTROL));
    ring_write(-1, HUB_CONTROL, 0);
    ring_write(0, MEMBER_TICK, 32'hFFFF_FFFF);
    ring_expect(0, MEMBER_TICK, writable_mask(1, MEMBER_TICK));
    ring_write(0, MEMBER_CONTROL, 32'hFFFF_FFFE);
    ring_expect(0, MEMBER_CONTROL, 0);
    ring_write(0, MEMBER_TX_FLITS, 32'h1234);
    ring_expect(0, MEMBER_TX_FLITS, 0);
    ring_write(0, MEMBER_INJECT, 32'hFFFF_F001);
    ring_expect(0, MEMBER_INJECT, 32'h0000_0001);
    ring_write(0, MEMBER_ERROR_CAPTURE, 32'hFFFF_FFFF);
    ring_expect(0, MEMBER_ERROR_CAPTURE, 0);

    // grants reach the free pool and saturate
    grant(2, 5);
    ring_expect(-1, pool_address(2, FREE_POOL), 5);
    grant(2, FREE_POOL_LIMIT);
    ring_expect(-1, pool_address(2, FREE_POOL), FREE_POOL_LIMIT);
    model.granted[2] = FREE_POOL_LIMIT;

    // counters under traffic, with writes under traffic
    configure(0, TICK_FAST);
    for (int c = 0; c < CHANNELS; c++)
      if (c != 2)
        grant(c, 64);
    set_traffic(1);
    wait_cycles(600);
    ring_write(-1, HUB_CONTROL, 32'h0000_0401);
    ring_expect(-1, HUB_CONTROL, 32'h0000_0401);
    ring_write(0, MEMBER_TICK, 100);
    ring_expect(0, MEMBER_TICK, 100);
    wait_cycles(600);
    for (int m = -1; m < MEMBERS; m++)
      timed_count_read(m);
    drain(4000);
    ring_expect(-1, HUB_IN0_FLITS, 32'(model.accepted[0]));
    ring_expect(-1, HUB_IN1_FLITS, 32'(model.accepted[1]));
    ring_expect(-1, HUB_RESPRAY_FLITS, 0);
    ring_expect(-1, HUB_RESPRAY_DROPS, 0);
    ring_expect(-1, HUB_STATUS, 32'(ALL_MEMBERS));
    for (int m = 0; m < MEMBERS; m++) begin
      ring_expect(m, MEMBER_TX_FLITS, 32'(far.flits[m]));
      ring_expect(m, MEMBER_ACK_ERRORS, 0);
      probes.status_at_rest(m);
    end
    ring_expect(0, MEMBER_INJECT, 0);
    ring_expect(0, MEMBER_CORRECTED, 1);
    probes.expect_every_error_capture();

    measure_credit_latency();
    concurrent_reports();
    drain(4000);
  endtask

  // mac_ready is dropped in the cycle after beat p+1 is seen, so that under a steady stream the
  // beat missing from the gap is beat p. Attempts repeat until each position was hit.
  localparam int DROP_LENGTHS[3] = '{1, 2, 5};
  localparam int DROP_ATTEMPTS = 12;

  task automatic test_ready_drop();
    $display("ready_drop: mac_ready low for 1, 2 and 5 cycles ahead of each beat of a flit on every member under full load");
    $display("checks: no beat more than two cycles after mac_ready fell, every position hit on every member, delivery once");
    bring_up(128, TICK_RESET);
    set_traffic(1);
    wait_cycles(600);
    foreach (DROP_LENGTHS[i]) begin
      for (int m = 0; m < MEMBERS; m++)
        drop_hits[m] = '0;
      for (int attempt = 0; attempt < DROP_ATTEMPTS; attempt++)
        for (int position = 0; position < 4; position++) begin
          for (int m = 0; m < MEMBERS; m++)
            if (!drop_hits[m][position]) begin
              drop_position[m] = position;
              drop_length[m] = DROP_LENGTHS[i];
              drop_armed[m] = 1;
            end
          wait_cycles(DROP_LENGTHS[i] + 20);
          for (int m = 0; m < MEMBERS; m++)
            drop_armed[m] = 0;
        end
      for (int m = 0; m < MEMBERS; m++) begin
        $display("member %0d: mac_ready low for %0d cycles ahead of beats %b", m, DROP_LENGTHS[i], drop_hits[m]);
        for (int position = 0; position < 4; position++)
          if (!drop_hits[m][position])
            model.error($sformatf("member %0d: mac_ready never fell for %0d cycles ahead of beat %0d", m,
                                  DROP_LENGTHS[i], position));
      end
    end
    drain(4000);
  endtask

  task automatic test_ready_toggle();
    real share;
    $display("ready_toggle: mac_ready toggles every cycle on every member under full load");
    $display("checks: no beat two cycles after a low mac_ready, beat order, delivery once in sequence, beats in half the cycles");
    bring_up(128, TICK_RESET);
    set_traffic(1);
    wait_cycles(600);
    far.restart_ready(cycle + 1);
    for (int m = 0; m < MEMBERS; m++)
      far.ready_mode[m] = READY_TOGGLE;
    wait_cycles(200);
    open_window();
    wait_cycles(3000);
    window_active = 0;
    for (int m = 0; m < MEMBERS; m++) begin
      share = real'(window_beats[m]) / real'(window_cycles);
      $display("member %0d: %0d beats in %0d cycles with mac_ready toggling", m, window_beats[m], window_cycles);
      if (share < 0.45)
        model.error($sformatf("member %0d sent %0d beats in %0d cycles with mac_ready high in every other cycle", m,
                              window_beats[m], window_cycles));
    end
    for (int m = 0; m < MEMBERS; m++)
      far.ready_mode[m] = READY_LINK;
    drain(4000);
  endtask

  // mac_ready toggles from the first cycle after each reset, in which it is low, while ingress
  // offers flits throughout
  task automatic test_ready_reset();
    $display("ready_reset: mac_ready low in the first cycle after a core reset, a ring reset and each member's rejoin, then toggling, under full load");
    $display("checks: no beat two cycles after a low mac_ready, flits offered from the first cycle, delivery once");
    for (int m = 0; m < MEMBERS; m++)
      far.ready_mode[m] = READY_TOGGLE;
    set_traffic(1);
    start_resets();
    far.restart_ready(cycle + 1);
    configure(128, TICK_FAST);
    wait_cycles(600);

    // core reset
    assert_core_reset();
    failure_allowed = '1;
    while (cycle - reset_fall_cycle < 600)
      wait_cycles(1);
    release_core_reset();
    far.restart_ready(cycle + 1);
    if (!stream_valid[0] || !stream_valid[1])
      model.error("ingress offers no flit in the first cycle after the core reset");
    while (!port_reset_dropped && cycle - reset_rise_cycle < 2000)
      wait_cycles(1);
    failure_allowed = '0;
    configure(0, TICK_FAST);
    for (int c = 0; c < CHANNELS; c++)
      grant(c, 64);
    wait_cycles(600);

    // ring reset
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (40) @(negedge ring_clk);
    ring_rst_n = 1;
    far.restart_ready(cycle + 1);
    wait_cycles(600);
    ring_expect(0, MEMBER_TICK, TICK_FAST);

    // rejoin after a link down, with mac_ready low in the first cycle of the link
    for (int k = 0; k < MEMBERS; k++) begin
      failure_allowed[k] = 1;
      far.force_down[k] = 1;
      wait_cycles(40);
      wait_respray_idle(8'(1 << k), 3000);
      far.force_down[k] = 0;
      rejoin(k);
      wait_cycles(200);
    end
    for (int m = 0; m < MEMBERS; m++)
      far.ready_mode[m] = READY_LINK;
    drain(4000);
  endtask

  task automatic run_test();
    if (test_name == "registers" && !$test$plusargs("max_cycles"))
      watchdog_limit = 250000;
    if (test_name == "errors" && !$test$plusargs("max_cycles"))
      watchdog_limit = 160000;
    if (test_name == "core_reset" && !$test$plusargs("max_cycles"))
      watchdog_limit = 100000;
    if (test_name == "credit_timeout" && !$test$plusargs("max_cycles"))
      watchdog_limit = 120000;
    case (test_name)
      "workload": test_workload();
      "link_down": test_link_down();
      "credit_timeout": test_credit_timeout();
      "all_fail": test_all_fail();
      "rejoin": test_rejoin();
      "congestion": test_congestion();
      "rebalance": test_rebalance();
      "starve": test_starve();
      "errors": test_errors();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "registers": test_registers();
      "ready_drop": test_ready_drop();
      "ready_toggle": test_ready_toggle();
      "ready_reset": test_ready_reset();
      default: model.error($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  endtask

  // watchdog

  initial begin
    longint limit;
    if ($value$plusargs("max_cycles=%d", limit))
      watchdog_limit = limit;
    wait (cycle >= watchdog_limit);
    $display("ERROR watchdog: run still going at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // The design's assertions and the pin checks wait until the reset held from
  // time 0 has reached every register. A netlist in gate-level simulation
  // starts from random state, so nothing it drives means anything before.
  initial begin
    $assertoff;
    wait (cycle >= RESET_ACTED_CYCLE);
    $asserton;
  end

  initial begin
    int seed;
    model = new(MEMBERS);
    bench_model = model;
    far = new(MEMBERS, model);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ seed;
    far.random_state = 32'h2545_F491 ^ seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    cycle = 0;
    rst_n = 0;
    ring_rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    ring_in_valid = 0;
    ring_in_data = '0;
    in0_valid = 0;
    in1_valid = 0;
    mac_ready = '0;
    mac_link_up = '0;
    mac_credit_valid = '0;
    mac_ack_valid = '0;
    for (int s = 0; s < 2; s++) begin
      channel_mask[s] = 8'hFF;
      load_percent[s] = 100;
    end
    for (int m = 0; m < MEMBERS; m++)
      drop_gap_cycle[m] = -1;
    run_test();
  end

endmodule
