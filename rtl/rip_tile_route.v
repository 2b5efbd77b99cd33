module rip_tile_route #(
  parameter ADDRESS_WIDTH = 7
) (
  input  wire                     clk,
  input  wire                     clear,
  input  wire                     running,
  input  wire [2:0]               tile_id,
  input  wire [383:0]             cnt_in,
  input  wire [5:0]               threshold,
  input  wire                     adaptive,

  input  wire                     head_write,
  input  wire [3:0]               head_entry,
  output wire [ADDRESS_WIDTH-1:0] candidate_address,
  input  wire [7:0]               minimal_entry,
  input  wire [7:0]               candidate_entry,

  output wire                     route_write,
  output wire [3:0]               route_entry,
  output wire [5:0]               route_port,
  output wire                     route_nonmin,
  output wire [5:0]               route_minimal,
  output wire                     route_miss,
  output wire                     nonmin_taken
);

  // candidate index
  reg [15:0] lfsr;

  always @(posedge clk) begin
    if (clear) begin
      lfsr <= 16'hACE1 ^ {tile_id, 13'd0};
    end else if (running) begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  assign candidate_address = lfsr[ADDRESS_WIDTH-1:0];

  // count register
  reg [383:0] count;

  always @(posedge clk) begin
    count <= cnt_in;
  end

  // r1: table read
  reg       r1_valid;
  reg [3:0] r1_entry;
  reg [7:0] r1_minimal;
  reg [6:0] r1_candidate;

  always @(posedge clk) begin
    if (clear) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= head_write;
    end
  end

  always @(posedge clk) begin
    if (head_write) begin
      r1_entry <= head_entry;
      r1_minimal <= minimal_entry;
      r1_candidate <= {candidate_entry[7], candidate_entry[5:0]};
    end
  end

  // r2: count muxes
  reg       r2_valid;
  reg [3:0] r2_entry;
  reg [7:0] r2_minimal;
  reg [6:0] r2_candidate;
  reg [5:0] r2_minimal_count;
  reg [5:0] r2_candidate_count;

  always @(posedge clk) begin
    if (clear) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  always @(posedge clk) begin
    if (r1_valid) begin
      r2_entry <= r1_entry;
      r2_minimal <= r1_minimal;
      r2_candidate <= r1_candidate;
      r2_minimal_count <= count[6*r1_minimal[5:0] +: 6];
      r2_candidate_count <= count[6*r1_candidate[5:0] +: 6];
    end
  end

  // r3: selector
  wire minimal_adaptive;
  wire candidate_usable;
  wire congested;

  assign minimal_adaptive = adaptive & r2_minimal[7] & r2_minimal[6];
  assign candidate_usable = r2_candidate[6] & (r2_candidate[5:0] != r2_minimal[5:0]);
  assign congested = (r2_minimal_count > threshold) & ({1'b0, r2_minimal_count} > {r2_candidate_count, 1'b0});

  assign route_nonmin = minimal_adaptive & candidate_usable & congested;
  assign route_port = route_nonmin ? r2_candidate[5:0] : r2_minimal[5:0];
  assign route_minimal = r2_minimal[5:0];
  assign route_entry = r2_entry;
  assign route_write = r2_valid;
  assign route_miss = r2_valid & ~r2_minimal[7];
  assign nonmin_taken = r2_valid & route_nonmin;

endmodule
