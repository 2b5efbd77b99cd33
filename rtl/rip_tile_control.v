module rip_tile_control (
  input  wire        clk,
  input  wire        rst_n,
  output wire        clear,
  output reg         link_up,
  output wire        start_credit,
  output wire [15:0] drain_visit
);

  localparam AGE_WIDTH = 22;

  reg [AGE_WIDTH-1:0] reset_age;
  reg                 drained;
  reg [1:0]           start_pending;

  // Reset age is a thermometer rather than a counter, so that it becomes
  // known from rst_n alone at power-up while every other flop is random.
  always @(posedge clk) begin
    if (rst_n) begin
      reset_age <= {AGE_WIDTH{1'b0}};
    end else begin
      reset_age <= {reset_age[AGE_WIDTH-2:0], 1'b1};
    end
  end

  // drain schedule
  // Ages 0 to 5 let the last granted flit leave and the departure queue
  // empty. Ages 6 to 21 visit the four open packets and then the twelve
  // entries, and from age 22 the tile is held clear.
  assign clear = reset_age[AGE_WIDTH-1];

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : visit
      assign drain_visit[i] = reset_age[5+i] & ~reset_age[6+i];
    end
  endgenerate

  // release
  assign start_credit = (drained & rst_n & ~clear) | start_pending[0] | start_pending[1];

  always @(posedge clk) begin
    if (clear) begin
      drained <= 1'b1;
      link_up <= 1'b0;
      start_pending <= 2'b00;
    end else begin
      drained <= drained & ~rst_n;
      link_up <= rst_n & (link_up | drained);
      start_pending <= {start_pending[0], drained & rst_n};
    end
  end

endmodule
