module rip_events (
  input  wire         clk,
  input  wire         cnt_reset_n,
  input  wire [55:0]  ev_west,
  input  wire [55:0]  ev_east,
  output reg  [319:0] own_delta
);

  reg [111:0] event_reg;

  // top event register
  always @(posedge clk) begin
    if (!cnt_reset_n) begin
      event_reg <= 112'd0;
    end else begin
      event_reg <= {ev_east, ev_west};
    end
  end

  // predecode each port into two groups of eight
  wire [63:0] arrival_high;
  wire [63:0] arrival_low;
  wire [63:0] departure_high;
  wire [63:0] departure_low;

  genvar t;
  generate
    for (t = 0; t < 8; t = t + 1) begin : tile
      wire [13:0] tile_event = event_reg[14*t+13:14*t];

      assign arrival_high[8*t+7:8*t] = {8{tile_event[13]}} & (8'd1 << tile_event[12:10]);
      assign arrival_low[8*t+7:8*t] = 8'd1 << tile_event[9:7];
      assign departure_high[8*t+7:8*t] = {8{tile_event[6]}} & (8'd1 << tile_event[5:3]);
      assign departure_low[8*t+7:8*t] = 8'd1 << tile_event[2:0];
    end
  endgenerate

  function [1:0] add_pair;
    input [1:0] bits;
    begin
      add_pair = {1'b0, bits[0]} + {1'b0, bits[1]};
    end
  endfunction

  // delta = arrivals + (8 - departures) - 8, a balanced tree of sixteen bits
  genvar k;
  genvar n;
  generate
    for (k = 0; k < 64; k = k + 1) begin : output_port
      wire [15:0] terms;

      for (n = 0; n < 8; n = n + 1) begin : term
        assign terms[n] = arrival_high[8*n+k/8] && arrival_low[8*n+k%8];
        assign terms[8+n] = !(departure_high[8*n+k/8] && departure_low[8*n+k%8]);
      end

      wire [1:0] sum2_0 = add_pair(terms[1:0]);
      wire [1:0] sum2_1 = add_pair(terms[3:2]);
      wire [1:0] sum2_2 = add_pair(terms[5:4]);
      wire [1:0] sum2_3 = add_pair(terms[7:6]);
      wire [1:0] sum2_4 = add_pair(terms[9:8]);
      wire [1:0] sum2_5 = add_pair(terms[11:10]);
      wire [1:0] sum2_6 = add_pair(terms[13:12]);
      wire [1:0] sum2_7 = add_pair(terms[15:14]);
      wire [2:0] sum4_0 = {1'b0, sum2_0} + {1'b0, sum2_1};
      wire [2:0] sum4_1 = {1'b0, sum2_2} + {1'b0, sum2_3};
      wire [2:0] sum4_2 = {1'b0, sum2_4} + {1'b0, sum2_5};
      wire [2:0] sum4_3 = {1'b0, sum2_6} + {1'b0, sum2_7};
      wire [3:0] sum8_0 = {1'b0, sum4_0} + {1'b0, sum4_1};
      wire [3:0] sum8_1 = {1'b0, sum4_2} + {1'b0, sum4_3};
      wire [4:0] total = {1'b0, sum8_0} + {1'b0, sum8_1};
      wire [4:0] delta = total - 5'd8;

      always @(posedge clk) begin
        if (!cnt_reset_n) begin
          own_delta[5*k+4:5*k] <= 5'd0;
        end else begin
          own_delta[5*k+4:5*k] <= delta;
        end
      end
    end
  endgenerate

endmodule
