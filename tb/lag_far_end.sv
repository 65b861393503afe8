package lag_far_end_pkg;

  import lag_tx_model_pkg::*;

  localparam int LINKS = 8;

  // which live links carry a changed count
  localparam int REPORT_IN_TURN = 0;
  localparam int REPORT_EVERY_LINK = 1;
  localparam int REPORT_LOWEST_LINK = 2;

  // mac_ready of each link
  localparam int READY_LINK = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_TOGGLE = 3;

  // training rule of a down link in the port reset
  localparam int TRAIN_AFTER_RESET = 0;
  localparam int TRAIN_NARROW = 1;
  localparam int TRAIN_IN_RESET = 2;

  class lag_far_end;

    int members;
    lag_tx_model model;

    // link model
    bit link_up[LINKS];
    bit force_down[LINKS];
    int down_cycles[LINKS];
    int reset_cycles[LINKS];
    int retrain_cycles = 24;
    int link_reset_delay[LINKS];
    int ready_mode[LINKS];
    int ready_percent = 50;
    longint ready_origin[LINKS];
    int ready_pulses[LINKS];
    longint lost_beats[LINKS];
    longint retrains[LINKS];
    int port_resets;
    bit port_reset_active;
    bit port_reset_carried;
    bit core_reset_over;
    bit down_at_port_reset[LINKS];
    bit trained_in_port_reset[LINKS];
    longint trained_after_reset[LINKS];
    int train_rule = TRAIN_AFTER_RESET;
    int variant_rule = TRAIN_AFTER_RESET;
    string variant_name = "after_reset";

    // beats on their way along each link, lost when the link goes down
    typedef struct packed {
      longint due;
      logic [1:0] number;
      logic [127:0] data;
      logic [2:0] channel;
      logic [15:0] sequence_number;
      logic last;
      logic [5:0] length;
      logic poison;
      logic sideband_error;
    } beat_record;
    int link_delay[LINKS];
    longint current_cycle;
    beat_record in_flight[LINKS][$];

    // receive side of each link
    int next_beat[LINKS];
    logic [511:0] rx_data[LINKS];
    logic [2:0] rx_channel[LINKS];
    logic [15:0] rx_sequence[LINKS];
    logic rx_last[LINKS];
    logic [5:0] rx_length[LINKS];
    logic rx_poison[LINKS];
    logic rx_error[LINKS];
    logic [15:0] rx_count[LINKS];
    longint flits[LINKS];
    longint beats[LINKS];
    longint error_flits[LINKS];

    // acknowledgments
    logic [15:0] ack_history[LINKS][64];
    logic [15:0] ack_sent[LINKS];
    int ack_delay = 12;
    bit ack_beyond[LINKS];

    // receive buffer of each channel
    bit seen[int];
    int occupancy[CHANNELS];
    int peak_occupancy[CHANNELS];
    longint free_time[CHANNELS][$];
    logic [15:0] freed[CHANNELS];
    int hold_cycles = 8;
    bit frozen;
    int free_interval[CHANNELS];
    longint kept;
    longint duplicates;

    // credit reports
    bit report_enable[LINKS];
    bit channel_report_enable[CHANNELS];
    bit report_pending[CHANNELS];
    logic [15:0] reported[CHANNELS];
    int report_link[CHANNELS];
    int repeat_period = 48;
    int report_mode = REPORT_IN_TURN;
    int repeat_channel[LINKS];
    int inject_link = -1;
    bit [LINKS-1:0] inject_links = 0;
    int inject_channel;
    longint inject_cycle;

    // pins driven into the port
    bit ready[LINKS];
    bit credit_valid[LINKS];
    logic [2:0] credit_channel[LINKS];
    logic [15:0] credit_count[LINKS];
    bit ack_valid[LINKS];
    logic [15:0] ack_count[LINKS];

    int unsigned random_state = 32'h1234_5678;

    function new(int members, lag_tx_model model);
      string rule_name;
      this.members = members;
      this.model = model;
      if ($value$plusargs("train_rule=%s", rule_name)) begin
        variant_name = rule_name;
        if (rule_name == "narrow")
          variant_rule = TRAIN_NARROW;
        else if (rule_name == "in_reset")
          variant_rule = TRAIN_IN_RESET;
        else if (rule_name != "after_reset")
          model.error($sformatf("no training rule named %s", rule_name));
      end
      for (int m = 0; m < LINKS; m++) begin
        report_enable[m] = 1;
        ready_mode[m] = 0;
        repeat_channel[m] = m % CHANNELS;
        link_reset_delay[m] = 2;
        clear_link(m);
      end
      for (int c = 0; c < CHANNELS; c++)
        channel_report_enable[c] = 1;
      clear_port();
    endfunction

    function int unsigned random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function void clear_port();
      seen.delete();
      kept = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        occupancy[c] = 0;
        free_time[c].delete();
        freed[c] = 0;
        reported[c] = 0;
        report_pending[c] = 0;
      end
    endfunction

    function void clear_link(int m);
      in_flight[m].delete();
      next_beat[m] = 0;
      rx_count[m] = 0;
      ack_sent[m] = 0;
      for (int i = 0; i < 64; i++)
        ack_history[m][i] = 0;
    endfunction

    // one beat accepted at the pins of link m
    function void beat(int m, longint now, logic [1:0] number, logic [127:0] data, logic [2:0] channel,
                       logic [15:0] sequence_number, logic last, logic [5:0] length, logic poison, logic sideband_error);
      // the member may send for two cycles after the link goes down, and those beats are lost
      if (!link_up[m]) begin
        if (down_cycles[m] < 2)
          lost_beats[m]++;
        else
          model.error($sformatf("link %0d: beat accepted while the link is down, cycle %0d", m, now));
        return;
      end
      if (link_delay[m] > 0)
        in_flight[m].push_back('{now + link_delay[m], number, data, channel, sequence_number, last, length, poison,
                                 sideband_error});
      else
        arrive_beat(m, now, number, data, channel, sequence_number, last, length, poison, sideband_error);
    endfunction

    function void arrivals(longint now);
      beat_record b;
      current_cycle = now;
      for (int m = 0; m < members; m++)
        while (in_flight[m].size() > 0 && in_flight[m][0].due <= now) begin
          b = in_flight[m].pop_front();
          arrive_beat(m, now, b.number, b.data, b.channel, b.sequence_number, b.last, b.length, b.poison,
                      b.sideband_error);
        end
    endfunction

    function void arrive_beat(int m, longint now, logic [1:0] number, logic [127:0] data, logic [2:0] channel,
                              logic [15:0] sequence_number, logic last, logic [5:0] length, logic poison,
                              logic sideband_error);
      beats[m]++;
      if ($isunknown({number, channel, sequence_number, last, length, poison, sideband_error})) begin
        model.error($sformatf("link %0d: beat with unknown sideband at cycle %0d", m, now));
        return;
      end
      if (int'(number) != next_beat[m]) begin
        model.error($sformatf("link %0d: beat %0d arrived where beat %0d was due, cycle %0d", m, number, next_beat[m], now));
        next_beat[m] = 0;
        return;
      end
      if (number == 0) begin
        rx_channel[m] = channel;
        rx_sequence[m] = sequence_number;
        rx_last[m] = last;
        rx_length[m] = length;
        rx_poison[m] = poison;
        rx_error[m] = sideband_error;
      end else begin
        if (!sideband_error && !rx_error[m] && {channel, sequence_number, last, length} !== {rx_channel[m], rx_sequence[m], rx_last[m], rx_length[m]})
          model.error($sformatf("link %0d: flit sideband changed at beat %0d, cycle %0d", m, number, now));
        rx_poison[m] |= poison;
        rx_error[m] |= sideband_error;
      end
      rx_data[m][128 * number +: 128] = data;
      next_beat[m] = (next_beat[m] + 1) % 4;
      if (number == 3)
        receive(m, now);
    endfunction

    function void receive(int m, longint now);
      int c = rx_channel[m];
      int k = model.key(c, rx_sequence[m]);
      flits[m]++;
      rx_count[m]++;
      if (rx_error[m]) begin
        error_flits[m]++;
        return;
      end
      if (seen.exists(k)) begin
        duplicates++;
        model.duplicate(m, c, rx_sequence[m], rx_data[m], rx_poison[m]);
        return;
      end
      seen[k] = 1;
      kept++;
      occupancy[c]++;
      if (occupancy[c] > peak_occupancy[c])
        peak_occupancy[c] = occupancy[c];
      if (!port_reset_active && !model.resetting() && occupancy[c] > model.granted[c])
        model.error($sformatf("channel %0d: far end holds %0d flits against a grant of %0d, cycle %0d",
                              c, occupancy[c], model.granted[c], now));
      free_time[c].push_back(now + hold_cycles);
      model.arrive(m, c, rx_sequence[m], rx_data[m], rx_last[m], rx_length[m], rx_poison[m]);
    endfunction

    // Drops in the core reset do not count towards the end of the port reset, so once the
    // core logic is out of reset every link that is down may train once more with it. The
    // narrow rule keeps the drops and the one training of the whole reset, and the in-reset
    // rule keeps the training only.
    function void core_reset_ended();
      core_reset_over = 1;
      if (train_rule != TRAIN_NARROW)
        port_reset_carried = 0;
      if (train_rule == TRAIN_AFTER_RESET)
        for (int m = 0; m < members; m++)
          trained_in_port_reset[m] = 0;
    endfunction

    // the variant named on the command line, for the resets that the bench chooses
    function void use_variant_rule();
      if (train_rule != variant_rule)
        $display("the far end takes the %s training rule from here on", variant_name);
      train_rule = variant_rule;
    endfunction

    // a link that is down when a port reset begins may train once with it until some link
    // has gone down carrying it, and the far end clears whenever a link goes down carrying it
    function void links_cycle(logic [LINKS-1:0] link_reset, logic [LINKS-1:0] port_reset);
      bit any_port_reset;
      bit all_clear;
      any_port_reset = 0;
      all_clear = 1;
      for (int m = 0; m < members; m++) begin
        any_port_reset |= port_reset[m] === 1'b1;
        all_clear &= port_reset[m] === 1'b0;
      end
      if (!port_reset_active && any_port_reset) begin
        port_reset_active = 1;
        port_reset_carried = 0;
        core_reset_over = 0;
        for (int m = 0; m < members; m++) begin
          down_at_port_reset[m] = !link_up[m];
          trained_in_port_reset[m] = 0;
        end
      end else if (port_reset_active && all_clear) begin
        port_reset_active = 0;
      end

      for (int m = 0; m < members; m++) begin
        if (link_up[m]) begin
          if (link_reset[m] === 1'b1)
            reset_cycles[m]++;
          else
            reset_cycles[m] = 0;
          if (force_down[m] || reset_cycles[m] >= link_reset_delay[m]) begin
            link_up[m] = 0;
            down_cycles[m] = 0;
            retrains[m]++;
            clear_link(m);
            if (port_reset[m] === 1'b1) begin
              port_reset_carried = 1;
              port_resets++;
              $display("link %0d goes down with the port reset and the far end clears, cycle %0d", m, current_cycle);
              clear_port();
            end
          end
        end else begin
          down_cycles[m]++;
          if (!force_down[m] && down_cycles[m] >= retrain_cycles) begin
            if (link_reset[m] === 1'b0) begin
              link_up[m] = 1;
              reset_cycles[m] = 0;
              ready_origin[m] = current_cycle + 1;
            end else if (port_reset_active && port_reset[m] === 1'b1 && !port_reset_carried
                         && (down_at_port_reset[m] || (core_reset_over && train_rule != TRAIN_NARROW))
                         && !trained_in_port_reset[m]) begin
              link_up[m] = 1;
              reset_cycles[m] = 0;
              ready_origin[m] = current_cycle + 1;
              trained_in_port_reset[m] = 1;
              if (core_reset_over) begin
                trained_after_reset[m]++;
                $display("link %0d trains with the port reset after the core reset, cycle %0d", m, current_cycle);
              end else begin
                $display("link %0d trains with the port reset, cycle %0d", m, current_cycle);
              end
            end
          end
        end
      end
    endfunction

    // changed counts go out on the live links in turn
    int report_turn;

    function int next_report_link();
      for (int i = 0; i < LINKS; i++) begin
        int m;
        m = report_mode == REPORT_LOWEST_LINK ? i % members : (report_turn + i) % members;
        if (link_up[m] && report_enable[m]) begin
          report_turn = (m + 1) % members;
          return m;
        end
      end
      return 0;
    endfunction

    // the bench reads the far end's state through calls, because one simulator kept a
    // class field's old value across the call that changed it
    function int port_reset_count();
      return port_resets;
    endfunction

    function int held(int channel);
      return occupancy[channel];
    endfunction

    function bit report_injected(output longint cycle);
      cycle = inject_cycle;
      return inject_link < 0;
    endfunction

    function void pins(int m, output bit ready_pin, output bit link_up_pin, output bit credit_valid_pin,
                       output logic [2:0] credit_channel_pin, output logic [15:0] credit_count_pin,
                       output bit ack_valid_pin, output logic [15:0] ack_count_pin);
      ready_pin = ready[m];
      link_up_pin = link_up[m];
      credit_valid_pin = credit_valid[m];
      credit_channel_pin = credit_channel[m];
      credit_count_pin = credit_count[m];
      ack_valid_pin = ack_valid[m];
      ack_count_pin = ack_count[m];
    endfunction

    function void restart_ready(longint origin);
      for (int m = 0; m < members; m++)
        ready_origin[m] = origin;
    endfunction

    // frees, acknowledgments, credit reports and ready for the next cycle
    function void advance(longint now);
      int chosen;
      bit allowed;
      logic [15:0] delayed;
      bit sent[CHANNELS];

      for (int channel = 0; channel < CHANNELS; channel++) begin
        allowed = !frozen;
        if (free_interval[channel] > 0 && now % free_interval[channel] != 0)
          allowed = 0;
        if (allowed && free_time[channel].size() > 0 && free_time[channel][0] <= now) begin
          void'(free_time[channel].pop_front());
          occupancy[channel]--;
          freed[channel]++;
        end
        if (freed[channel] != reported[channel] && !report_pending[channel]) begin
          report_pending[channel] = 1;
          report_link[channel] = next_report_link();
        end
        if (report_pending[channel] && !(link_up[report_link[channel]] && report_enable[report_link[channel]]))
          report_link[channel] = next_report_link();
        if (report_pending[channel])
          reported[channel] = freed[channel];
      end

      for (int channel = 0; channel < CHANNELS; channel++)
        sent[channel] = 0;
      for (int m = 0; m < members; m++) begin
        // an acknowledgment of 4096 flits more than were sent delays a true one by a cycle
        ack_history[m][now & 63] = rx_count[m];
        delayed = ack_history[m][(now - ack_delay) & 63];
        if (link_up[m] && ack_beyond[m]) begin
          ack_valid[m] = 1;
          ack_count[m] = ack_sent[m] + 16'd4096;
          ack_beyond[m] = 0;
        end else begin
          ack_valid[m] = link_up[m] && delayed != ack_sent[m];
          ack_count[m] = delayed;
          if (ack_valid[m])
            ack_sent[m] = delayed;
        end

        // a repeat in its slot, else a changed count waiting for this link
        chosen = -1;
        if (link_up[m] && (inject_link == m || inject_links[m])) begin
          chosen = inject_channel;
          if (inject_link == m)
            inject_link = -1;
          inject_links[m] = 0;
          inject_cycle = now;
        end else if (link_up[m] && report_enable[m]) begin
          if ((now + m) % (repeat_period / CHANNELS) == 0) begin
            if (channel_report_enable[repeat_channel[m]])
              chosen = repeat_channel[m];
            repeat_channel[m] = (repeat_channel[m] + 1) % CHANNELS;
          end
          for (int channel = 0; channel < CHANNELS; channel++)
            if (chosen < 0 && report_pending[channel] && channel_report_enable[channel]
                && (report_link[channel] == m || report_mode == REPORT_EVERY_LINK))
              chosen = channel;
          if (chosen >= 0 && report_pending[chosen] && (report_link[chosen] == m || report_mode == REPORT_EVERY_LINK))
            sent[chosen] = 1;
        end
        credit_valid[m] = chosen >= 0;
        if (chosen >= 0) begin
          credit_channel[m] = 3'(chosen);
          credit_count[m] = freed[chosen];
        end

        if (m == members - 1)
          for (int channel = 0; channel < CHANNELS; channel++)
            if (sent[channel])
              report_pending[channel] = 0;

        // a toggling ready is low in its origin cycle, the first after a reset or a link up
        case (ready_mode[m])
          READY_LINK: ready[m] = link_up[m];
          READY_LOW: begin
            ready[m] = link_up[m] && ready_pulses[m] > 0;
            if (ready[m])
              ready_pulses[m]--;
          end
          READY_TOGGLE: ready[m] = link_up[m] && (now + 1 - ready_origin[m]) % 2 != 0;
          default: ready[m] = link_up[m] && (random() % 100 < ready_percent);
        endcase
      end
    endfunction

  endclass

endpackage
