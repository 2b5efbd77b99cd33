package rip_tb_pkg;

  import rip_model_pkg::*;

  localparam int GROUPS = 8;
  localparam int OTHER_GROUPS = GROUPS - 1;

  // corruption of a flit after its CRC is taken
  localparam int CORRUPT_NONE = 0;
  localparam int CORRUPT_DATA = 1;
  localparam int CORRUPT_VC = 2;
  localparam int CORRUPT_HEAD = 3;
  localparam int CORRUPT_TAIL = 4;
  localparam int CORRUPT_CRC = 5;
  localparam int CORRUPT_VC_LOW = 6;
  localparam int CORRUPT_VC_HIGH = 7;
  localparam int CORRUPT_VC_BOTH = 8;
  localparam int CORRUPT_VC_DATA = 9;

  function automatic logic [127:0] random_data();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic flit_t make_flit(int vc, bit head, bit tail, logic [127:0] data);
    flit_t flit;
    flit.vc = vc[1:0];
    flit.head = head;
    flit.tail = tail;
    flit.data = data;
    flit.crc = flit_crc(flit.vc, head, tail, data);
    return flit;
  endfunction

  // the bit is drawn apart from the flip, because Verilator draws a random
  // index twice in a compound assignment and then misses half the flips
  function automatic flit_t corrupt(flit_t flit, int kind);
    int position;
    case (kind)
      CORRUPT_DATA: begin
        position = $urandom_range(127);
        flit.data[position] ^= 1'b1;
      end
      CORRUPT_VC:   flit.vc ^= 2'($urandom_range(3, 1));
      CORRUPT_HEAD: flit.head ^= 1'b1;
      CORRUPT_TAIL: flit.tail ^= 1'b1;
      CORRUPT_CRC: begin
        position = $urandom_range(31);
        flit.crc[position] ^= 1'b1;
      end
      CORRUPT_VC_LOW: flit.vc ^= 2'b01;
      CORRUPT_VC_HIGH: flit.vc ^= 2'b10;
      CORRUPT_VC_BOTH: flit.vc ^= 2'b11;
      CORRUPT_VC_DATA: begin
        flit.vc ^= 2'b01;
        position = $urandom_range(127);
        flit.data[position] ^= 1'b1;
      end
      default: ;
    endcase
    return flit;
  endfunction

  class rip_directed;
    flit_t flit;
    int    earliest;
    bit    any_vc;
    int    corruption;
  endclass

  // pcs side of one link, with its credit and flit registers
  class rip_link_driver;
    int    index;
    int    address_bits;
    int    credits[VCS];
    int    credit_delay;
    int    credit_ready[$];
    int    credit_vc[$];
    flit_t stream[VCS][$];
    int    last_vc;
    bit    was_up;

    bit    enabled;
    int    send_percent;
    logic [3:0] vc_mask;
    int    length_min;
    int    length_max;
    int    destinations[$];
    int    corrupt_percent;
    int    corrupt_kinds[$];
    int    back_to_back_vc;
    int    sweep;

    rip_directed directed[$];

    function new(int link_index);
      index = link_index;
      address_bits = 7;
      credit_delay = 2;
      send_percent = 100;
      vc_mask = 4'b1111;
      length_min = 1;
      length_max = 6;
      back_to_back_vc = -1;
      last_vc = 3;
    endfunction

    function void drop_streams();
      for (int v = 0; v < VCS; v++)
        stream[v].delete();
    endfunction

    function int pick_destination();
      // with no list, every entry is visited in turn (37 is odd, so no entry is skipped)
      if (destinations.size() == 0) begin
        sweep++;
        return (sweep * 37 + index * 11) & ((1 << address_bits) - 1);
      end
      return destinations[$urandom_range(destinations.size() - 1)];
    endfunction

    function void new_packet(int vc);
      int length;
      int destination;
      logic [127:0] data;
      length = $urandom_range(length_max, length_min);
      destination = pick_destination();
      for (int f = 0; f < length; f++) begin
        data = random_data();
        if (f == 0) begin
          data &= ~((128'd1 << address_bits) - 1);
          data |= 128'(destination);
        end
        stream[vc].push_back(make_flit(vc, f == 0, f == length - 1, data));
      end
    endfunction

    function void add_directed(flit_t flit, int earliest, bit any_vc = 0, int corruption = 0);
      rip_directed item;
      item = new();
      item.flit = flit;
      item.earliest = earliest;
      item.any_vc = any_vc;
      item.corruption = corruption;
      directed.push_back(item);
    endfunction

    function bit streams_open();
      for (int v = 0; v < VCS; v++)
        if (stream[v].size() != 0)
          return 1;
      return 0;
    endfunction

    // credits seen in this cycle and the flit presented in it
    function void step(int cycle, bit up, logic [3:0] credit, output bit valid,
                       output flit_t flit);
      int vc;
      valid = 0;
      flit = '0;

      if (!up) begin
        foreach (credits[v])
          credits[v] = 0;
        credit_ready.delete();
        credit_vc.delete();
        if (was_up)
          drop_streams();
        was_up = 0;
        return;
      end
      was_up = 1;

      while (credit_ready.size() != 0 && credit_ready[0] <= cycle) begin
        credits[credit_vc[0]]++;
        void'(credit_ready.pop_front());
        void'(credit_vc.pop_front());
      end

      if (directed.size() != 0 && directed[0].earliest <= cycle) begin
        rip_directed item;
        item = directed[0];
        vc = -1;
        if (item.any_vc) begin
          for (int i = 1; i <= VCS; i++)
            if (vc < 0 && credits[(last_vc + i) % VCS] > 0 && vc_mask[(last_vc + i) % VCS])
              vc = (last_vc + i) % VCS;
          if (vc >= 0)
            item.flit = make_flit(vc, item.flit.head, item.flit.tail, item.flit.data);
        end else if (credits[item.flit.vc] > 0)
          vc = item.flit.vc;
        if (vc >= 0) begin
          void'(directed.pop_front());
          credits[vc]--;
          last_vc = vc;
          flit = corrupt(item.flit, item.corruption);
          valid = 1;
        end
      end else if ((enabled || streams_open()) && directed.size() == 0
                   && $urandom_range(99) < send_percent) begin
        vc = -1;
        // a stopped link still finishes the packets it has started
        if (!enabled) begin
          for (int i = 1; i <= VCS; i++)
            if (vc < 0 && credits[(last_vc + i) % VCS] > 0 && stream[(last_vc + i) % VCS].size() != 0)
              vc = (last_vc + i) % VCS;
        end else if (back_to_back_vc >= 0) begin
          if (credits[back_to_back_vc] > 0)
            vc = back_to_back_vc;
        end else
          // the VC with the most credits, so that no VC runs dry
          for (int i = 1; i <= VCS; i++) begin
            int candidate;
            candidate = (last_vc + i) % VCS;
            if (credits[candidate] > 0 && vc_mask[candidate]
                && (vc < 0 || credits[candidate] > credits[vc]))
              vc = candidate;
          end
        if (vc >= 0) begin
          if (stream[vc].size() == 0)
            new_packet(vc);
          flit = stream[vc].pop_front();
          credits[vc]--;
          last_vc = vc;
          if (corrupt_kinds.size() != 0 && $urandom_range(99) < corrupt_percent)
            flit = corrupt(flit, corrupt_kinds[$urandom_range(corrupt_kinds.size() - 1)]);
          valid = 1;
        end
      end

      for (int v = 0; v < VCS; v++)
        if (credit[v]) begin
          credit_ready.push_back(cycle + credit_delay);
          credit_vc.push_back(v);
        end
    endfunction
  endclass

  localparam int GRANT_NOW = 0;
  localparam int GRANT_RANDOM = 1;
  localparam int GRANT_NONE = 2;

  // crossbar allocator of one tile
  class rip_allocator;
    int         waiting[VCS];
    int         mode;
    int         grant_percent;
    logic [3:0] held_vcs;
    int         busy_port;
    bit         noise;
    int         grants;

    function new();
      mode = GRANT_NOW;
      grant_percent = 50;
      held_vcs = '0;
      busy_port = -1;
      noise = 1;
    endfunction

    function void decide(logic [3:0] req_valid, logic [23:0] req_port, output logic [3:0] ready,
                         output logic [3:0] grant);
      logic [3:0] wanted;
      int choices[$];
      int pick;
      wanted = req_valid & ~held_vcs;
      for (int v = 0; v < VCS; v++)
        if (wanted[v] && busy_port >= 0 && req_port[6 * v +: 6] == busy_port)
          wanted[v] = 0;
      grant = '0;
      for (int v = 0; v < VCS; v++)
        waiting[v] = req_valid[v] ? waiting[v] + 1 : 0;
      // the longest waiting request first, ties at random
      for (int v = 0; v < VCS; v++)
        if (wanted[v]) begin
          if (choices.size() != 0 && waiting[v] > waiting[choices[0]])
            choices.delete();
          if (choices.size() == 0 || waiting[v] == waiting[choices[0]])
            choices.push_back(v);
        end
      if (choices.size() != 0 && (mode == GRANT_NOW
                                  || (mode == GRANT_RANDOM && $urandom_range(99) < grant_percent))) begin
        pick = choices[$urandom_range(choices.size() - 1)];
        grant[pick] = 1;
        grants++;
      end
      // ready on a VC that is not requesting is ignored by the tile
      ready = grant;
      if (noise)
        ready |= 4'($urandom()) & ~req_valid;
    endfunction
  endclass

  // other seven groups and the reduction tree with two register stages
  class rip_other_groups;
    int  open_packets[OTHER_GROUPS][OUTPUTS];
    int  arrival_percent;
    int  departure_percent;
    int  hot_ports[$];
    int  hot_percent;
    int  stage_one[OUTPUTS];
    int  stage_two[OUTPUTS];
    int  extra[int][OUTPUTS];
    bit  extra_used[int];

    function new();
      arrival_percent = 0;
      departure_percent = 0;
      hot_percent = 0;
    endfunction

    function int open_total();
      int total;
      total = 0;
      foreach (open_packets[g, k])
        total += open_packets[g][k];
      return total;
    endfunction

    function void forget();
      foreach (open_packets[g, k])
        open_packets[g][k] = 0;
    endfunction

    // a delta on the other groups' xchg_delta_out in the given cycle, outside
    // the packet book
    function void add_delta(int cycle, int port, int value);
      if (!extra_used.exists(cycle)) begin
        extra_used[cycle] = 1;
        for (int k = 0; k < OUTPUTS; k++)
          extra[cycle][k] = 0;
      end
      extra[cycle][port] += value;
    endfunction

    function void step(int cycle, output logic [447:0] delta_in);
      int delta[OUTPUTS];
      foreach (delta[k])
        delta[k] = 0;

      for (int g = 0; g < OTHER_GROUPS; g++) begin
        int group_delta[OUTPUTS];
        foreach (group_delta[k])
          group_delta[k] = 0;
        for (int t = 0; t < TILES; t++) begin
          if ($urandom_range(99) < arrival_percent) begin
            int port;
            if (hot_ports.size() != 0 && $urandom_range(99) < hot_percent)
              port = hot_ports[$urandom_range(hot_ports.size() - 1)];
            else
              port = $urandom_range(OUTPUTS - 1);
            open_packets[g][port]++;
            group_delta[port]++;
          end
          if ($urandom_range(99) < departure_percent) begin
            int start;
            start = $urandom_range(OUTPUTS - 1);
            for (int i = 0; i < OUTPUTS; i++) begin
              int port;
              port = (start + i) % OUTPUTS;
              if (open_packets[g][port] > 0 && group_delta[port] > -8) begin
                open_packets[g][port]--;
                group_delta[port]--;
                break;
              end
            end
          end
        end
        foreach (delta[k])
          delta[k] += group_delta[k];
      end

      if (extra_used.exists(cycle)) begin
        foreach (delta[k])
          delta[k] += extra[cycle][k];
        extra.delete(cycle);
        extra_used.delete(cycle);
      end

      foreach (delta[k]) begin
        if (delta[k] > 56)
          delta[k] = 56;
        if (delta[k] < -56)
          delta[k] = -56;
      end

      for (int k = 0; k < OUTPUTS; k++)
        delta_in[7 * k +: 7] = 7'(stage_two[k]);
      stage_two = stage_one;
      stage_one = delta;
    endfunction
  endclass

endpackage
