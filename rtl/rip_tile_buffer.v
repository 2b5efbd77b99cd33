module rip_tile_buffer #(
  parameter ADDRESS_WIDTH = 7
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     clear,
  input  wire                     running,
  input  wire                     start_credit,
  input  wire                     test_se,

  input  wire                     link_valid,
  input  wire [1:0]               link_vc,
  input  wire                     link_head,
  input  wire                     link_tail,
  input  wire [127:0]             link_data,
  input  wire [31:0]              link_crc,
  output reg  [3:0]               link_credit,

  output wire                     head_write,
  output wire [3:0]               head_entry,
  output wire [ADDRESS_WIDTH-1:0] head_destination,

  input  wire                     route_write,
  input  wire [3:0]               route_entry,
  input  wire [5:0]               route_port,
  input  wire                     route_nonmin,
  input  wire [5:0]               route_minimal,

  output reg  [3:0]               xbar_req_valid,
  output wire [23:0]              xbar_req_port,
  input  wire [3:0]               xbar_req_ready,
  output reg                      xbar_valid,
  output reg  [127:0]             xbar_data,
  output reg  [1:0]               xbar_vc,
  output reg                      xbar_head,
  output reg                      xbar_tail,
  output reg  [5:0]               xbar_port,
  output reg                      xbar_nonmin,
  output reg                      xbar_crc_err,
  output reg  [5:0]               xbar_minimal,

  output wire                     crc_error,
  output wire                     overrun,
  output wire                     discard,

  output wire [11:0]              entry_pending,
  output wire [71:0]              entry_minimal
);

  // link input register
  wire         link_load;
  wire         link_clk;
  reg          flit_valid;
  reg  [1:0]   flit_vc;
  reg          flit_head;
  reg          flit_tail;
  reg  [127:0] flit_data;
  reg  [31:0]  flit_crc;

  assign link_load = link_valid & running & rst_n;

  rip_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (link_load),
    .test_enable (test_se),
    .gated_clk   (link_clk)
  );

  always @(posedge link_clk) begin
    flit_vc <= link_vc;
    flit_head <= link_head;
    flit_tail <= link_tail;
    flit_data <= link_data;
    flit_crc <= link_crc;
  end

  always @(posedge clk) begin
    if (clear) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= link_load;
    end
  end

  // entry state
  reg  [11:0] entry_valid;
  reg  [11:0] entry_routed;
  reg  [11:0] entry_crc_error;
  reg  [1:0]  write_slot [0:3];
  reg  [1:0]  read_slot [0:3];
  reg  [3:0]  vc_open;

  wire [11:0] entry_head;
  wire [11:0] entry_tail;
  wire [11:0] entry_discard;
  wire [12*128-1:0] entry_data;
  wire [12*13-1:0]  entry_route;

  // crc syndrome and buffer vc
  // A flit whose syndrome shows an error in its vc field alone is buffered on
  // the VC that the CRC gives, so that its credit returns on the VC that the
  // PCS spent it on.
  wire [31:0] syndrome_next;
  reg  [31:0] syndrome;
  wire [1:0]  vc_flip;
  wire [1:0]  buffer_vc;

  rip_crc32 u_crc (
    .message  ({flit_vc, flit_head, flit_tail, flit_data}),
    .received (flit_crc),
    .syndrome (syndrome_next),
    .vc_flip  (vc_flip)
  );

  assign buffer_vc = flit_vc ^ vc_flip;

  // accept or drop
  wire       vc_full;
  wire [1:0] slot;
  wire       accept;
  wire       flit_discard;
  wire [3:0] write_entry;
  wire [11:0] entry_write;

  assign vc_full = &entry_valid[3*buffer_vc +: 3];
  assign slot = write_slot[buffer_vc];
  assign accept = flit_valid & ~vc_full;
  assign flit_discard = ~flit_head & ~vc_open[buffer_vc];

  assign overrun = flit_valid & vc_full;
  assign discard = accept & flit_discard;
  assign head_write = accept & flit_head;
  assign write_entry = {1'b0, buffer_vc, 1'b0} + {2'b00, buffer_vc} + {2'b00, slot};
  assign head_entry = write_entry;
  assign head_destination = flit_data[ADDRESS_WIDTH-1:0];

  // open packets at the input
  integer v;

  always @(posedge clk) begin
    for (v = 0; v < 4; v = v + 1) begin
      if (clear) begin
        vc_open[v] <= 1'b0;
        write_slot[v] <= 2'd0;
      end else if (flit_valid & (buffer_vc == v[1:0])) begin
        if (flit_head) begin
          vc_open[v] <= ~vc_full & ~flit_tail;
        end else begin
          vc_open[v] <= vc_open[v] & (vc_full | ~flit_tail);
        end
        if (~vc_full) begin
          write_slot[v] <= (write_slot[v] == 2'd2) ? 2'd0 : write_slot[v] + 2'd1;
        end
      end
    end
  end

  // crc stage 1
  reg         check_valid;
  reg  [3:0]  check_entry;
  wire        mismatch;

  always @(posedge clk) begin
    syndrome <= syndrome_next;
    check_entry <= write_entry;
  end

  always @(posedge clk) begin
    if (clear) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= accept;
    end
  end

  assign mismatch = |syndrome;
  assign crc_error = check_valid & mismatch;

  // entries
  wire [3:0] release_vc;
  wire [3:0] grant;
  wire [3:0] discard_release;

  genvar k;
  generate
    for (k = 0; k < 12; k = k + 1) begin : entry
      localparam integer ENTRY_VC = k / 3;
      localparam integer ENTRY_SLOT = k % 3;

      wire         entry_clk;
      wire         releasing;
      reg          head;
      reg          tail;
      reg          dropped;
      reg  [127:0] data;
      reg  [5:0]   port;
      reg          nonmin;
      reg  [5:0]   minimal;

      assign entry_write[k] = accept & (buffer_vc == ENTRY_VC[1:0]) & (slot == ENTRY_SLOT[1:0]);
      assign releasing = release_vc[ENTRY_VC] & (read_slot[ENTRY_VC] == ENTRY_SLOT[1:0]);

      rip_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write[k]),
        .test_enable (test_se),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        head <= flit_head;
        tail <= flit_tail;
        dropped <= flit_discard;
        data <= flit_data;
      end

      always @(posedge clk) begin
        if (clear) begin
          entry_valid[k] <= 1'b0;
        end else if (entry_write[k]) begin
          entry_valid[k] <= 1'b1;
        end else if (releasing) begin
          entry_valid[k] <= 1'b0;
        end
      end

      // The check flag sits outside the entry's clock gate because it is
      // written one cycle after the flit, when the gate may be open for the
      // next flit of the same entry.
      always @(posedge clk) begin
        if (entry_write[k]) begin
          entry_crc_error[k] <= 1'b0;
        end else if (check_valid & (check_entry == k)) begin
          entry_crc_error[k] <= mismatch;
        end
      end

      // route beside the entry
      always @(posedge clk) begin
        if (route_write & (route_entry == k)) begin
          port <= route_port;
          nonmin <= route_nonmin;
          minimal <= route_minimal;
        end
      end

      always @(posedge clk) begin
        if (entry_write[k]) begin
          entry_routed[k] <= 1'b0;
        end else if (route_write & (route_entry == k)) begin
          entry_routed[k] <= 1'b1;
        end
      end

      assign entry_head[k] = head;
      assign entry_tail[k] = tail;
      assign entry_discard[k] = dropped;
      assign entry_data[128*k +: 128] = data;
      assign entry_route[13*k +: 13] = {minimal, nonmin, port};
      assign entry_minimal[6*k +: 6] = minimal;
      assign entry_pending[k] = entry_valid[k] & head & ~dropped;
    end
  endgenerate

  // requests
  reg  [12:0]      request_route [0:3];
  wire [4*128-1:0] front_data;
  wire [3:0]       front_head;
  wire [3:0]       front_tail;
  wire [3:0]       front_crc_error;

  assign grant = xbar_req_valid & xbar_req_ready;

  generate
    for (k = 0; k < 4; k = k + 1) begin : channel
      localparam [3:0] BASE = 3 * k;

      wire [3:0]  front;
      wire [1:0]  following_slot;
      wire [3:0]  following;
      wire        front_ready;
      wire        following_ready;
      wire [12:0] front_route;
      wire [12:0] following_route;

      assign front = BASE + {2'b00, read_slot[k]};
      assign following_slot = (read_slot[k] == 2'd2) ? 2'd0 : read_slot[k] + 2'd1;
      assign following = BASE + {2'b00, following_slot};

      // a discarded flit leaves the front without a request
      assign discard_release[k] = running & rst_n & entry_valid[front] & entry_discard[front];
      assign release_vc[k] = grant[k] | discard_release[k];

      // Both candidates for the next request are prepared before the grant
      // is known, so that xbar_req_ready only drives the final selection.
      assign front_ready = entry_valid[front] & ~entry_discard[front] & (~entry_head[front] | entry_routed[front]);
      assign following_ready = entry_valid[following] & ~entry_discard[following] & (~entry_head[following] | entry_routed[following]);

      // body flits keep the route of their head
      assign front_route = (entry_valid[front] & entry_head[front]) ? entry_route[13*front +: 13] : request_route[k];
      assign following_route = (entry_valid[following] & entry_head[following]) ? entry_route[13*following +: 13] : request_route[k];

      always @(posedge clk) begin
        if (clear) begin
          read_slot[k] <= 2'd0;
          xbar_req_valid[k] <= 1'b0;
        end else begin
          read_slot[k] <= release_vc[k] ? following_slot : read_slot[k];
          xbar_req_valid[k] <= running & rst_n & (release_vc[k] ? following_ready : front_ready);
        end
      end

      always @(posedge clk) begin
        request_route[k] <= release_vc[k] ? following_route : front_route;
      end

      assign xbar_req_port[6*k +: 6] = request_route[k][5:0];
      assign front_data[128*k +: 128] = entry_data[128*front +: 128];
      assign front_head[k] = entry_head[front];
      assign front_tail[k] = entry_tail[front];
      assign front_crc_error[k] = entry_crc_error[front];
    end
  endgenerate

  // allocator grants at most one vc of a tile per cycle
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((grant & (grant - 4'd1)) == 4'd0);
    end
  end

  // crossbar output register
  wire         granted;
  wire         output_clk;
  reg  [127:0] granted_data;
  reg          granted_head;
  reg          granted_tail;
  reg          granted_crc_error;
  reg  [5:0]   granted_port;
  reg          granted_nonmin;
  reg  [5:0]   granted_minimal;
  integer      g;

  assign granted = |grant;

  always @(*) begin
    granted_data = 128'd0;
    granted_head = 1'b0;
    granted_tail = 1'b0;
    granted_crc_error = 1'b0;
    granted_port = 6'd0;
    granted_nonmin = 1'b0;
    granted_minimal = 6'd0;
    for (g = 0; g < 4; g = g + 1) begin
      granted_data = granted_data | ({128{grant[g]}} & front_data[128*g +: 128]);
      granted_head = granted_head | (grant[g] & front_head[g]);
      granted_tail = granted_tail | (grant[g] & front_tail[g]);
      granted_crc_error = granted_crc_error | (grant[g] & front_crc_error[g]);
      granted_port = granted_port | ({6{grant[g]}} & request_route[g][5:0]);
      granted_nonmin = granted_nonmin | (grant[g] & request_route[g][6]);
      granted_minimal = granted_minimal | ({6{grant[g]}} & request_route[g][12:7]);
    end
  end

  rip_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (granted),
    .test_enable (test_se),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    xbar_data <= granted_data;
    xbar_vc <= {grant[3] | grant[2], grant[3] | grant[1]};
    xbar_head <= granted_head;
    xbar_tail <= granted_tail;
    xbar_port <= granted_port;
    xbar_nonmin <= granted_nonmin;
    xbar_crc_err <= granted_crc_error;
    xbar_minimal <= granted_minimal;
  end

  // credits
  always @(posedge clk) begin
    if (clear) begin
      xbar_valid <= 1'b0;
      link_credit <= 4'd0;
    end else begin
      xbar_valid <= granted;
      link_credit <= release_vc | {4{start_credit}};
    end
  end

endmodule
