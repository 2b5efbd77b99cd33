module rip_counters (
  input  wire         clk,
  input  wire         cnt_reset_n,
  input  wire [319:0] own_delta,
  input  wire [447:0] xchg_delta_in,
  output wire [383:0] counts,
  input  wire [5:0]   read_index,
  output reg  [9:0]   read_count
);

  reg [447:0] other_delta;
  reg [639:0] count;

  // exchange input register
  always @(posedge clk) begin
    if (!cnt_reset_n) begin
      other_delta <= 448'd0;
    end else begin
      other_delta <= xchg_delta_in;
    end
  end

  // counters
  genvar k;
  generate
    for (k = 0; k < 64; k = k + 1) begin : output_port
      wire [9:0] current = count[10*k+9:10*k];
      wire [4:0] own = own_delta[5*k+4:5*k];
      wire [6:0] other = other_delta[7*k+6:7*k];
      wire [11:0] sum = {2'b00, current} + {{7{own[4]}}, own} + {{5{other[6]}}, other};

      // the floor and the ceiling apply to the sum as a whole
      always @(posedge clk) begin
        if (!cnt_reset_n) begin
          count[10*k+9:10*k] <= 10'd0;
        end else if (sum[11]) begin
          count[10*k+9:10*k] <= 10'd0;
        end else if (sum[10]) begin
          count[10*k+9:10*k] <= 10'd1023;
        end else begin
          count[10*k+9:10*k] <= sum[9:0];
        end
      end

      // no register after the saturation, the tiles register the counts
      assign counts[6*k+5:6*k] = (current[9:6] != 4'd0) ? 6'd63 : current[5:0];
    end
  endgenerate

  // read mux in two registered steps, a group of eight and then one
  reg [79:0] read_group;

  always @(posedge clk) begin
    read_group <= count[80*read_index[5:3] +: 80];
    read_count <= read_group[10*read_index[2:0] +: 10];
  end

endmodule
