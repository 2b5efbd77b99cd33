package rip_model_pkg;

  localparam int TILES = 8;
  localparam int VCS = 4;
  localparam int ENTRIES = 3;
  localparam int OUTPUTS = 64;
  localparam int COUNT_CEILING = 1023;
  localparam int COUNT_SHOWN = 63;
  localparam int MAX_ROUTE_ENTRIES = 256;
  localparam logic [31:0] ID_VALUE = 32'h5249_5003;
  localparam int CONTROL_WORD = 6;

  // flit timing, in cycles after the link cycle
  localparam int BODY_REQUEST = 3;
  localparam int HEAD_REQUEST = 5;
  localparam int CANDIDATE_CYCLE = 1;
  localparam int COUNT_CYCLE = 2;
  localparam int SELECT_CYCLE = 3;

  // event path, in edges after the tile event register
  localparam int EVENT_TO_DELTA = 3;

  // a departure may load the tile event register one edge after the end of
  // its grant cycle
  localparam int DEPARTURE_EDGE = 1;

  // the crossbar flit ports hold the last flit while xbar_valid is low
  localparam bit HOLD_IDLE_FLIT = 1;

  // reset windows in clk cycles
  localparam int RESET_ENTRY_LIMIT = 8;
  localparam int LINK_UP_LIMIT = 8;
  localparam int DRAIN_LIMIT = 40 + 2 + EVENT_TO_DELTA;
  localparam int DRAIN_SHOWN = 40 + 2;
  localparam int COUNTER_RESET_LAG = 3;
  localparam int COUNTER_RESET_SETTLE = 16;

  // a discarded flit frees its entry by this many cycles after it could
  localparam int DISCARD_SLACK = 6;
  localparam int REQUEST_GRACE = 2;

  // phases of the LFSR at the first cycle of link_up, in steps
  localparam int PHASE_LOW = -4;
  localparam int PHASE_HIGH = 20;

  localparam int FOREVER = 32'h7fff_ffff;

  typedef struct packed {
    logic [1:0]   vc;
    logic         head;
    logic         tail;
    logic [127:0] data;
    logic [31:0]  crc;
  } flit_t;

  typedef struct {
    int minport;
    int port;
    bit nonmin;
    bit miss;
    int phase;
    int entry;
    bit eligible;
    bit nonmin_without_control;
  } route_option_t;

  typedef struct {
    int link_cycle;
    int destination;
    bit nonmin;
    bit eligible;
    bit nonmin_without_control;
  } head_record_t;

  function automatic logic [31:0] flit_crc(logic [1:0] vc, logic head, logic tail,
                                           logic [127:0] data);
    logic [131:0] message;
    logic [31:0] crc;
    logic feedback;
    message = {vc, head, tail, data};
    crc = '1;
    for (int b = 131; b >= 0; b--) begin
      feedback = crc[31] ^ message[b];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  function automatic logic [15:0] lfsr_next(logic [15:0] lfsr);
    return {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
  endfunction

  function automatic logic [15:0] lfsr_seed(int tile);
    logic [2:0] tile_id;
    tile_id = tile[2:0];
    return 16'hACE1 ^ {tile_id, 13'b0};
  endfunction

  function automatic int clamp_count(int value);
    if (value < 0)
      return 0;
    if (value > COUNT_CEILING)
      return COUNT_CEILING;
    return value;
  endfunction

  function automatic int shown_count(int value);
    return value > COUNT_SHOWN ? COUNT_SHOWN : value;
  endfunction

  // a register written over apb may show the old or the new value between
  // the start and the end of the transfer
  class rip_setting;
    int value;
    int previous;
    int first_cycle;
    int last_cycle;

    function new(int initial_value = 0);
      clear(initial_value);
    endfunction

    function void clear(int initial_value = 0);
      value = initial_value;
      previous = initial_value;
      first_cycle = -1;
      last_cycle = -1;
    endfunction

    function void write(int new_value, int cycle);
      previous = value;
      value = new_value;
      first_cycle = cycle;
      last_cycle = FOREVER;
    endfunction

    function void settle(int cycle);
      if (last_cycle == FOREVER)
        last_cycle = cycle;
    endfunction

    function void cancel();
      value = previous;
      last_cycle = -1;
    endfunction

    function bit open_ended();
      return last_cycle == FOREVER;
    endfunction

    function void collapse(int seen_value);
      value = seen_value;
      previous = seen_value;
      last_cycle = -1;
    endfunction

    function void possible(int cycle, ref int values[$]);
      values.delete();
      if (first_cycle >= 0 && cycle < first_cycle)
        values.push_back(previous);
      else if (cycle <= last_cycle && previous != value) begin
        values.push_back(previous);
        values.push_back(value);
      end else
        values.push_back(value);
    endfunction
  endclass

  class rip_packet;
    int tile;
    int vc;
    int link_cycle;
    int destination;
    route_option_t options[$];

    function bit minport_known();
      foreach (options[o])
        if (options[o].minport != options[0].minport)
          return 0;
      return 1;
    endfunction

    function bit route_known();
      foreach (options[o])
        if (options[o].port != options[0].port || options[o].nonmin != options[0].nonmin)
          return 0;
      return 1;
    endfunction

    function void minports_of(ref int ports[$]);
      ports.delete();
      foreach (options[o])
        if (!(options[o].minport inside {ports}))
          ports.push_back(options[o].minport);
    endfunction

    function void keep_phases(ref int phases[$]);
      route_option_t kept[$];
      foreach (options[o])
        if (options[o].phase inside {phases})
          kept.push_back(options[o]);
      options = kept;
    endfunction

    function void keep_port(int port);
      route_option_t kept[$];
      foreach (options[o])
        if (options[o].port == port)
          kept.push_back(options[o]);
      options = kept;
    endfunction

    function void keep_route(int port, bit nonmin);
      route_option_t kept[$];
      foreach (options[o])
        if (options[o].port == port && options[o].nonmin == nonmin)
          kept.push_back(options[o]);
      options = kept;
    endfunction

    function void keep_minport(int minport);
      route_option_t kept[$];
      foreach (options[o])
        if (options[o].minport == minport)
          kept.push_back(options[o]);
      options = kept;
    endfunction

    function void phases_of(ref int phases[$]);
      phases.delete();
      foreach (options[o])
        if (!(options[o].phase inside {phases}))
          phases.push_back(options[o].phase);
    endfunction
  endclass

  class rip_entry;
    flit_t     flit;
    bit        crc_error;
    bit        discard;
    int        link_cycle;
    int        ready_cycle;
    int        front_since;
    rip_packet packet;
  endclass

  class rip_departure;
    rip_packet packet;
    int        ready_edge;
  endclass

  // cycles of the events of one count, so that an apb read gets the range of
  // values it may return
  class rip_event_log;
    int sure[$];
    int maybe[$];

    function void clear();
      sure.delete();
      maybe.delete();
    endfunction

    function void add(int cycle, bit certain = 1);
      if (certain)
        sure.push_back(cycle);
      else
        maybe.push_back(cycle);
    endfunction

    function void range(int first, int last, output int low, output int high);
      low = 0;
      high = 0;
      foreach (sure[e]) begin
        if (sure[e] <= first)
          low++;
        if (sure[e] <= last)
          high++;
      end
      foreach (maybe[e])
        if (maybe[e] <= last)
          high++;
      if (low > 16'hffff)
        low = 16'hffff;
      if (high > 16'hffff)
        high = 16'hffff;
    endfunction
  endclass

endpackage
