module rip_top (
  link0_valid, link0_vc, link0_head, link0_tail, link0_data, link0_crc, link0_credit, link0_up,
  link1_valid, link1_vc, link1_head, link1_tail, link1_data, link1_crc, link1_credit, link1_up,
  link2_valid, link2_vc, link2_head, link2_tail, link2_data, link2_crc, link2_credit, link2_up,
  link3_valid, link3_vc, link3_head, link3_tail, link3_data, link3_crc, link3_credit, link3_up,
  link4_valid, link4_vc, link4_head, link4_tail, link4_data, link4_crc, link4_credit, link4_up,
  link5_valid, link5_vc, link5_head, link5_tail, link5_data, link5_crc, link5_credit, link5_up,
  link6_valid, link6_vc, link6_head, link6_tail, link6_data, link6_crc, link6_credit, link6_up,
  link7_valid, link7_vc, link7_head, link7_tail, link7_data, link7_crc, link7_credit, link7_up,
  xbar0_req_valid, xbar0_req_port, xbar0_req_ready, xbar0_valid, xbar0_data, xbar0_vc, xbar0_head, xbar0_tail, xbar0_port, xbar0_nonmin, xbar0_crc_err,
  xbar1_req_valid, xbar1_req_port, xbar1_req_ready, xbar1_valid, xbar1_data, xbar1_vc, xbar1_head, xbar1_tail, xbar1_port, xbar1_nonmin, xbar1_crc_err,
  xbar2_req_valid, xbar2_req_port, xbar2_req_ready, xbar2_valid, xbar2_data, xbar2_vc, xbar2_head, xbar2_tail, xbar2_port, xbar2_nonmin, xbar2_crc_err,
  xbar3_req_valid, xbar3_req_port, xbar3_req_ready, xbar3_valid, xbar3_data, xbar3_vc, xbar3_head, xbar3_tail, xbar3_port, xbar3_nonmin, xbar3_crc_err,
  xbar4_req_valid, xbar4_req_port, xbar4_req_ready, xbar4_valid, xbar4_data, xbar4_vc, xbar4_head, xbar4_tail, xbar4_port, xbar4_nonmin, xbar4_crc_err,
  xbar5_req_valid, xbar5_req_port, xbar5_req_ready, xbar5_valid, xbar5_data, xbar5_vc, xbar5_head, xbar5_tail, xbar5_port, xbar5_nonmin, xbar5_crc_err,
  xbar6_req_valid, xbar6_req_port, xbar6_req_ready, xbar6_valid, xbar6_data, xbar6_vc, xbar6_head, xbar6_tail, xbar6_port, xbar6_nonmin, xbar6_crc_err,
  xbar7_req_valid, xbar7_req_port, xbar7_req_ready, xbar7_valid, xbar7_data, xbar7_vc, xbar7_head, xbar7_tail, xbar7_port, xbar7_nonmin, xbar7_crc_err,
  xchg_delta_out, xchg_delta_in,
  apb_clk, apb_rst_n, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_prdata, apb_pready, apb_pslverr,
  test_wrck, test_wrstn, test_wsi, test_wso, test_selectwir, test_shiftwr, test_capturewr, test_updatewr,
  test_shift_phase, test_scan_run, test_scan_in, test_scan_out, test_top_scan_in, test_top_scan_out,
  clk, rst_n, cnt_rst_n
);

  // the tiles are placed without overrides, so these two must equal the
  // defaults of rip_tile
  localparam TILE_SCAN_CHAINS = 13;
  localparam ROUTE_TABLE_DEPTH = 128;

  localparam TOP_SCAN_CHAINS = 6;

  // links
  input  wire         link0_valid;
  input  wire [1:0]   link0_vc;
  input  wire         link0_head;
  input  wire         link0_tail;
  input  wire [127:0] link0_data;
  input  wire [31:0]  link0_crc;
  output wire [3:0]   link0_credit;
  output wire         link0_up;
  input  wire         link1_valid;
  input  wire [1:0]   link1_vc;
  input  wire         link1_head;
  input  wire         link1_tail;
  input  wire [127:0] link1_data;
  input  wire [31:0]  link1_crc;
  output wire [3:0]   link1_credit;
  output wire         link1_up;
  input  wire         link2_valid;
  input  wire [1:0]   link2_vc;
  input  wire         link2_head;
  input  wire         link2_tail;
  input  wire [127:0] link2_data;
  input  wire [31:0]  link2_crc;
  output wire [3:0]   link2_credit;
  output wire         link2_up;
  input  wire         link3_valid;
  input  wire [1:0]   link3_vc;
  input  wire         link3_head;
  input  wire         link3_tail;
  input  wire [127:0] link3_data;
  input  wire [31:0]  link3_crc;
  output wire [3:0]   link3_credit;
  output wire         link3_up;
  input  wire         link4_valid;
  input  wire [1:0]   link4_vc;
  input  wire         link4_head;
  input  wire         link4_tail;
  input  wire [127:0] link4_data;
  input  wire [31:0]  link4_crc;
  output wire [3:0]   link4_credit;
  output wire         link4_up;
  input  wire         link5_valid;
  input  wire [1:0]   link5_vc;
  input  wire         link5_head;
  input  wire         link5_tail;
  input  wire [127:0] link5_data;
  input  wire [31:0]  link5_crc;
  output wire [3:0]   link5_credit;
  output wire         link5_up;
  input  wire         link6_valid;
  input  wire [1:0]   link6_vc;
  input  wire         link6_head;
  input  wire         link6_tail;
  input  wire [127:0] link6_data;
  input  wire [31:0]  link6_crc;
  output wire [3:0]   link6_credit;
  output wire         link6_up;
  input  wire         link7_valid;
  input  wire [1:0]   link7_vc;
  input  wire         link7_head;
  input  wire         link7_tail;
  input  wire [127:0] link7_data;
  input  wire [31:0]  link7_crc;
  output wire [3:0]   link7_credit;
  output wire         link7_up;

  // crossbar
  output wire [3:0]   xbar0_req_valid;
  output wire [23:0]  xbar0_req_port;
  input  wire [3:0]   xbar0_req_ready;
  output wire         xbar0_valid;
  output wire [127:0] xbar0_data;
  output wire [1:0]   xbar0_vc;
  output wire         xbar0_head;
  output wire         xbar0_tail;
  output wire [5:0]   xbar0_port;
  output wire         xbar0_nonmin;
  output wire         xbar0_crc_err;
  output wire [3:0]   xbar1_req_valid;
  output wire [23:0]  xbar1_req_port;
  input  wire [3:0]   xbar1_req_ready;
  output wire         xbar1_valid;
  output wire [127:0] xbar1_data;
  output wire [1:0]   xbar1_vc;
  output wire         xbar1_head;
  output wire         xbar1_tail;
  output wire [5:0]   xbar1_port;
  output wire         xbar1_nonmin;
  output wire         xbar1_crc_err;
  output wire [3:0]   xbar2_req_valid;
  output wire [23:0]  xbar2_req_port;
  input  wire [3:0]   xbar2_req_ready;
  output wire         xbar2_valid;
  output wire [127:0] xbar2_data;
  output wire [1:0]   xbar2_vc;
  output wire         xbar2_head;
  output wire         xbar2_tail;
  output wire [5:0]   xbar2_port;
  output wire         xbar2_nonmin;
  output wire         xbar2_crc_err;
  output wire [3:0]   xbar3_req_valid;
  output wire [23:0]  xbar3_req_port;
  input  wire [3:0]   xbar3_req_ready;
  output wire         xbar3_valid;
  output wire [127:0] xbar3_data;
  output wire [1:0]   xbar3_vc;
  output wire         xbar3_head;
  output wire         xbar3_tail;
  output wire [5:0]   xbar3_port;
  output wire         xbar3_nonmin;
  output wire         xbar3_crc_err;
  output wire [3:0]   xbar4_req_valid;
  output wire [23:0]  xbar4_req_port;
  input  wire [3:0]   xbar4_req_ready;
  output wire         xbar4_valid;
  output wire [127:0] xbar4_data;
  output wire [1:0]   xbar4_vc;
  output wire         xbar4_head;
  output wire         xbar4_tail;
  output wire [5:0]   xbar4_port;
  output wire         xbar4_nonmin;
  output wire         xbar4_crc_err;
  output wire [3:0]   xbar5_req_valid;
  output wire [23:0]  xbar5_req_port;
  input  wire [3:0]   xbar5_req_ready;
  output wire         xbar5_valid;
  output wire [127:0] xbar5_data;
  output wire [1:0]   xbar5_vc;
  output wire         xbar5_head;
  output wire         xbar5_tail;
  output wire [5:0]   xbar5_port;
  output wire         xbar5_nonmin;
  output wire         xbar5_crc_err;
  output wire [3:0]   xbar6_req_valid;
  output wire [23:0]  xbar6_req_port;
  input  wire [3:0]   xbar6_req_ready;
  output wire         xbar6_valid;
  output wire [127:0] xbar6_data;
  output wire [1:0]   xbar6_vc;
  output wire         xbar6_head;
  output wire         xbar6_tail;
  output wire [5:0]   xbar6_port;
  output wire         xbar6_nonmin;
  output wire         xbar6_crc_err;
  output wire [3:0]   xbar7_req_valid;
  output wire [23:0]  xbar7_req_port;
  input  wire [3:0]   xbar7_req_ready;
  output wire         xbar7_valid;
  output wire [127:0] xbar7_data;
  output wire [1:0]   xbar7_vc;
  output wire         xbar7_head;
  output wire         xbar7_tail;
  output wire [5:0]   xbar7_port;
  output wire         xbar7_nonmin;
  output wire         xbar7_crc_err;

  // counter exchange
  output wire [319:0] xchg_delta_out;
  input  wire [447:0] xchg_delta_in;

  // apb
  input  wire         apb_clk;
  input  wire         apb_rst_n;
  input  wire         apb_psel;
  input  wire         apb_penable;
  input  wire         apb_pwrite;
  input  wire [15:0]  apb_paddr;
  input  wire [31:0]  apb_pwdata;
  output wire [31:0]  apb_prdata;
  output wire         apb_pready;
  output wire         apb_pslverr;

  // test
  input  wire         test_wrck;
  // test_wrstn clears the WIR at once and is also synchronized into clk
  /* verilator lint_off SYNCASYNCNET */
  input  wire         test_wrstn;
  /* verilator lint_on SYNCASYNCNET */
  input  wire         test_wsi;
  output wire         test_wso;
  input  wire         test_selectwir;
  input  wire         test_shiftwr;
  input  wire         test_capturewr;
  input  wire         test_updatewr;
  output wire         test_shift_phase;
  input  wire         test_scan_run;
  input  wire [TILE_SCAN_CHAINS-1:0]   test_scan_in;
  output wire [8*TILE_SCAN_CHAINS-1:0] test_scan_out;
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [TOP_SCAN_CHAINS-1:0]    test_top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [TOP_SCAN_CHAINS-1:0]    test_top_scan_out;

  // clock and reset
  input  wire         clk;
  input  wire         rst_n;
  input  wire         cnt_rst_n;

  // wrapper instruction register
  wire [2:0] instruction;
  wire       update_toggle;

  rip_wir u_wir (
    .test_wrck      (test_wrck),
    .test_wrstn     (test_wrstn),
    .test_wsi       (test_wsi),
    .test_selectwir (test_selectwir),
    .test_shiftwr   (test_shiftwr),
    .test_capturewr (test_capturewr),
    .test_updatewr  (test_updatewr),
    .test_wso       (test_wso),
    .instruction    (instruction),
    .update_toggle  (update_toggle)
  );

  // clock control
  wire [3:0] pair_clk;
  wire       top_clk;
  wire       scan_enable;
  wire       stagger;
  wire       test_clock_select;

  rip_clkctl u_clkctl (
    .clk               (clk),
    .test_wrstn        (test_wrstn),
    .instruction       (instruction),
    .update_toggle     (update_toggle),
    .test_scan_run     (test_scan_run),
    .test_shift_phase  (test_shift_phase),
    .scan_enable       (scan_enable),
    .stagger           (stagger),
    .test_clock_select (test_clock_select),
    .pair_clk          (pair_clk),
    .top_clk           (top_clk)
  );

  // the apb registers shift with the top chains, so in test modes they take
  // the top's gated clock
  wire apb_clock;

  rip_clock_mux u_apb_clock_mux (
    .clk0    (apb_clk),
    .clk1    (top_clk),
    .select  (test_clock_select),
    .clk_out (apb_clock)
  );

  // core and counter resets
  wire core_reset_sync;
  wire cnt_reset_sync;
  reg  core_reset_n;
  reg  cnt_reset_n;

  rip_sync u_core_reset_sync (
    .clk (top_clk),
    .d   (rst_n),
    .q   (core_reset_sync)
  );

  rip_sync u_cnt_reset_sync (
    .clk (top_clk),
    .d   (cnt_rst_n),
    .q   (cnt_reset_sync)
  );

  always @(posedge top_clk) begin
    core_reset_n <= core_reset_sync;
    cnt_reset_n <= cnt_reset_sync;
  end

  // events and counters
  wire [55:0]  ev_west;
  wire [55:0]  ev_east;
  wire [383:0] counts;
  wire [5:0]   read_index;
  wire [9:0]   read_count;

  rip_events u_events (
    .clk         (top_clk),
    .cnt_reset_n (cnt_reset_n),
    .ev_west     (ev_west),
    .ev_east     (ev_east),
    .own_delta   (xchg_delta_out)
  );

  rip_counters u_counters (
    .clk           (top_clk),
    .cnt_reset_n   (cnt_reset_n),
    .own_delta     (xchg_delta_out),
    .xchg_delta_in (xchg_delta_in),
    .counts        (counts),
    .read_index    (read_index),
    .read_count    (read_count)
  );

  // configuration
  wire [38:0] cfg;
  wire [17:0] rd_west;
  wire [17:0] rd_east;

  rip_apb #(
    .ROUTE_TABLE_DEPTH (ROUTE_TABLE_DEPTH)
  ) u_apb (
    .apb_clk      (apb_clock),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .clk          (top_clk),
    .core_reset_n (core_reset_n),
    .cfg          (cfg),
    .rd_west      (rd_west),
    .rd_east      (rd_east),
    .read_index   (read_index),
    .read_count   (read_count)
  );

  // scan retiming
  wire [TILE_SCAN_CHAINS-1:0]   phase0_scan_in;
  wire [TILE_SCAN_CHAINS-1:0]   shifted_scan_in;
  wire [8*TILE_SCAN_CHAINS-1:0] tile_scan_out;

  rip_scan_retime #(
    .CHAINS (TILE_SCAN_CHAINS)
  ) u_scan_retime (
    .clk             (top_clk),
    .stagger         (stagger),
    .test_scan_in    (test_scan_in),
    .phase0_scan_in  (phase0_scan_in),
    .shifted_scan_in (shifted_scan_in),
    .tile_scan_out   (tile_scan_out),
    .test_scan_out   (test_scan_out)
  );

  // the top chains are stitched in the flow
  assign test_top_scan_out = {TOP_SCAN_CHAINS{1'b0}};

  // tiles, chained from the centre outwards
  wire [383:0] tile1_cnt_out;
  wire [383:0] tile2_cnt_out;
  wire [383:0] tile3_cnt_out;
  wire [383:0] tile4_cnt_out;
  wire [383:0] tile5_cnt_out;
  wire [383:0] tile6_cnt_out;
  wire [38:0]  tile1_cfg_out;
  wire [38:0]  tile2_cfg_out;
  wire [38:0]  tile3_cfg_out;
  wire [38:0]  tile4_cfg_out;
  wire [38:0]  tile5_cfg_out;
  wire [38:0]  tile6_cfg_out;

  // only the low 42 bits of ev_out continue towards the centre
  /* verilator lint_off UNUSEDSIGNAL */
  wire [55:0]  tile0_ev_out;
  wire [55:0]  tile1_ev_out;
  wire [55:0]  tile2_ev_out;
  wire [55:0]  tile5_ev_out;
  wire [55:0]  tile6_ev_out;
  wire [55:0]  tile7_ev_out;
  /* verilator lint_on UNUSEDSIGNAL */

  wire [17:0]  tile0_rd_out;
  wire [17:0]  tile1_rd_out;
  wire [17:0]  tile2_rd_out;
  wire [17:0]  tile5_rd_out;
  wire [17:0]  tile6_rd_out;
  wire [17:0]  tile7_rd_out;

  /* verilator lint_off PINCONNECTEMPTY */
  rip_tile u_tile0 (
    .clk            (pair_clk[0]),
    .rst_n          (core_reset_n),
    .tile_id        (3'd0),
    .link_valid     (link0_valid),
    .link_vc        (link0_vc),
    .link_head      (link0_head),
    .link_tail      (link0_tail),
    .link_data      (link0_data),
    .link_crc       (link0_crc),
    .link_credit    (link0_credit),
    .link_up        (link0_up),
    .xbar_req_valid (xbar0_req_valid),
    .xbar_req_port  (xbar0_req_port),
    .xbar_req_ready (xbar0_req_ready),
    .xbar_valid     (xbar0_valid),
    .xbar_data      (xbar0_data),
    .xbar_vc        (xbar0_vc),
    .xbar_head      (xbar0_head),
    .xbar_tail      (xbar0_tail),
    .xbar_port      (xbar0_port),
    .xbar_nonmin    (xbar0_nonmin),
    .xbar_crc_err   (xbar0_crc_err),
    .cnt_in         (tile1_cnt_out),
    .cnt_out        (),
    .cfg_in         (tile1_cfg_out),
    .cfg_out        (),
    .ev_in          (42'd0),
    .ev_out         (tile0_ev_out),
    .rd_in          (18'd0),
    .rd_out         (tile0_rd_out),
    .test_se        (scan_enable),
    .test_scan_in   (phase0_scan_in),
    .test_scan_out  (tile_scan_out[TILE_SCAN_CHAINS-1:0])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  rip_tile u_tile1 (
    .clk            (pair_clk[1]),
    .rst_n          (core_reset_n),
    .tile_id        (3'd1),
    .link_valid     (link1_valid),
    .link_vc        (link1_vc),
    .link_head      (link1_head),
    .link_tail      (link1_tail),
    .link_data      (link1_data),
    .link_crc       (link1_crc),
    .link_credit    (link1_credit),
    .link_up        (link1_up),
    .xbar_req_valid (xbar1_req_valid),
    .xbar_req_port  (xbar1_req_port),
    .xbar_req_ready (xbar1_req_ready),
    .xbar_valid     (xbar1_valid),
    .xbar_data      (xbar1_data),
    .xbar_vc        (xbar1_vc),
    .xbar_head      (xbar1_head),
    .xbar_tail      (xbar1_tail),
    .xbar_port      (xbar1_port),
    .xbar_nonmin    (xbar1_nonmin),
    .xbar_crc_err   (xbar1_crc_err),
    .cnt_in         (tile2_cnt_out),
    .cnt_out        (tile1_cnt_out),
    .cfg_in         (tile2_cfg_out),
    .cfg_out        (tile1_cfg_out),
    .ev_in          (tile0_ev_out[41:0]),
    .ev_out         (tile1_ev_out),
    .rd_in          (tile0_rd_out),
    .rd_out         (tile1_rd_out),
    .test_se        (scan_enable),
    .test_scan_in   (shifted_scan_in),
    .test_scan_out  (tile_scan_out[2*TILE_SCAN_CHAINS-1:TILE_SCAN_CHAINS])
  );

  rip_tile u_tile2 (
    .clk            (pair_clk[2]),
    .rst_n          (core_reset_n),
    .tile_id        (3'd2),
    .link_valid     (link2_valid),
    .link_vc        (link2_vc),
    .link_head      (link2_head),
    .link_tail      (link2_tail),
    .link_data      (link2_data),
    .link_crc       (link2_crc),
    .link_credit    (link2_credit),
    .link_up        (link2_up),
    .xbar_req_valid (xbar2_req_valid),
    .xbar_req_port  (xbar2_req_port),
    .xbar_req_ready (xbar2_req_ready),
    .xbar_valid     (xbar2_valid),
    .xbar_data      (xbar2_data),
    .xbar_vc        (xbar2_vc),
    .xbar_head      (xbar2_head),
    .xbar_tail      (xbar2_tail),
    .xbar_port      (xbar2_port),
    .xbar_nonmin    (xbar2_nonmin),
    .xbar_crc_err   (xbar2_crc_err),
    .cnt_in         (tile3_cnt_out),
    .cnt_out        (tile2_cnt_out),
    .cfg_in         (tile3_cfg_out),
    .cfg_out        (tile2_cfg_out),
    .ev_in          (tile1_ev_out[41:0]),
    .ev_out         (tile2_ev_out),
    .rd_in          (tile1_rd_out),
    .rd_out         (tile2_rd_out),
    .test_se        (scan_enable),
    .test_scan_in   (shifted_scan_in),
    .test_scan_out  (tile_scan_out[3*TILE_SCAN_CHAINS-1:2*TILE_SCAN_CHAINS])
  );

  rip_tile u_tile3 (
    .clk            (pair_clk[3]),
    .rst_n          (core_reset_n),
    .tile_id        (3'd3),
    .link_valid     (link3_valid),
    .link_vc        (link3_vc),
    .link_head      (link3_head),
    .link_tail      (link3_tail),
    .link_data      (link3_data),
    .link_crc       (link3_crc),
    .link_credit    (link3_credit),
    .link_up        (link3_up),
    .xbar_req_valid (xbar3_req_valid),
    .xbar_req_port  (xbar3_req_port),
    .xbar_req_ready (xbar3_req_ready),
    .xbar_valid     (xbar3_valid),
    .xbar_data      (xbar3_data),
    .xbar_vc        (xbar3_vc),
    .xbar_head      (xbar3_head),
    .xbar_tail      (xbar3_tail),
    .xbar_port      (xbar3_port),
    .xbar_nonmin    (xbar3_nonmin),
    .xbar_crc_err   (xbar3_crc_err),
    .cnt_in         (counts),
    .cnt_out        (tile3_cnt_out),
    .cfg_in         (cfg),
    .cfg_out        (tile3_cfg_out),
    .ev_in          (tile2_ev_out[41:0]),
    .ev_out         (ev_west),
    .rd_in          (tile2_rd_out),
    .rd_out         (rd_west),
    .test_se        (scan_enable),
    .test_scan_in   (shifted_scan_in),
    .test_scan_out  (tile_scan_out[4*TILE_SCAN_CHAINS-1:3*TILE_SCAN_CHAINS])
  );

  rip_tile u_tile4 (
    .clk            (pair_clk[3]),
    .rst_n          (core_reset_n),
    .tile_id        (3'd4),
    .link_valid     (link4_valid),
    .link_vc        (link4_vc),
    .link_head      (link4_head),
    .link_tail      (link4_tail),
    .link_data      (link4_data),
    .link_crc       (link4_crc),
    .link_credit    (link4_credit),
    .link_up        (link4_up),
    .xbar_req_valid (xbar4_req_valid),
    .xbar_req_port  (xbar4_req_port),
    .xbar_req_ready (xbar4_req_ready),
    .xbar_valid     (xbar4_valid),
    .xbar_data      (xbar4_data),
    .xbar_vc        (xbar4_vc),
    .xbar_head      (xbar4_head),
    .xbar_tail      (xbar4_tail),
    .xbar_port      (xbar4_port),
    .xbar_nonmin    (xbar4_nonmin),
    .xbar_crc_err   (xbar4_crc_err),
    .cnt_in         (counts),
    .cnt_out        (tile4_cnt_out),
    .cfg_in         (cfg),
    .cfg_out        (tile4_cfg_out),
    .ev_in          (tile5_ev_out[41:0]),
    .ev_out         (ev_east),
    .rd_in          (tile5_rd_out),
    .rd_out         (rd_east),
    .test_se        (scan_enable),
    .test_scan_in   (shifted_scan_in),
    .test_scan_out  (tile_scan_out[5*TILE_SCAN_CHAINS-1:4*TILE_SCAN_CHAINS])
  );

  rip_tile u_tile5 (
    .clk            (pair_clk[2]),
    .rst_n          (core_reset_n),
    .tile_id        (3'd5),
    .link_valid     (link5_valid),
    .link_vc        (link5_vc),
    .link_head      (link5_head),
    .link_tail      (link5_tail),
    .link_data      (link5_data),
    .link_crc       (link5_crc),
    .link_credit    (link5_credit),
    .link_up        (link5_up),
    .xbar_req_valid (xbar5_req_valid),
    .xbar_req_port  (xbar5_req_port),
    .xbar_req_ready (xbar5_req_ready),
    .xbar_valid     (xbar5_valid),
    .xbar_data      (xbar5_data),
    .xbar_vc        (xbar5_vc),
    .xbar_head      (xbar5_head),
    .xbar_tail      (xbar5_tail),
    .xbar_port      (xbar5_port),
    .xbar_nonmin    (xbar5_nonmin),
    .xbar_crc_err   (xbar5_crc_err),
    .cnt_in         (tile4_cnt_out),
    .cnt_out        (tile5_cnt_out),
    .cfg_in         (tile4_cfg_out),
    .cfg_out        (tile5_cfg_out),
    .ev_in          (tile6_ev_out[41:0]),
    .ev_out         (tile5_ev_out),
    .rd_in          (tile6_rd_out),
    .rd_out         (tile5_rd_out),
    .test_se        (scan_enable),
    .test_scan_in   (shifted_scan_in),
    .test_scan_out  (tile_scan_out[6*TILE_SCAN_CHAINS-1:5*TILE_SCAN_CHAINS])
  );

  rip_tile u_tile6 (
    .clk            (pair_clk[1]),
    .rst_n          (core_reset_n),
    .tile_id        (3'd6),
    .link_valid     (link6_valid),
    .link_vc        (link6_vc),
    .link_head      (link6_head),
    .link_tail      (link6_tail),
    .link_data      (link6_data),
    .link_crc       (link6_crc),
    .link_credit    (link6_credit),
    .link_up        (link6_up),
    .xbar_req_valid (xbar6_req_valid),
    .xbar_req_port  (xbar6_req_port),
    .xbar_req_ready (xbar6_req_ready),
    .xbar_valid     (xbar6_valid),
    .xbar_data      (xbar6_data),
    .xbar_vc        (xbar6_vc),
    .xbar_head      (xbar6_head),
    .xbar_tail      (xbar6_tail),
    .xbar_port      (xbar6_port),
    .xbar_nonmin    (xbar6_nonmin),
    .xbar_crc_err   (xbar6_crc_err),
    .cnt_in         (tile5_cnt_out),
    .cnt_out        (tile6_cnt_out),
    .cfg_in         (tile5_cfg_out),
    .cfg_out        (tile6_cfg_out),
    .ev_in          (tile7_ev_out[41:0]),
    .ev_out         (tile6_ev_out),
    .rd_in          (tile7_rd_out),
    .rd_out         (tile6_rd_out),
    .test_se        (scan_enable),
    .test_scan_in   (shifted_scan_in),
    .test_scan_out  (tile_scan_out[7*TILE_SCAN_CHAINS-1:6*TILE_SCAN_CHAINS])
  );

  /* verilator lint_off PINCONNECTEMPTY */
  rip_tile u_tile7 (
    .clk            (pair_clk[0]),
    .rst_n          (core_reset_n),
    .tile_id        (3'd7),
    .link_valid     (link7_valid),
    .link_vc        (link7_vc),
    .link_head      (link7_head),
    .link_tail      (link7_tail),
    .link_data      (link7_data),
    .link_crc       (link7_crc),
    .link_credit    (link7_credit),
    .link_up        (link7_up),
    .xbar_req_valid (xbar7_req_valid),
    .xbar_req_port  (xbar7_req_port),
    .xbar_req_ready (xbar7_req_ready),
    .xbar_valid     (xbar7_valid),
    .xbar_data      (xbar7_data),
    .xbar_vc        (xbar7_vc),
    .xbar_head      (xbar7_head),
    .xbar_tail      (xbar7_tail),
    .xbar_port      (xbar7_port),
    .xbar_nonmin    (xbar7_nonmin),
    .xbar_crc_err   (xbar7_crc_err),
    .cnt_in         (tile6_cnt_out),
    .cnt_out        (),
    .cfg_in         (tile6_cfg_out),
    .cfg_out        (),
    .ev_in          (42'd0),
    .ev_out         (tile7_ev_out),
    .rd_in          (18'd0),
    .rd_out         (tile7_rd_out),
    .test_se        (scan_enable),
    .test_scan_in   (phase0_scan_in),
    .test_scan_out  (tile_scan_out[8*TILE_SCAN_CHAINS-1:7*TILE_SCAN_CHAINS])
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
