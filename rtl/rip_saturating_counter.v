module rip_saturating_counter (
  input  wire        clk,
  input  wire        clear,
  input  wire        restart,
  input  wire        increment,
  output reg  [15:0] count
);

  // a restart in the same cycle as an increment leaves one count
  always @(posedge clk) begin
    if (clear) begin
      count <= 16'd0;
    end else if (restart) begin
      count <= {15'd0, increment};
    end else if (increment & ~&count) begin
      count <= count + 16'd1;
    end
  end

endmodule
