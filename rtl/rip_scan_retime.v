module rip_scan_retime #(
  parameter CHAINS = 12
) (
  input  wire              clk,
  input  wire              stagger,
  input  wire [CHAINS-1:0] test_scan_in,
  output wire [CHAINS-1:0] phase0_scan_in,
  output wire [CHAINS-1:0] shifted_scan_in,
  input  wire [8*CHAINS-1:0] tile_scan_out,
  output reg  [8*CHAINS-1:0] test_scan_out
);

  reg [CHAINS-1:0] first_stage;
  reg [CHAINS-1:0] second_stage;

  // scan in
  always @(posedge clk) begin
    first_stage <= test_scan_in;
    second_stage <= first_stage;
  end

  // a tile of a later phase samples after the first stage has already moved
  // on, so with staggering it takes the second stage to load the same bit
  assign phase0_scan_in = first_stage;
  assign shifted_scan_in = stagger ? second_stage : first_stage;

  // scan out
  always @(posedge clk) begin
    test_scan_out <= tile_scan_out;
  end

endmodule
