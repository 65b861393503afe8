module lag_tx_probes #(
  parameter int MEMBERS = 8
);

  timeunit 1ns;
  timeprecision 1ps;

  import lag_tx_model_pkg::*;

  localparam logic [7:0] ALL_MEMBERS = 8'((1 << MEMBERS) - 1);

  // reports held back at the pins
  bit [CHANNELS-1:0] silent_channels[MEMBERS];
  bit [MEMBERS-1:0] silent_acks;

  function automatic void hold_back(int member, inout bit credit_valid, input logic [2:0] credit_channel,
                                    inout bit ack_valid);
    if (credit_valid && silent_channels[member][credit_channel])
      credit_valid = 0;
    if (silent_acks[member])
      ack_valid = 0;
  endfunction

  // poison expected from double errors
  int poison_pending[MEMBERS];

  // cycle of each member's last flit of each channel at the MAC, and its count
  longint channel_sent[MEMBERS][CHANNELS];
  longint channel_flits[MEMBERS][CHANNELS];

  function automatic void mac_beat(int member, logic [1:0] number, logic [2:0] channel, logic [15:0] sequence_number,
                                   logic poison);
    if (number == 0) begin
      channel_sent[member][channel] = lag_tx_env.cycle;
      channel_flits[member][channel]++;
    end
    if (number == 0 && poison === 1'b1 && poison_pending[member] > 0) begin
      poison_pending[member]--;
      lag_tx_env.model.expect_poison(channel, sequence_number);
    end
  endfunction

  task automatic wait_cycles(int count);
    lag_tx_env.wait_cycles(count);
  endtask

  task automatic read_counters(int member, output logic [31:0] corrected, output logic [31:0] uncorrected,
                               output logic [31:0] sideband);
    lag_tx_env.ring_read(member, MEMBER_CORRECTED, corrected);
    lag_tx_env.ring_read(member, MEMBER_UNCORRECTED, uncorrected);
    lag_tx_env.ring_read(member, MEMBER_SIDEBAND_ERRORS, sideband);
  endtask

  function automatic logic [31:0] injection(bit double, bit sideband, int word, int position);
    return (double ? 32'h2 : 32'h1) | (32'(sideband) << 11) | (32'(word) << 2) | (32'(position) << 5);
  endfunction

  // member 0 takes every data and sideband bit, member 3 every bit of data word 1, and the others
  // doubles from bits 0, 1 and 63, the last wrapping to bit 0, and from every even bit of the top
  // byte, so that every bit of the top byte is flipped on every member. Every member but 0 also
  // takes a single in each data word, at bit 6w+m of word w on member m, and one in a sideband
  // data bit, so that every decoder of every member corrects once. Traffic runs throughout, so
  // each write of INJECT lands on the next flit written and no quiet period is needed between
  // injections.
  localparam int WORD_MEMBER = 3;
  localparam int WORD_SWEPT = 1;

  function automatic int diagonal_bit(int member, int word);
    return 6 * word + member;
  endfunction

  function automatic int sideband_bit(int member);
    return 25 - member;
  endfunction

  task automatic error_sweep();
    logic [31:0] corrected_before;
    logic [31:0] uncorrected_before;
    logic [31:0] sideband_before;
    logic [31:0] corrected;
    logic [31:0] uncorrected;
    logic [31:0] sideband;
    logic [31:0] word_corrected_before;
    logic [31:0] word_uncorrected_before;
    logic [31:0] word_sideband_before;
    logic [31:0] member_corrected_before[MEMBERS];
    int singles = 0;
    int doubles = 0;
    int low_positions[7] = '{0, 1, 63, 56, 58, 60, 62};
    $display("error sweep: single and double errors at every data and sideband bit of member 0 under full traffic");
    read_counters(0, corrected_before, uncorrected_before, sideband_before);
    read_counters(WORD_MEMBER, word_corrected_before, word_uncorrected_before, word_sideband_before);
    for (int m = 1; m < MEMBERS; m++)
      if (m != WORD_MEMBER)
        lag_tx_env.ring_read(m, MEMBER_CORRECTED, member_corrected_before[m]);
    lag_tx_env.set_traffic(1);
    wait_cycles(200);

    for (int position = 0; position < 64; position++) begin
      lag_tx_env.ring_write(0, MEMBER_INJECT, injection(0, 0, position % 8, position));
      singles++;
    end
    for (int position = 0; position < 32; position++) begin
      lag_tx_env.ring_write(0, MEMBER_INJECT, injection(0, 1, 0, position));
      singles++;
    end
    for (int position = 0; position < 64; position++) begin
      poison_pending[0]++;
      lag_tx_env.ring_write(0, MEMBER_INJECT, injection(1, 0, position / 8, position));
      lag_tx_env.model.uncorrectable_read(0, 0, -1, 8'(1 << (position / 8)));
      doubles++;
    end
    for (int position = 0; position < 64; position++)
      lag_tx_env.ring_write(WORD_MEMBER, MEMBER_INJECT, injection(0, 0, WORD_SWEPT, position));
    for (int m = 1; m < MEMBERS; m++)
      foreach (low_positions[i]) begin
        poison_pending[m]++;
        lag_tx_env.ring_write(m, MEMBER_INJECT, injection(1, 0, m, low_positions[i]));
        lag_tx_env.model.uncorrectable_read(m, 0, -1, 8'(1 << m));
        doubles++;
      end

    // one single in every decoder of the other members
    for (int m = 1; m < MEMBERS; m++) begin
      for (int word = 0; word < 8; word++)
        lag_tx_env.ring_write(m, MEMBER_INJECT, injection(0, 0, word, diagonal_bit(m, word)));
      lag_tx_env.ring_write(m, MEMBER_INJECT, injection(0, 1, 0, sideband_bit(m)));
    end

    lag_tx_env.drain(4000);
    read_counters(0, corrected, uncorrected, sideband);
    $display("member 0 after the sweep: %0d corrected, %0d uncorrected, %0d sideband errors", corrected - corrected_before,
             uncorrected - uncorrected_before, sideband - sideband_before);
    if (corrected - corrected_before != singles || uncorrected - uncorrected_before != 64 || sideband != sideband_before)
      lag_tx_env.model.error($sformatf("member 0: %0d single and 64 double errors injected, counters rose by %0d, %0d and %0d",
                                       singles, corrected - corrected_before, uncorrected - uncorrected_before,
                                       sideband - sideband_before));
    read_counters(WORD_MEMBER, corrected, uncorrected, sideband);
    $display("member %0d after the sweep of data word %0d: %0d corrected, %0d uncorrected", WORD_MEMBER, WORD_SWEPT,
             corrected - word_corrected_before, uncorrected - word_uncorrected_before);
    if (corrected - word_corrected_before != 64 + 9 || uncorrected - word_uncorrected_before != $size(low_positions)
        || sideband != word_sideband_before)
      lag_tx_env.model.error($sformatf("member %0d: %0d single and %0d double errors injected, counters rose by %0d, %0d and %0d",
                                       WORD_MEMBER, 64 + 9, $size(low_positions), corrected - word_corrected_before,
                                       uncorrected - word_uncorrected_before, sideband - word_sideband_before));

    // uncorrected, sideband and ERROR_CAPTURE of these members are compared with the model at the end of the run
    for (int m = 1; m < MEMBERS; m++)
      if (m != WORD_MEMBER) begin
        lag_tx_env.ring_read(m, MEMBER_CORRECTED, corrected);
        if (corrected - member_corrected_before[m] != 9)
          lag_tx_env.model.error($sformatf("member %0d: a single error in each data word and in sideband bit %0d, CORRECTED rose by %0d, expected 9",
                                           m, sideband_bit(m), corrected - member_corrected_before[m]));
      end
    for (int m = 0; m < MEMBERS; m++)
      if (poison_pending[m] != 0)
        lag_tx_env.model.error($sformatf("member %0d: %0d double errors left the MAC without poison", m,
                                         poison_pending[m]));
    if (lag_tx_env.expected_poisoned >= 0)
      lag_tx_env.expected_poisoned += doubles;
  endtask

  // error counters at rest
  task automatic expect_clean_reads();
    logic [31:0] corrected;
    logic [31:0] uncorrected;
    logic [31:0] sideband;
    for (int m = 0; m < MEMBERS; m++) begin
      read_counters(m, corrected, uncorrected, sideband);
      if (corrected != 0 || uncorrected != 0 || sideband != 0)
        lag_tx_env.model.error($sformatf("member %0d counted %0d corrected, %0d uncorrected and %0d sideband errors with none injected",
                                         m, corrected, uncorrected, sideband));
    end
  endtask

  task automatic wait_failed(bit [7:0] members, int limit, output int waited);
    bit [7:0] failed;
    longint start = lag_tx_env.cycle;
    do begin
      wait_cycles(1);
      for (int m = 0; m < MEMBERS; m++)
        if (lag_tx_env.mac_link_reset[m] === 1'b1)
          failed[m] = 1;
    end while ((failed & members) != members && lag_tx_env.cycle - start < limit);
    waited = int'(lag_tx_env.cycle - start);
    if ((failed & members) != members)
      lag_tx_env.model.error($sformatf("members %b of %b failed within %0d cycles", failed & members, members, limit));
  endtask

  task automatic rejoin_all(bit [7:0] members);
    bit live;
    lag_tx_env.wait_links_up(members, 400);
    for (int m = 0; m < MEMBERS; m++)
      if (members[m])
        lag_tx_env.ring_write(m, MEMBER_CONTROL, 1);
    lag_tx_env.wait_live(members, 3000, live);
    lag_tx_env.failure_allowed &= ~members[MEMBERS-1:0];
  endtask

  // A member is timed from its first flit of the withheld channel, because it may hold no credit
  // of that channel until rebalancing refills its pool. At four members that took up to eight
  // tick periods.
  task automatic wait_silent_failed(bit [7:0] members, int limit, int bound, output int waited, output int longest);
    bit [7:0] failed;
    longint start = lag_tx_env.cycle;
    longint first_flit[MEMBERS];
    int channel[MEMBERS];
    longint reference;
    longest = 0;
    for (int m = 0; m < MEMBERS; m++) begin
      first_flit[m] = -1;
      channel[m] = 0;
      for (int c = 0; c < CHANNELS; c++)
        if (silent_channels[m][c])
          channel[m] = c;
    end

    do begin
      wait_cycles(1);
      for (int m = 0; m < MEMBERS; m++) begin
        if (first_flit[m] < 0 && channel_sent[m][channel[m]] > start)
          first_flit[m] = channel_sent[m][channel[m]];
        if (members[m] && !failed[m] && lag_tx_env.mac_link_reset[m] === 1'b1) begin
          failed[m] = 1;
          reference = first_flit[m] < 0 ? start : first_flit[m];
          if (lag_tx_env.cycle - reference > longest)
            longest = int'(lag_tx_env.cycle - reference);
          if (lag_tx_env.cycle - reference > bound)
            lag_tx_env.model.error($sformatf("member %0d timed out %0d cycles after its first flit of channel %0d, the bound is %0d",
                                             m, lag_tx_env.cycle - reference, channel[m], bound));
        end
      end
    end while ((failed & members) != members && lag_tx_env.cycle - start < limit);
    waited = int'(lag_tx_env.cycle - start);
    if ((failed & members) != members)
      lag_tx_env.model.error($sformatf("members %b of %b failed within %0d cycles", failed & members, members, limit));
  endtask

  // one channel silent on one link at a time, every pair of member and channel once
  //
  // half the members fail in each round, so the others carry the re-spray. Rebalancing is turned
  // on, because without it a member's pool of its silent channel is never refilled and the
  // member rightly never times out.
  task automatic silent_channel_sweep();
    int limit = 16 * (lag_tx_env.TICK_FAST + 1);
    int bound = 5 * (lag_tx_env.TICK_FAST + 1) + 32;
    int waited;
    int longest;
    bit [CHANNELS-1:0] silent_channels_held[MEMBERS];
    $display("silent channels: each member times out on one channel withheld from its link alone");
    lag_tx_env.ring_write(-1, HUB_CONTROL, 1);
    lag_tx_env.set_traffic(1);
    wait_cycles(200);
    for (int round = 0; round < 2 * CHANNELS; round++) begin
      bit [7:0] members = 0;
      for (int m = 0; m < MEMBERS; m++)
        if (m % 2 == round % 2) begin
          members[m] = 1;
          silent_channels[m] = CHANNELS'(1) << ((m + round / 2) % CHANNELS);
        end
      lag_tx_env.failure_allowed |= members[MEMBERS-1:0];

      // The last round's re-spray copies go to this round's members and arm no timer, so a copy
      // taken for the first flit of the channel would start the clock early. Reports stay on
      // until the re-spray has ended and a full queue has left.
      silent_channels_held = silent_channels;
      for (int m = 0; m < MEMBERS; m++)
        silent_channels[m] = 0;
      lag_tx_env.wait_respray_idle(8'h00, 4000);
      wait_cycles(4 * 256 + 64);
      silent_channels = silent_channels_held;
      wait_silent_failed(members, limit, bound, waited, longest);
      for (int m = 0; m < MEMBERS; m++)
        silent_channels[m] = 0;
      $display("round %0d: members %b timed out within %0d cycles, at most %0d after their first flit of the channel",
               round, members, waited, longest);
      if (round == 0)
        for (int m = 0; m < MEMBERS; m++)
          if (members[m])
            lag_tx_env.ring_expect(m, MEMBER_STATUS, 32'h2 | (CAUSE_CREDIT_TIMEOUT << 4), 32'h33);
      rejoin_all(members);
    end
  endtask

  // Waits until none of the members has sent a flit for `quiet` cycles. A fixed wait after
  // ingress stops is not enough: each member drains a full queue of 256 entries at four beats a
  // flit, and at four members the surviving queues were still draining 400 cycles after ingress
  // stopped.
  task automatic wait_sending_stopped(bit [7:0] members, int quiet, int limit);
    longint start = lag_tx_env.cycle;
    bit sending;
    do begin
      wait_cycles(8);
      sending = 0;
      for (int m = 0; m < MEMBERS; m++)
        for (int c = 0; c < CHANNELS; c++)
          if (members[m] && channel_sent[m][c] + quiet > lag_tx_env.cycle)
            sending = 1;
    end while (sending && lag_tx_env.cycle - start < limit);
    if (sending)
      lag_tx_env.model.error($sformatf("members %b still sending %0d cycles after ingress stopped", members, limit));
  endtask

  // a channel that a member has not sent ages nothing
  //
  // Odd members hold back channel 0 on their own links and even members channel 1, so each channel
  // is still reported by half the members, while ingress carries neither channel. Every member
  // sees peer reports of its held-back channel for six tick periods and must not time out.
  task automatic unused_channels();
    logic [31:0] value;
    $display("unused channels: odd members hold back reports of channel 0 and even members of channel 1, with neither channel in ingress");
    for (int m = 0; m < MEMBERS; m++)
      silent_channels[m] = m % 2 == 1 ? 8'h01 : 8'h02;
    lag_tx_env.set_traffic(1, 8'hFC);
    wait_cycles(6 * (lag_tx_env.TICK_FAST + 1));
    lag_tx_env.hub_status(value);
    if (value[7:0] != ALL_MEMBERS)
      lag_tx_env.model.error($sformatf("hub live mask %b with reports held back on channels that no member sent",
                                       value[7:0]));
    for (int m = 0; m < MEMBERS; m++)
      silent_channels[m] = 0;
  endtask

  // re-sprayed copies arm no credit timer
  //
  // ingress is stopped and every link but one drops its reports while the copies travel, so any
  // member that aged a copy would time out.
  task automatic respray_without_aging();
    int failing = MEMBERS - 3;
    int reporting = 0;
    logic [31:0] value;
    $display("re-spray copies: member %0d's unsent flits re-sprayed while only link %0d reports credits", failing,
             reporting);
    lag_tx_env.far.ready_mode[failing] = 1;
    lag_tx_env.set_traffic(1);
    wait_cycles(600);
    lag_tx_env.traffic[0] = 0;
    lag_tx_env.traffic[1] = 0;
    wait_sending_stopped(ALL_MEMBERS & ~8'(1 << failing), 64, 4000);
    for (int m = 0; m < MEMBERS; m++)
      if (m != reporting)
        silent_channels[m] = '1;
    lag_tx_env.failure_allowed[failing] = 1;
    lag_tx_env.far.force_down[failing] = 1;
    lag_tx_env.far.ready_mode[failing] = 0;
    lag_tx_env.wait_respray_idle(8'(1 << failing), 4000);
    wait_cycles(6 * (lag_tx_env.TICK_FAST + 1));
    lag_tx_env.hub_status(value);
    if (value[7:0] != (ALL_MEMBERS & ~8'(1 << failing)))
      lag_tx_env.model.error($sformatf("hub live mask %b after the re-spray with reports on link %0d alone", value[7:0],
                                       reporting));
    for (int m = 0; m < MEMBERS; m++)
      silent_channels[m] = 0;
    lag_tx_env.far.force_down[failing] = 0;
    rejoin_all(8'(1 << failing));
  endtask

  // re-sprayed copies in every entry of one member
  //
  // The holder's 256 unsent flits, all of one channel, are re-sprayed while the member is the
  // only live one and its MAC is held, so the copies fill every one of its entries. The member
  // then drains with that channel's reports on its own link held back, and new flits of the
  // other channels are written into the entries freed behind the copies before the others
  // rejoin. A copy taken for a new flit in any entry, or a mark that a later write changed, would
  // time the member out.
  localparam int COPY_CHANNEL = 3;

  task automatic copies_in_every_entry();
    int holder = MEMBERS - 3;
    int target = MEMBERS - 2;
    bit [7:0] others;
    longint copies_before;
    longint copies;
    longint start;
    logic [31:0] value;
    $display("re-spray copies in every entry: member %0d takes all 256 of member %0d's unsent flits of channel %0d",
             target, holder, COPY_CHANNEL);
    others = ALL_MEMBERS & ~8'(1 << holder) & ~8'(1 << target);
    lag_tx_env.failure_allowed |= others[MEMBERS-1:0];
    for (int m = 0; m < MEMBERS; m++)
      if (others[m])
        lag_tx_env.far.force_down[m] = 1;
    lag_tx_env.wait_respray_idle(others, 4000);

    // the holder fills behind its held MAC, with credits for all of it, and the target drains
    lag_tx_env.grant(COPY_CHANNEL, 256);
    lag_tx_env.far.ready_mode[holder] = 1;
    lag_tx_env.set_traffic(1, 8'(1 << COPY_CHANNEL));
    wait_cycles(1000);
    lag_tx_env.traffic[0] = 0;
    lag_tx_env.traffic[1] = 0;
    wait_cycles(4 * 256 + 200);

    lag_tx_env.far.ready_mode[target] = 1;
    copies_before = channel_flits[target][COPY_CHANNEL];
    lag_tx_env.failure_allowed[holder] = 1;
    lag_tx_env.far.force_down[holder] = 1;
    lag_tx_env.far.ready_mode[holder] = 0;
    lag_tx_env.wait_respray_idle(8'(1 << holder), 4000);

    // new flits follow the copies into the member's freed entries
    silent_channels[target][COPY_CHANNEL] = 1;
    lag_tx_env.far.ready_mode[target] = 0;
    lag_tx_env.set_traffic(1, ~8'(1 << COPY_CHANNEL));
    wait_cycles(100);
    for (int m = 0; m < MEMBERS; m++)
      if (others[m])
        lag_tx_env.far.force_down[m] = 0;
    rejoin_all(others);
    start = lag_tx_env.cycle;
    while (channel_flits[target][COPY_CHANNEL] - copies_before < 256 && lag_tx_env.cycle - start < 2000)
      wait_cycles(16);
    wait_cycles(6 * (lag_tx_env.TICK_FAST + 1));
    lag_tx_env.traffic[0] = 0;
    lag_tx_env.traffic[1] = 0;

    copies = channel_flits[target][COPY_CHANNEL] - copies_before;
    $display("member %0d sent %0d copies of channel %0d with that channel's reports on its link held back", target,
             copies, COPY_CHANNEL);
    if (copies != 256)
      lag_tx_env.model.error($sformatf("member %0d sent %0d re-sprayed copies, expected one in each of its 256 entries",
                                       target, copies));
    lag_tx_env.hub_status(value);
    if (value[7:0] != (ALL_MEMBERS & ~8'(1 << holder)))
      lag_tx_env.model.error($sformatf("hub live mask %b after member %0d drained copies in every entry", value[7:0],
                                       target));
    silent_channels[target] = 0;
    lag_tx_env.far.force_down[holder] = 0;
    rejoin_all(8'(1 << holder));
  endtask

  // A poisoned copy written with a single error on data bit 5 of word 7, whose column holds
  // both poison bits and check bit 7, decodes with check bit 7 alone in error. That word is
  // corrected and the copy stays poisoned by the other seven words.
  task automatic poisoned_copy_error();
    logic [31:0] corrected_before[MEMBERS];
    logic [31:0] uncorrected_before[MEMBERS];
    logic [31:0] corrected;
    logic [31:0] uncorrected;
    int corrected_sum = 0;
    int uncorrected_sum = 0;
    $display("poisoned copy with a single error: member 0's poisoned flit re-sprayed onto members with an injection pending");
    lag_tx_env.quiesce();
    lag_tx_env.far.ready_mode[0] = 1;
    lag_tx_env.ring_write(0, MEMBER_INJECT, injection(1, 0, 0, 3));
    lag_tx_env.arm_capture(0, 1);
    lag_tx_env.set_traffic(1);
    lag_tx_env.release_one_beat(0, 1000);
    lag_tx_env.model.uncorrectable_read(0, 0, -1, 8'h01);
    lag_tx_env.traffic[0] = 0;
    lag_tx_env.traffic[1] = 0;
    while (lag_tx_env.stream_valid[0] || lag_tx_env.stream_valid[1])
      wait_cycles(8);
    wait_cycles(400);

    for (int m = 1; m < MEMBERS; m++) begin
      lag_tx_env.ring_read(m, MEMBER_CORRECTED, corrected_before[m]);
      lag_tx_env.ring_read(m, MEMBER_UNCORRECTED, uncorrected_before[m]);
      lag_tx_env.ring_write(m, MEMBER_INJECT, injection(0, 0, 7, 5));
    end
    lag_tx_env.failure_allowed[0] = 1;
    lag_tx_env.far.force_down[0] = 1;
    lag_tx_env.far.ready_mode[0] = 0;
    lag_tx_env.wait_respray_idle(8'h1, 3000);
    lag_tx_env.model.uncorrectable_read(0, 1, -1, 8'h01);
    wait_cycles(200);
    lag_tx_env.far.force_down[0] = 0;
    lag_tx_env.rejoin(0);
    lag_tx_env.set_traffic(1);
    wait_cycles(200);
    lag_tx_env.drain(4000);

    for (int m = 1; m < MEMBERS; m++) begin
      lag_tx_env.ring_read(m, MEMBER_CORRECTED, corrected);
      lag_tx_env.ring_read(m, MEMBER_UNCORRECTED, uncorrected);
      corrected_sum += int'(corrected - corrected_before[m]);
      uncorrected_sum += int'(uncorrected - uncorrected_before[m]);
    end
    $display("members 1 to %0d after %0d single errors, one on the poisoned copy: %0d corrected, %0d uncorrected",
             MEMBERS - 1, MEMBERS - 1, corrected_sum, uncorrected_sum);
    if (corrected_sum != MEMBERS - 1 || uncorrected_sum != 0)
      lag_tx_env.model.error($sformatf("%0d single errors on members 1 to %0d, one on a poisoned copy, counted %0d corrected and %0d uncorrected",
                                       MEMBERS - 1, MEMBERS - 1, corrected_sum, uncorrected_sum));
    if (lag_tx_env.expected_poisoned >= 0)
      lag_tx_env.expected_poisoned++;
  endtask

  // backpressure on one link at a time
  task automatic single_backpressure();
    logic [31:0] value;
    $display("backpressure on one link: each member's MAC in turn held not ready for eight tick periods");
    lag_tx_env.set_traffic(1);
    for (int m = 0; m < MEMBERS; m++) begin
      lag_tx_env.far.ready_mode[m] = 1;
      wait_cycles(8 * (lag_tx_env.TICK_FAST + 1));
      lag_tx_env.far.ready_mode[m] = 0;
    end
    wait_cycles(100);
    lag_tx_env.hub_status(value);
    if (value[7:0] != ALL_MEMBERS)
      lag_tx_env.model.error($sformatf("hub live mask %b after backpressure on one link at a time", value[7:0]));
  endtask

  // acknowledgment timeout, half the members at a time
  task automatic silent_acks_sweep();
    int limit = 4 * (lag_tx_env.TICK_FAST + 1) + 64;
    int waited;
    $display("withheld acknowledgments: half the members at a time time out on acknowledgments");
    lag_tx_env.set_traffic(1);
    for (int half = 0; half < 2; half++) begin
      bit [7:0] members = 0;
      for (int m = 0; m < MEMBERS; m++)
        if (m % 2 == half)
          members[m] = 1;
      lag_tx_env.failure_allowed |= members[MEMBERS-1:0];
      silent_acks = members[MEMBERS-1:0];
      wait_failed(members, limit, waited);
      silent_acks = 0;
      $display("members %b timed out on acknowledgments within %0d cycles", members, waited);
      for (int m = 0; m < MEMBERS; m++)
        if (members[m])
          lag_tx_env.ring_expect(m, MEMBER_STATUS, 32'h2 | (CAUSE_ACK_TIMEOUT << 4), 32'h33);
      lag_tx_env.wait_respray_idle(members, 4000);
      rejoin_all(members);
    end
  endtask

  task automatic wait_until(longint target);
    while (lag_tx_env.cycle < target)
      wait_cycles(1);
  endtask

  // peer flags start clear at a rejoin
  //
  // Member 0 runs on a tick of 512 cycles and times out with its link's reports held back, which
  // gives its tick phase. It rejoins early in a tick period with reports held back on every link,
  // so no peer credit reaches it before the next tick. Its own reports stay held back for two
  // more ticks and return before a third, so it ages twice and must not time out. A peer flag
  // left from before the rejoin would age it once more.
  task automatic rejoin_peer_flags();
    localparam int PERIOD = 512;
    int waited;
    int channels_sent;
    longint base;
    logic [31:0] value;
    $display("peer flags at rejoin: member 0 rejoins while no link reports credits, then ages for two ticks");
    lag_tx_env.ring_write(0, MEMBER_TICK, PERIOD - 1);
    lag_tx_env.set_traffic(1);

    // half the drain rate, so the pools still hold credits while reports are held back
    lag_tx_env.load_percent = '{100 * MEMBERS / 16, 100 * MEMBERS / 16};
    wait_cycles(2 * (lag_tx_env.TICK_FAST + 1));
    lag_tx_env.failure_allowed[0] = 1;
    silent_channels[0] = '1;
    wait_failed(8'h01, 5 * PERIOD, waited);
    base = lag_tx_env.cycle;
    lag_tx_env.far.force_down[0] = 1;
    silent_channels[0] = 0;
    lag_tx_env.wait_respray_idle(8'h01, 4 * PERIOD);
    lag_tx_env.ring_write(0, MEMBER_CONTROL, 1);
    while (base < lag_tx_env.cycle)
      base += PERIOD;

    // rejoin with every report held back until just after the next tick
    wait_until(base + 30);
    for (int m = 0; m < MEMBERS; m++)
      silent_channels[m] = '1;
    wait_until(base + 80);
    lag_tx_env.far.force_down[0] = 0;
    wait_until(base + PERIOD - 30);
    lag_tx_env.failure_allowed[0] = 0;
    channels_sent = 0;
    for (int c = 0; c < CHANNELS; c++)
      if (channel_sent[0][c] > base + 80)
        channels_sent++;
    $display("member 0 timed out %0d cycles after its reports stopped and sent flits of %0d channels before its first tick after rejoining",
             waited, channels_sent);
    if (channels_sent < CHANNELS)
      lag_tx_env.model.error($sformatf("member 0 sent flits of only %0d channels before its first tick after rejoining",
                                       channels_sent));
    wait_until(base + PERIOD + 20);
    for (int m = 1; m < MEMBERS; m++)
      silent_channels[m] = 0;

    // two ticks of age, then its reports return
    wait_until(base + 3 * PERIOD + 40);
    silent_channels[0] = 0;
    wait_until(base + 4 * PERIOD + 40);
    lag_tx_env.hub_status(value);
    if (value[7:0] != ALL_MEMBERS)
      lag_tx_env.model.error($sformatf("hub live mask %b after member 0 aged two ticks from its rejoin", value[7:0]));
    lag_tx_env.ring_write(0, MEMBER_TICK, lag_tx_env.TICK_FAST);
  endtask

  // acknowledgments beyond what was sent
  //
  // one on every link under traffic, which each member counts and otherwise ignores
  task automatic ack_beyond_sent();
    logic [31:0] value;
    $display("acknowledgments beyond what was sent: one on every link under traffic");
    lag_tx_env.set_traffic(1);
    wait_cycles(200);
    for (int m = 0; m < MEMBERS; m++)
      lag_tx_env.far.ack_beyond[m] = 1;
    wait_cycles(200);
    for (int m = 0; m < MEMBERS; m++) begin
      lag_tx_env.ring_read(m, MEMBER_ACK_ERRORS, value);
      if (value != 1)
        lag_tx_env.model.error($sformatf("member %0d: ACK_ERRORS reads %0d after one acknowledgment beyond what was sent",
                                         m, value));
    end
    lag_tx_env.hub_status(value);
    if (value[7:0] != ALL_MEMBERS)
      lag_tx_env.model.error($sformatf("hub live mask %b after acknowledgments beyond what was sent", value[7:0]));
  endtask

  // full replay buffers
  //
  // every MAC is held not ready, so the hub must stop picking at 256 flits per member. The two
  // skid buffers hold four more, so ingress takes 2052 flits at eight members.
  task automatic fill_replay_buffers();
    longint accepted;
    longint start;
    longint taken;
    int still;
    $display("full replay buffers: every MAC held not ready until ingress stops");
    lag_tx_env.favoured_channel = -1;
    for (int c = 0; c < CHANNELS; c++)
      lag_tx_env.grant(c, 400);
    wait_cycles(400);
    accepted = lag_tx_env.model.accepted_total;
    for (int m = 0; m < MEMBERS; m++)
      lag_tx_env.far.ready_mode[m] = 1;
    lag_tx_env.set_traffic(1);
    start = lag_tx_env.cycle;
    still = 0;
    while (still < 200 && lag_tx_env.cycle - start < 4000) begin
      taken = lag_tx_env.model.accepted_total;
      wait_cycles(1);
      still = lag_tx_env.model.accepted_total == taken ? still + 1 : 0;
    end
    taken = lag_tx_env.model.accepted_total - accepted;
    $display("ingress took %0d flits into %0d replay buffers of 256 before it stopped", taken, MEMBERS);
    if (taken != 256 * MEMBERS + 4)
      lag_tx_env.model.error($sformatf("ingress took %0d flits with every MAC held, expected %0d", taken,
                                       256 * MEMBERS + 4));
    for (int m = 0; m < MEMBERS; m++)
      lag_tx_env.far.ready_mode[m] = 0;
    start = lag_tx_env.cycle;
    taken = lag_tx_env.model.accepted_total;
    while (lag_tx_env.model.accepted_total == taken && lag_tx_env.cycle - start < 200)
      wait_cycles(1);
    if (lag_tx_env.model.accepted_total == taken)
      lag_tx_env.model.error("ingress did not resume after the MACs were released");
    lag_tx_env.drain(6000);
  endtask

  // flits taken per cycle
  bit recording;
  int taken_per_cycle[$];
  longint last_accepted;

  always @(posedge lag_tx_env.clk)
    if (recording) begin
      taken_per_cycle.push_back(int'(lag_tx_env.model.accepted_total - last_accepted));
      last_accepted = lag_tx_env.model.accepted_total;
    end

  // the six are full once ingress falls to the pair's drain rate of a flit in two cycles
  task automatic wait_filled(int limit);
    longint start = lag_tx_env.cycle;
    longint taken;
    do begin
      taken = lag_tx_env.model.accepted_total;
      wait_cycles(64);
    end while (lag_tx_env.model.accepted_total - taken > 40 && lag_tx_env.cycle - start < limit);
    if (lag_tx_env.model.accepted_total - taken > 40)
      lag_tx_env.model.error($sformatf("ingress still above the drain rate %0d cycles after six MACs were held", limit));
  endtask

  // pick history with two members eligible
  //
  // the other six are full behind held MACs. Two full streams then get four flits in every three
  // cycles, because the two slots never share a member and neither member may be picked three
  // cycles running.
  task automatic pair_pick();
    localparam int WINDOW = 150;
    $display("pick pattern: each pair of members alone with free replay space");
    for (int pair = 0; pair < MEMBERS / 2; pair++) begin
      bit [7:0] members = 8'(3 << (2 * pair));
      int first = -1;
      int count = 0;
      longint start;

      // the pair drains and its pools refill from reports and rebalancing
      for (int m = 0; m < MEMBERS; m++)
        lag_tx_env.far.ready_mode[m] = !members[m];
      lag_tx_env.set_traffic(1);
      wait_filled(4000);
      lag_tx_env.traffic[0] = 0;
      lag_tx_env.traffic[1] = 0;
      wait_cycles(4 * 256 + 200);

      taken_per_cycle.delete();
      last_accepted = lag_tx_env.model.accepted_total;
      recording = 1;
      lag_tx_env.set_traffic(1);
      start = lag_tx_env.cycle;
      do begin
        wait_cycles(1);
        if (first < 0)
          foreach (taken_per_cycle[i])
            if (first < 0 && taken_per_cycle[i] != 0)
              first = i;
      end while ((first < 0 || taken_per_cycle.size() < first + WINDOW) && lag_tx_env.cycle - start < 1000);
      recording = 0;
      if (first >= 0)
        for (int i = first; i < first + WINDOW && i < taken_per_cycle.size(); i++)
          count += taken_per_cycle[i];
      $display("members %b alone: %0d flits taken in %0d cycles", members, count, WINDOW);
      if (count > 4 * WINDOW / 3 + 2 || count < 4 * WINDOW / 3 - 8)
        lag_tx_env.model.error($sformatf("members %b alone took %0d flits in %0d cycles, the pick allows %0d",
                                         members, count, WINDOW, 4 * WINDOW / 3));

      for (int m = 0; m < MEMBERS; m++)
        lag_tx_env.far.ready_mode[m] = 0;
      lag_tx_env.drain(6000);
    end
  endtask

  // first-error capture

  task automatic expect_error_capture(int member);
    lag_tx_env.ring_expect(member, MEMBER_ERROR_CAPTURE, lag_tx_env.model.error_capture[member],
                           lag_tx_env.model.error_capture_known[member]);
  endtask

  task automatic expect_every_error_capture(bit counters = 0);
    for (int m = 0; m < MEMBERS; m++) begin
      expect_error_capture(m);
      if (counters) begin
        lag_tx_env.ring_expect(m, MEMBER_UNCORRECTED, 32'(lag_tx_env.model.uncorrected_reads[m]));
        lag_tx_env.ring_expect(m, MEMBER_SIDEBAND_ERRORS, 32'(lag_tx_env.model.sideband_reads[m]));
      end
      if (poison_pending[m] != 0)
        lag_tx_env.model.error($sformatf("member %0d: %0d double errors left the MAC without poison", m,
                                         poison_pending[m]));
    end
  endtask

  // a double error in data word m of each member's first flit after the core reset, which is
  // written to entry 0
  task automatic inject_every_member();
    for (int m = 0; m < MEMBERS; m++) begin
      poison_pending[m]++;
      lag_tx_env.ring_write(m, MEMBER_INJECT, injection(1, 0, m, 11));
      lag_tx_env.model.uncorrectable_read(m, 0, 0, 8'(1 << m));
    end
  endtask

  // Member 1 holds a flit with a double error in word 6 behind its held MAC and is re-sprayed at
  // rest, so its poisoned copy is the first write of member 0, which ranks first with every queue
  // empty. A single error pending there on bit 5 of word 3, whose column holds both poison bits
  // and check bit 7, leaves check bit 7 alone in error, which is corrected and not captured.
  localparam int HOLDER = 1;

  task automatic respray_capture();
    logic [31:0] value;
    logic [31:0] corrected_before;
    logic [31:0] uncorrected_before;
    logic [31:0] corrected;
    logic [31:0] uncorrected;
    int entry;
    $display("re-spray capture: member %0d re-sprays a flit with a double error at rest, and member 0 takes its poisoned copy with a single error in word 3",
             HOLDER);
    lag_tx_env.quiesce();
    lag_tx_env.ring_read(HOLDER, MEMBER_STATUS, value);
    entry = value[15:8];
    lag_tx_env.ring_write(HOLDER, MEMBER_ERROR_CAPTURE, 32'h0);
    lag_tx_env.model.error_capture_write(HOLDER);
    lag_tx_env.far.ready_mode[HOLDER] = 1;
    lag_tx_env.ring_write(HOLDER, MEMBER_INJECT, injection(1, 0, 6, 20));
    lag_tx_env.arm_capture(HOLDER, 1);
    lag_tx_env.set_traffic(1);
    lag_tx_env.release_one_beat(HOLDER, 1000);
    lag_tx_env.model.uncorrectable_read(HOLDER, 0, entry, 8'h40);
    lag_tx_env.traffic[0] = 0;
    lag_tx_env.traffic[1] = 0;
    while (lag_tx_env.stream_valid[0] || lag_tx_env.stream_valid[1])
      wait_cycles(8);
    wait_cycles(400);
    expect_error_capture(HOLDER);

    // any write clears it, and the re-spray read is captured again
    lag_tx_env.ring_write(HOLDER, MEMBER_ERROR_CAPTURE, 32'hFFFF_FFFF);
    lag_tx_env.model.error_capture_write(HOLDER);
    lag_tx_env.ring_write(0, MEMBER_ERROR_CAPTURE, 32'h0000_0001);
    lag_tx_env.model.error_capture_write(0);
    lag_tx_env.ring_read(0, MEMBER_CORRECTED, corrected_before);
    lag_tx_env.ring_read(0, MEMBER_UNCORRECTED, uncorrected_before);
    lag_tx_env.ring_write(0, MEMBER_INJECT, injection(0, 0, 3, 5));
    lag_tx_env.arm_capture(0, 1);
    lag_tx_env.failure_allowed[HOLDER] = 1;
    lag_tx_env.far.force_down[HOLDER] = 1;
    lag_tx_env.far.ready_mode[HOLDER] = 0;
    lag_tx_env.wait_respray_idle(8'(1 << HOLDER), 3000);
    lag_tx_env.model.uncorrectable_read(HOLDER, 1, entry, 8'h40);
    wait_cycles(200);
    lag_tx_env.far.force_down[HOLDER] = 0;
    lag_tx_env.rejoin(HOLDER);

    lag_tx_env.wait_capture(0, 1);
    if (lag_tx_env.captured_channel[0] != lag_tx_env.captured_channel[HOLDER]
        || lag_tx_env.captured_sequence[0] != lag_tx_env.captured_sequence[HOLDER] || lag_tx_env.captured_poison[0] !== 1'b1)
      lag_tx_env.model.error($sformatf("member 0 first sent channel %0d sequence %0d poison %b, not the poisoned copy of member %0d's flit",
                                       lag_tx_env.captured_channel[0], lag_tx_env.captured_sequence[0],
                                       lag_tx_env.captured_poison[0], HOLDER));
    lag_tx_env.ring_read(0, MEMBER_CORRECTED, corrected);
    lag_tx_env.ring_read(0, MEMBER_UNCORRECTED, uncorrected);
    $display("member 0 read the poisoned copy with check bit 7 of word 3 in error: %0d corrected, %0d uncorrected",
             corrected - corrected_before, uncorrected - uncorrected_before);
    if (corrected - corrected_before != 1 || uncorrected != uncorrected_before)
      lag_tx_env.model.error($sformatf("member 0: a poisoned copy with check bit 7 of word 3 in error counted %0d corrected and %0d uncorrected",
                                       corrected - corrected_before, uncorrected - uncorrected_before));
    expect_error_capture(HOLDER);
    expect_error_capture(0);
    if (lag_tx_env.expected_poisoned >= 0)
      lag_tx_env.expected_poisoned++;
  endtask

  // a ring write in the cycle of an error
  //
  // Member 0 takes single flits at rest, because every queue is empty and it ranks first, and the
  // capture probes stamp the cycle in which each ring write and each error reach its register. A
  // frame started at one phase of the core clock reaches the core side the same number of cycles
  // later every time, so the flit is offered that many cycles after the frame starts, less its
  // own way to the decode. A miss moves the next offer by the cycles that it missed by.
  localparam int AIM_ATTEMPTS = 4;
  localparam int AIM_WORD = 2;

  real aim_phase = -1.0;
  bit aim_launched = 0;
  realtime aim_launch;
  int aim_channel;
  int aim_credits;
  int aim_entry;
  int aim_flits;

  // a frame started at the aim's phase of the core clock, then shift ring periods later
  task automatic aligned_ring_access(int member, bit write, int address, logic [31:0] data, int shift, output int status,
                                     output logic [31:0] value);
    real phase;
    lag_tx_env.ring_responses.delete();
    for (int tries = 0; tries < 100; tries++) begin
      @(negedge lag_tx_env.ring_clk);
      phase = $realtime - lag_tx_env.period_ns * $floor($realtime / lag_tx_env.period_ns);
      if (aim_phase < 0.0)
        aim_phase = phase;
      if (phase - aim_phase < 0.01 && aim_phase - phase < 0.01)
        break;
    end
    repeat (shift) @(negedge lag_tx_env.ring_clk);
    aim_launch = $realtime;
    aim_launched = 1;
    lag_tx_env.ring_send(lag_tx_env.node_of(member), write, address, data);
    lag_tx_env.ring_response(lag_tx_env.node_of(member), write, address, data, status, value);
    aim_launched = 0;
  endtask

  task automatic aligned_ring_write(int member, int address, logic [31:0] data);
    int status;
    logic [31:0] value;
    aligned_ring_access(member, 1, address, data, 0, status, value);
    if (status != STATUS_DONE)
      lag_tx_env.model.error($sformatf("ring write node %0d address %h: status %0d", lag_tx_env.node_of(member), address,
                                       status));
  endtask

  // At rest a member's pointers hold and every entry is acknowledged. STATUS is read three times,
  // the second and third frames started one and two ring periods later in the core clock's phase,
  // so that two of the reads reach the core side an odd number of cycles apart.
  task automatic status_at_rest(int member);
    int status;
    logic [31:0] value[3];
    for (int shift = 0; shift < 3; shift++) begin
      aligned_ring_access(member, 0, MEMBER_STATUS, 0, shift, status, value[shift]);
      if (status != STATUS_DONE || (value[shift] & 32'h37) != 32'h5 || value[shift][23:16] != value[shift][15:8]
          || value[shift] != value[0])
        lag_tx_env.model.error($sformatf("member %0d: STATUS reads %h with status %0d at rest, after %h", member,
                                         value[shift], status, value[0]));
    end
  endtask

  // the channel with the most credits in member 0's pools, with rebalancing off
  task automatic choose_aim_channel();
    logic [31:0] value;
    aim_credits = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      lag_tx_env.ring_read(-1, pool_address(c, 0), value);
      if (int'(value) > aim_credits) begin
        aim_credits = int'(value);
        aim_channel = c;
      end
    end
    if (aim_credits < 2)
      lag_tx_env.model.error($sformatf("member 0 holds at most %0d credits of any channel at rest", aim_credits));
  endtask

  task automatic arm_aim_error();
    if (aim_credits < 2)
      choose_aim_channel();
    lag_tx_env.ring_write(0, MEMBER_INJECT, injection(1, 0, AIM_WORD, 9));
    poison_pending[0]++;
  endtask

  // in0 makes its flit at the next falling edge and stops after it; called a quarter period
  // after a rising edge, as every test step is
  task automatic offer_aim_flit(output realtime offered);
    lag_tx_env.channel_mask[0] = 8'(1 << aim_channel);
    lag_tx_env.load_percent[0] = 100;
    lag_tx_env.traffic[0] = 1;
    offered = $realtime;
    wait_cycles(1);
    lag_tx_env.traffic[0] = 0;
    if (!lag_tx_env.stream_valid[0])
      lag_tx_env.model.error("in0 made no flit in the cycle in which it was offered one");
    aim_credits--;
    aim_flits++;
  endtask

  // the probe's stamp of member 0's next error, or -1 without probes
  task automatic wait_aim_error(realtime offered, output realtime error_at);
    longint start = lag_tx_env.cycle;
    if (error_capture_probes == 0) begin
      wait_cycles(100);
      error_at = -1;
      return;
    end
    while (error_capture_error_at[0] <= offered && lag_tx_env.cycle - start < 200)
      wait_cycles(1);
    error_at = error_capture_error_at[0];
    if (error_at <= offered)
      lag_tx_env.model.error("member 0 read no error within 200 cycles of a flit offered with a double error pending");
    wait_cycles(20);
  endtask

  task automatic aimed_capture_writes();
    logic [31:0] value;
    realtime offered;
    realtime error_at;
    realtime write_at;
    realtime ring_way;
    realtime flit_way;
    int missed;
    int meetings;
    bit met;
    $display("ring writes against errors: member 0 takes single flits with a double error at rest while ERROR_CAPTURE is written");
    lag_tx_env.quiesce();
    lag_tx_env.ring_write(-1, HUB_CONTROL, 0);
    choose_aim_channel();
    lag_tx_env.ring_read(0, MEMBER_STATUS, value);
    aim_entry = value[15:8];
    aim_flits = 0;

    // a clear, then a double error on a drain read, which time the frame and the flit
    aligned_ring_write(0, MEMBER_ERROR_CAPTURE, 32'hFFFF_FFFF);
    lag_tx_env.model.error_capture_write(0);
    ring_way = error_capture_write_at[0] - aim_launch;
    arm_aim_error();
    wait_cycles(1);
    offer_aim_flit(offered);
    wait_aim_error(offered, error_at);
    lag_tx_env.model.uncorrectable_read(0, 0, aim_entry, 8'(1 << AIM_WORD));
    aim_entry++;
    expect_error_capture(0);
    flit_way = error_at - offered;

    if (error_capture_probes == 0) begin
      $display("no capture probes in this build, so no ring write is aimed at an error");
    end else begin
      $display("a frame reaches member 0's register %.0f cycles after it starts, and a flit's error %.0f cycles after it is offered",
               ring_way / lag_tx_env.period_ns, flit_way / lag_tx_env.period_ns);

      // with [0] at 1 the write clears it and the error is only counted; with [0] at 0 the
      // error is captured and the write does nothing
      for (int valid = 1; valid >= 0; valid--) begin
        met = 0;
        for (int attempt = 1; attempt <= AIM_ATTEMPTS && !met; attempt++) begin
          if (lag_tx_env.model.error_capture[0][0] != valid && valid) begin
            arm_aim_error();
            wait_cycles(1);
            offer_aim_flit(offered);
            wait_aim_error(offered, error_at);
            lag_tx_env.model.uncorrectable_read(0, 0, aim_entry, 8'(1 << AIM_WORD));
            aim_entry++;
          end else if (lag_tx_env.model.error_capture[0][0] != valid) begin
            lag_tx_env.ring_write(0, MEMBER_ERROR_CAPTURE, 32'h0);
            lag_tx_env.model.error_capture_write(0);
          end
          meetings = error_capture_meetings[0][valid];
          arm_aim_error();
          fork
            aligned_ring_write(0, MEMBER_ERROR_CAPTURE, 32'(attempt));
            begin
              wait (aim_launched);
              do
                wait_cycles(1);
              while ($realtime < aim_launch + ring_way - flit_way - lag_tx_env.period_ns / 2.0);
              offer_aim_flit(offered);
            end
          join
          wait_aim_error(offered, error_at);
          write_at = error_capture_write_at[0];
          missed = int'((error_at - write_at) / lag_tx_env.period_ns);
          if (missed == 0) begin
            lag_tx_env.model.error_capture_cycle(0, 1, 0, aim_entry, 8'(1 << AIM_WORD), 0);
          end else if (missed < 0) begin
            lag_tx_env.model.uncorrectable_read(0, 0, aim_entry, 8'(1 << AIM_WORD));
            lag_tx_env.model.error_capture_write(0);
          end else begin
            lag_tx_env.model.error_capture_write(0);
            lag_tx_env.model.uncorrectable_read(0, 0, aim_entry, 8'(1 << AIM_WORD));
          end
          aim_entry++;
          met = error_capture_meetings[0][valid] != meetings;
          $display("attempt %0d with [0] at %0d: the error reached member 0's register %0d cycles after the write%s", attempt,
                   valid, missed, met ? ", in its cycle" : "");
          expect_error_capture(0);
          flit_way += error_at - write_at;
        end
        if (!met)
          lag_tx_env.model.error($sformatf("no ring write met an error in member 0's register with [0] at %0d in %0d attempts",
                                           valid, AIM_ATTEMPTS));
      end
    end
    lag_tx_env.channel_mask[0] = 8'hFF;
    lag_tx_env.ring_write(-1, HUB_CONTROL, 1);
    lag_tx_env.drain(4000);
    if (lag_tx_env.expected_poisoned >= 0)
      lag_tx_env.expected_poisoned += aim_flits;
  endtask

endmodule

`ifndef VERILATOR

// ERROR_CAPTURE of one member, followed from inside it. The entry and kind of each read are taken
// at the SRAM request and delayed here to the cycle of the decode's flags, and the register must
// hold in every cycle what the capture rule makes of the cycle before. The sign-off's runs in
// Verilator also simulate the members as netlists, which keep none of these names, so the probe
// is built only for other simulators.
module lag_error_capture_probe #(
  parameter int MEMBER = 0
) (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] read_address,
  input logic       read_respray,
  input logic       write,
  input logic       error,
  input logic [7:0] words,
  input logic       sideband,
  input logic       valid,
  input logic       captured_sideband,
  input logic [7:0] captured_words,
  input logic       captured_respray,
  input logic [7:0] captured_entry
);

  timeunit 1ns;
  timeprecision 1ps;

  import lag_tx_model_pkg::*;

  logic [7:0] entry[3];
  logic respray[3];
  logic [31:0] expected;
  bit tracking;
  bit met;

  initial
    error_capture_probes++;

  // sampled mid-cycle, clear of both edges
  always @(negedge clk) begin
    logic [31:0] value;
    value = {8'd0, captured_entry, 5'd0, captured_respray, captured_words, captured_sideband, valid};
    if (tracking && value !== expected && bench_model != null)
      bench_model.error($sformatf("member %0d: ERROR_CAPTURE holds %h, expected %h%s, time %t", MEMBER, value, expected,
                                  met ? " after a ring write met an error" : "", $realtime));
    met = 0;
    if (rst_n === 1'b0) begin
      expected = 0;
      tracking = 1;
    end else if (rst_n !== 1'b1) begin
      tracking = 0;
    end else if (tracking) begin
      if (write === 1'b1 && error === 1'b1) begin
        met = 1;
        error_capture_meetings[MEMBER][expected[0]]++;
      end
      expected = error_capture_next(expected, write === 1'b1, respray[2], int'(entry[2]), words, sideband);
    end
    if (write === 1'b1)
      error_capture_write_at[MEMBER] = $realtime;
    if (error === 1'b1)
      error_capture_error_at[MEMBER] = $realtime;
    entry[2] = entry[1];
    entry[1] = entry[0];
    entry[0] = read_address;
    respray[2] = respray[1];
    respray[1] = respray[0];
    respray[0] = read_respray;
  end

endmodule

// the probes of every member of a top, by the path of each member
`define LAG_ERROR_CAPTURE_PROBE(MEMBER_PATH, INDEX) \
  lag_error_capture_probe #(.MEMBER(INDEX)) u_error_capture_probe ( \
    .clk(clk), \
    .rst_n(MEMBER_PATH.u_registers.rst_n), \
    .read_address(MEMBER_PATH.u_replay.memory_address), \
    .read_respray(MEMBER_PATH.u_replay.respray_read_valid), \
    .write(MEMBER_PATH.u_registers.capture_write), \
    .error(MEMBER_PATH.u_registers.capture_event), \
    .words(MEMBER_PATH.u_decode.uncorrectable_flags), \
    .sideband(MEMBER_PATH.u_decode.sideband_error_flag), \
    .valid(MEMBER_PATH.u_registers.capture_valid), \
    .captured_sideband(MEMBER_PATH.u_registers.capture_sideband), \
    .captured_words(MEMBER_PATH.u_registers.capture_words), \
    .captured_respray(MEMBER_PATH.u_registers.capture_respray), \
    .captured_entry(MEMBER_PATH.u_registers.capture_entry) \
  );

`endif
