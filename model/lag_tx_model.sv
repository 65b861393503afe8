package lag_tx_model_pkg;

  localparam int CHANNELS = 8;
  localparam int MAX_MEMBERS = 8;

  // ring status codes
  localparam int STATUS_DONE = 0;
  localparam int STATUS_NOT_READY = 1;
  localparam int STATUS_NO_REGISTER = 2;
  localparam int STATUS_UNCLAIMED = 7;

  // hub registers
  localparam int HUB_ID = 8'h00;
  localparam int HUB_CONTROL = 8'h01;
  localparam int HUB_STATUS = 8'h02;
  localparam int HUB_GRANT = 8'h03;
  localparam int HUB_IN0_FLITS = 8'h04;
  localparam int HUB_IN1_FLITS = 8'h05;
  localparam int HUB_RESPRAY_FLITS = 8'h06;
  localparam int HUB_RESPRAY_DROPS = 8'h07;
  localparam int HUB_RESPRAY_LATENCY = 8'h10;
  localparam int HUB_POOL = 8'h40;
  localparam logic [31:0] HUB_ID_VALUE = 32'h4C41_4701;
  localparam int FREE_POOL = 8;

  // member registers
  localparam int MEMBER_CONTROL = 8'h00;
  localparam int MEMBER_TICK = 8'h01;
  localparam int MEMBER_STATUS = 8'h02;
  localparam int MEMBER_INJECT = 8'h03;
  localparam int MEMBER_CORRECTED = 8'h04;
  localparam int MEMBER_UNCORRECTED = 8'h05;
  localparam int MEMBER_SIDEBAND_ERRORS = 8'h06;
  localparam int MEMBER_TX_FLITS = 8'h07;
  localparam int MEMBER_ACK_ERRORS = 8'h08;
  localparam int MEMBER_ERROR_CAPTURE = 8'h09;
  localparam int MEMBER_REGISTERS = 10;
  localparam int MEMBER_UNMAPPED = 8'h0A;
  localparam logic [31:0] TICK_RESET = 32'd1023;

  // failure causes in member STATUS[5:4]
  localparam int CAUSE_RING_DISABLE = 0;
  localparam int CAUSE_LINK_DOWN = 1;
  localparam int CAUSE_CREDIT_TIMEOUT = 2;
  localparam int CAUSE_ACK_TIMEOUT = 3;

  // limits of the specification, and the latencies that the interface fixes below them
  localparam int CREDIT_LATENCY_LIMIT = 7;
  localparam int RESPRAY_LATENCY_LIMIT = 10;
  localparam int CREDIT_LATENCY = 5;
  localparam int RESPRAY_LATENCY = 7;
  localparam int MEMBER_POOL_LIMIT = 1023;
  localparam int FREE_POOL_LIMIT = 8191;

  function automatic int pool_address(int channel, int pool);
    return HUB_POOL + 16 * channel + pool;
  endfunction

  function automatic int hub_reset_value(int address, output bit defined);
    defined = 1;
    if (address == HUB_ID)
      return HUB_ID_VALUE;
    if (address == HUB_CONTROL || (address >= HUB_IN0_FLITS && address <= HUB_RESPRAY_DROPS))
      return 0;
    if (address >= HUB_RESPRAY_LATENCY && address < HUB_RESPRAY_LATENCY + MAX_MEMBERS)
      return 0;
    if (address >= HUB_POOL && address < HUB_POOL + 16 * CHANNELS && (address - HUB_POOL) % 16 <= FREE_POOL)
      return 0;
    defined = 0;
    return 0;
  endfunction

  function automatic int member_reset_value(int address, output bit defined);
    defined = 1;
    case (address)
      MEMBER_CONTROL: return 0;
      MEMBER_TICK: return TICK_RESET;
      MEMBER_INJECT: return 0;
      MEMBER_ERROR_CAPTURE: return 0;
      MEMBER_CORRECTED, MEMBER_UNCORRECTED, MEMBER_SIDEBAND_ERRORS, MEMBER_TX_FLITS, MEMBER_ACK_ERRORS: return 0;
      default: defined = 0;
    endcase
    return 0;
  endfunction

  // mask of the bits that a read-write register holds
  function automatic logic [31:0] writable_mask(int node, int address);
    if (node == 0 && address == HUB_CONTROL)
      return 32'h0000_FF01;
    if (node != 0 && address == MEMBER_CONTROL)
      return 32'h0000_0001;
    if (node != 0 && address == MEMBER_TICK)
      return 32'h000F_FFFF;
    if (node != 0 && address == MEMBER_INJECT)
      return 32'h0000_0FFF;
    return 32'h0;
  endfunction

  // ERROR_CAPTURE as the first uncorrectable read leaves it
  function automatic logic [31:0] error_capture_value(bit respray, int entry, logic [7:0] words, bit sideband);
    return {8'd0, 8'(entry), 5'd0, respray, words, sideband, 1'b1};
  endfunction

  // the register after one cycle: a new error loads it while [0] is 0, and otherwise a write clears it
  function automatic logic [31:0] error_capture_next(logic [31:0] value, bit write, bit respray, int entry,
                                                     logic [7:0] words, bit sideband);
    if (!value[0] && (words != 0 || sideband))
      return error_capture_value(respray, entry, words, sideband);
    if (write)
      return 0;
    return value;
  endfunction

  // the member whose report is taken when several deliver one channel in one cycle, the lowest
  // above the member taken last or else the lowest; last is -1 after a core reset
  function automatic int report_taken(bit [7:0] reporting, int last, int members);
    for (int m = last + 1; m < members; m++)
      if (reporting[m])
        return m;
    for (int m = 0; m < members; m++)
      if (reporting[m])
        return m;
    return -1;
  endfunction

  // one rebalancing move out of a free pool: the destination is the smallest live pool below the
  // cap, ties going to the lowest member, or -1 when every pool is full
  function automatic int rebalance_destination(int pools[MAX_MEMBERS], int members);
    int destination = -1;
    for (int m = 0; m < members; m++)
      if (pools[m] < MEMBER_POOL_LIMIT && (destination < 0 || pools[m] < pools[destination]))
        destination = m;
    return destination;
  endfunction

  // the pool of every member once a free pool of the given count has emptied, one move at a time
  function automatic void rebalance_from_free(inout int pools[MAX_MEMBERS], input int members, int credits);
    for (int i = 0; i < credits; i++) begin
      int destination;
      destination = rebalance_destination(pools, members);
      if (destination < 0)
        return;
      pools[destination]++;
    end
  endfunction

  // the pick of a credit in cycle p shows as in0_ready rising in cycle p + 1, because
  // in0_ready is registered behind the skid buffer
  function automatic int credit_latency(longint report_cycle, longint ready_rise_cycle);
    return int'((ready_rise_cycle - 1) - report_cycle);
  endfunction

  class lag_tx_model;

    int members;
    int errors;
    int error_prints;
    string first_error;

    // every accepted flit by channel and sequence
    logic [511:0] expected_data[int];
    logic [6:0] expected_tail[int];
    bit expected_poison[int];
    bit stale[int];
    bit may_lose[int];

    // delivery in sequence order after reordering
    int next_sequence[CHANNELS];
    int top_sequence[CHANNELS];
    logic [511:0] held_data[int];
    logic [6:0] held_tail[int];
    bit held_poison[int];
    bit delivered[int];
    logic [511:0] delivered_data[int];

    longint accepted[2];
    longint accepted_total;
    longint delivered_total;
    longint lost_total;
    longint stale_total;
    int unknown_losses_allowed;
    int granted[CHANNELS];
    int poisoned_seen;

    // port reset: flits accepted before the core reset ended are old, and one that reaches
    // the far end between two of its clears is held there until the next clear
    bit in_port_reset;
    bit in_core_reset;
    bit old[int];
    bit kept_old[int];
    int base_sequence[CHANNELS];
    int clears;
    longint old_kept_between_clears;

    // ERROR_CAPTURE and the uncorrectable reads of each member, with a mask of the fields that the
    // bench knows
    logic [31:0] error_capture[MAX_MEMBERS];
    logic [31:0] error_capture_known[MAX_MEMBERS];
    longint uncorrected_reads[MAX_MEMBERS];
    longint sideband_reads[MAX_MEMBERS];

    function new(int members);
      this.members = members;
      clear_port();
      clear_member_registers();
      accepted[0] = 0;
      accepted[1] = 0;
    endfunction

    function void error(string message);
      errors++;
      if (errors == 1)
        first_error = message;
      if (error_prints < 30) begin
        error_prints++;
        $display("ERROR %s", message);
      end
    endfunction

    function int key(int channel, int sequence_number);
      return (channel << 16) | (sequence_number & 16'hFFFF);
    endfunction

    function void clear_port();
      for (int c = 0; c < CHANNELS; c++) begin
        granted[c] = 0;
        next_sequence[c] = 0;
        top_sequence[c] = -1;
      end
    endfunction

    // ingress side

    function void accept(int stream, int channel, int sequence_number, logic [511:0] data, logic last, logic [5:0] length);
      int k = key(channel, sequence_number);
      if (expected_data.exists(k) && !stale.exists(k))
        error($sformatf("in%0d: channel %0d sequence %0d accepted twice", stream, channel, sequence_number));
      expected_data[k] = data;
      expected_tail[k] = {last, length};
      if (stale.exists(k))
        stale.delete(k);
      if (in_core_reset)
        old[k] = 1;
      if (sequence_number > top_sequence[channel])
        top_sequence[channel] = sequence_number;
      accepted[stream]++;
      accepted_total++;
    endfunction

    function void grant(int channel, int count);
      granted[channel] += count;
    endfunction

    function void expect_poison(int channel, int sequence_number);
      expected_poison[key(channel, sequence_number)] = 1;
    endfunction

    function void allow_unknown_loss();
      unknown_losses_allowed++;
    endfunction

    function void allow_loss(int channel, int sequence_number);
      may_lose[key(channel, sequence_number)] = 1;
    endfunction

    // accepted flits that have not reached the far end and may not be lost
    function int missing();
      int count = 0;
      foreach (expected_data[k])
        if (!held_data.exists(k) && !may_lose.exists(k))
          count++;
      return count;
    endfunction

    // flits accepted and not delivered when a core reset starts may be lost, and the
    // hub's credits are gone
    function void begin_port_reset();
      foreach (expected_data[k])
        if (!delivered.exists(k)) begin
          may_lose[k] = 1;
          old[k] = 1;
        end
      foreach (delivered[k])
        old[k] = 1;
      for (int c = 0; c < CHANNELS; c++)
        granted[c] = 0;
      in_port_reset = 1;
      in_core_reset = 1;
      clears = 0;
    endfunction

    // base is the first sequence of each channel accepted after the core reset
    function void end_core_reset(int base[CHANNELS]);
      in_core_reset = 0;
      base_sequence = base;
    endfunction

    function bit resetting();
      return in_port_reset;
    endfunction

    // at every clear old flits still undelivered become stale, and a flit accepted after the
    // core reset must not have reached the far end yet, or the clear has lost it
    function void far_end_cleared();
      int pending[$];
      foreach (expected_data[k])
        if (!delivered.exists(k) && old.exists(k))
          pending.push_back(k);
        else if (!old.exists(k) && (delivered.exists(k) || held_data.exists(k)))
          error($sformatf("channel %0d sequence %0d, accepted after the core reset, was lost to a far-end clear",
                          k >> 16, k & 16'hFFFF));
      foreach (delivered[k])
        if (!old.exists(k) && !expected_data.exists(k))
          error($sformatf("channel %0d sequence %0d, accepted after the core reset, was lost to a far-end clear",
                          k >> 16, k & 16'hFFFF));
      foreach (pending[i]) begin
        stale[pending[i]] = 1;
        stale_total++;
        expected_data.delete(pending[i]);
        expected_tail.delete(pending[i]);
        may_lose.delete(pending[i]);
      end
      if (clears > 0)
        old_kept_between_clears += kept_old.size();
      clears++;
      kept_old.delete();
      held_data.delete();
      held_tail.delete();
      held_poison.delete();
      delivered.delete();
      delivered_data.delete();
      for (int c = 0; c < CHANNELS; c++) begin
        next_sequence[c] = base_sequence[c];
        if (top_sequence[c] < base_sequence[c] - 1)
          top_sequence[c] = base_sequence[c] - 1;
      end
    endfunction

    // every member dropped mac_port_reset: nothing from before the core reset may be left
    // at the far end
    function void port_reset_ended();
      in_port_reset = 0;
      if (kept_old.size() > 0)
        error($sformatf("the far end still holds %0d flits from before the core reset after the port reset",
                        kept_old.size()));
      foreach (old[k])
        if (expected_data.exists(k)) begin
          stale[k] = 1;
          stale_total++;
          expected_data.delete(k);
          expected_tail.delete(k);
          may_lose.delete(k);
        end
      old.delete();
    endfunction

    // member registers

    function void clear_member_registers();
      for (int m = 0; m < MAX_MEMBERS; m++) begin
        error_capture[m] = 0;
        error_capture_known[m] = '1;
        uncorrected_reads[m] = 0;
        sideband_reads[m] = 0;
      end
    endfunction

    // one cycle of a member's ERROR_CAPTURE with a ring write, a read with uncorrectable words or
    // sideband, or both; an entry of -1 is one that the bench cannot tell
    function void error_capture_cycle(int member, bit write, bit respray, int entry, logic [7:0] words, bit sideband);
      logic [31:0] next;
      next = error_capture_next(error_capture[member], write, respray, entry < 0 ? 0 : entry, words, sideband);
      if (next[0] && !error_capture[member][0])
        error_capture_known[member] = entry < 0 ? 32'hFF00_FFFF : '1;
      else if (!next[0])
        error_capture_known[member] = '1;
      error_capture[member] = next;
      uncorrected_reads[member] += $countones(words);
      sideband_reads[member] += sideband;
    endfunction

    function void uncorrectable_read(int member, bit respray, int entry, logic [7:0] words, bit sideband = 0);
      error_capture_cycle(member, 0, respray, entry, words, sideband);
    endfunction

    function void error_capture_write(int member);
      error_capture_cycle(member, 1, 0, 0, 0, 0);
    endfunction

    // far end side: the first copy of a channel and sequence

    function void arrive(int link, int channel, int sequence_number, logic [511:0] data, logic last,
                         logic [5:0] length, logic poison);
      int k = key(channel, sequence_number);
      if (in_port_reset && (stale.exists(k) || old.exists(k))) begin
        kept_old[k] = 1;
        return;
      end
      if (stale.exists(k) || old.exists(k)) begin
        error($sformatf("link %0d: channel %0d sequence %0d, accepted before the far end last cleared, was delivered after it",
                        link, channel, sequence_number));
        return;
      end
      if (!expected_data.exists(k)) begin
        error($sformatf("link %0d: channel %0d sequence %0d was never accepted", link, channel, sequence_number));
        return;
      end
      if (sequence_number < next_sequence[channel] || held_data.exists(k)) begin
        error($sformatf("link %0d: channel %0d sequence %0d delivered twice", link, channel, sequence_number));
        return;
      end
      held_data[k] = data;
      held_tail[k] = {last, length};
      held_poison[k] = poison;
      release_in_order(channel);
    endfunction

    // a later copy that the far end discards
    function void duplicate(int link, int channel, int sequence_number, logic [511:0] data, logic poison);
      int k = key(channel, sequence_number);
      logic [511:0] original;
      if (delivered_data.exists(k))
        original = delivered_data[k];
      else if (expected_data.exists(k))
        original = expected_data[k];
      else begin
        if (!stale.exists(k))
          error($sformatf("link %0d: duplicate of channel %0d sequence %0d that was never accepted",
                          link, channel, sequence_number));
        return;
      end
      if (!poison && !expected_poison.exists(k) && data !== original)
        error($sformatf("link %0d: duplicate of channel %0d sequence %0d carries other data", link, channel, sequence_number));
    endfunction

    function void check_flit(int channel, int sequence_number);
      int k = key(channel, sequence_number);
      bit poison_expected = expected_poison.exists(k);
      if (held_poison[k] !== poison_expected)
        error($sformatf("channel %0d sequence %0d delivered with poison %0d, expected %0d",
                        channel, sequence_number, held_poison[k], poison_expected));
      if (held_poison[k]) begin
        poisoned_seen++;
        $display("channel %0d sequence %0d delivered poisoned", channel, sequence_number);
      end
      else if (held_data[k] !== expected_data[k])
        error($sformatf("channel %0d sequence %0d delivered with wrong data", channel, sequence_number));
      if (held_tail[k] !== expected_tail[k])
        error($sformatf("channel %0d sequence %0d delivered with last/length %h, expected %h",
                        channel, sequence_number, held_tail[k], expected_tail[k]));
    endfunction

    function void deliver(int channel, int sequence_number);
      int k = key(channel, sequence_number);
      check_flit(channel, sequence_number);
      delivered[k] = 1;
      delivered_data[k] = expected_data[k];
      delivered_total++;
      held_data.delete(k);
      held_tail.delete(k);
      held_poison.delete(k);
      expected_data.delete(k);
      expected_tail.delete(k);
      may_lose.delete(k);
    endfunction

    function void release_in_order(int channel);
      while (held_data.exists(key(channel, next_sequence[channel]))) begin
        deliver(channel, next_sequence[channel]);
        next_sequence[channel]++;
      end
    endfunction

    // every accepted flit must have arrived once, apart from the losses that the run allowed
    function void finish();
      int unknown = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int s = next_sequence[c]; s <= top_sequence[c]; s++) begin
          int k;
          k = key(c, s);
          if (held_data.exists(k))
            deliver(c, s);
          else if (!expected_data.exists(k) || stale.exists(k))
            continue;
          else if (may_lose.exists(k)) begin
            lost_total++;
            expected_data.delete(k);
          end else begin
            unknown++;
            lost_total++;
            if (unknown > unknown_losses_allowed)
              error($sformatf("channel %0d sequence %0d was accepted and never delivered", c, s));
          end
        end
        next_sequence[c] = top_sequence[c] + 1;
      end
      if (unknown < unknown_losses_allowed)
        error($sformatf("%0d flits were expected lost to sideband errors, %0d were", unknown_losses_allowed, unknown));
    endfunction

  endclass

  // Where the bench is built with the capture probes, they count themselves here, stamp each
  // member's last ring write and last error, and report to the bench's model.
  int error_capture_probes = 0;
  realtime error_capture_write_at[MAX_MEMBERS];
  realtime error_capture_error_at[MAX_MEMBERS];
  int error_capture_meetings[MAX_MEMBERS][2];
  lag_tx_model bench_model;

endpackage
