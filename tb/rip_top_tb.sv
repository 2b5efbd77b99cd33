`timescale 1ns/1ps

module rip_top_tb;

  import rip_model_pkg::*;
  import rip_tile_model_pkg::*;
  import rip_group_model_pkg::*;
  import rip_tb_pkg::*;

  localparam int SCAN_CHAINS = 13;
  localparam int TOP_CHAINS = 6;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int APB_WAIT_LIMIT = 200;

  localparam logic [2:0] WIR_FUNC = 3'b000;
  localparam logic [2:0] WIR_SHIFT = 3'b001;
  localparam logic [2:0] WIR_CAPTURE = 3'b010;
  localparam logic [2:0] WIR_STAGGER = 3'b100;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_ADAPTIVE = 16'h0004;
  localparam logic [15:0] ADDRESS_THRESHOLD = 16'h0008;

  real   period_ns;
  bit    verbose;
  string test_name;
  int    seed;

  logic clk;
  logic apb_clk;
  logic test_wrck;
  bit   wrck_running;
  logic rst_n;
  logic cnt_rst_n;
  logic apb_rst_n;
  logic test_wrstn;

  logic         link_valid [TILES];
  logic [1:0]   link_vc [TILES];
  logic         link_head [TILES];
  logic         link_tail [TILES];
  logic [127:0] link_data [TILES];
  logic [31:0]  link_crc [TILES];
  logic [3:0]   link_credit [TILES];
  logic         link_up [TILES];

  logic [3:0]   xbar_req_valid [TILES];
  logic [23:0]  xbar_req_port [TILES];
  logic [3:0]   xbar_req_ready [TILES];
  logic         xbar_valid [TILES];
  logic [127:0] xbar_data [TILES];
  logic [1:0]   xbar_vc [TILES];
  logic         xbar_head [TILES];
  logic         xbar_tail [TILES];
  logic [5:0]   xbar_port [TILES];
  logic         xbar_nonmin [TILES];
  logic         xbar_crc_err [TILES];

  logic [319:0] xchg_delta_out;
  logic [447:0] xchg_delta_in;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [15:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic test_wsi;
  logic test_wso;
  logic test_selectwir;
  logic test_shiftwr;
  logic test_capturewr;
  logic test_updatewr;
  logic test_shift_phase;
  logic test_scan_run;
  logic [SCAN_CHAINS-1:0]       test_scan_in;
  logic [8*SCAN_CHAINS-1:0]     test_scan_out;
  logic [TOP_CHAINS-1:0]        test_top_scan_in;
  logic [TOP_CHAINS-1:0]        test_top_scan_out;

  rip_top dut (
    .link0_valid(link_valid[0]),
    .link0_vc(link_vc[0]),
    .link0_head(link_head[0]),
    .link0_tail(link_tail[0]),
    .link0_data(link_data[0]),
    .link0_crc(link_crc[0]),
    .link0_credit(link_credit[0]),
    .link0_up(link_up[0]),
    .link1_valid(link_valid[1]),
    .link1_vc(link_vc[1]),
    .link1_head(link_head[1]),
    .link1_tail(link_tail[1]),
    .link1_data(link_data[1]),
    .link1_crc(link_crc[1]),
    .link1_credit(link_credit[1]),
    .link1_up(link_up[1]),
    .link2_valid(link_valid[2]),
    .link2_vc(link_vc[2]),
    .link2_head(link_head[2]),
    .link2_tail(link_tail[2]),
    .link2_data(link_data[2]),
    .link2_crc(link_crc[2]),
    .link2_credit(link_credit[2]),
    .link2_up(link_up[2]),
    .link3_valid(link_valid[3]),
    .link3_vc(link_vc[3]),
    .link3_head(link_head[3]),
    .link3_tail(link_tail[3]),
    .link3_data(link_data[3]),
    .link3_crc(link_crc[3]),
    .link3_credit(link_credit[3]),
    .link3_up(link_up[3]),
    .link4_valid(link_valid[4]),
    .link4_vc(link_vc[4]),
    .link4_head(link_head[4]),
    .link4_tail(link_tail[4]),
    .link4_data(link_data[4]),
    .link4_crc(link_crc[4]),
    .link4_credit(link_credit[4]),
    .link4_up(link_up[4]),
    .link5_valid(link_valid[5]),
    .link5_vc(link_vc[5]),
    .link5_head(link_head[5]),
    .link5_tail(link_tail[5]),
    .link5_data(link_data[5]),
    .link5_crc(link_crc[5]),
    .link5_credit(link_credit[5]),
    .link5_up(link_up[5]),
    .link6_valid(link_valid[6]),
    .link6_vc(link_vc[6]),
    .link6_head(link_head[6]),
    .link6_tail(link_tail[6]),
    .link6_data(link_data[6]),
    .link6_crc(link_crc[6]),
    .link6_credit(link_credit[6]),
    .link6_up(link_up[6]),
    .link7_valid(link_valid[7]),
    .link7_vc(link_vc[7]),
    .link7_head(link_head[7]),
    .link7_tail(link_tail[7]),
    .link7_data(link_data[7]),
    .link7_crc(link_crc[7]),
    .link7_credit(link_credit[7]),
    .link7_up(link_up[7]),
    .xbar0_req_valid(xbar_req_valid[0]),
    .xbar0_req_port(xbar_req_port[0]),
    .xbar0_req_ready(xbar_req_ready[0]),
    .xbar0_valid(xbar_valid[0]),
    .xbar0_data(xbar_data[0]),
    .xbar0_vc(xbar_vc[0]),
    .xbar0_head(xbar_head[0]),
    .xbar0_tail(xbar_tail[0]),
    .xbar0_port(xbar_port[0]),
    .xbar0_nonmin(xbar_nonmin[0]),
    .xbar0_crc_err(xbar_crc_err[0]),
    .xbar1_req_valid(xbar_req_valid[1]),
    .xbar1_req_port(xbar_req_port[1]),
    .xbar1_req_ready(xbar_req_ready[1]),
    .xbar1_valid(xbar_valid[1]),
    .xbar1_data(xbar_data[1]),
    .xbar1_vc(xbar_vc[1]),
    .xbar1_head(xbar_head[1]),
    .xbar1_tail(xbar_tail[1]),
    .xbar1_port(xbar_port[1]),
    .xbar1_nonmin(xbar_nonmin[1]),
    .xbar1_crc_err(xbar_crc_err[1]),
    .xbar2_req_valid(xbar_req_valid[2]),
    .xbar2_req_port(xbar_req_port[2]),
    .xbar2_req_ready(xbar_req_ready[2]),
    .xbar2_valid(xbar_valid[2]),
    .xbar2_data(xbar_data[2]),
    .xbar2_vc(xbar_vc[2]),
    .xbar2_head(xbar_head[2]),
    .xbar2_tail(xbar_tail[2]),
    .xbar2_port(xbar_port[2]),
    .xbar2_nonmin(xbar_nonmin[2]),
    .xbar2_crc_err(xbar_crc_err[2]),
    .xbar3_req_valid(xbar_req_valid[3]),
    .xbar3_req_port(xbar_req_port[3]),
    .xbar3_req_ready(xbar_req_ready[3]),
    .xbar3_valid(xbar_valid[3]),
    .xbar3_data(xbar_data[3]),
    .xbar3_vc(xbar_vc[3]),
    .xbar3_head(xbar_head[3]),
    .xbar3_tail(xbar_tail[3]),
    .xbar3_port(xbar_port[3]),
    .xbar3_nonmin(xbar_nonmin[3]),
    .xbar3_crc_err(xbar_crc_err[3]),
    .xbar4_req_valid(xbar_req_valid[4]),
    .xbar4_req_port(xbar_req_port[4]),
    .xbar4_req_ready(xbar_req_ready[4]),
    .xbar4_valid(xbar_valid[4]),
    .xbar4_data(xbar_data[4]),
    .xbar4_vc(xbar_vc[4]),
    .xbar4_head(xbar_head[4]),
    .xbar4_tail(xbar_tail[4]),
    .xbar4_port(xbar_port[4]),
    .xbar4_nonmin(xbar_nonmin[4]),
    .xbar4_crc_err(xbar_crc_err[4]),
    .xbar5_req_valid(xbar_req_valid[5]),
    .xbar5_req_port(xbar_req_port[5]),
    .xbar5_req_ready(xbar_req_ready[5]),
    .xbar5_valid(xbar_valid[5]),
    .xbar5_data(xbar_data[5]),
    .xbar5_vc(xbar_vc[5]),
    .xbar5_head(xbar_head[5]),
    .xbar5_tail(xbar_tail[5]),
    .xbar5_port(xbar_port[5]),
    .xbar5_nonmin(xbar_nonmin[5]),
    .xbar5_crc_err(xbar_crc_err[5]),
    .xbar6_req_valid(xbar_req_valid[6]),
    .xbar6_req_port(xbar_req_port[6]),
    .xbar6_req_ready(xbar_req_ready[6]),
    .xbar6_valid(xbar_valid[6]),
    .xbar6_data(xbar_data[6]),
    .xbar6_vc(xbar_vc[6]),
    .xbar6_head(xbar_head[6]),
    .xbar6_tail(xbar_tail[6]),
    .xbar6_port(xbar_port[6]),
    .xbar6_nonmin(xbar_nonmin[6]),
    .xbar6_crc_err(xbar_crc_err[6]),
    .xbar7_req_valid(xbar_req_valid[7]),
    .xbar7_req_port(xbar_req_port[7]),
    .xbar7_req_ready(xbar_req_ready[7]),
    .xbar7_valid(xbar_valid[7]),
    .xbar7_data(xbar_data[7]),
    .xbar7_vc(xbar_vc[7]),
    .xbar7_head(xbar_head[7]),
    .xbar7_tail(xbar_tail[7]),
    .xbar7_port(xbar_port[7]),
    .xbar7_nonmin(xbar_nonmin[7]),
    .xbar7_crc_err(xbar_crc_err[7]),
    .xchg_delta_out(xchg_delta_out),
    .xchg_delta_in(xchg_delta_in),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_wrck(test_wrck),
    .test_wrstn(test_wrstn),
    .test_wsi(test_wsi),
    .test_wso(test_wso),
    .test_selectwir(test_selectwir),
    .test_shiftwr(test_shiftwr),
    .test_capturewr(test_capturewr),
    .test_updatewr(test_updatewr),
    .test_shift_phase(test_shift_phase),
    .test_scan_run(test_scan_run),
    .test_scan_in(test_scan_in),
    .test_scan_out(test_scan_out),
    .test_top_scan_in(test_top_scan_in),
    .test_top_scan_out(test_top_scan_out),
    .clk(clk),
    .rst_n(rst_n),
    .cnt_rst_n(cnt_rst_n)
  );

  // bench state

  rip_group_model  model;
  rip_link_driver  links[TILES];
  rip_allocator    allocators[TILES];
  rip_other_groups others;

  int cycle;
  int address_bits;
  bit functional;
  bit core_reset_request;
  bit counter_reset_request;

  int measure_from;
  int measure_until;
  int measured_flits[TILES];
  real port_gbps;
  int  event_latency;

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    apb_clk = 0;
    #(0.37 + (seed % 7) * 1.3);
    forever #5.0 apb_clk = ~apb_clk;
  end

  initial begin
    test_wrck = 0;
    #(2.11 + (seed % 5) * 1.7);
    forever begin
      #5.0;
      if (wrck_running || test_wrck)
        test_wrck = ~test_wrck;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("error: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  // one core cycle: outputs judged, then the inputs of the cycle

  observation_t seen;
  logic [3:0]   grants[TILES];
  int           shift_phase_last;
  int           phase_mode;
  int           phase_settle_until;

  localparam int PHASE_ANY = 0;
  localparam int PHASE_FUNC = 1;
  localparam int PHASE_SHIFT = 2;

  always @(negedge clk) begin
    bit    valid[TILES];
    flit_t flit[TILES];
    bit    up[TILES];
    logic [3:0] ready;

    apply_resets();

    for (int t = 0; t < TILES; t++) begin
      seen.link_up[t] = link_up[t];
      seen.link_credit[t] = link_credit[t];
      seen.req_valid[t] = xbar_req_valid[t];
      seen.req_port[t] = xbar_req_port[t];
      seen.xbar_valid[t] = xbar_valid[t];
      seen.xbar_data[t] = xbar_data[t];
      seen.xbar_vc[t] = xbar_vc[t];
      seen.xbar_head[t] = xbar_head[t];
      seen.xbar_tail[t] = xbar_tail[t];
      seen.xbar_port[t] = xbar_port[t];
      seen.xbar_nonmin[t] = xbar_nonmin[t];
      seen.xbar_crc_err[t] = xbar_crc_err[t];
      up[t] = link_up[t] === 1'b1;
    end
    seen.delta_out = xchg_delta_out;

    if (model != null)
      check_shift_phase();
    if (observe)
      observe_idle_outputs();

    if (functional && model != null) begin
      model.check_cycle(cycle, seen);
      for (int t = 0; t < TILES; t++) begin
        if (model.judging)
          allocators[t].decide(seen.req_valid[t], seen.req_port[t], ready, grants[t]);
        else begin
          ready = '0;
          grants[t] = '0;
        end
        if (!$onehot0(xbar_req_valid[t] & ready))
          model.error(cycle, $sformatf("allocator granted more than one VC of tile %0d", t));
        xbar_req_ready[t] <= ready;
      end
      model.apply_grants(cycle, grants);

      for (int t = 0; t < TILES; t++) begin
        links[t].step(cycle, up[t], seen.link_credit[t], valid[t], flit[t]);
        if (!valid[t])
          flit[t] = {2'($urandom()), 2'($urandom()), random_data(), $urandom()};
        link_valid[t] <= valid[t];
        link_vc[t] <= flit[t].vc;
        link_head[t] <= flit[t].head;
        link_tail[t] <= flit[t].tail;
        link_data[t] <= flit[t].data;
        link_crc[t] <= flit[t].crc;
        if (cycle >= measure_from && cycle < measure_until && seen.xbar_valid[t])
          measured_flits[t]++;
      end
      others.step(cycle, xchg_delta_in);
      model.take_inputs(cycle, up, valid, flit, xchg_delta_in);
    end else begin
      // while shifting, random traffic keeps the functional registers of the RTL busy
      for (int t = 0; t < TILES; t++) begin
        xbar_req_ready[t] <= scan_active && $urandom_range(1) ? 4'b0001 << $urandom_range(3) : 4'b0000;
        link_valid[t] <= scan_active ? 1'($urandom()) : 1'b0;
        link_vc[t] <= 2'($urandom());
        link_head[t] <= 1'($urandom());
        link_tail[t] <= 1'($urandom());
        link_data[t] <= random_data();
      end
    end

    scan_step();
  end

  // changes of outputs that no check covers, printed with +observe
  bit observe;
  int idle_changes[string];
  logic [127:0] last_xbar_data[TILES];
  logic [23:0]  last_req_port[TILES];
  logic [12:0]  last_xbar_fields[TILES];
  logic [31:0]  last_prdata;

  function void note_change(string name);
    if (!idle_changes.exists(name))
      idle_changes[name] = 0;
    idle_changes[name]++;
  endfunction

  function void observe_idle_outputs();
    for (int t = 0; t < TILES; t++) begin
      logic [12:0] fields;
      fields = {xbar_vc[t], xbar_head[t], xbar_tail[t], xbar_port[t], xbar_nonmin[t], xbar_crc_err[t], 1'b0};
      if (!xbar_valid[t] && xbar_data[t] !== last_xbar_data[t])
        note_change("xbar_data while xbar_valid low");
      if (!xbar_valid[t] && fields !== last_xbar_fields[t])
        note_change("xbar fields while xbar_valid low");
      for (int v = 0; v < VCS; v++)
        if (!xbar_req_valid[t][v] && xbar_req_port[t][6 * v +: 6] !== last_req_port[t][6 * v +: 6])
          note_change("xbar_req_port while its req_valid low");
      if (link_up[t] !== 1'b1 && link_credit[t] !== 4'b0000)
        note_change("link_credit while link_up low");
      last_xbar_data[t] = xbar_data[t];
      last_xbar_fields[t] = fields;
      last_req_port[t] = xbar_req_port[t];
    end
    if (!(apb_psel && apb_penable && apb_pready) && apb_prdata !== last_prdata)
      note_change("apb_prdata outside a completing access");
    last_prdata = apb_prdata;
    if (!functional && test_top_scan_out !== '0)
      note_change("test_top_scan_out nonzero in a test mode");
    if (functional && test_top_scan_out !== '0)
      note_change("test_top_scan_out nonzero in functional mode");
    if (functional && test_scan_out !== '0)
      note_change("test_scan_out nonzero in functional mode");
    if (!functional && test_scan_out !== '0)
      note_change("test_scan_out nonzero in a test mode");
  endfunction

  final
    if (observe)
      foreach (idle_changes[name])
        $display("observed: %s, %0d cycles", name, idle_changes[name]);

  // resets are changed on the falling edge so that the model knows the cycle

  function void apply_resets();
    if (rst_n !== !core_reset_request) begin
      if (verbose)
        $display("cycle %0d: rst_n %0d", cycle, !core_reset_request);
      rst_n = !core_reset_request;
      if (model != null)
        model.core_reset(cycle, core_reset_request);
    end
    if (cnt_rst_n !== !counter_reset_request) begin
      cnt_rst_n = !counter_reset_request;
      if (model != null)
        model.counter_reset(cycle, counter_reset_request);
    end
  endfunction

  // test_shift_phase, every cycle

  function void check_shift_phase();
    if (cycle <= phase_settle_until || phase_mode == PHASE_ANY) begin
      if (test_shift_phase === 1'b1)
        shift_phase_last = cycle;
      return;
    end
    if (phase_mode == PHASE_FUNC) begin
      if (test_shift_phase !== 1'b0)
        model.error(cycle, "test_shift_phase high in a functional mode");
      return;
    end
    if (test_shift_phase === 1'b1) begin
      if (shift_phase_last >= 0 && cycle - shift_phase_last != 4)
        model.error(cycle, $sformatf("test_shift_phase high %0d cycles after the last", cycle - shift_phase_last));
      shift_phase_last = cycle;
    end else if (test_shift_phase !== 1'b0)
      model.error(cycle, "test_shift_phase unknown");
    else if (cycle - shift_phase_last >= 4)
      model.error(cycle, "test_shift_phase missed a shift period");
  endfunction

  function void expect_phase_mode(int mode, int settle);
    phase_mode = mode;
    phase_settle_until = cycle + settle;
    shift_phase_last = -1;
  endfunction

  // scan shifting aligned to test_shift_phase

  localparam int SCAN_FLUSH_PERIODS = 340;

  bit scan_active;
  bit bad_scan_run;
  bit bad_scan_run_done;
  int scan_run_percent;
  int scan_phase_cycle;
  int scan_periods;
  int scan_compares;

  // ports of every chain at each issued phase-0 edge, for the chain check
  bit                       chain_record;
  logic [SCAN_CHAINS-1:0]   chain_in_history[$];
  logic [8*SCAN_CHAINS-1:0] chain_out_history[$];
  logic [TOP_CHAINS-1:0]    top_in_history[$];
  logic [TOP_CHAINS-1:0]    top_out_history[$];

  typedef struct packed {
    logic [3:0]   link_credit;
    logic         link_up;
    logic [3:0]   req_valid;
    logic [23:0]  req_port;
    logic         xbar_valid;
    logic [127:0] xbar_data;
    logic [1:0]   xbar_vc;
    logic         xbar_head;
    logic         xbar_tail;
    logic [5:0]   xbar_port;
    logic         xbar_nonmin;
    logic         xbar_crc_err;
  } tile_outputs_t;

  typedef struct packed {
    logic [319:0]                 delta_out;
    logic [TOP_CHAINS-1:0]        top_scan_out;
    logic [TILES*SCAN_CHAINS-1:0] scan_out;
  } top_outputs_t;

  bit            period_issued;
  bit            next_period_issued;
  tile_outputs_t tile_outputs_last[TILES];
  top_outputs_t  top_outputs_last;
  int            edge_checks;

  function tile_outputs_t tile_outputs(int t);
    tile_outputs_t outputs;
    outputs.link_credit = link_credit[t];
    outputs.link_up = link_up[t];
    outputs.req_valid = xbar_req_valid[t];
    outputs.req_port = xbar_req_port[t];
    outputs.xbar_valid = xbar_valid[t];
    outputs.xbar_data = xbar_data[t];
    outputs.xbar_vc = xbar_vc[t];
    outputs.xbar_head = xbar_head[t];
    outputs.xbar_tail = xbar_tail[t];
    outputs.xbar_port = xbar_port[t];
    outputs.xbar_nonmin = xbar_nonmin[t];
    outputs.xbar_crc_err = xbar_crc_err[t];
    return outputs;
  endfunction

  // the top retimes every tile chain output on phase 0, so test_scan_out
  // moves with the top and not with the phase of its tile
  function top_outputs_t top_outputs();
    top_outputs_t outputs;
    outputs.delta_out = xchg_delta_out;
    outputs.top_scan_out = test_top_scan_out;
    outputs.scan_out = test_scan_out;
    return outputs;
  endfunction

  // A register changes only on the edge of its own shift phase, and only in an
  // issued period. Tile i rides phase min(i, 7 - i) with STAGGER, else phase 0.
  function void check_shift_edges();
    int slot;
    int phase;
    tile_outputs_t tile_now;
    top_outputs_t top_now;
    slot = (cycle - scan_phase_cycle) % 4;
    for (int t = 0; t < TILES; t++) begin
      tile_now = tile_outputs(t);
      phase = wir_update_stage[2] ? (t < 4 ? t : 7 - t) : 0;
      if (tile_now !== tile_outputs_last[t]) begin
        edge_checks++;
        if (!period_issued)
          model.error(cycle, $sformatf("tile %0d outputs changed in a shift period that was not issued", t));
        else if (slot != phase)
          model.error(cycle, $sformatf("tile %0d outputs changed on shift edge %0d, its phase is %0d",
                                       t, slot, phase));
      end
      tile_outputs_last[t] = tile_now;
    end
    top_now = top_outputs();
    if (top_now !== top_outputs_last) begin
      edge_checks++;
      if (!period_issued || slot != 0)
        model.error(cycle, $sformatf("top outputs changed on shift edge %0d of a period %s", slot,
                                     period_issued ? "issued" : "not issued"));
    end
    top_outputs_last = top_now;
  endfunction

  function void scan_step();
    logic [SCAN_CHAINS-1:0] reference;
    // no periods while the alignment to test_shift_phase is not known
    if (!scan_active || cycle <= phase_settle_until) begin
      test_scan_run <= 0;
      scan_phase_cycle = -1;
      period_issued = 0;
      next_period_issued = 0;
      return;
    end
    // test_scan_run is a three-cycle path in the shift constraints, so it
    // changes only with the scan data in the cycle that phase 0 opens
    if (test_shift_phase === 1'b1) begin
      bit run;
      scan_phase_cycle = cycle;
      period_issued = next_period_issued;
      // the inputs still hold the bits that the edge just took, as the new ones land after this step
      if (chain_record && period_issued) begin
        chain_in_history.push_back(test_scan_in);
        chain_out_history.push_back(test_scan_out);
        top_in_history.push_back(test_top_scan_in);
        top_out_history.push_back(test_top_scan_out);
      end
      run = $urandom_range(99) < scan_run_percent;
      next_period_issued = run;
      scan_periods += run;
      test_scan_run <= run;
      test_scan_in <= SCAN_CHAINS'({$urandom(), $urandom()});
      test_top_scan_in <= TOP_CHAINS'($urandom());
    end

    // +bad_scan_run moves test_scan_run once in the cycle after phase 0 opens,
    // which scan_run_at_phase0 must report
    if (bad_scan_run && !bad_scan_run_done && scan_phase_cycle >= 0 && cycle == scan_phase_cycle + 1
        && scan_periods > 8) begin
      test_scan_run <= !test_scan_run;
      bad_scan_run_done = 1;
      $display("cycle %0d: test_scan_run moved outside the phase-0 cycle (+bad_scan_run)", cycle);
    end

    if (scan_phase_cycle >= 0)
      check_shift_edges();
    else begin
      foreach (tile_outputs_last[t])
        tile_outputs_last[t] = tile_outputs(t);
      top_outputs_last = top_outputs();
    end

    // every tile loads the same bits in the same periods, so the tile chain outputs agree
    if (scan_phase_cycle >= 0 && cycle == scan_phase_cycle + 2 && scan_periods > SCAN_FLUSH_PERIODS) begin
      reference = test_scan_out[SCAN_CHAINS-1:0];
      for (int t = 1; t < TILES; t++)
        if (test_scan_out[t * SCAN_CHAINS +: SCAN_CHAINS] !== reference)
          model.error(cycle, $sformatf("test_scan_out of tile %0d is %b, tile 0 has %b", t,
                                       test_scan_out[t * SCAN_CHAINS +: SCAN_CHAINS], reference));
      scan_compares++;
    end
  endfunction

  // wrapper instruction register on test_wrck

  logic [2:0] wir_shift_stage;
  logic [2:0] wir_update_stage;
  bit         wir_shift_known;
  logic       bypass_bit;
  bit         bypass_known;
  logic       wrck_select;

  logic wso_seen;

  task automatic wrck_cycle(bit select, bit shift, bit capture, bit update, bit serial_in);
    @(negedge test_wrck);
    wso_seen = test_wso;
    if (wrck_select && wir_shift_known && test_wso !== wir_shift_stage[0])
      model.error(cycle, $sformatf("test_wso %b, WIR bit 0 is %b", test_wso, wir_shift_stage[0]));
    if (!wrck_select && bypass_known && test_wso !== bypass_bit)
      model.error(cycle, $sformatf("test_wso %b, bypass register is %b", test_wso, bypass_bit));
    test_selectwir = select;
    test_shiftwr = shift;
    test_capturewr = capture;
    test_updatewr = update;
    test_wsi = serial_in;
    wrck_select = select;
    @(posedge test_wrck);
    if (select) begin
      if (capture) begin
        wir_shift_stage = wir_update_stage;
        wir_shift_known = 1;
      end else if (shift)
        wir_shift_stage = {serial_in, wir_shift_stage[2:1]};
      if (update) begin
        if (wir_shift_stage[1:0] inside {2'b01, 2'b10} && apb_psel)
          port_rule_error("APB transfer in progress as a test instruction is loaded");
        wir_update_stage = wir_shift_stage;
        expect_phase_mode(wir_shift_stage[1:0] == 2'b01 ? PHASE_SHIFT : PHASE_FUNC, 16);
      end
    end else if (shift) begin
      bypass_bit = serial_in;
      bypass_known = 1;
    end
  endtask

  task automatic wir_load(logic [2:0] instruction);
    for (int b = 0; b < 3; b++)
      wrck_cycle(1, 1, 0, 0, instruction[b]);
    wrck_cycle(1, 0, 0, 1, 0);
    wrck_cycle(1, 0, 0, 0, 0);
  endtask

  task automatic wir_load_checked(logic [2:0] instruction);
    logic [2:0] seen_instruction;
    wir_load(instruction);
    wir_read(seen_instruction);
    if (seen_instruction !== instruction)
      model.error(cycle, $sformatf("WIR holds %b after loading %b", seen_instruction, instruction));
  endtask

  task automatic wir_update_again();
    wrck_cycle(1, 0, 0, 1, 0);
    wrck_cycle(1, 0, 0, 0, 0);
  endtask

  // capture the instruction and shift it out, bit 0 first
  task automatic wir_read(output logic [2:0] instruction);
    wrck_cycle(1, 0, 1, 0, 0);
    for (int b = 0; b < 3; b++) begin
      wrck_cycle(1, 1, 0, 0, 0);
      instruction[b] = wso_seen;
    end
    wrck_cycle(1, 0, 0, 0, 0);
  endtask

  task automatic bypass_check(int length);
    for (int b = 0; b < length; b++)
      wrck_cycle(0, 1, 0, 0, 1'($urandom()));
    wrck_cycle(0, 0, 0, 0, 0);
  endtask

  task automatic wrapper_reset();
    test_wrstn = 0;
    #20.0;
    test_wrstn = 1;
    wir_update_stage = WIR_FUNC;
    wir_shift_known = 0;
    bypass_bit = 0;
    bypass_known = 1;
  endtask

  // port rules behind the test-mode timing exceptions

  localparam int TEST_MODE_SETTLE = 16;

  int  test_mode_tail;
  wire wir_shift = wir_update_stage[1:0] == 2'b01;
  wire wir_test_mode = wir_update_stage[1:0] == 2'b01 || wir_update_stage[1:0] == 2'b10;
  wire apb_inputs_held = wir_test_mode || test_mode_tail != 0;

  always @(negedge test_wrstn)
    wir_update_stage = WIR_FUNC;

  // the clk side leaves a test mode some cycles after the WIR, so the APB
  // inputs stay held for the settle time that test_shift_phase is given
  always @(posedge clk)
    test_mode_tail <= wir_test_mode ? TEST_MODE_SETTLE : (test_mode_tail > 0 ? test_mode_tail - 1 : 0);

  function void port_rule_error(string text);
    if (model != null)
      model.error(cycle, text);
    else
      $error("%s", text);
  endfunction

  // the bench drives inputs at the falling edge, so a change at the edge that
  // opens phase 0 shows as a new value in the cycle in which test_shift_phase is high
  scan_run_at_phase0: assert property (@(posedge clk)
      wir_shift && $changed(test_scan_run) |-> test_shift_phase)
    else port_rule_error("test_scan_run changed outside the cycle in which test_shift_phase is high");

  apb_steady_in_test_modes: assert property (@(posedge clk)
      apb_inputs_held |-> $stable({apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata}))
    else port_rule_error("APB inputs changed in SHIFT or CAPTURE");

  // apb master

  int apb_reset_cycles;

  int apb_running_cycles;
  logic [31:0] apb_last_prdata;

  // apb_prdata may change only in an access phase. In SHIFT and CAPTURE the
  // APB registers lie on scan chains and the tester does not strobe the APB
  // outputs, so the rule holds only while the APB inputs are not held.
  always @(negedge apb_clk) begin
    if (apb_rst_n === 1'b0) begin
      apb_reset_cycles++;
      apb_running_cycles = 0;
    end else begin
      apb_reset_cycles = 0;
      apb_running_cycles++;
    end
    if (apb_reset_cycles > 3 && apb_pready !== 1'b0 && model != null)
      model.error(cycle, "apb_pready high during apb_rst_n");
    if (apb_running_cycles > 4 && !(apb_psel && apb_penable) && apb_prdata !== apb_last_prdata
        && model != null && functional && !apb_inputs_held)
      model.error(cycle, "apb_prdata changed outside an access phase");
    apb_last_prdata = apb_prdata;
  end

  task automatic apb_transfer(bit write, logic [15:0] address, logic [31:0] data,
                              output logic [31:0] read_data, output bit slave_error,
                              input bit judged = 1);
    int waits;
    @(negedge apb_clk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? data : $urandom();
    if (judged)
      model.apb_begin(cycle, write, address, data);
    @(negedge apb_clk);
    apb_penable <= 1;
    if (judged)
      model.apb_access(cycle);
    waits = 0;
    forever begin
      #4.0;
      if (apb_pready === 1'b1 || apb_rst_n !== 1'b1)
        break;
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        model.error(cycle, $sformatf("APB transfer to 0x%04h never completed", address));
        break;
      end
      @(negedge apb_clk);
    end
    read_data = apb_prdata;
    slave_error = apb_pslverr;
    if (verbose)
      $display("cycle %0d: APB %s 0x%04h 0x%08h, read 0x%08h, error %0d, %0d waits", cycle,
               write ? "write" : "read", address, data, read_data, slave_error, waits);
    if (apb_rst_n !== 1'b1) begin
      if (judged)
        model.apb_abandon(cycle);
    end else begin
      if (waits == 0)
        model.error(cycle, $sformatf("APB transfer to 0x%04h without a wait state", address));
      if (judged && waits <= APB_WAIT_LIMIT)
        model.apb_end(cycle, read_data, slave_error);
    end
    @(posedge apb_clk);
    #1.0;
    apb_psel <= 0;
    apb_penable <= 0;
    apb_pwrite <= 1'($urandom());
    apb_paddr <= 16'($urandom());
    apb_pwdata <= $urandom();
  endtask

  task automatic apb_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit slave_error;
    apb_transfer(1, address, data, read_data, slave_error);
  endtask

  task automatic apb_read(logic [15:0] address, output logic [31:0] read_data);
    bit slave_error;
    apb_transfer(0, address, 0, read_data, slave_error);
  endtask

  task automatic apb_check(logic [15:0] address);
    logic [31:0] read_data;
    apb_read(address, read_data);
  endtask

  function automatic logic [15:0] tile_address(int tile, int word);
    return 16'h8000 + 16'(tile * 16'h1000) + 16'(word * 4);
  endfunction

  function automatic logic [15:0] broadcast_address(int word);
    return 16'h4000 + 16'(word * 4);
  endfunction

  function automatic logic [15:0] count_address(int port);
    return 16'h0400 + 16'(port * 4);
  endfunction

  function automatic logic [7:0] route_value(int port, bit adaptive, bit valid);
    return {valid, adaptive, 6'(port)};
  endfunction

  // common steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function void traffic(bit enabled, int send_percent = 100, int length_min = 1,
                        int length_max = 6);
    foreach (links[t]) begin
      links[t].enabled = enabled;
      links[t].send_percent = send_percent;
      links[t].length_min = length_min;
      links[t].length_max = length_max;
    end
  endfunction

  function void grant_mode(int mode, int percent = 50);
    foreach (allocators[t]) begin
      allocators[t].mode = mode;
      allocators[t].grant_percent = percent;
    end
  endfunction

  // a new model for a new start, keeping the errors found so far
  function void new_model();
    int errors;
    int error_lines;
    errors = model != null ? model.common.errors : 0;
    error_lines = model != null ? model.common.error_lines : 0;
    model = new();
    model.common.errors = errors;
    model.common.error_lines = error_lines;
    model.set_address_bits(address_bits);
    model.core_reset(cycle, 1);
    model.counter_reset(cycle, 1);
    others = new();
    foreach (links[t])
      links[t].directed.delete();
  endfunction

  // every reset but the wrapper's, held for more than 64 cycles from any state
  task automatic reset_all(bit wrapper);
    @(posedge clk);
    new_model();
    expect_phase_mode(PHASE_ANY, 0);
    functional = 1;
    core_reset_request = 1;
    counter_reset_request = 1;
    rst_n = 0;
    cnt_rst_n = 0;
    apb_rst_n = 0;
    if (wrapper)
      test_wrstn = 0;
    wait_cycles(16);
    model.start_judging(cycle);
    wait_cycles(8);
    apb_rst_n = 1;
    if (wrapper)
      wrapper_reset();
    expect_phase_mode(PHASE_FUNC, 8);
    wait_cycles(60);
    core_reset_request = 0;
    counter_reset_request = 0;
    wait_link_up();
  endtask

  task automatic wait_link_up();
    int waited;
    waited = 0;
    while (waited < 20) begin
      bit all_up;
      all_up = 1;
      foreach (link_up[t])
        all_up &= link_up[t] === 1'b1;
      if (all_up)
        break;
      @(posedge clk);
      waited++;
    end
    wait_cycles(4);
  endtask

  task automatic detect_depth();
    logic [31:0] read_data;
    bit slave_error;
    apb_transfer(0, tile_address(0, 16'h100 + 255), 0, read_data, slave_error, 0);
    if (!slave_error)
      address_bits = 8;
    else begin
      apb_transfer(0, tile_address(0, 16'h100 + 127), 0, read_data, slave_error, 0);
      address_bits = slave_error ? 6 : 7;
    end
    model.set_address_bits(address_bits);
    foreach (links[t])
      links[t].address_bits = address_bits;
    $display("route table depth %0d", 1 << address_bits);
  endtask

  task automatic power_up();
    functional = 1;
    address_bits = 7;
    new_model();
    wait_cycles(1);
    reset_all(1);
    // design assertions on (3)
    $assertcontrol(3, 2, 1, 0, dut);
    detect_depth();
  endtask

  // hot outputs of the workload and the entries that lead to them
  int hot_ports[$] = '{3, 17, 28, 50};

  function int workload_port(int entry);
    return entry % 2 == 0 ? hot_ports[(entry / 2) % hot_ports.size()] : entry % 64;
  endfunction

  task automatic program_workload_routes();
    for (int e = 0; e < (1 << address_bits); e++)
      apb_write(broadcast_address(16'h100 + e), route_value(workload_port(e), e % 16 != 15, 1));
  endtask

  task automatic program_routes(int first, int count, int port_base, bit adaptive);
    for (int e = first; e < first + count; e++)
      apb_write(broadcast_address(16'h100 + e), route_value((port_base + e) % 64, adaptive, 1));
  endtask

  function void destinations(int first, int count);
    foreach (links[t]) begin
      links[t].destinations.delete();
      for (int e = first; e < first + count; e++)
        links[t].destinations.push_back(e);
    end
  endfunction

  function bit directed_pending();
    foreach (links[t])
      if (links[t].directed.size() != 0 || (links[t].streams_open() && link_up[t] === 1'b1))
        return 1;
    return 0;
  endfunction

  task automatic drain(int limit = 4000);
    int waited;
    traffic(0);
    others.arrival_percent = 0;
    others.departure_percent = 50;
    waited = 0;
    while (!(model.drained() && !directed_pending() && others.open_total() == 0)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        model.error(cycle, "traffic did not drain");
        break;
      end
    end
    wait_cycles(24);
  endtask

  task automatic check_counts_zero();
    logic [31:0] read_data;
    for (int k = 0; k < OUTPUTS; k++) begin
      apb_read(count_address(k), read_data);
      if (read_data != 0)
        model.error(cycle, $sformatf("COUNT %0d is %0d after traffic drained", k, read_data));
    end
  endtask

  task automatic check_tile_registers(int first_word = 0, int last_word = 5);
    for (int t = 0; t < TILES; t++)
      for (int w = first_word; w <= last_word; w++)
        apb_check(tile_address(t, w));
  endtask

  task automatic finish_run();
    int discard_latency;
    wait_cycles(10);
    discard_latency = 0;
    foreach (model.tiles[t])
      if (model.tiles[t].discard_latency_max > discard_latency)
        discard_latency = model.tiles[t].discard_latency_max;
    $display("cycles %0d, APB transfers %0d, delta checks %0d, scan compares %0d, shift edges %0d, longest discard %0d",
             cycle, model.apb_transfers, model.delta_checks, scan_compares, edge_checks,
             discard_latency);
    foreach (model.tiles[t])
      if (model.tiles[t].phases.size() == 1)
        $display("tile %0d LFSR had taken %0d steps at the first cycle of link_up", t,
                 model.tiles[t].phases[0]);
    if (model.errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", model.errors());
    $finish;
  endtask

  // workload at line rate on every port with adaptive routing

  localparam int PROBE_PORT = 41;
  localparam int PROBE_ENTRY = 41;
  localparam int EVENT_ENTRY = 105;

  task automatic run_workload();
    power_up();
    program_workload_routes();
    apb_write(ADDRESS_ADAPTIVE, 1);
    apb_write(ADDRESS_THRESHOLD, 6);
    apb_check(ADDRESS_ADAPTIVE);
    apb_check(ADDRESS_THRESHOLD);

    others.hot_ports = hot_ports;
    others.hot_percent = 70;
    others.arrival_percent = 5;
    others.departure_percent = 5;
    grant_mode(GRANT_NOW);
    traffic(1, 100, 1, 6);
    wait_cycles(400);

    measure_from = cycle + 2;
    measure_until = measure_from + 1000;
    wait_cycles(1010);
    port_gbps = 1.0e9;
    foreach (measured_flits[t]) begin
      real gbps;
      gbps = 128.0 * 1.1 * measured_flits[t] / (measure_until - measure_from);
      if (gbps < port_gbps)
        port_gbps = gbps;
    end
    foreach (measured_flits[t])
      $display("port %0d sent %0d flits in %0d cycles", t, measured_flits[t],
               measure_until - measure_from);
    drain();

    event_latency = 0;
    probe_round(0);
    probe_round(7);
    probe_round(-1);
    if (model.tiles[0].phases.size() != 1)
      model.error(cycle, "LFSR phase of tile 0 not settled by the probes");

    drain();
    check_counts_zero();
    model.check_delta_sum(cycle, "after the workload drained");
    check_tile_registers();
    $display("FIGURE port_gbps %.1f", port_gbps);
    $display("FIGURE event_latency_cycles %0d", event_latency);
    finish_run();
  endtask

  // counts of 62 on the probe port and 31 on every other port put probe heads
  // at the edge of the nonminimal rule (62 > 2 x 31 fails, 63 passes). One
  // arrival at the probe port flips them, and the probes' own arrivals only
  // push the same way, so the first nonminimal probe of each tile marks the
  // event's arrival at that tile's count muxes.
  task automatic probe_round(int source);
    int start;
    int event_edge;
    int probe_start;
    flit_t flit;
    logic [127:0] data;

    start = cycle + 2;
    others.add_delta(start, PROBE_PORT, 56);
    others.add_delta(start + 1, PROBE_PORT, 6);
    for (int k = 0; k < OUTPUTS; k++)
      if (k != PROBE_PORT)
        others.add_delta(start, k, 31);
    wait_cycles(16);

    foreach (model.tiles[t]) begin
      model.tiles[t].log_heads = 1;
      model.tiles[t].head_log.delete();
    end
    if (source >= 0) begin
      int event_cycle;
      event_cycle = cycle + 4;
      data = random_data();
      data[7:0] = EVENT_ENTRY;
      links[source].add_directed(make_flit(0, 1, 1, data), event_cycle);
      // the tile event register loads at the end of the cycle after the link cycle
      event_edge = event_cycle + 1;
      probe_start = event_cycle + 1;
    end else begin
      int their_delta;
      their_delta = cycle + 4;
      others.add_delta(their_delta, PROBE_PORT, 1);
      // their xchg_delta_out shows the event three edges after their event register
      event_edge = their_delta - 3;
      probe_start = their_delta;
    end
    foreach (links[t])
      for (int p = 0; p < 10; p++) begin
        data = random_data();
        data[7:0] = PROBE_ENTRY;
        links[t].add_directed(make_flit(1, 1, 1, data), probe_start + p, 1);
      end
    wait_cycles(60);

    foreach (model.tiles[t]) begin
      int flip;
      flip = -1;
      foreach (model.tiles[t].head_log[h]) begin
        head_record_t record;
        record = model.tiles[t].head_log[h];
        if (record.destination == PROBE_ENTRY && record.eligible && record.nonmin
            && (flip < 0 || record.link_cycle < flip))
          flip = record.link_cycle;
      end
      if (flip < 0)
        model.error(cycle, $sformatf("no probe of tile %0d turned nonminimal", t));
      else begin
        // the count muxes of a head load at the end of its link cycle + 2
        int latency;
        latency = flip + COUNT_CYCLE - event_edge;
        $display("event from %s reaches tile %0d after %0d cycles",
                 source >= 0 ? $sformatf("tile %0d", source) : "another group", t, latency);
        if (latency > event_latency)
          event_latency = latency;
      end
      model.tiles[t].log_heads = 0;
    end

    start = cycle + 2;
    others.add_delta(start, PROBE_PORT, -56);
    others.add_delta(start + 1, PROBE_PORT, -6 - (source < 0));
    for (int k = 0; k < OUTPUTS; k++)
      if (k != PROBE_PORT)
        others.add_delta(start, k, -31);
    drain();
  endtask

  // scan shift and capture

  task automatic run_shift();
    logic [2:0] instruction;
    logic [31:0] read_data;
    bit slave_error;
    int base;
    wrck_running = 1;
    power_up();
    program_routes(0, 16, 20, 0);
    destinations(0, 16);
    grant_mode(GRANT_NOW);
    traffic(1, 100, 1, 4);
    wait_cycles(300);
    drain();

    // capture with shifting stopped gives exactly two clocks per update
    others.add_delta(cycle + 2, 9, 10);
    wait_cycles(12);
    base = model.count[9];
    wir_load_checked(WIR_SHIFT | WIR_STAGGER);
    wait_cycles(20);
    functional = 0;
    xchg_delta_in = '0;
    xchg_delta_in[7 * 9 +: 7] = 7'd1;
    wir_load(WIR_CAPTURE);
    wir_update_again();
    xchg_delta_in = '0;
    wir_read(instruction);
    if (instruction !== WIR_CAPTURE)
      model.error(cycle, $sformatf("WIR holds %b after loading CAPTURE", instruction));
    wir_load_checked(WIR_FUNC);
    wait_cycles(20);
    functional = 1;
    apb_transfer(0, count_address(9), 0, read_data, slave_error, 0);
    if (slave_error || read_data != base + 4)
      model.error(cycle, $sformatf("COUNT 9 is %0d after two capture updates, expected %0d",
                                   read_data, base + 4));
    model.count[9] = read_data;

    // shift with staggering, then aligned, with random stops
    functional = 0;
    wir_load_checked(WIR_SHIFT | WIR_STAGGER);
    wait_cycles(20);
    scan_active = 1;
    scan_run_percent = 85;
    wait_cycles(900);
    scan_run_percent = 100;
    wait_cycles(700);
    scan_run_percent = 0;
    wait_cycles(40);
    wir_load_checked(WIR_SHIFT);
    wait_cycles(20);
    scan_run_percent = 80;
    wait_cycles(500);
    scan_run_percent = 0;
    wait_cycles(40);
    scan_active = 0;
    wir_load_checked(WIR_FUNC);
    if (scan_compares < 50)
      model.error(cycle, $sformatf("only %0d scan periods compared", scan_compares));

    // shifting scrambles every register, so the block starts again from reset
    reset_all(0);
    model.set_address_bits(address_bits);
    program_routes(0, 16, 20, 0);
    traffic(1, 100, 1, 4);
    wait_cycles(200);
    drain();
    finish_run();
  endtask

  // staggered shift as the power workload, every period issued

  localparam int SHIFT_POWER_PERIODS = 1000;
  localparam int CHAIN_LIMIT = 320;
  localparam int CHAIN_COMPARES = 256;

  // lag in issued periods from a chain input to its output, -1 when none holds
  function automatic int chain_lag(logic in_bits[$], logic out_bits[$], output bit inverted);
    inverted = 0;
    for (int lag = 0; lag <= CHAIN_LIMIT + 1; lag++)
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match;
        match = 1;
        for (int k = CHAIN_LIMIT + 1; k < out_bits.size() && match; k++)
          match = out_bits[k] === (in_bits[k - lag] ^ 1'(polarity));
        if (match) begin
          inverted = 1'(polarity);
          return lag;
        end
      end
    return -1;
  endfunction

  // A bit taken at issued phase-0 edge e leaves a tile chain of L flops
  // after edge e+L+1 and a top chain after edge e+L-1. The second retiming
  // stage of the staggered tiles adds no period. Every scan flop drives its
  // successor from QN, so an odd chain returns its input inverted.
  function void check_chains(int tile_length, int top_length);
    logic in_bits[$];
    logic out_bits[$];
    int   lengths[TILES][SCAN_CHAINS];
    int   top_lengths[TOP_CHAINS];
    int   lag;
    bit   inverted;
    bit   tile_stitched;
    bit   top_stitched;
    int   shortest;
    int   longest;

    if (chain_out_history.size() < CHAIN_LIMIT + 1 + CHAIN_COMPARES) begin
      model.error(cycle, $sformatf("only %0d issued periods recorded for the chain check",
                                   chain_out_history.size()));
      return;
    end
    tile_stitched = 0;
    top_stitched = 0;
    foreach (chain_out_history[k]) begin
      tile_stitched |= chain_out_history[k] !== '0;
      top_stitched |= top_out_history[k] !== '0;
    end

    // tile chains
    if (!tile_stitched && tile_length == 0)
      $display("tile chains: test_scan_out stayed low, so this view has no tile chains to judge");
    else begin
      for (int t = 0; t < TILES; t++)
        for (int c = 0; c < SCAN_CHAINS; c++) begin
          in_bits.delete();
          out_bits.delete();
          foreach (chain_out_history[k]) begin
            in_bits.push_back(chain_in_history[k][c]);
            out_bits.push_back(chain_out_history[k][t * SCAN_CHAINS + c]);
          end
          lag = chain_lag(in_bits, out_bits, inverted);
          lengths[t][c] = lag - 1;
          if (lag < 1)
            model.error(cycle, $sformatf("tile %0d chain %0d does not return its input within %0d flops",
                                         t, c, CHAIN_LIMIT));
          else if (inverted != lengths[t][c][0])
            model.error(cycle, $sformatf("tile %0d chain %0d of %0d flops returns its input %s", t, c,
                                         lengths[t][c], inverted ? "inverted" : "true"));
          if (t > 0 && lengths[t][c] != lengths[0][c])
            model.error(cycle, $sformatf("tile %0d chain %0d has %0d flops, tile 0 has %0d", t, c,
                                         lengths[t][c], lengths[0][c]));
        end
      for (int t = 0; t < TILES; t++) begin
        shortest = lengths[t][0];
        longest = lengths[t][0];
        foreach (lengths[t][c]) begin
          if (lengths[t][c] < shortest)
            shortest = lengths[t][c];
          if (lengths[t][c] > longest)
            longest = lengths[t][c];
        end
        if (shortest < 0)
          continue;
        if (longest - shortest > 1)
          model.error(cycle, $sformatf("tile %0d chains hold %0d to %0d flops", t, shortest, longest));
        if (tile_length != 0 && longest != tile_length)
          model.error(cycle, $sformatf("tile %0d longest chain holds %0d flops, expected %0d", t,
                                       longest, tile_length));
        if (t == 0)
          $display("tile chains: %0d to %0d flops, %0d periods compared", shortest, longest,
                   chain_out_history.size() - CHAIN_LIMIT - 1);
      end
    end

    // top chains
    if (!top_stitched && top_length == 0)
      $display("top chains: test_top_scan_out stayed low, so this view has no top chains to judge");
    else begin
      longest = 0;
      for (int c = 0; c < TOP_CHAINS; c++) begin
        in_bits.delete();
        out_bits.delete();
        foreach (top_out_history[k]) begin
          in_bits.push_back(top_in_history[k][c]);
          out_bits.push_back(top_out_history[k][c]);
        end
        lag = chain_lag(in_bits, out_bits, inverted);
        top_lengths[c] = lag + 1;
        if (lag < 0 || top_lengths[c] > CHAIN_LIMIT) begin
          model.error(cycle, $sformatf("top chain %0d does not return its input within %0d flops", c,
                                       CHAIN_LIMIT));
          continue;
        end
        if (inverted != top_lengths[c][0])
          model.error(cycle, $sformatf("top chain %0d of %0d flops returns its input %s", c,
                                       top_lengths[c], inverted ? "inverted" : "true"));
        if (top_lengths[c] > longest)
          longest = top_lengths[c];
        $display("top chain %0d: %0d flops", c, top_lengths[c]);
      end
      if (top_length != 0 && longest != top_length)
        model.error(cycle, $sformatf("longest top chain holds %0d flops, expected %0d", longest,
                                     top_length));
    end
  endfunction

  task automatic run_shift_power();
    int tile_length;
    int top_length;
    int start_periods;
    int issued;

    // the stitched lengths, from the scan reports, make the check demand chains in the view
    if (!$value$plusargs("scan_length=%d", tile_length))
      tile_length = 0;
    if (!$value$plusargs("top_scan_length=%d", top_length))
      top_length = 0;

    wrck_running = 1;
    power_up();
    functional = 0;
    wir_load_checked(WIR_SHIFT | WIR_STAGGER);
    wait_cycles(20);
    chain_record = 1;
    scan_active = 1;
    scan_run_percent = 100;
    while (scan_periods < SCAN_FLUSH_PERIODS)
      @(posedge clk);

    // power window, to the end of the run
    @(negedge clk iff test_shift_phase === 1'b1);
    @(posedge clk);
    $display("FIGURE shift_start_ns %.3f", $realtime);
    start_periods = scan_periods;
    wait_cycles(4 * SHIFT_POWER_PERIODS);
    issued = scan_periods - start_periods;
    $display("shift window: %0d periods issued in %0d core cycles of %.3f ns", issued,
             4 * SHIFT_POWER_PERIODS, period_ns);
    if (issued != SHIFT_POWER_PERIODS)
      model.error(cycle, $sformatf("%0d of %0d shift periods issued in the power window", issued,
                                   SHIFT_POWER_PERIODS));
    if (scan_compares < SHIFT_POWER_PERIODS / 2)
      model.error(cycle, $sformatf("only %0d scan periods compared", scan_compares));
    check_chains(tile_length, top_length);
    finish_run();
  endtask

  // core reset alone in mid-traffic

  task automatic run_rst_core();
    logic [31:0] read_data;
    bit slave_error;
    int fall;
    int entry_outcomes[2];
    int release_outcomes[2];
    wrck_running = 1;
    power_up();
    foreach (links[t])
      links[t].credit_delay = 1;
    program_routes(0, 32, 8, 1);
    destinations(0, 32);
    apb_write(ADDRESS_ADAPTIVE, 1);
    apb_write(ADDRESS_THRESHOLD, 3);
    others.hot_ports = '{8, 9, 10};
    others.hot_percent = 60;
    others.arrival_percent = 4;
    others.departure_percent = 3;
    grant_mode(GRANT_RANDOM, 60);
    traffic(1, 100, 1, 5);
    wait_cycles(500);

    // every buffer entry holds a head when the reset comes, so that every entry has a departure to drain
    drain();
    others.arrival_percent = 4;
    others.departure_percent = 3;
    traffic(1, 100, 1, 1);
    grant_mode(GRANT_NONE);
    wait_cycles(30);
    if (verbose)
      foreach (model.tiles[t])
        $display("tile %0d holds %0d %0d %0d %0d flits at the reset", t, model.tiles[t].buffer[0].size(),
                 model.tiles[t].buffer[1].size(), model.tiles[t].buffer[2].size(),
                 model.tiles[t].buffer[3].size());
    core_reset_request = 1;
    wait_cycles(20);
    grant_mode(GRANT_RANDOM, 60);
    apb_transfer(1, ADDRESS_THRESHOLD, 9, read_data, slave_error);
    apb_transfer(0, count_address(8), 0, read_data, slave_error);
    fall = -1;
    foreach (model.tiles[t])
      if (model.tiles[t].state == TILE_RESET && model.tiles[t].reset_cycle > fall)
        fall = model.tiles[t].reset_cycle;
    // link_up falls one cycle after the tiles see the reset
    while (cycle < fall + DRAIN_SHOWN)
      @(posedge clk);
    model.check_delta_sum(cycle, "after the drain of rst_n");
    while (cycle < fall + 40)
      @(posedge clk);

    // tile reads across the release, then an APB transfer and flits in the first cycles after it
    fork
      begin
        while (cycle < fall + 70)
          @(posedge clk);
        core_reset_request = 0;
        @(negedge clk);
      end
      while (cycle < fall + 150)
        apb_transfer(0, tile_address($urandom_range(7), 0), 0, read_data, slave_error);
    join
    apb_transfer(0, ADDRESS_THRESHOLD, 0, read_data, slave_error);
    apb_transfer(1, ADDRESS_THRESHOLD, 4, read_data, slave_error);
    apb_check(ADDRESS_THRESHOLD);
    apb_check(ADDRESS_ADAPTIVE);
    for (int k = 8; k <= 10; k++)
      apb_check(count_address(k));
    program_routes(0, 32, 8, 1);
    apb_write(ADDRESS_ADAPTIVE, 1);
    wait_cycles(400);
    for (int k = 8; k <= 10; k++)
      apb_check(count_address(k));

    drain();
    check_counts_zero();
    model.check_delta_sum(cycle, "after the run drained");
    check_tile_registers();

    // tile reads across both edges of rst_n, one clk cycle apart
    for (int offset = 21; offset < 33; offset++) begin
      @(posedge apb_clk);
      fork
        apb_transfer(0, tile_address(offset % TILES, 0), 0, read_data, slave_error);
        begin
          wait_cycles(offset);
          core_reset_request = 1;
        end
      join
      entry_outcomes[slave_error]++;
      wait_cycles(64);
      @(posedge apb_clk);
      fork
        apb_transfer(0, tile_address(offset % TILES, 0), 0, read_data, slave_error);
        begin
          wait_cycles(offset);
          core_reset_request = 0;
        end
      join
      release_outcomes[slave_error]++;
      wait_link_up();
    end
    if (entry_outcomes[0] == 0 || entry_outcomes[1] == 0)
      model.error(cycle, "no tile read both completed and failed at the start of rst_n");
    if (release_outcomes[0] == 0 || release_outcomes[1] == 0)
      model.error(cycle, "no tile read both completed and failed at the end of rst_n");
    finish_run();
  endtask

  // resets of the other domains, each alone in mid-traffic

  task automatic run_rst_other();
    logic [31:0] read_data;
    logic [2:0] instruction;
    bit slave_error;

    // power-up with test_wrck stopped must leave the block functional
    wrck_running = 0;
    expect_phase_mode(PHASE_FUNC, 8);
    power_up();
    program_routes(0, 32, 40, 0);
    destinations(0, 32);
    others.arrival_percent = 3;
    others.departure_percent = 3;
    grant_mode(GRANT_RANDOM, 80);
    traffic(1, 100, 1, 5);
    wait_cycles(300);
    wrck_running = 1;
    bypass_check(6);
    wir_read(instruction);
    if (instruction[1:0] != 2'b00 && instruction[1:0] != 2'b11)
      model.error(cycle, $sformatf("WIR holds %b after power-up, expected FUNC", instruction));

    // apb reset in the middle of a write, then a read in its first cycle after
    fork
      apb_transfer(1, ADDRESS_THRESHOLD, 17, read_data, slave_error);
      begin
        @(posedge apb_pready or posedge apb_penable);
        #12.0;
        apb_rst_n = 0;
        #60.0;
        apb_rst_n = 1;
      end
    join
    apb_check(ADDRESS_THRESHOLD);
    apb_write(ADDRESS_THRESHOLD, 5);
    apb_check(ADDRESS_THRESHOLD);
    wait_cycles(200);

    // counter reset alone, with the other groups quiet around it
    others.arrival_percent = 0;
    others.departure_percent = 0;
    wait_cycles(10);
    others.forget();
    counter_reset_request = 1;
    wait_cycles(24);
    fork
      begin
        counter_reset_request = 0;
        @(negedge clk);
      end
      apb_transfer(0, count_address(40), 0, read_data, slave_error, 0);
    join
    wait_cycles(300);
    drain();
    model.counts_settled(cycle);
    check_counts_zero();
    traffic(1, 100, 1, 5);
    others.arrival_percent = 3;
    others.departure_percent = 3;
    wait_cycles(200);

    // wrapper reset alone in mid-traffic, with a SHIFT in the shift stage
    for (int b = 0; b < 3; b++)
      wrck_cycle(1, 1, 0, 0, WIR_SHIFT[b]);
    test_wrstn = 0;
    #23.0;
    test_wrstn = 1;
    wir_shift_known = 0;
    bypass_bit = 0;
    bypass_known = 1;
    wrck_select = 0;
    bypass_check(5);
    wir_read(instruction);
    if (instruction[1:0] != 2'b00 && instruction[1:0] != 2'b11)
      model.error(cycle, $sformatf("WIR holds %b after test_wrstn, expected FUNC", instruction));
    wait_cycles(100);

    // wrapper reset out of SHIFT returns the functional clocks within four cycles
    drain();
    wir_load(WIR_SHIFT | WIR_STAGGER);
    wait_cycles(40);
    test_wrstn = 0;
    expect_phase_mode(PHASE_FUNC, 5);
    #23.0;
    test_wrstn = 1;
    wir_shift_known = 0;
    bypass_known = 1;
    bypass_bit = 0;
    wait_cycles(20);
    traffic(1, 100, 1, 5);
    wait_cycles(300);
    drain();
    check_counts_zero();
    check_tile_registers();
    finish_run();
  endtask

  // crc errors, lost tails, discards and overruns

  task automatic send_packet(int link, int vc, int length, int entry, int earliest,
                             int corrupt_flit = -1, int corruption = CORRUPT_NONE);
    logic [127:0] data;
    for (int f = 0; f < length; f++) begin
      data = random_data();
      if (f == 0)
        data[7:0] = entry;
      links[link].add_directed(make_flit(vc, f == 0, f == length - 1, data), earliest, 0,
                               f == corrupt_flit ? corruption : CORRUPT_NONE);
    end
  endtask

  task automatic close_open_packets();
    for (int t = 0; t < TILES; t++)
      for (int v = 0; v < VCS; v++)
        send_packet(t, v, 1, 0, cycle);
  endtask

  task automatic run_crc();
    int fall;
    wrck_running = 1;
    power_up();
    program_routes(0, 16, 20, 0);
    destinations(0, 16);
    grant_mode(GRANT_NOW);

    // bad CRC on data and on the CRC field at full rate
    foreach (links[t]) begin
      links[t].corrupt_percent = 25;
      links[t].corrupt_kinds = '{CORRUPT_DATA, CORRUPT_CRC};
    end
    traffic(1, 100, 2, 6);
    wait_cycles(500);
    drain();

    // lost tail, then a one-flit packet, on each VC
    for (int v = 0; v < VCS; v++) begin
      send_packet(2, v, 3, 1, cycle, 2, CORRUPT_TAIL);
      send_packet(2, v, 1, 2, cycle);
    end
    // non-head flits on a VC with no open packet
    links[4].add_directed(make_flit(2, 0, 0, random_data()), cycle);
    links[4].add_directed(make_flit(2, 0, 1, random_data()), cycle);
    send_packet(4, 2, 2, 3, cycle);
    // a body flit turned into a head, and a head bit lost
    send_packet(5, 1, 4, 4, cycle, 2, CORRUPT_HEAD);
    send_packet(5, 1, 1, 5, cycle);
    send_packet(5, 3, 3, 6, cycle, 0, CORRUPT_HEAD);
    send_packet(5, 3, 1, 7, cycle);
    wait_cycles(200);
    drain();

    // four double departures in a row
    for (int v = 0; v < VCS; v++)
      send_packet(6, v, 2, 11, cycle, 1, CORRUPT_TAIL);
    wait_cycles(40);
    allocators[6].held_vcs = 4'b1111;
    for (int v = 0; v < VCS; v++)
      send_packet(6, v, 1, 12, cycle);
    wait_cycles(30);
    allocators[6].held_vcs = 4'b0000;
    wait_cycles(20);
    drain();

    // overruns into a full VC that the allocator holds
    allocators[3].held_vcs = 4'b0010;
    send_packet(3, 1, 3, 8, cycle);
    wait_cycles(30);
    send_packet(3, 0, 2, 9, cycle, 1, CORRUPT_VC_LOW);
    send_packet(3, 0, 1, 10, cycle, 0, CORRUPT_VC_LOW);
    wait_cycles(30);
    allocators[3].held_vcs = 4'b0000;
    wait_cycles(60);
    drain();

    // vc, head and tail errors at random
    foreach (links[t]) begin
      links[t].corrupt_percent = 4;
      links[t].corrupt_kinds = '{CORRUPT_VC, CORRUPT_HEAD, CORRUPT_TAIL, CORRUPT_DATA};
    end
    traffic(1, 100, 1, 6);
    wait_cycles(600);
    foreach (links[t])
      links[t].corrupt_percent = 0;
    traffic(0);
    wait_cycles(100);
    check_tile_registers();

    // a core reset drains what a lost tail left open
    core_reset_request = 1;
    wait_cycles(12);
    fall = -1;
    foreach (model.tiles[t])
      if (model.tiles[t].state == TILE_RESET && model.tiles[t].reset_cycle > fall)
        fall = model.tiles[t].reset_cycle;
    // link_up falls one cycle after the tiles see the reset
    while (cycle < fall + DRAIN_SHOWN)
      @(posedge clk);
    model.check_delta_sum(cycle, "after the drain of rst_n");
    wait_cycles(40);
    core_reset_request = 0;
    wait_link_up();
    check_counts_zero();

    // the reset has cleared the error counts and given back every credit
    vc_error_case();
    finish_run();
  endtask

  // counters at the floor and the ceiling

  task automatic run_counters();
    wrck_running = 1;
    power_up();
    program_routes(0, 8, 10, 1);
    destinations(0, 8);
    apb_write(ADDRESS_ADAPTIVE, 1);
    apb_write(ADDRESS_THRESHOLD, 0);
    grant_mode(GRANT_RANDOM, 70);

    // ceiling on outputs 10 and 11, then the clamp of a sum that overshoots
    for (int c = 0; c < 20; c++) begin
      others.add_delta(cycle + 2 + c, 10, 56);
      others.add_delta(cycle + 2 + c, 11, c < 18 ? 56 : 10);
    end
    wait_cycles(30);
    apb_check(count_address(10));
    apb_check(count_address(11));

    // own arrivals at the ceiling while other groups take one away, and the
    // reverse at the floor of output 12
    traffic(1, 60, 1, 3);
    for (int c = 0; c < 400; c++) begin
      others.add_delta(cycle + 2, 10, -1);
      others.add_delta(cycle + 2, 11, $urandom_range(2) - 1);
      others.add_delta(cycle + 2, 12, $urandom_range(3) - 2);
      others.add_delta(cycle + 2, 13, $urandom_range(1) ? 56 : -56);
      @(posedge clk);
    end
    traffic(0);
    wait_cycles(60);
    for (int k = 10; k <= 17; k++)
      apb_check(count_address(k));

    // large deltas on every output
    for (int c = 0; c < 60; c++) begin
      for (int k = 0; k < OUTPUTS; k++)
        others.add_delta(cycle + 2, k, $urandom_range(112) - 56);
      @(posedge clk);
    end
    wait_cycles(10);
    for (int k = 0; k < OUTPUTS; k += 7)
      apb_check(count_address(k));

    // back to zero through the floor
    for (int c = 0; c < 20; c++) begin
      for (int k = 0; k < OUTPUTS; k++)
        others.add_delta(cycle + 2, k, -56);
      @(posedge clk);
    end
    wait_cycles(10);
    drain();
    check_counts_zero();
    check_tile_registers();
    finish_run();
  endtask

  // route tables, registers and APB errors

  task automatic run_routes();
    logic [31:0] read_data;
    bit slave_error;
    int entry;
    wrck_running = 1;
    power_up();

    // register map
    apb_check(ADDRESS_ID);
    apb_write(ADDRESS_ADAPTIVE, 32'hffff_ffff);
    apb_check(ADDRESS_ADAPTIVE);
    apb_write(ADDRESS_ADAPTIVE, 0);
    apb_write(ADDRESS_THRESHOLD, 32'hffff_ffff);
    apb_check(ADDRESS_THRESHOLD);
    apb_write(ADDRESS_THRESHOLD, 5);
    apb_check(ADDRESS_THRESHOLD);
    apb_write(tile_address(2, 16'h100 + 7), 32'hffff_ffff);
    apb_check(tile_address(2, 16'h100 + 7));
    apb_check(tile_address(3, 16'h100 + 7));
    apb_check(tile_address(5, 0));
    apb_check(count_address(63));
    apb_transfer(0, 16'h000c, 0, read_data, slave_error);
    apb_transfer(1, 16'h0006, 1, read_data, slave_error);
    apb_transfer(0, 16'h0402, 0, read_data, slave_error);
    apb_transfer(0, 16'h0500, 0, read_data, slave_error);
    apb_transfer(0, 16'h2000, 0, read_data, slave_error);
    apb_transfer(0, broadcast_address(16'h100), 0, read_data, slave_error);
    apb_transfer(0, tile_address(1, 7), 0, read_data, slave_error);
    apb_transfer(1, tile_address(1, 7), 1, read_data, slave_error);
    apb_transfer(1, broadcast_address(7), 1, read_data, slave_error);
    apb_transfer(1, tile_address(1, 16'h0ff), 1, read_data, slave_error);
    apb_transfer(0, tile_address(6, 16'h100 + (1 << address_bits)), 0, read_data, slave_error);
    apb_transfer(1, tile_address(7, 16'h3ff), 3, read_data, slave_error);

    // entries 0 to 15 valid, 16 to 19 invalid
    program_routes(0, 16, 30, 0);
    for (int e = 16; e < 20; e++)
      apb_write(broadcast_address(16'h100 + e), route_value(e, 1, 0));
    for (int t = 0; t < TILES; t++)
      apb_check(tile_address(t, 16'h100 + 3));
    destinations(0, 20);
    grant_mode(GRANT_NOW);
    foreach (links[t]) begin
      links[t].corrupt_percent = 3;
      links[t].corrupt_kinds = '{CORRUPT_DATA};
    end
    traffic(1, 100, 1, 4);

    // rewrites under traffic, one tile or all
    for (int r = 0; r < 24; r++) begin
      entry = $urandom_range(19);
      if (r % 3 == 0)
        apb_write(broadcast_address(16'h100 + entry),
                  route_value($urandom_range(63), 0, $urandom_range(3) != 0));
      else
        apb_write(tile_address($urandom_range(7), 16'h100 + entry),
                  route_value($urandom_range(63), 0, $urandom_range(3) != 0));
      wait_cycles($urandom_range(30));
    end
    drain();
    check_tile_registers();

    // a read leaves an error count as it is, a write clears only its own count
    check_tile_registers(1, 5);
    apb_write(tile_address(4, 4), 0);
    apb_write(tile_address(3, 1), 0);
    apb_write(tile_address(4, 16'h100 + 30), route_value(9, 0, 1));
    check_tile_registers(1, 5);
    apb_write(tile_address(4, 1), 32'hffff_ffff);
    apb_check(tile_address(4, 1));
    apb_write(broadcast_address(1), 0);
    apb_write(broadcast_address(4), 0);
    apb_write(broadcast_address(5), 0);
    check_tile_registers(1, 5);

    // adaptive entries under hot other groups, but a threshold that no count exceeds
    program_routes(0, 16, 30, 1);
    apb_write(ADDRESS_ADAPTIVE, 1);
    apb_write(ADDRESS_THRESHOLD, 63);
    others.hot_ports = '{0, 1, 2, 3, 4, 5};
    others.hot_percent = 90;
    others.arrival_percent = 5;
    others.departure_percent = 4;
    foreach (links[t])
      links[t].corrupt_percent = 0;
    destinations(0, 16);
    traffic(1, 100, 1, 4);
    wait_cycles(300);
    drain();
    check_tile_registers(4, 5);

    // nonminimal routes counted
    apb_write(ADDRESS_THRESHOLD, 2);
    others.hot_ports = '{30, 31, 32, 33, 34, 35};
    others.hot_percent = 90;
    others.arrival_percent = 5;
    others.departure_percent = 4;
    foreach (links[t])
      links[t].corrupt_percent = 0;
    destinations(0, 16);
    traffic(1, 100, 1, 4);
    wait_cycles(500);
    drain();
    check_tile_registers();
    check_counts_zero();
    model.check_delta_sum(cycle, "after the run drained");
    finish_run();
  endtask

  // stalls, a busy output and single-VC rates

  task automatic run_stall();
    int window;
    real rate;
    wrck_running = 1;
    power_up();
    program_routes(0, 32, 0, 1);
    destinations(0, 32);
    apb_write(ADDRESS_ADAPTIVE, 1);
    apb_write(ADDRESS_THRESHOLD, 2);
    others.hot_ports = '{0, 1, 2, 3, 4, 5, 6, 7};
    others.hot_percent = 80;
    others.arrival_percent = 4;
    others.departure_percent = 4;

    // back-to-back short packets on one VC while the allocator stalls
    links[0].back_to_back_vc = 0;
    links[0].length_max = 2;
    links[1].back_to_back_vc = 2;
    grant_mode(GRANT_RANDOM, 15);
    traffic(1, 100, 1, 2);
    wait_cycles(400);
    drain();
    links[0].back_to_back_vc = -1;
    links[1].back_to_back_vc = -1;

    // one output held busy while the other VCs of tile 1 flow at full rate
    grant_mode(GRANT_NOW);
    foreach (allocators[t])
      allocators[t].busy_port = 5;
    links[1].destinations = '{5};
    links[1].vc_mask = 4'b0001;
    links[1].enabled = 1;
    wait_cycles(40);
    links[1].destinations = '{16, 17, 18, 19, 20, 21};
    links[1].vc_mask = 4'b1110;
    links[1].length_min = 6;
    links[1].length_max = 10;
    wait_cycles(60);
    measured_flits[1] = 0;
    measure_from = cycle + 2;
    measure_until = measure_from + 400;
    wait_cycles(410);
    rate = real'(measured_flits[1]) / 400.0;
    $display("tile 1 with VC0 held by a busy output: %.3f flits per cycle", rate);
    if (rate < 0.95)
      model.error(cycle, $sformatf("tile 1 sent %.3f flits per cycle beside a busy output", rate));
    links[1].enabled = 0;
    links[1].vc_mask = 4'b1111;
    foreach (allocators[t])
      allocators[t].busy_port = -1;
    drain();

    // back-to-back flits on alternating VCs with random payload
    links[2].vc_mask = 4'b0011;
    links[2].length_min = 4;
    links[2].length_max = 8;
    links[2].enabled = 1;
    grant_mode(GRANT_NOW);
    wait_cycles(300);
    links[2].vc_mask = 4'b1111;
    drain();

    // one VC alone, three credits per round trip of 6 cycles (body) or 8 (head)
    foreach (allocators[t])
      allocators[t].noise = 0;
    links[3].back_to_back_vc = 2;
    links[3].length_min = 200;
    links[3].length_max = 200;
    links[3].enabled = 1;
    wait_cycles(60);
    window = 240;
    measured_flits[3] = 0;
    measure_from = cycle + 2;
    measure_until = measure_from + window;
    wait_cycles(window + 10);
    rate = real'(measured_flits[3]) / window;
    $display("one VC of body flits: %.3f flits per cycle", rate);
    if (measured_flits[3] != window / 2)
      model.error(cycle, $sformatf("one VC of body flits sent %0d flits in %0d cycles, expected %0d",
                                   measured_flits[3], window, window / 2));
    links[3].enabled = 0;
    drain();
    links[3].length_min = 1;
    links[3].length_max = 1;
    links[3].enabled = 1;
    wait_cycles(60);
    measured_flits[3] = 0;
    measure_from = cycle + 2;
    measure_until = measure_from + window;
    wait_cycles(window + 10);
    rate = real'(measured_flits[3]) / window;
    $display("one VC of one-flit packets: %.3f flits per cycle", rate);
    if (measured_flits[3] != window * 3 / 8)
      model.error(cycle, $sformatf("one VC of heads sent %0d flits in %0d cycles, expected %0d",
                                   measured_flits[3], window, window * 3 / 8));
    links[3].enabled = 0;
    links[3].back_to_back_vc = -1;
    drain();
    check_counts_zero();
    model.check_delta_sum(cycle, "after the run drained");
    check_tile_registers();
    finish_run();
  endtask

  // error counts past bit 14

  localparam int LONG_COUNT = 16400;
  localparam int LONG_COUNT_BIT = 16384;

  int long_count_words[2] = '{1, 5};

  task automatic run_long_counts();
    logic [31:0] read_data;
    int low;
    int high;
    int lowest;
    wrck_running = 1;
    power_up();
    apb_write(broadcast_address(16'h100), route_value(5, 1, 1));
    apb_write(ADDRESS_ADAPTIVE, 1);
    apb_write(ADDRESS_THRESHOLD, 0);

    // traffic starts while the candidate entries are written, so the share
    // of nonminimal heads climbs with the table
    destinations(0, 1);
    foreach (links[t]) begin
      links[t].corrupt_percent = 100;
      links[t].corrupt_kinds = '{CORRUPT_CRC};
    end
    grant_mode(GRANT_NOW);
    traffic(1, 100, 1, 1);
    for (int e = 1; e < (1 << address_bits); e++)
      apb_write(broadcast_address(16'h100 + e), route_value(6, 0, 1));

    // the model's count is slow to take, so it is polled only near the end
    wait_cycles(LONG_COUNT * 3 / 4);
    lowest = 0;
    while (lowest < LONG_COUNT) begin
      wait_cycles(200);
      lowest = LONG_COUNT;
      foreach (model.tiles[t]) begin
        model.tiles[t].register_range(5, cycle, cycle, low, high);
        if (low < lowest)
          lowest = low;
      end
    end
    traffic(0);
    foreach (links[t])
      links[t].corrupt_percent = 0;
    drain();

    // counts read back past bit 14
    for (int t = 0; t < TILES; t++)
      foreach (long_count_words[w]) begin
        apb_read(tile_address(t, long_count_words[w]), read_data);
        if (read_data < LONG_COUNT_BIT)
          model.error(cycle, $sformatf("tile %0d register %0d is %0d, below %0d", t,
                                       long_count_words[w], read_data, LONG_COUNT_BIT));
      end
    model.check_delta_sum(cycle, "after the run drained");
    finish_run();
  endtask

  // return from the test modes: shift and capture in mid-traffic, FUNC through
  // the WIR, then the resets in their order, each met in its first cycle after
  // it ends by an APB access and by traffic

  localparam int EXIT_SHIFT_CYCLES = 400;
  localparam int EXIT_APB_RELEASE = 24;
  localparam int EXIT_PORT = 22;
  localparam int EXIT_DELTAS = 20;

  task automatic run_test_exit();
    logic [31:0] read_data;
    bit slave_error;
    int start;
    int released[3];
    wrck_running = 1;
    power_up();
    foreach (links[t])
      links[t].credit_delay = 1;
    program_routes(0, 4, 20, 1);
    destinations(0, 4);
    apb_write(ADDRESS_ADAPTIVE, 1);
    apb_write(ADDRESS_THRESHOLD, 9);
    others.arrival_percent = 3;
    others.departure_percent = 3;
    grant_mode(GRANT_RANDOM, 50);
    traffic(1, 100, 1, 4);
    wait_cycles(200);

    // shift and capture with packets in the buffers and random exchange inputs
    functional = 0;
    xchg_delta_in = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                     $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    wir_load_checked(WIR_SHIFT | WIR_STAGGER);
    wait_cycles(20);
    scan_active = 1;
    scan_run_percent = 100;
    wait_cycles(EXIT_SHIFT_CYCLES);
    scan_run_percent = 0;
    wait_cycles(40);
    scan_active = 0;
    wir_load(WIR_CAPTURE);
    wir_update_again();
    wir_load_checked(WIR_FUNC);
    wait_cycles(8);

    // every reset asserted once the clocks are functional again
    @(posedge clk);
    new_model();
    foreach (links[t]) begin
      foreach (links[t].credits[v])
        links[t].credits[v] = 0;
      links[t].drop_streams();
    end
    functional = 1;
    core_reset_request = 1;
    counter_reset_request = 1;
    rst_n = 0;
    cnt_rst_n = 0;
    apb_rst_n = 0;
    start = cycle;
    wait_cycles(16);
    model.start_judging(cycle);

    // apb_rst_n ends first, and the core reset still fails every transfer
    wait_cycles(EXIT_APB_RELEASE - 16);
    @(negedge apb_clk);
    #1.0;
    apb_rst_n = 1;
    released[0] = cycle - start;
    apb_transfer(1, ADDRESS_THRESHOLD, 33, read_data, slave_error);
    if (!slave_error)
      model.error(cycle, "THRESHOLD written in the core reset without apb_pslverr");

    // cnt_rst_n ends next, with other groups' deltas from its first cycle.
    // The deltas pass two register stages of the reduction tree, so they are
    // given to it one cycle before the release. The reset acts three edges
    // after its pin, so the deltas of the first two cycles are lost.
    fork
      begin
        @(posedge clk);
        for (int c = 0; c < EXIT_DELTAS; c++)
          others.add_delta(cycle + c, EXIT_PORT, 2);
        @(negedge clk);
        counter_reset_request = 0;
        @(negedge clk);
        released[1] = cycle - start;
        wait_cycles(EXIT_DELTAS + 4);
        model.counts_settled(cycle);
        model.count[EXIT_PORT] = 2 * (EXIT_DELTAS - 2);
      end
      apb_transfer(0, count_address(EXIT_PORT), 0, read_data, slave_error);
    join
    if (!slave_error)
      model.error(cycle, "COUNT read in the core reset without apb_pslverr");

    // rst_n ends last, with a tile read and flits in its first cycles
    traffic(1, 100, 1, 4);
    grant_mode(GRANT_NOW);
    fork
      begin
        core_reset_request = 0;
        @(negedge clk);
        released[2] = cycle - start;
      end
      apb_transfer(0, tile_address(3, 0), 0, read_data, slave_error);
    join
    $display("resets released after %0d (apb_rst_n), %0d (cnt_rst_n) and %0d (rst_n) cycles", released[0],
             released[1], released[2]);

    // nothing of the scanned state survives
    apb_check(ADDRESS_THRESHOLD);
    apb_check(ADDRESS_ADAPTIVE);
    apb_read(count_address(EXIT_PORT), read_data);
    if (read_data != 2 * (EXIT_DELTAS - 2))
      model.error(cycle, $sformatf("COUNT %0d is %0d after %0d deltas of 2 from the release of cnt_rst_n, expected %0d",
                                   EXIT_PORT, read_data, EXIT_DELTAS, 2 * (EXIT_DELTAS - 2)));
    for (int k = 0; k < OUTPUTS; k += 9)
      apb_check(count_address(k));
    for (int t = 0; t < TILES; t++) begin
      apb_check(tile_address(t, 1));
      apb_check(tile_address(t, 3));
      apb_check(tile_address(t, CONTROL_WORD));
      apb_check(tile_address(t, 16'h100));
    end

    // the group routes and counts again from its own configuration
    program_routes(0, 4, 30, 1);
    apb_write(ADDRESS_ADAPTIVE, 1);
    apb_write(ADDRESS_THRESHOLD, 4);
    others.arrival_percent = 3;
    others.departure_percent = 3;
    grant_mode(GRANT_RANDOM, 70);
    wait_cycles(200);
    others.add_delta(cycle + 2, EXIT_PORT, -int'(read_data));
    drain();
    for (int k = 30; k < 34; k++)
      apb_check(count_address(k));
    apb_check(count_address(EXIT_PORT));
    model.check_delta_sum(cycle, "after the return from the test modes");
    finish_run();
  endtask

  // minimal-only routing per tile (CONTROL)

  localparam int HELD_TILE = 0;
  localparam int SECOND_HELD_TILE = 6;
  localparam int HOT_ENTRIES = 4;
  localparam int HOT_BASE = 40;
  localparam int COLD_PORTS = 16;
  localparam int CONTROL_THRESHOLD = 20;
  localparam int CONTROL_TAKEN = 50;

  // entries below HOT_ENTRIES lead to outputs that other groups keep
  // congested, and the others to idle outputs, which serve as candidates
  task automatic program_control_routes(int count);
    for (int e = 0; e < count; e++)
      apb_write(broadcast_address(16'h100 + e), e < HOT_ENTRIES ? route_value(HOT_BASE + e, 1, 1)
                                                                : route_value(e % COLD_PORTS, 1, 1));
  endtask

  task automatic congest(int delta, int repeats);
    for (int c = 0; c < repeats; c++)
      for (int k = 0; k < HOT_ENTRIES; k++)
        others.add_delta(cycle + 2 + c, HOT_BASE + k, delta);
    wait_cycles(repeats + 8);
  endtask

  function void start_head_logs();
    foreach (model.tiles[t]) begin
      model.tiles[t].log_heads = 1;
      model.tiles[t].head_log.delete();
    end
  endfunction

  function automatic void count_heads(int tile, output int nonmin, output int held);
    nonmin = 0;
    held = 0;
    foreach (model.tiles[tile].head_log[h]) begin
      nonmin += model.tiles[tile].head_log[h].nonmin;
      held += model.tiles[tile].head_log[h].nonmin_without_control
              && !model.tiles[tile].head_log[h].nonmin;
    end
  endfunction

  // Only a head that would go nonminimal without CONTROL shows which value it
  // took. Gives the link cycles of the first head that took the new value and
  // of the last head before it that took the old one.
  function automatic void control_boundary(int tile, bit value, output int first_new,
                                           output int last_old);
    head_record_t heads[$];
    foreach (model.tiles[tile].head_log[h])
      if (model.tiles[tile].head_log[h].nonmin_without_control)
        heads.push_back(model.tiles[tile].head_log[h]);
    heads.sort(record) with (record.link_cycle);
    last_old = -1;
    first_new = -1;
    foreach (heads[h])
      if (heads[h].nonmin != value) begin
        if (first_new < 0)
          first_new = heads[h].link_cycle;
      end else begin
        if (first_new >= 0)
          model.error(cycle, $sformatf("tile %0d: the head of link cycle %0d took the old CONTROL after the head of cycle %0d took the new",
                                       tile, heads[h].link_cycle, first_new));
        last_old = heads[h].link_cycle;
      end
  endfunction

  // The top checks the core reset after the fifth clk edge that follows the
  // apb_clk edge sampling the access phase, and its configuration register
  // puts the request on every cfg_in at the next edge. The tile rule then sets
  // the first link cycle of the new value to the cycle that edge opens. A
  // synchronizer resolves late in simulation only when the two edges coincide,
  // and the request is then allowed one cycle later.
  localparam int CONFIG_EDGE = 6;
  localparam real EDGE_COINCIDENCE_NS = 0.005;

  int  access_edge_cycle;
  bit  access_edge_close;
  bit  access_phase_seen;
  real clk_edge_time;

  always @(posedge clk)
    clk_edge_time = $realtime;

  always @(posedge apb_clk) begin
    if (apb_psel && apb_penable && !access_phase_seen) begin
      access_edge_cycle = cycle;
      access_edge_close = $realtime - clk_edge_time < EDGE_COINCIDENCE_NS
                          || $realtime - clk_edge_time > period_ns - EDGE_COINCIDENCE_NS;
    end
    access_phase_seen = apb_psel && apb_penable;
  end

  // the core and counter resets end in the clk cycle before the setup phase
  // of a CONTROL read, which must complete and read the expected value
  task automatic release_with_read(bit core, int tile, bit expected);
    logic [31:0] read_data;
    bit slave_error;
    @(posedge apb_clk);
    #(4.9 - period_ns);
    fork
      begin
        if (core)
          core_reset_request = 0;
        else
          counter_reset_request = 0;
        @(negedge clk);
      end
      apb_transfer(0, tile_address(tile, CONTROL_WORD), 0, read_data, slave_error);
    join
    if (slave_error || read_data != expected)
      model.error(cycle, $sformatf("first access after %s: CONTROL of tile %0d read %0d with apb_pslverr %0d, expected %0d",
                                   core ? "rst_n" : "cnt_rst_n", tile, read_data, slave_error, expected));
  endtask

  task automatic run_control();
    logic [31:0] read_data;
    bit slave_error;
    bit held[TILES];
    bit values[8] = '{0, 1, 0, 1, 0, 1, 1, 0};
    int sharp_boundaries[2];
    int nonmin;
    int held_heads;
    int fewest = -1;
    wrck_running = 1;
    power_up();
    // no traffic has run since the counter reset, so every count is zero
    model.counts_settled(cycle);

    // register map, one tile and all
    apb_check(ADDRESS_ID);
    check_tile_registers(CONTROL_WORD, CONTROL_WORD);
    apb_write(tile_address(HELD_TILE, CONTROL_WORD), 32'hffff_ffff);
    check_tile_registers(CONTROL_WORD, CONTROL_WORD);
    apb_write(tile_address(HELD_TILE, CONTROL_WORD), 32'hffff_fffe);
    apb_check(tile_address(HELD_TILE, CONTROL_WORD));
    apb_write(broadcast_address(CONTROL_WORD), 1);
    check_tile_registers(CONTROL_WORD, CONTROL_WORD);
    apb_write(tile_address(SECOND_HELD_TILE, CONTROL_WORD), 0);
    check_tile_registers(CONTROL_WORD, CONTROL_WORD);
    apb_write(broadcast_address(CONTROL_WORD), 32'h0000_fffe);
    check_tile_registers(CONTROL_WORD, CONTROL_WORD);
    apb_transfer(0, broadcast_address(CONTROL_WORD), 0, read_data, slave_error);
    apb_transfer(0, tile_address(2, CONTROL_WORD + 1), 0, read_data, slave_error);
    apb_transfer(1, tile_address(2, CONTROL_WORD + 1), 1, read_data, slave_error);
    apb_transfer(1, broadcast_address(CONTROL_WORD + 1), 1, read_data, slave_error);
    apb_check(tile_address(2, CONTROL_WORD));

    // the words beside CONTROL and the route entry at the same low offset
    apb_write(tile_address(3, 16'h100 + CONTROL_WORD), route_value(1, 1, 1));
    apb_write(tile_address(3, 5), 1);
    apb_write(tile_address(3, 4), 1);
    apb_check(tile_address(3, CONTROL_WORD));
    apb_write(tile_address(3, CONTROL_WORD), 1);
    apb_check(tile_address(3, 16'h100 + CONTROL_WORD));
    apb_write(tile_address(3, 5), 0);
    apb_write(tile_address(3, 16'h100 + CONTROL_WORD), route_value(0, 0, 0));
    apb_check(tile_address(3, CONTROL_WORD));
    apb_write(tile_address(3, CONTROL_WORD), 0);
    check_tile_registers(CONTROL_WORD, CONTROL_WORD);

    // one tile held minimal under congestion while the others adapt
    program_control_routes(1 << address_bits);
    apb_write(ADDRESS_ADAPTIVE, 1);
    apb_write(ADDRESS_THRESHOLD, CONTROL_THRESHOLD);
    congest(56, 3);
    apb_write(tile_address(HELD_TILE, CONTROL_WORD), 1);
    apb_write(broadcast_address(16'h100 + HOT_ENTRIES), route_value(HOT_BASE, 1, 0));
    apb_write(broadcast_address(4), 0);
    apb_write(broadcast_address(5), 0);
    destinations(0, HOT_ENTRIES + 1);
    start_head_logs();
    grant_mode(GRANT_RANDOM, 70);
    traffic(1, 100, 1, 4);
    wait_cycles(600);
    drain();
    apb_check(ADDRESS_ADAPTIVE);
    for (int t = 0; t < TILES; t++) begin
      count_heads(t, nonmin, held_heads);
      if (t == HELD_TILE && (nonmin != 0 || held_heads < CONTROL_TAKEN))
        model.error(cycle, $sformatf("held tile %0d: %0d nonminimal heads, %0d kept minimal by CONTROL",
                                     t, nonmin, held_heads));
      if (t != HELD_TILE && nonmin < CONTROL_TAKEN)
        model.error(cycle, $sformatf("tile %0d took only %0d nonminimal routes beside a held tile", t,
                                     nonmin));
      if (t == HELD_TILE)
        $display("held tile %0d: %0d of %0d heads kept minimal by CONTROL", t, held_heads,
                 model.tiles[t].head_log.size());
      else if (fewest < 0 || nonmin < fewest)
        fewest = nonmin;
      apb_read(tile_address(t, 5), read_data);
      if ((t == HELD_TILE) != (read_data == 0))
        model.error(cycle, $sformatf("tile %0d NONMIN is %0d with CONTROL %0d", t, read_data,
                                     t == HELD_TILE));
      apb_read(tile_address(t, 4), read_data);
      if (read_data == 0)
        model.error(cycle, $sformatf("tile %0d counted no ROUTE_MISSES with CONTROL %0d", t,
                                     t == HELD_TILE));
    end
    $display("every other tile took at least %0d nonminimal routes", fewest);
    apb_write(broadcast_address(16'h100 + HOT_ENTRIES), route_value(HOT_ENTRIES, 1, 1));
    destinations(0, HOT_ENTRIES);

    // writes in mid-traffic, with a head on every link in every cycle, judged
    // by the model against the window at the APB ports and here against the
    // cycle at the tile's cfg_in
    foreach (held[t])
      held[t] = t == HELD_TILE;
    traffic(1, 100, 1, 1);
    grant_mode(GRANT_NOW);
    wait_cycles(60);
    foreach (values[w]) begin
      bit broadcast;
      int first_new;
      int last_old;
      int request_cycle;
      int late_cycles;
      int ready_cycle;
      int boundary;
      int boundary_tile;
      int sharp_tiles;
      broadcast = w >= 6;
      boundary = -1;
      sharp_tiles = 0;
      start_head_logs();
      wait_cycles($urandom_range(20, 5));
      apb_write(broadcast ? broadcast_address(CONTROL_WORD) : tile_address(HELD_TILE, CONTROL_WORD),
                values[w]);
      request_cycle = access_edge_cycle + CONFIG_EDGE;
      late_cycles = access_edge_close ? 1 : 0;
      ready_cycle = model.tiles[HELD_TILE].control.last_cycle;
      wait_cycles(40);
      for (int t = 0; t < TILES; t++) begin
        if (!(broadcast || t == HELD_TILE) || held[t] == values[w])
          continue;
        held[t] = values[w];
        control_boundary(t, values[w], first_new, last_old);
        if (first_new < 0) begin
          model.error(cycle, $sformatf("tile %0d: no head took CONTROL %0d", t, values[w]));
          continue;
        end
        if (first_new < request_cycle || last_old > request_cycle + late_cycles - 1)
          model.error(cycle, $sformatf("tile %0d: CONTROL %0d from the head of link cycle %0d, last old head in cycle %0d, request on cfg_in in cycle %0d",
                                       t, values[w], first_new, last_old, request_cycle));
        if (last_old != first_new - 1)
          continue;
        sharp_boundaries[values[w]]++;
        if (!broadcast)
          $display("CONTROL %0d on tile %0d: request on cfg_in in cycle %0d, first head in link cycle %0d (selector cycle %0d), apb_pready %0d cycles later",
                   values[w], t, request_cycle, first_new, first_new + SELECT_CYCLE,
                   ready_cycle - first_new);
        if (boundary < 0) begin
          boundary = first_new;
          boundary_tile = t;
        end else if (first_new != boundary)
          model.error(cycle, $sformatf("broadcast CONTROL reached tile %0d from link cycle %0d, tile %0d from %0d",
                                       t, first_new, boundary_tile, boundary));
        sharp_tiles++;
      end
      if (broadcast) begin
        if (sharp_tiles == 0)
          model.error(cycle, $sformatf("no tile met heads in adjacent link cycles at the boundary of a broadcast CONTROL %0d",
                                       values[w]));
        else
          $display("broadcast CONTROL %0d on %0d tiles: request on cfg_in in cycle %0d, first head in link cycle %0d",
                   values[w], sharp_tiles, request_cycle, boundary);
      end
    end
    for (int v = 0; v < 2; v++)
      if (sharp_boundaries[v] == 0)
        model.error(cycle, $sformatf("no boundary of CONTROL %0d met heads in adjacent link cycles", v));

    // apb_rst_n, cnt_rst_n and test_wrstn alone in mid-traffic leave CONTROL as it is
    apb_write(tile_address(HELD_TILE, CONTROL_WORD), 1);
    apb_write(tile_address(SECOND_HELD_TILE, CONTROL_WORD), 1);
    grant_mode(GRANT_RANDOM, 70);
    traffic(1, 100, 1, 4);
    wait_cycles(100);

    // apb_rst_n ends 1 ns before a falling edge of apb_clk, so that the first
    // rising edge after it already samples the next setup phase
    @(posedge apb_clk);
    #4.0;
    apb_rst_n = 0;
    #60.0;
    apb_rst_n = 1;
    apb_check(tile_address(HELD_TILE, CONTROL_WORD));
    apb_check(tile_address(SECOND_HELD_TILE, CONTROL_WORD));
    wait_cycles(100);

    // apb_rst_n in the middle of a CONTROL write leaves either value, which
    // the read after it fixes for the model
    fork
      apb_transfer(1, tile_address(SECOND_HELD_TILE, CONTROL_WORD), 0, read_data, slave_error);
      begin
        @(posedge apb_penable);
        #12.0;
        apb_rst_n = 0;
        #60.0;
        apb_rst_n = 1;
      end
    join
    apb_check(tile_address(SECOND_HELD_TILE, CONTROL_WORD));
    apb_write(tile_address(SECOND_HELD_TILE, CONTROL_WORD), 1);
    wait_cycles(100);

    counter_reset_request = 1;
    wait_cycles(24);
    release_with_read(0, HELD_TILE, 1);
    apb_check(tile_address(SECOND_HELD_TILE, CONTROL_WORD));
    wait_cycles(200);
    drain();
    model.counts_settled(cycle);
    congest(56, 3);
    traffic(1, 100, 1, 4);
    wait_cycles(100);

    @(posedge apb_clk);
    #1.0;
    test_wrstn = 0;
    #23.0;
    test_wrstn = 1;
    wir_shift_known = 0;
    bypass_bit = 0;
    bypass_known = 1;
    wrck_select = 0;
    apb_check(tile_address(HELD_TILE, CONTROL_WORD));
    apb_check(tile_address(SECOND_HELD_TILE, CONTROL_WORD));
    wait_cycles(100);

    // rst_n alone in mid-traffic clears CONTROL on every tile
    apb_write(broadcast_address(CONTROL_WORD), 1);
    wait_cycles(100);
    core_reset_request = 1;
    wait_cycles(100);
    release_with_read(1, HELD_TILE, 0);
    wait_link_up();
    check_tile_registers(CONTROL_WORD, CONTROL_WORD);

    // the tile adapts again once the configuration is written anew
    program_control_routes(32);
    apb_write(ADDRESS_ADAPTIVE, 1);
    apb_write(ADDRESS_THRESHOLD, CONTROL_THRESHOLD);
    start_head_logs();
    wait_cycles(400);
    count_heads(HELD_TILE, nonmin, held_heads);
    if (nonmin == 0)
      model.error(cycle, $sformatf("tile %0d took no nonminimal route after rst_n", HELD_TILE));
    drain();
    congest(-56, 6);
    check_tile_registers(4, CONTROL_WORD);

    // heads around the threshold, with the hot counts from two below it
    congest(CONTROL_THRESHOLD - 2, 1);
    start_head_logs();
    traffic(1, 5, 1, 1);
    wait_cycles(400);
    drain();
    count_heads(1, nonmin, held_heads);
    $display("tile 1: %0d of %0d heads nonminimal with counts from %0d and THRESHOLD %0d", nonmin,
             model.tiles[1].head_log.size(), CONTROL_THRESHOLD - 2, CONTROL_THRESHOLD);
    congest(-56, 1);
    finish_run();
  endtask

  // vc field errors on VC 0 credits, with the VC that the field names held

  localparam int VC_ERROR_PORT = 9;
  localparam int VC_ERROR_HOLD = 30;
  localparam int OVERRUNS_WORD = 2;
  localparam int CRC_ERRORS_WORD = 1;
  localparam int VC_ERROR_RUNS = 3;

  int vc_error_kinds[VC_ERROR_RUNS] = '{CORRUPT_VC_LOW, CORRUPT_VC_HIGH, CORRUPT_VC_BOTH};

  typedef struct packed {
    logic [127:0] data;
    logic [1:0]   vc;
    logic         crc_error;
  } xbar_flit_t;

  bit         xbar_record;
  xbar_flit_t xbar_log[TILES][$];

  always @(negedge clk)
    if (xbar_record)
      for (int t = 0; t < TILES; t++)
        if (xbar_valid[t] === 1'b1)
          xbar_log[t].push_back({xbar_data[t], xbar_vc[t], xbar_crc_err[t]});

  function automatic logic [127:0] vc_error_data();
    logic [127:0] data;
    data = random_data();
    data[7:0] = 0;
    return data;
  endfunction

  task automatic vc_error_case();
    logic [31:0] read_data;
    logic [127:0] data;
    flit_t flit;
    xbar_flit_t good[TILES][$];
    xbar_flit_t corrupted[TILES][$];
    int field_vc[VC_ERROR_RUNS];
    apb_write(broadcast_address(16'h100), route_value(VC_ERROR_PORT, 0, 1));
    grant_mode(GRANT_NOW);
    foreach (allocators[t]) begin
      allocators[t].noise = 0;
      xbar_log[t].delete();
    end
    xbar_record = 1;

    foreach (vc_error_kinds[r]) begin
      flit = corrupt(make_flit(0, 1, 1, '0), vc_error_kinds[r]);
      field_vc[r] = flit.vc;

      // one-flit packet on a VC 0 credit with its vc field corrupted
      foreach (links[t]) begin
        data = vc_error_data();
        links[t].add_directed(make_flit(0, 1, 1, data), cycle, 0, vc_error_kinds[r]);
        corrupted[t].push_back({data, 2'd0, 1'b1});
        allocators[t].held_vcs = 4'b0001 << field_vc[r];
      end
      wait_cycles(VC_ERROR_HOLD);
      foreach (allocators[t])
        allocators[t].held_vcs = 4'b0000;
      wait_cycles(VC_ERROR_HOLD);

      // good packets on every credit that the PCS holds for the held VC
      foreach (links[t]) begin
        allocators[t].held_vcs = 4'b0001 << field_vc[r];
        for (int n = 0; n < links[t].credits[field_vc[r]]; n++) begin
          data = vc_error_data();
          links[t].add_directed(make_flit(field_vc[r], 1, 1, data), cycle);
          good[t].push_back({data, 2'(field_vc[r]), 1'b0});
        end
      end
      wait_cycles(VC_ERROR_HOLD);
      foreach (allocators[t])
        allocators[t].held_vcs = 4'b0000;
      drain();
    end

    // an error of two bits, vc and data, on a VC 0 credit meets VC 1 full: the flit is
    // dropped as an overrun and the VC 0 credit is lost
    foreach (links[t]) begin
      allocators[t].held_vcs = 4'b0010;
      for (int n = 0; n < links[t].credits[1]; n++) begin
        data = vc_error_data();
        links[t].add_directed(make_flit(1, 1, 1, data), cycle);
        good[t].push_back({data, 2'd1, 1'b0});
      end
    end
    wait_cycles(VC_ERROR_HOLD);
    foreach (links[t])
      links[t].add_directed(make_flit(0, 1, 1, vc_error_data()), cycle, 0, CORRUPT_VC_DATA);
    wait_cycles(VC_ERROR_HOLD);
    foreach (allocators[t])
      allocators[t].held_vcs = 4'b0000;
    drain();
    xbar_record = 0;

    // credits, drops and flits of every link
    foreach (links[t]) begin
      bit full;
      full = links[t].credits[0] == ENTRIES - 1;
      for (int v = 1; v < 4; v++)
        full &= links[t].credits[v] == ENTRIES;
      if (!full)
        model.error(cycle, $sformatf("link %0d: the PCS holds %0d %0d %0d %0d credits on VC 0 to 3, expected %0d %0d %0d %0d",
                                     t, links[t].credits[0], links[t].credits[1], links[t].credits[2],
                                     links[t].credits[3], ENTRIES - 1, ENTRIES, ENTRIES, ENTRIES));
    end
    for (int t = 0; t < TILES; t++) begin
      apb_read(tile_address(t, OVERRUNS_WORD), read_data);
      if (read_data != 1)
        model.error(cycle, $sformatf("tile %0d OVERRUNS reads %0d, expected 1", t, read_data));
      apb_read(tile_address(t, CRC_ERRORS_WORD), read_data);
      if (read_data != VC_ERROR_RUNS)
        model.error(cycle, $sformatf("tile %0d CRC_ERRORS reads %0d, expected %0d", t, read_data,
                                     VC_ERROR_RUNS));
    end
    foreach (links[t]) begin
      int forwarded;
      forwarded = 0;
      foreach (good[t][g])
        foreach (xbar_log[t][x])
          forwarded += xbar_log[t][x] == good[t][g];
      if (forwarded != good[t].size() || xbar_log[t].size() != good[t].size() + corrupted[t].size())
        model.error(cycle, $sformatf("link %0d: %0d of %0d good flits forwarded, %0d of %0d flits on the crossbar",
                                     t, forwarded, good[t].size(), xbar_log[t].size(),
                                     good[t].size() + corrupted[t].size()));
      foreach (corrupted[t][r]) begin
        xbar_flit_t shown[$];
        foreach (xbar_log[t][x])
          if (xbar_log[t][x].data == corrupted[t][r].data)
            shown.push_back(xbar_log[t][x]);
        if (shown.size() != 1 || shown[0] != corrupted[t][r])
          model.error(cycle, $sformatf("link %0d: flit sent on VC 0 as VC %0d %s, expected on VC 0 with xbar_crc_err", t,
                                       field_vc[r], shown.size() == 0 ? "never left"
                                       : $sformatf("left on VC %0d with xbar_crc_err %0d", shown[0].vc,
                                                   shown[0].crc_error)));
      end
    end
    check_tile_registers();
    foreach (allocators[t])
      allocators[t].noise = 1;
  endtask

  task automatic run_vc_error();
    wrck_running = 1;
    power_up();
    vc_error_case();
    finish_run();
  endtask

  // run selection

  initial begin
    // Immediate assertions (type 2) are off (4) until the first reset has
    // cleared the tiles, because the gate-level runs start every register at a
    // random value. Verilator ignores the scope, so the type alone keeps the
    // bench's own port rules on.
    $assertcontrol(4, 2, 1, 0, dut);
    functional = 0;
    rst_n = 0;
    cnt_rst_n = 0;
    apb_rst_n = 0;
    // test_wrstn starts high so that the power-up reset has a falling edge.
    // With test_wrck stopped, that edge is all that clears the WIR.
    test_wrstn = 1;
    core_reset_request = 1;
    counter_reset_request = 1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    test_wsi = 0;
    test_selectwir = 0;
    test_shiftwr = 0;
    test_capturewr = 0;
    test_updatewr = 0;
    test_scan_run = 0;
    test_scan_in = 0;
    wir_update_stage = WIR_FUNC;
    test_mode_tail = 0;
    test_top_scan_in = 0;
    xchg_delta_in = 0;
    wrck_running = 1;
    phase_mode = PHASE_ANY;
    scan_phase_cycle = -1;
    measure_from = -1;
    measure_until = -1;
    for (int t = 0; t < TILES; t++) begin
      links[t] = new(t);
      allocators[t] = new();
      link_valid[t] = 0;
      link_vc[t] = 0;
      link_head[t] = 0;
      link_tail[t] = 0;
      link_data[t] = 0;
      link_crc[t] = 0;
      xbar_req_ready[t] = 0;
    end
    others = new();
    verbose = $test$plusargs("verbose");
    observe = $test$plusargs("observe");
    bad_scan_run = $test$plusargs("bad_scan_run");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":  run_workload();
      "shift":     run_shift();
      "shift_power": run_shift_power();
      "rst_core":  run_rst_core();
      "rst_other": run_rst_other();
      "crc":       run_crc();
      "counters":  run_counters();
      "routes":    run_routes();
      "stall":     run_stall();
      "long_counts": run_long_counts();
      "test_exit": run_test_exit();
      "control":   run_control();
      "vc_error":  run_vc_error();
      default: begin
        $display("error: unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
