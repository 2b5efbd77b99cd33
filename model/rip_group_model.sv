package rip_group_model_pkg;

  import rip_model_pkg::*;
  import rip_tile_model_pkg::*;

  localparam int RING = 16;
  localparam int APB_RESET_SETTLE = 64;
  localparam int APB_RESET_ENTRY = 8;

  typedef struct {
    bit           link_up[TILES];
    logic [3:0]   link_credit[TILES];
    logic [3:0]   req_valid[TILES];
    logic [23:0]  req_port[TILES];
    bit           xbar_valid[TILES];
    logic [127:0] xbar_data[TILES];
    logic [1:0]   xbar_vc[TILES];
    bit           xbar_head[TILES];
    bit           xbar_tail[TILES];
    logic [5:0]   xbar_port[TILES];
    bit           xbar_nonmin[TILES];
    bit           xbar_crc_err[TILES];
    logic [319:0] delta_out;
  } observation_t;

  typedef enum {TARGET_ERROR, TARGET_OPEN, TARGET_ID, TARGET_ADAPTIVE, TARGET_THRESHOLD,
                TARGET_COUNT, TARGET_TILE, TARGET_BROADCAST} target_t;

  function automatic int delta_field(logic [319:0] delta, int port);
    logic [4:0] field;
    field = delta[5 * port +: 5];
    return int'($signed(field));
  endfunction

  class rip_group_model;
    rip_common     common;
    rip_tile_model tiles[TILES];
    int            address_bits;
    bit            judging;

    // counters and the exchange
    int            count[OUTPUTS];
    int            other_delta[OUTPUTS];
    bit            counts_known;
    int            counter_zero_from;
    int            counter_zero_until;
    longint        run_delta_sum[OUTPUTS];
    rip_packet     slot_packets[RING][$];
    int            slot_signs[RING][$];
    int            delta_free_until;
    int            delta_zero_from;
    int            delta_zero_until;
    int            delta_checks;

    // core reset history for APB answers
    int            core_reset_from[$];
    int            core_reset_until[$];
    bit            core_in_reset;

    // the APB transfer in progress
    bit            apb_write;
    logic [15:0]   apb_address;
    logic [31:0]   apb_data;
    int            apb_start;
    target_t       apb_target;
    int            apb_tile;
    int            apb_word;
    rip_setting    apb_settings[$];
    rip_setting    apb_controls[$];
    int            apb_transfers;

    function new();
      common = new();
      for (int t = 0; t < TILES; t++)
        tiles[t] = new(t, common);
      set_address_bits(7);
      counter_zero_from = 0;
      counter_zero_until = FOREVER;
      delta_free_until = FOREVER;
      delta_zero_from = -1;
      delta_zero_until = -1;
      counts_known = 1;
    endfunction

    function void set_address_bits(int bits);
      address_bits = bits;
      foreach (tiles[t])
        tiles[t].address_bits = bits;
    endfunction

    function void error(int cycle, string text);
      common.error(cycle, text);
    endfunction

    function int errors();
      return common.errors;
    endfunction

    function void start_judging(int cycle);
      judging = 1;
    endfunction

    // resets, as driven by the bench in the given cycle

    function void core_reset(int cycle, bit asserted);
      if (asserted) begin
        core_in_reset = 1;
        core_reset_from.push_back(cycle);
        core_reset_until.push_back(FOREVER);
        foreach (tiles[t])
          tiles[t].stop(cycle);
        if (delta_free_until < cycle + RESET_ENTRY_LIMIT + DRAIN_LIMIT || delta_free_until == FOREVER)
          delta_free_until = cycle + RESET_ENTRY_LIMIT + DRAIN_LIMIT;
        common.adaptive.clear(0);
        common.threshold.clear(0);
      end else begin
        core_in_reset = 0;
        core_reset_until[core_reset_until.size() - 1] = cycle;
        foreach (tiles[t])
          tiles[t].release_reset(cycle);
      end
    endfunction

    function void counter_reset(int cycle, bit asserted);
      if (asserted) begin
        counter_zero_from = cycle + COUNTER_RESET_LAG;
        counter_zero_until = FOREVER;
        counts_known = 0;
        delta_free_until = FOREVER;
      end else begin
        counter_zero_until = cycle + COUNTER_RESET_LAG;
        if (delta_free_until == FOREVER)
          delta_free_until = cycle + COUNTER_RESET_SETTLE;
        else if (delta_free_until < cycle + COUNTER_RESET_SETTLE)
          delta_free_until = cycle + COUNTER_RESET_SETTLE;
        delta_zero_from = counter_zero_from + COUNTER_RESET_LAG;
        delta_zero_until = cycle;
      end
    endfunction

    // once traffic has drained after a counter reset, every count is zero
    function void counts_settled(int cycle);
      counts_known = 1;
      foreach (count[k])
        count[k] = 0;
    endfunction

    function bit drained();
      foreach (tiles[t])
        if (!tiles[t].idle())
          return 0;
      return 1;
    endfunction

    // outputs of one cycle

    function void check_cycle(int cycle, const ref observation_t seen);
      if (!judging)
        return;
      foreach (tiles[t]) begin
        tiles[t].check_link(cycle, seen.link_up[t], seen.link_credit[t]);
        tiles[t].write_stage(cycle);
        tiles[t].route_stage(cycle);
        tiles[t].check_xbar(cycle, seen.xbar_valid[t], seen.xbar_data[t], seen.xbar_vc[t],
                            seen.xbar_head[t], seen.xbar_tail[t], seen.xbar_port[t],
                            seen.xbar_nonmin[t], seen.xbar_crc_err[t]);
        tiles[t].check_requests(cycle, seen.req_valid[t], seen.req_port[t]);
      end
      check_delta(cycle, seen.delta_out);
      update_counters(cycle, seen.delta_out);
    endfunction

    function void check_delta(int cycle, logic [319:0] delta);
      int slot;
      int expected[OUTPUTS];
      rip_packet unknown[$];
      int unknown_signs[$];
      int choices[$][$];
      int total;
      int match_count;
      int match_choice[][$];
      slot = cycle % RING;

      for (int k = 0; k < OUTPUTS; k++)
        run_delta_sum[k] += delta_field(delta, k);

      if (cycle <= delta_free_until) begin
        if (cycle >= delta_zero_from && cycle <= delta_zero_until && delta != '0)
          error(cycle, "xchg_delta_out not zero while cnt_rst_n holds it");
        slot_packets[slot].delete();
        slot_signs[slot].delete();
        return;
      end

      foreach (expected[k])
        expected[k] = 0;
      foreach (slot_packets[slot][p]) begin
        rip_packet packet;
        packet = slot_packets[slot][p];
        if (packet.minport_known())
          expected[packet.options[0].minport] += slot_signs[slot][p];
        else begin
          int ports[$];
          packet.minports_of(ports);
          unknown.push_back(packet);
          unknown_signs.push_back(slot_signs[slot][p]);
          choices.push_back(ports);
        end
      end
      slot_packets[slot].delete();
      slot_signs[slot].delete();
      delta_checks++;

      total = 1;
      foreach (choices[u])
        total *= choices[u].size();
      if (total > 256) begin
        error(cycle, "too many unresolved arrival ports to judge xchg_delta_out");
        return;
      end

      match_count = 0;
      match_choice = new[unknown.size()];
      for (int pick = 0; pick < total; pick++) begin
        int trial[OUTPUTS];
        int rest;
        int chosen[$];
        bit same;
        trial = expected;
        rest = pick;
        foreach (choices[u]) begin
          chosen.push_back(choices[u][rest % choices[u].size()]);
          trial[chosen[u]] += unknown_signs[u];
          rest = rest / choices[u].size();
        end
        same = 1;
        foreach (trial[k])
          if (trial[k] != delta_field(delta, k))
            same = 0;
        if (same) begin
          match_count++;
          foreach (chosen[u])
            match_choice[u].push_back(chosen[u]);
        end
      end

      if (match_count == 0) begin
        string text;
        text = "xchg_delta_out differs:";
        foreach (expected[k])
          if (expected[k] != delta_field(delta, k))
            text = {text, $sformatf(" output %0d %0d (expected %0d)", k, delta_field(delta, k),
                                    expected[k])};
        if (unknown.size() != 0)
          text = {text, $sformatf(" with %0d arrival ports open", unknown.size())};
        error(cycle, text);
        return;
      end

      foreach (unknown[u]) begin
        bit agree;
        agree = 1;
        foreach (match_choice[u][m])
          if (match_choice[u][m] != match_choice[u][0])
            agree = 0;
        if (agree)
          unknown[u].keep_minport(match_choice[u][0]);
      end
    endfunction

    function void update_counters(int cycle, logic [319:0] delta);
      int row;
      row = cycle % HISTORY;
      foreach (count[k])
        common.history[row][k] = count[k];
      common.history_known[row] = counts_known;
      foreach (count[k]) begin
        if (cycle + 1 >= counter_zero_from && cycle + 1 <= counter_zero_until)
          count[k] = 0;
        else
          count[k] = clamp_count(count[k] + delta_field(delta, k) + other_delta[k]);
      end
    endfunction

    // grants made by the allocator in this cycle

    function void apply_grants(int cycle, logic [3:0] grants[TILES]);
      if (!judging)
        return;
      foreach (tiles[t])
        for (int v = 0; v < VCS; v++)
          if (grants[t][v])
            tiles[t].grant(cycle, v);
    endfunction

    // inputs of one cycle

    function void take_inputs(int cycle, bit link_up[TILES], bit link_valid[TILES],
                              flit_t link_flit[TILES], logic [447:0] delta_in);
      foreach (other_delta[k])
        other_delta[k] = int'($signed(delta_in[7 * k +: 7]));
      if (!judging)
        return;
      foreach (tiles[t]) begin
        tiles[t].event_stage(cycle);
        if (tiles[t].arrival_now != null)
          add_event(cycle + EVENT_TO_DELTA, tiles[t].arrival_now, 1);
        if (tiles[t].departure_now != null)
          add_event(cycle + EVENT_TO_DELTA, tiles[t].departure_now, -1);
        tiles[t].accept_link(cycle, link_up[t], link_valid[t], link_flit[t]);
      end
    endfunction

    function void add_event(int cycle, rip_packet packet, int sign);
      slot_packets[cycle % RING].push_back(packet);
      slot_signs[cycle % RING].push_back(sign);
    endfunction

    function void check_delta_sum(int cycle, string when);
      foreach (run_delta_sum[k])
        if (run_delta_sum[k] != 0)
          error(cycle, $sformatf("sum of xchg_delta_out for output %0d is %0d %s", k,
                                 run_delta_sum[k], when));
    endfunction

    // apb register map

    function void decode(logic [15:0] address, bit write, output target_t target,
                         output int tile, output int word);
      tile = 0;
      word = 0;
      target = TARGET_ERROR;
      if (address[1:0] != 0)
        return;
      if (address == 16'h0000)
        target = write ? TARGET_OPEN : TARGET_ID;
      else if (address == 16'h0004)
        target = TARGET_ADAPTIVE;
      else if (address == 16'h0008)
        target = TARGET_THRESHOLD;
      else if (address >= 16'h0400 && address < 16'h0500) begin
        target = write ? TARGET_OPEN : TARGET_COUNT;
        word = (address - 16'h0400) >> 2;
      end else if (address >= 16'h4000 && address < 16'h8000) begin
        word = (address - 16'h4000) >> 2;
        if (!write)
          target = TARGET_ERROR;
        else if (word_writable(word))
          target = TARGET_BROADCAST;
        else if (word == 0)
          target = TARGET_OPEN;
      end else if (address >= 16'h8000) begin
        tile = (address - 16'h8000) >> 12;
        word = (address & 16'h0fff) >> 2;
        if (word == 0)
          target = write ? TARGET_OPEN : TARGET_TILE;
        else if (word_writable(word))
          target = TARGET_TILE;
      end
    endfunction

    function bit word_writable(int word);
      return (word >= 1 && word <= CONTROL_WORD)
             || (word >= 16'h100 && word < 16'h100 + (1 << address_bits));
    endfunction

    function bit overlaps_reset(int first, int last, output bit certain);
      bit any;
      any = 0;
      certain = 0;
      foreach (core_reset_from[r]) begin
        int sure_from;
        int sure_until;
        int loose_until;
        sure_from = core_reset_from[r] + APB_RESET_ENTRY;
        sure_until = core_reset_until[r];
        loose_until = core_reset_until[r] == FOREVER ? FOREVER
                                                     : core_reset_until[r] + APB_RESET_SETTLE;
        if (last >= core_reset_from[r] && first <= loose_until)
          any = 1;
        if (first >= sure_from && last <= sure_until)
          certain = 1;
      end
      return any;
    endfunction

    function void apb_begin(int cycle, bit write, logic [15:0] address, logic [31:0] data);
      rip_setting setting;
      apb_write = write;
      apb_address = address;
      apb_data = data;
      apb_start = cycle;
      apb_settings.delete();
      apb_controls.delete();
      decode(address, write, apb_target, apb_tile, apb_word);
      if (!write)
        return;
      case (apb_target)
        TARGET_ADAPTIVE: begin
          common.adaptive.write(data & 1, cycle);
          apb_settings.push_back(common.adaptive);
        end
        TARGET_THRESHOLD: begin
          common.threshold.write(data & 63, cycle);
          apb_settings.push_back(common.threshold);
        end
        TARGET_TILE, TARGET_BROADCAST:
          foreach (tiles[t])
            if (apb_target == TARGET_BROADCAST || t == apb_tile) begin
              if (apb_word >= 16'h100) begin
                setting = tiles[t].route[apb_word - 16'h100];
                setting.write(data & 255, cycle);
                apb_settings.push_back(setting);
              end else if (apb_word == CONTROL_WORD)
                apb_controls.push_back(tiles[t].control);
            end
        default: ;
      endcase
    endfunction

    // A CONTROL write opens its window at the access phase, since heads
    // presented before it must still take the old value.
    function void apb_access(int cycle);
      foreach (apb_controls[s]) begin
        apb_controls[s].write(apb_data & 1, cycle);
        apb_settings.push_back(apb_controls[s]);
      end
      apb_controls.delete();
    endfunction

    function void apb_end(int cycle, logic [31:0] read_data, bit slave_error);
      bit in_reset;
      bit certain;
      bit failed;
      string name;
      apb_transfers++;
      name = $sformatf("APB %s 0x%04h", apb_write ? "write" : "read", apb_address);
      in_reset = overlaps_reset(apb_start, cycle, certain);
      failed = 0;

      if (apb_target == TARGET_ERROR) begin
        if (!slave_error)
          error(cycle, {name, ": apb_pslverr low, expected high"});
        failed = 1;
      end else if (in_reset && certain) begin
        if (!slave_error)
          error(cycle, {name, ": apb_pslverr low during the core reset"});
        failed = 1;
      end else if (apb_target == TARGET_OPEN || in_reset)
        failed = slave_error;
      else if (slave_error) begin
        error(cycle, {name, ": apb_pslverr high"});
        failed = 1;
      end

      if (failed) begin
        foreach (apb_settings[s])
          apb_settings[s].cancel();
        return;
      end
      foreach (apb_settings[s])
        apb_settings[s].settle(cycle);
      if (apb_write) begin
        if (apb_target == TARGET_TILE || apb_target == TARGET_BROADCAST)
          if (apb_word >= 1 && apb_word <= 5)
            foreach (tiles[t])
              if (apb_target == TARGET_BROADCAST || t == apb_tile)
                tiles[t].clear_counts(apb_word);
        return;
      end
      check_read(cycle, read_data, name);
    endfunction

    // a transfer cut short by apb_rst_n leaves the register at either value
    function void apb_abandon(int cycle);
      apb_transfers++;
    endfunction

    function void check_setting(int cycle, rip_setting setting, logic [31:0] read_data,
                                string name);
      if (setting.open_ended()) begin
        if (read_data != setting.value && read_data != setting.previous)
          error(cycle, $sformatf("%s: read 0x%08h, expected 0x%08h or 0x%08h", name, read_data,
                                 setting.previous, setting.value));
        setting.collapse(read_data);
      end else if (read_data != setting.value)
        error(cycle, $sformatf("%s: read 0x%08h, expected 0x%08h", name, read_data, setting.value));
    endfunction

    function void check_read(int cycle, logic [31:0] read_data, string name);
      int low;
      int high;
      case (apb_target)
        TARGET_ID:
          if (read_data != ID_VALUE)
            error(cycle, $sformatf("%s: read 0x%08h, expected 0x%08h", name, read_data, ID_VALUE));
        TARGET_ADAPTIVE:
          check_setting(cycle, common.adaptive, read_data, name);
        TARGET_THRESHOLD:
          check_setting(cycle, common.threshold, read_data, name);
        TARGET_COUNT: begin
          bit found;
          found = 0;
          low = FOREVER;
          high = -1;
          for (int c = apb_start - 2; c <= cycle; c++) begin
            int value;
            value = common.history[c % HISTORY][apb_word];
            if (!common.history_known[c % HISTORY] || value == read_data)
              found = 1;
            if (value < low)
              low = value;
            if (value > high)
              high = value;
          end
          if (!found)
            error(cycle, $sformatf("%s: COUNT %0d read %0d, expected %0d to %0d over the transfer",
                                   name, apb_word, read_data, low, high));
        end
        TARGET_TILE: begin
          rip_tile_model tile;
          tile = tiles[apb_tile];
          if (apb_word == 0) begin
            if (read_data[31:1] != 0 || (tile.state == TILE_RUN && tile.up_cycle < apb_start
                                         && read_data[0] != 1))
              error(cycle, $sformatf("%s: STATUS read 0x%08h", name, read_data));
          end else if (apb_word <= 5) begin
            tile.register_range(apb_word, apb_start - 4, cycle + 2, low, high);
            if (read_data[31:16] != 0 || int'(read_data) < low || int'(read_data) > high)
              error(cycle, $sformatf("%s: tile %0d register %0d read %0d, expected %0d to %0d",
                                     name, apb_tile, apb_word, read_data, low, high));
          end else if (apb_word == CONTROL_WORD)
            check_setting(cycle, tile.control, read_data, name);
          else
            check_setting(cycle, tile.route[apb_word - 16'h100], read_data, name);
        end
        default: ;
      endcase
    endfunction

  endclass

endpackage
