module rip_tile #(
  parameter ROUTE_TABLE_DEPTH = 128,
  parameter SCAN_CHAINS = 13
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire [2:0]             tile_id,

  input  wire                   link_valid,
  input  wire [1:0]             link_vc,
  input  wire                   link_head,
  input  wire                   link_tail,
  input  wire [127:0]           link_data,
  input  wire [31:0]            link_crc,
  output wire [3:0]             link_credit,
  output wire                   link_up,

  output wire [3:0]             xbar_req_valid,
  output wire [23:0]            xbar_req_port,
  input  wire [3:0]             xbar_req_ready,
  output wire                   xbar_valid,
  output wire [127:0]           xbar_data,
  output wire [1:0]             xbar_vc,
  output wire                   xbar_head,
  output wire                   xbar_tail,
  output wire [5:0]             xbar_port,
  output wire                   xbar_nonmin,
  output wire                   xbar_crc_err,

  input  wire [383:0]           cnt_in,
  output wire [383:0]           cnt_out,
  input  wire [38:0]            cfg_in,
  output wire [38:0]            cfg_out,
  input  wire [41:0]            ev_in,
  output wire [55:0]            ev_out,
  input  wire [17:0]            rd_in,
  output wire [17:0]            rd_out,

  input  wire                   test_se,
  input  wire [SCAN_CHAINS-1:0] test_scan_in,
  output wire [SCAN_CHAINS-1:0] test_scan_out
);

  localparam ADDRESS_WIDTH = $clog2(ROUTE_TABLE_DEPTH);

  // reset and release
  wire        clear;
  wire        start_credit;
  wire [15:0] drain_visit;

  rip_tile_control u_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .link_up      (link_up),
    .start_credit (start_credit),
    .drain_visit  (drain_visit)
  );

  // flit path
  wire                     head_write;
  wire [3:0]               head_entry;
  wire [ADDRESS_WIDTH-1:0] head_destination;
  wire                     route_write;
  wire [3:0]               route_entry;
  wire [5:0]               route_port;
  wire                     route_nonmin;
  wire [5:0]               route_minimal;
  wire [5:0]               xbar_minimal;
  wire                     crc_error;
  wire                     overrun;
  wire                     discard;
  wire [11:0]              entry_pending;
  wire [71:0]              entry_minimal;

  rip_tile_buffer #(
    .ADDRESS_WIDTH (ADDRESS_WIDTH)
  ) u_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear),
    .running          (link_up),
    .start_credit     (start_credit),
    .test_se          (test_se),
    .link_valid       (link_valid),
    .link_vc          (link_vc),
    .link_head        (link_head),
    .link_tail        (link_tail),
    .link_data        (link_data),
    .link_crc         (link_crc),
    .link_credit      (link_credit),
    .head_write       (head_write),
    .head_entry       (head_entry),
    .head_destination (head_destination),
    .route_write      (route_write),
    .route_entry      (route_entry),
    .route_port       (route_port),
    .route_nonmin     (route_nonmin),
    .route_minimal    (route_minimal),
    .xbar_req_valid   (xbar_req_valid),
    .xbar_req_port    (xbar_req_port),
    .xbar_req_ready   (xbar_req_ready),
    .xbar_valid       (xbar_valid),
    .xbar_data        (xbar_data),
    .xbar_vc          (xbar_vc),
    .xbar_head        (xbar_head),
    .xbar_tail        (xbar_tail),
    .xbar_port        (xbar_port),
    .xbar_nonmin      (xbar_nonmin),
    .xbar_crc_err     (xbar_crc_err),
    .xbar_minimal     (xbar_minimal),
    .crc_error        (crc_error),
    .overrun          (overrun),
    .discard          (discard),
    .entry_pending    (entry_pending),
    .entry_minimal    (entry_minimal)
  );

  // route table
  wire                     table_write;
  wire [ADDRESS_WIDTH-1:0] table_address;
  wire [7:0]               table_data;
  wire [7:0]               table_entry;
  wire [ADDRESS_WIDTH-1:0] candidate_address;
  wire [7:0]               minimal_entry;
  wire [7:0]               candidate_entry;

  rip_route_table #(
    .DEPTH         (ROUTE_TABLE_DEPTH),
    .ADDRESS_WIDTH (ADDRESS_WIDTH)
  ) u_route_table (
    .clk               (clk),
    .clear             (clear),
    .test_se           (test_se),
    .write_enable      (table_write),
    .write_address     (table_address),
    .write_data        (table_data),
    .minimal_address   (head_destination),
    .minimal_entry     (minimal_entry),
    .candidate_address (candidate_address),
    .candidate_entry   (candidate_entry),
    .config_address    (table_address),
    .config_entry      (table_entry)
  );

  // route compute
  wire [5:0] threshold;
  wire       adaptive;
  wire       route_miss;
  wire       nonmin_taken;

  rip_tile_route #(
    .ADDRESS_WIDTH (ADDRESS_WIDTH)
  ) u_route (
    .clk               (clk),
    .clear             (clear),
    .running           (link_up),
    .tile_id           (tile_id),
    .cnt_in            (cnt_in),
    .threshold         (threshold),
    .adaptive          (adaptive),
    .head_write        (head_write),
    .head_entry        (head_entry),
    .candidate_address (candidate_address),
    .minimal_entry     (minimal_entry),
    .candidate_entry   (candidate_entry),
    .route_write       (route_write),
    .route_entry       (route_entry),
    .route_port        (route_port),
    .route_nonmin      (route_nonmin),
    .route_minimal     (route_minimal),
    .route_miss        (route_miss),
    .nonmin_taken      (nonmin_taken)
  );

  // events
  wire [13:0] own_event;

  rip_tile_events u_events (
    .clk             (clk),
    .clear           (clear),
    .arrival         (head_write),
    .arrival_port    (minimal_entry[5:0]),
    .leaving         (xbar_valid),
    .leaving_vc      (xbar_vc),
    .leaving_head    (xbar_head),
    .leaving_tail    (xbar_tail),
    .leaving_minimal (xbar_minimal),
    .drain_visit     (drain_visit),
    .entry_pending   (entry_pending),
    .entry_minimal   (entry_minimal),
    .event_out       (own_event)
  );

  // configuration
  wire [17:0] own_answer;

  rip_tile_config #(
    .ADDRESS_WIDTH (ADDRESS_WIDTH)
  ) u_config (
    .clk           (clk),
    .clear         (clear),
    .tile_id       (tile_id),
    .cfg_request   (cfg_in[23:0]),
    .cfg_threshold (cfg_in[37:32]),
    .cfg_adaptive  (cfg_in[38]),
    .link_up       (link_up),
    .crc_error     (crc_error),
    .overrun       (overrun),
    .discard       (discard),
    .route_miss    (route_miss),
    .nonmin_taken  (nonmin_taken),
    .threshold     (threshold),
    .adaptive      (adaptive),
    .table_write   (table_write),
    .table_address (table_address),
    .table_data    (table_data),
    .table_entry   (table_entry),
    .answer        (own_answer)
  );

  // feedthroughs
  assign cnt_out = cnt_in;
  assign cfg_out = cfg_in;
  assign ev_out = {ev_in, own_event};
  assign rd_out = rd_in | own_answer;

  // chains are stitched by the flow
  assign test_scan_out = {SCAN_CHAINS{1'b0}};

endmodule
