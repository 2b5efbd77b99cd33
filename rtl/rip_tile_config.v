module rip_tile_config #(
  parameter ADDRESS_WIDTH = 7
) (
  input  wire                     clk,
  input  wire                     clear,
  input  wire [2:0]               tile_id,
  input  wire [23:0]              cfg_request,
  input  wire [5:0]               cfg_threshold,
  input  wire                     cfg_adaptive,
  input  wire                     link_up,

  input  wire                     crc_error,
  input  wire                     overrun,
  input  wire                     discard,
  input  wire                     route_miss,
  input  wire                     nonmin_taken,

  output reg  [5:0]               threshold,
  output reg                      adaptive,
  output wire                     table_write,
  output wire [ADDRESS_WIDTH-1:0] table_address,
  output wire [7:0]               table_data,
  input  wire [7:0]               table_entry,

  output reg  [17:0]              answer
);

  localparam [9:0] ROUTE_BASE = 10'h100;

  // configuration copy
  // the tile's copy of adaptive is cleared while minimal_only is set, so that
  // every head takes its minimal route and no nonminimal decision is counted
  reg        request;
  reg [22:0] command;
  reg        minimal_only;

  always @(posedge clk) begin
    if (clear) begin
      request <= 1'b0;
      threshold <= 6'd0;
      adaptive <= 1'b0;
    end else begin
      request <= cfg_request[0];
      threshold <= cfg_threshold;
      adaptive <= cfg_adaptive & ~minimal_only;
    end
  end

  always @(posedge clk) begin
    command <= cfg_request[23:1];
  end

  // decode
  wire        write;
  wire        broadcast;
  wire [2:0]  target;
  wire [9:0]  offset;
  wire [7:0]  data;
  wire        selected;
  wire        route_hit;

  assign write = command[0];
  assign broadcast = command[1];
  assign target = command[4:2];
  assign offset = command[14:5];
  assign data = command[22:15];

  assign selected = request & ((write & broadcast) | (target == tile_id));
  assign route_hit = (offset[9:ADDRESS_WIDTH] == ROUTE_BASE[9:ADDRESS_WIDTH]);

  assign table_write = selected & write & route_hit & ~clear;
  assign table_address = offset[ADDRESS_WIDTH-1:0];
  assign table_data = data;

  // control register
  always @(posedge clk) begin
    if (clear) begin
      minimal_only <= 1'b0;
    end else if (selected & write & (offset == 10'h006)) begin
      minimal_only <= data[0];
    end
  end

  // error counts
  wire [15:0] crc_errors;
  wire [15:0] overruns;
  wire [15:0] discards;
  wire [15:0] route_misses;
  wire [15:0] nonmin_count;

  rip_saturating_counter u_crc_errors (
    .clk       (clk),
    .clear     (clear),
    .restart   (selected & write & (offset == 10'h001)),
    .increment (crc_error),
    .count     (crc_errors)
  );

  rip_saturating_counter u_overruns (
    .clk       (clk),
    .clear     (clear),
    .restart   (selected & write & (offset == 10'h002)),
    .increment (overrun),
    .count     (overruns)
  );

  rip_saturating_counter u_discards (
    .clk       (clk),
    .clear     (clear),
    .restart   (selected & write & (offset == 10'h003)),
    .increment (discard),
    .count     (discards)
  );

  rip_saturating_counter u_route_misses (
    .clk       (clk),
    .clear     (clear),
    .restart   (selected & write & (offset == 10'h004)),
    .increment (route_miss),
    .count     (route_misses)
  );

  rip_saturating_counter u_nonmin (
    .clk       (clk),
    .clear     (clear),
    .restart   (selected & write & (offset == 10'h005)),
    .increment (nonmin_taken),
    .count     (nonmin_count)
  );

  // read answer
  reg [15:0] read_data;
  reg        read_error;

  always @(*) begin
    read_error = 1'b0;
    case (offset)
      10'h000: read_data = {15'd0, link_up};
      10'h001: read_data = crc_errors;
      10'h002: read_data = overruns;
      10'h003: read_data = discards;
      10'h004: read_data = route_misses;
      10'h005: read_data = nonmin_count;
      10'h006: read_data = {15'd0, minimal_only};
      default: begin
        read_data = route_hit ? {8'd0, table_entry} : 16'd0;
        read_error = ~route_hit;
      end
    endcase
  end

  always @(posedge clk) begin
    if (clear | ~selected | write) begin
      answer <= 18'd0;
    end else begin
      answer <= {read_data, read_error, 1'b1};
    end
  end

endmodule
