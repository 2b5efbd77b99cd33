package rip_tile_model_pkg;

  import rip_model_pkg::*;

  localparam int HISTORY = 1024;
  localparam int UNROUTED = -1000;

  // counts and settings that every tile reads, and the errors of the run
  class rip_common;
    rip_setting adaptive;
    rip_setting threshold;
    int         history[HISTORY][OUTPUTS];
    bit         history_known[HISTORY];
    int         errors;
    int         error_lines;

    function new();
      adaptive = new(0);
      threshold = new(0);
      for (int c = 0; c < HISTORY; c++)
        history_known[c] = 1;
    endfunction

    function void error(int cycle, string text);
      errors++;
      if (error_lines < 60) begin
        error_lines++;
        $display("error: cycle %0d: %s", cycle, text);
      end
    endfunction

    // the six-bit count that a tile register holds in this cycle
    function bit tile_count(int cycle, int port, output int value);
      value = shown_count(history[(cycle - 1) % HISTORY][port]);
      return history_known[(cycle - 1) % HISTORY];
    endfunction
  endclass

  typedef enum {TILE_IDLE, TILE_RUN, TILE_STOPPING, TILE_RESET, TILE_STARTING} tile_state_t;

  class rip_tile_model;
    int          index;
    int          address_bits;
    rip_common   common;
    rip_setting  route[MAX_ROUTE_ENTRIES];
    rip_setting  control;

    tile_state_t state;
    int          stop_cycle;
    int          reset_cycle;
    int          release_cycle;
    int          up_cycle;
    int          phases[$];
    logic [15:0] lfsr_steps[$];

    rip_entry    buffer[VCS][$];
    rip_packet   input_open[VCS];
    rip_packet   output_open[VCS];
    int          grace_until[VCS];

    bit          link_valid;
    flit_t       link_flit;

    rip_packet   unrouted[$];
    rip_entry    out_entry;
    int          out_cycle;
    logic [3:0]  credit_due;
    int          credit_cycle;

    rip_departure departures[$];
    rip_packet   arrival_now;
    rip_packet   departure_now;

    rip_event_log crc_errors;
    rip_event_log overruns;
    rip_event_log discards;
    rip_packet   miss_heads[$];
    rip_packet   nonmin_heads[$];

    bit          log_heads;
    head_record_t head_log[$];
    int          discard_latency_max;
    bit          last_flit_known;
    logic [138:0] last_flit;

    function new(int tile_index, rip_common common_state);
      index = tile_index;
      common = common_state;
      address_bits = 7;
      for (int e = 0; e < MAX_ROUTE_ENTRIES; e++)
        route[e] = new(0);
      control = new(0);
      crc_errors = new();
      overruns = new();
      discards = new();
      state = TILE_IDLE;
      lfsr_steps.push_back(lfsr_seed(index));
      clear_state();
    endfunction

    function void clear_state();
      for (int v = 0; v < VCS; v++) begin
        buffer[v].delete();
        input_open[v] = null;
        output_open[v] = null;
        grace_until[v] = -1;
      end
      link_valid = 0;
      last_flit_known = 0;
      unrouted.delete();
      departures.delete();
      arrival_now = null;
      departure_now = null;
      credit_due = '0;
      credit_cycle = -1;
    endfunction

    function void clear_registers();
      for (int e = 0; e < MAX_ROUTE_ENTRIES; e++)
        route[e].clear(0);
      crc_errors.clear();
      overruns.clear();
      discards.clear();
      miss_heads.delete();
      nonmin_heads.delete();
    endfunction

    function bit running();
      return state == TILE_RUN || state == TILE_STOPPING;
    endfunction

    function bit idle();
      if (link_valid || departures.size() != 0 || out_cycle >= 0)
        return 0;
      for (int v = 0; v < VCS; v++)
        if (buffer[v].size() != 0)
          return 0;
      return 1;
    endfunction

    function logic [15:0] lfsr_at(int cycle, int phase);
      int steps;
      steps = cycle - up_cycle + phase;
      if (steps < 0)
        steps = 0;
      while (lfsr_steps.size() <= steps)
        lfsr_steps.push_back(lfsr_next(lfsr_steps[lfsr_steps.size() - 1]));
      return lfsr_steps[steps];
    endfunction

    // resets

    // CONTROL may clear in any cycle of rst_n, and is 0 once it has ended
    function void stop(int cycle);
      control.write(0, cycle);
      if (state == TILE_RUN) begin
        state = TILE_STOPPING;
        stop_cycle = cycle;
      end else if (state == TILE_STARTING || state == TILE_IDLE) begin
        state = TILE_RESET;
        reset_cycle = cycle;
      end
    endfunction

    function void release_reset(int cycle);
      control.settle(cycle);
      if (state == TILE_STOPPING)
        enter_reset(cycle);
      state = TILE_STARTING;
      release_cycle = cycle;
    endfunction

    function void enter_reset(int cycle);
      state = TILE_RESET;
      reset_cycle = cycle;
      clear_state();
      clear_registers();
    endfunction

    function void start(int cycle);
      state = TILE_RUN;
      up_cycle = cycle;
      clear_state();
      phases.delete();
      for (int k = PHASE_LOW; k <= PHASE_HIGH; k++)
        phases.push_back(k);
    endfunction

    // link_up and credits

    function void check_link(int cycle, bit up, logic [3:0] credit);
      logic [3:0] expected;
      logic [3:0] extra;
      case (state)
        TILE_RUN:
          if (!up)
            common.error(cycle, $sformatf("link%0d_up fell without a reset", index));
        TILE_STOPPING:
          if (!up)
            enter_reset(cycle);
          else if (cycle > stop_cycle + RESET_ENTRY_LIMIT)
            common.error(cycle, $sformatf("link%0d_up still high %0d cycles into rst_n",
                                          index, cycle - stop_cycle));
        TILE_RESET:
          if (up)
            common.error(cycle, $sformatf("link%0d_up high during rst_n", index));
        TILE_STARTING:
          if (up) begin
            if (cycle > release_cycle + LINK_UP_LIMIT)
              common.error(cycle, $sformatf("link%0d_up rose %0d cycles after rst_n",
                                            index, cycle - release_cycle));
            start(cycle);
          end else if (cycle == release_cycle + LINK_UP_LIMIT + 1)
            common.error(cycle, $sformatf("link%0d_up not up within %0d cycles of rst_n",
                                          index, LINK_UP_LIMIT));
        default: ;
      endcase

      // credits are judged only while link_up is high
      if (!running() || !up)
        return;
      if (cycle < up_cycle + 3)
        expected = 4'b1111;
      else
        expected = credit_cycle == cycle ? credit_due : 4'b0000;
      if ((expected & ~credit) != 0)
        common.error(cycle, $sformatf("link%0d_credit %b, expected %b", index, credit, expected));
      extra = credit & ~expected;
      for (int v = 0; v < VCS; v++)
        if (extra[v])
          free_discard(cycle, v);
    endfunction

    function void free_discard(int cycle, int vc);
      rip_entry front;
      bit freeable;
      freeable = 0;
      if (buffer[vc].size() != 0)
        freeable = buffer[vc][0].discard && buffer[vc][0].link_cycle + 2 <= cycle;
      if (!freeable) begin
        common.error(cycle, $sformatf("link%0d_credit[%0d] without a grant or a discarded flit",
                                      index, vc));
        return;
      end
      front = buffer[vc].pop_front();
      if (cycle - front.link_cycle > discard_latency_max)
        discard_latency_max = cycle - front.link_cycle;
      if (buffer[vc].size() != 0)
        buffer[vc][0].front_since = cycle;
      grace_until[vc] = cycle + REQUEST_GRACE;
    endfunction

    // link input register to buffer, in the cycle after the link

    function void write_stage(int cycle);
      flit_t     flit;
      rip_entry  entry;
      rip_packet packet;
      int        vc;
      bit        bad;
      int        values[$];
      int        destination;
      arrival_now = null;
      if (!link_valid)
        return;
      link_valid = 0;
      flit = link_flit;
      vc = flit.vc;
      bad = flit_crc(flit.vc, flit.head, flit.tail, flit.data) != flit.crc;

      // a CRC that matches with the vc field alone changed gives the VC of the credit
      if (bad) begin
        for (int flip = 1; flip < 4; flip++) begin
          if (flit_crc(flit.vc ^ 2'(flip), flit.head, flit.tail, flit.data) == flit.crc)
            vc = flit.vc ^ 2'(flip);
        end
        flit.vc = 2'(vc);
      end

      if (buffer[vc].size() >= ENTRIES) begin
        overruns.add(cycle);
        if (bad)
          crc_errors.add(cycle, 0);
        if (flit.head)
          input_open[vc] = null;
        return;
      end

      entry = new();
      entry.flit = flit;
      entry.crc_error = bad;
      entry.link_cycle = cycle - 1;
      entry.front_since = buffer[vc].size() == 0 ? cycle + 1 : FOREVER;
      if (flit.head) begin
        packet = new();
        packet.tile = index;
        packet.vc = vc;
        packet.link_cycle = cycle - 1;
        destination = int'(flit.data) & ((1 << address_bits) - 1);
        packet.destination = destination;
        route[destination].possible(cycle, values);
        foreach (values[i]) begin
          route_option_t option;
          option.minport = values[i] & 63;
          option.port = option.minport;
          option.nonmin = 0;
          option.miss = !values[i][7];
          option.phase = UNROUTED;
          option.entry = values[i];
          packet.options.push_back(option);
        end
        entry.packet = packet;
        entry.ready_cycle = entry.link_cycle + HEAD_REQUEST;
        input_open[vc] = flit.tail ? null : packet;
        arrival_now = packet;
        unrouted.push_back(packet);
        if (bad)
          crc_errors.add(cycle);
      end else if (input_open[vc] != null) begin
        entry.packet = input_open[vc];
        entry.ready_cycle = entry.link_cycle + BODY_REQUEST;
        if (flit.tail)
          input_open[vc] = null;
        if (bad)
          crc_errors.add(cycle);
      end else begin
        entry.discard = 1;
        entry.ready_cycle = FOREVER;
        discards.add(cycle);
        if (bad)
          crc_errors.add(cycle, 0);
      end
      buffer[vc].push_back(entry);
    endfunction

    // route decision of heads whose count muxes load in this cycle

    function void route_stage(int cycle);
      while (unrouted.size() != 0 && unrouted[0].link_cycle + COUNT_CYCLE <= cycle) begin
        rip_packet packet;
        packet = unrouted.pop_front();
        route_packet(packet);
      end
    endfunction

    function void route_packet(rip_packet packet);
      route_option_t minimal[$];
      route_option_t option;
      int candidates[$];
      int adaptive_values[$];
      int threshold_values[$];
      int control_values[$];
      int read_cycle;
      int count_cycle;
      int select_cycle;
      int min_count;
      int candidate_count;
      bit known;
      bit congested_values[$];
      logic [15:0] lfsr;
      int index_mask;

      minimal = packet.options;
      packet.options.delete();
      read_cycle = packet.link_cycle + CANDIDATE_CYCLE;
      count_cycle = packet.link_cycle + COUNT_CYCLE;
      select_cycle = packet.link_cycle + SELECT_CYCLE;
      index_mask = (1 << address_bits) - 1;
      common.adaptive.possible(select_cycle, adaptive_values);
      common.threshold.possible(select_cycle, threshold_values);

      // the window of a CONTROL write is kept in link cycles
      control.possible(packet.link_cycle, control_values);

      foreach (minimal[m]) begin
        foreach (phases[p]) begin
          lfsr = lfsr_at(read_cycle, phases[p]);
          route[int'(lfsr) & index_mask].possible(read_cycle, candidates);
          foreach (candidates[c])
            foreach (adaptive_values[a])
              foreach (threshold_values[t]) begin
                bit min_valid;
                bit min_adaptive;
                bit cand_valid;
                int cand_port;
                min_valid = minimal[m].entry[7];
                min_adaptive = minimal[m].entry[6];
                cand_valid = candidates[c][7];
                cand_port = candidates[c] & 63;
                known = common.tile_count(count_cycle, minimal[m].minport, min_count);
                known &= common.tile_count(count_cycle, cand_port, candidate_count);
                congested_values.delete();
                if (known)
                  congested_values.push_back(min_count > (threshold_values[t] & 63)
                                             && min_count > 2 * candidate_count);
                else if ((threshold_values[t] & 63) == 63)
                  // a six-bit count never exceeds 63
                  congested_values.push_back(0);
                else begin
                  congested_values.push_back(0);
                  congested_values.push_back(1);
                end
                foreach (congested_values[g])
                  foreach (control_values[h]) begin
                    bit usable;
                    usable = adaptive_values[a][0] && min_valid && min_adaptive && cand_valid
                             && cand_port != minimal[m].minport;
                    option.minport = minimal[m].minport;
                    option.miss = minimal[m].miss;
                    option.phase = phases[p];
                    option.entry = minimal[m].entry;
                    option.nonmin_without_control = usable && congested_values[g];
                    option.eligible = usable && !control_values[h][0];
                    option.nonmin = option.nonmin_without_control && !control_values[h][0];
                    option.port = option.nonmin ? cand_port : minimal[m].minport;
                    add_option(packet, option);
                  end
              end
        end
      end
      if (packet.options.size() == 0)
        common.error(packet.link_cycle + COUNT_CYCLE,
                     $sformatf("tile %0d: no route for the head of link cycle %0d (%0d phases)",
                               index, packet.link_cycle, phases.size()));
      miss_heads.push_back(packet);
      nonmin_heads.push_back(packet);
    endfunction

    function void add_option(rip_packet packet, route_option_t option);
      foreach (packet.options[o])
        if (packet.options[o] == option)
          return;
      packet.options.push_back(option);
    endfunction

    function void narrow_phases(int cycle, rip_packet packet);
      int seen[$];
      int kept[$];
      packet.phases_of(seen);
      if (seen.size() == 0) begin
        common.error(cycle, $sformatf("tile %0d: a head of link cycle %0d has no route left",
                                      index, packet.link_cycle));
        return;
      end
      foreach (phases[p])
        if (phases[p] inside {seen})
          kept.push_back(phases[p]);
      if (kept.size() == 0) begin
        common.error(cycle, $sformatf("tile %0d: no LFSR phase explains the route of a head (destination %0d)",
                                      index, packet.destination));
        kept = seen;
      end
      phases = kept;
    endfunction

    function string options_text(rip_packet packet);
      string text;
      text = "";
      foreach (packet.options[o])
        text = {text, $sformatf(" {min %0d port %0d nonmin %0d}", packet.options[o].minport,
                                packet.options[o].port, packet.options[o].nonmin)};
      return text;
    endfunction

    // crossbar flit of the grant in the previous cycle

    function void check_xbar(int cycle, bit valid, logic [127:0] data, logic [1:0] vc,
                             bit head, bit tail, int port, bit nonmin, bit crc_error);
      rip_entry entry;
      logic [138:0] shown;
      shown = {data, vc, head, tail, 6'(port), nonmin, crc_error};
      if (HOLD_IDLE_FLIT && !valid && state == TILE_RUN && last_flit_known && shown !== last_flit)
        common.error(cycle, $sformatf("xbar%0d flit ports changed while xbar_valid was low", index));
      if (valid) begin
        last_flit = shown;
        last_flit_known = state == TILE_RUN;
      end
      if (out_cycle != cycle) begin
        if (valid && running())
          common.error(cycle, $sformatf("xbar%0d_valid without a grant", index));
        else if (valid)
          common.error(cycle, $sformatf("xbar%0d_valid during rst_n without a grant", index));
        return;
      end
      entry = out_entry;
      out_cycle = -1;
      out_entry = null;
      if (!valid) begin
        common.error(cycle, $sformatf("xbar%0d_valid low in the cycle after a grant", index));
        return;
      end
      if (data !== entry.flit.data || vc !== entry.flit.vc || head !== entry.flit.head
          || tail !== entry.flit.tail)
        common.error(cycle, $sformatf("xbar%0d flit vc %0d head %0d tail %0d data %h, expected vc %0d head %0d tail %0d data %h",
                                      index, vc, head, tail, data, entry.flit.vc, entry.flit.head,
                                      entry.flit.tail, entry.flit.data));
      if (crc_error != entry.crc_error)
        common.error(cycle, $sformatf("xbar%0d_crc_err %0d, expected %0d", index, crc_error,
                                      entry.crc_error));
      entry.packet.keep_phases(phases);
      if (entry.flit.head) begin
        rip_packet probe;
        probe = new();
        probe.options = entry.packet.options;
        entry.packet.keep_route(port, nonmin);
        if (entry.packet.options.size() == 0) begin
          common.error(cycle, $sformatf("xbar%0d head port %0d nonmin %0d, expected one of%s",
                                        index, port, nonmin, options_text(probe)));
          entry.packet.options = probe.options;
        end else
          narrow_phases(cycle, entry.packet);
        if (log_heads) begin
          head_record_t record;
          record.link_cycle = entry.link_cycle;
          record.destination = entry.packet.destination;
          record.nonmin = nonmin;
          record.eligible = 1;
          record.nonmin_without_control = 1;
          foreach (entry.packet.options[o]) begin
            record.eligible &= entry.packet.options[o].eligible;
            record.nonmin_without_control &= entry.packet.options[o].nonmin_without_control;
          end
          head_log.push_back(record);
        end
      end else if (!entry.packet.route_known() || entry.packet.options[0].port != port
                   || entry.packet.options[0].nonmin != nonmin)
        common.error(cycle, $sformatf("xbar%0d body port %0d nonmin %0d, expected%s", index,
                                      port, nonmin, options_text(entry.packet)));
    endfunction

    function int discard_deadline(rip_entry entry);
      int earliest;
      earliest = entry.link_cycle + BODY_REQUEST + 1;
      if (entry.front_since + 1 > earliest)
        earliest = entry.front_since + 1;
      return earliest + DISCARD_SLACK;
    endfunction

    // requests of the four VCs

    function void check_requests(int cycle, logic [3:0] req_valid, logic [23:0] req_port);
      rip_entry front;
      bit expected;
      int port;
      for (int v = 0; v < VCS; v++) begin
        front = buffer[v].size() != 0 ? buffer[v][0] : null;
        expected = 0;
        if (front != null)
          expected = running() && !front.discard && front.ready_cycle <= cycle;
        port = req_port[6 * v +: 6];
        if (req_valid[v]) begin
          if (!expected) begin
            if (!running())
              common.error(cycle, $sformatf("xbar%0d_req_valid[%0d] during rst_n", index, v));
            else if (front == null)
              common.error(cycle, $sformatf("xbar%0d_req_valid[%0d] with an empty VC", index, v));
            else if (front.discard)
              common.error(cycle, $sformatf("xbar%0d_req_valid[%0d] for a discarded flit", index, v));
            else
              common.error(cycle, $sformatf("xbar%0d_req_valid[%0d] %0d cycles early (link cycle %0d)",
                                            index, v, front.ready_cycle - cycle, front.link_cycle));
            continue;
          end
          grace_until[v] = -1;
          front.packet.keep_phases(phases);
          if (front.flit.head) begin
            rip_packet probe;
            probe = new();
            probe.options = front.packet.options;
            front.packet.keep_port(port);
            if (front.packet.options.size() == 0) begin
              common.error(cycle, $sformatf("xbar%0d_req_port[%0d] %0d, expected one of%s",
                                            index, v, port, options_text(probe)));
              front.packet.options = probe.options;
            end else
              narrow_phases(cycle, front.packet);
          end else if (!front.packet.route_known() || front.packet.options[0].port != port)
            common.error(cycle, $sformatf("xbar%0d_req_port[%0d] %0d for a body flit, expected%s",
                                          index, v, port, options_text(front.packet)));
        end else if (expected && cycle > grace_until[v])
          common.error(cycle, $sformatf("xbar%0d_req_valid[%0d] low, front flit of link cycle %0d ready since cycle %0d",
                                        index, v, front.link_cycle, front.ready_cycle));
        if (front != null)
          if (front.discard && running() && cycle > discard_deadline(front)) begin
            common.error(cycle, $sformatf("tile %0d VC %0d: discarded flit of link cycle %0d not freed",
                                          index, v, front.link_cycle));
            void'(buffer[v].pop_front());
          end
      end
    endfunction

    // a grant by the allocator in this cycle

    function void grant(int cycle, int vc);
      rip_entry entry;
      bit sendable;
      sendable = 0;
      if (buffer[vc].size() != 0)
        sendable = !buffer[vc][0].discard;
      if (!sendable) begin
        common.error(cycle, $sformatf("tile %0d granted VC %0d with no flit to send", index, vc));
        return;
      end
      entry = buffer[vc].pop_front();
      out_entry = entry;
      out_cycle = cycle + 1;
      credit_due = 4'b0001 << vc;
      credit_cycle = cycle + 1;
      if (buffer[vc].size() != 0)
        buffer[vc][0].front_since = cycle + 1;
      if (entry.flit.head) begin
        if (output_open[vc] != null)
          depart(output_open[vc], cycle);
        output_open[vc] = null;
        if (entry.flit.tail)
          depart(entry.packet, cycle);
        else
          output_open[vc] = entry.packet;
      end else if (entry.flit.tail) begin
        if (output_open[vc] != null)
          depart(output_open[vc], cycle);
        output_open[vc] = null;
      end
    endfunction

    function void depart(rip_packet packet, int cycle);
      rip_departure departure;
      departure = new();
      departure.packet = packet;
      departure.ready_edge = cycle + DEPARTURE_EDGE;
      departures.push_back(departure);
    endfunction

    function void event_stage(int cycle);
      rip_departure departure;
      departure_now = null;
      if (departures.size() != 0 && departures[0].ready_edge <= cycle) begin
        departure = departures.pop_front();
        departure_now = departure.packet;
      end
    endfunction

    function void accept_link(int cycle, bit up, bit valid, flit_t flit);
      link_valid = running() && up && valid;
      link_flit = flit;
    endfunction

    // apb ranges of the error counts

    function void head_range(ref rip_packet heads[$], input int first, int last, bit miss,
                             output int low, output int high);
      bit any;
      bit all;
      low = 0;
      high = 0;
      foreach (heads[h]) begin
        int select_cycle;
        select_cycle = heads[h].link_cycle + SELECT_CYCLE + 1;
        any = 0;
        all = 1;
        foreach (heads[h].options[o]) begin
          bit flag;
          flag = miss ? heads[h].options[o].miss : heads[h].options[o].nonmin;
          any |= flag;
          all &= flag;
        end
        if (select_cycle <= first && all)
          low++;
        if (select_cycle <= last && any)
          high++;
      end
    endfunction

    function void register_range(int word, int first, int last, output int low, output int high);
      case (word)
        1: crc_errors.range(first, last, low, high);
        2: overruns.range(first, last, low, high);
        3: discards.range(first, last, low, high);
        4: head_range(miss_heads, first, last, 1, low, high);
        5: head_range(nonmin_heads, first, last, 0, low, high);
        default: begin
          low = 0;
          high = 0;
        end
      endcase
    endfunction

    function void clear_counts(int word);
      case (word)
        1: crc_errors.clear();
        2: overruns.clear();
        3: discards.clear();
        4: miss_heads.delete();
        5: nonmin_heads.delete();
        default: ;
      endcase
    endfunction
  endclass

endpackage
