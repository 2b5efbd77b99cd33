module rip_route_table #(
  parameter DEPTH = 128,
  parameter ADDRESS_WIDTH = 7
) (
  input  wire                     clk,
  input  wire                     clear,
  input  wire                     test_se,
  input  wire                     write_enable,
  input  wire [ADDRESS_WIDTH-1:0] write_address,
  input  wire [7:0]               write_data,
  input  wire [ADDRESS_WIDTH-1:0] minimal_address,
  output wire [7:0]               minimal_entry,
  input  wire [ADDRESS_WIDTH-1:0] candidate_address,
  output wire [7:0]               candidate_entry,
  input  wire [ADDRESS_WIDTH-1:0] config_address,
  output wire [7:0]               config_entry
);

  wire [8*DEPTH-1:0] contents;
  wire [7:0]         store_data;

  // clear shares the write bus
  assign store_data = clear ? 8'd0 : write_data;

  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : entry
      wire       load;
      wire       gated_clk;
      reg  [7:0] value;

      assign load = clear | (write_enable & (write_address == e));

      rip_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_se),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        value <= store_data;
      end

      assign contents[8*e +: 8] = value;
    end
  endgenerate

  assign minimal_entry = contents[8*minimal_address +: 8];
  assign candidate_entry = contents[8*candidate_address +: 8];
  assign config_entry = contents[8*config_address +: 8];

endmodule
