module rip_tile_events (
  input  wire        clk,
  input  wire        clear,

  input  wire        arrival,
  input  wire [5:0]  arrival_port,

  input  wire        leaving,
  input  wire [1:0]  leaving_vc,
  input  wire        leaving_head,
  input  wire        leaving_tail,
  input  wire [5:0]  leaving_minimal,

  input  wire [15:0] drain_visit,
  input  wire [11:0] entry_pending,
  input  wire [71:0] entry_minimal,

  output reg  [13:0] event_out
);

  // open packets at the departure side
  reg  [3:0] packet_open;
  reg  [5:0] packet_port [0:3];
  wire       close_open;
  wire [5:0] open_port;

  assign close_open = leaving & packet_open[leaving_vc] & (leaving_head | leaving_tail);
  assign open_port = packet_port[leaving_vc];

  integer v;

  always @(posedge clk) begin
    for (v = 0; v < 4; v = v + 1) begin
      if (clear | drain_visit[v]) begin
        packet_open[v] <= 1'b0;
      end else if (leaving & (leaving_vc == v[1:0])) begin
        if (leaving_head) begin
          packet_open[v] <= ~leaving_tail;
        end else if (leaving_tail) begin
          packet_open[v] <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (leaving & leaving_head) begin
      packet_port[leaving_vc] <= leaving_minimal;
    end
  end

  // departures closed by this flit, oldest first
  wire       first_valid;
  wire [5:0] first_port;
  wire       second_valid;
  wire [5:0] second_port;

  assign first_valid = close_open | (leaving & leaving_head & leaving_tail);
  assign first_port = close_open ? open_port : leaving_minimal;
  assign second_valid = close_open & leaving_head & leaving_tail;
  assign second_port = leaving_minimal;

  // drain departures
  reg        visit_valid;
  reg  [5:0] visit_port;
  integer    d;

  always @(*) begin
    visit_valid = 1'b0;
    visit_port = 6'd0;
    for (d = 0; d < 4; d = d + 1) begin
      visit_valid = visit_valid | (drain_visit[d] & packet_open[d]);
      visit_port = visit_port | ({6{drain_visit[d]}} & packet_port[d]);
    end
    for (d = 0; d < 12; d = d + 1) begin
      visit_valid = visit_valid | (drain_visit[4+d] & entry_pending[d]);
      visit_port = visit_port | ({6{drain_visit[4+d]}} & entry_minimal[6*d +: 6]);
    end
  end

  // departure queue
  // The oldest departure goes straight to the event register when the queue
  // is empty. Without that bypass a run of one-flit heads that close open
  // packets would need a fifth entry.
  reg  [5:0] queue_port [0:3];
  reg  [2:0] queue_count;
  wire [2:0] pushes;
  wire [2:0] total;
  wire [5:0] sequence_port [0:4];
  integer    q;

  assign pushes = {2'b00, first_valid} + {2'b00, second_valid};
  assign total = queue_count + pushes;

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : sequence_entry
      assign sequence_port[s] = (s < queue_count) ? queue_port[s] : (s == queue_count) ? first_port : second_port;
    end
  endgenerate

  assign sequence_port[4] = (queue_count == 3'd4) ? first_port : second_port;

  always @(posedge clk) begin
    if (clear) begin
      queue_count <= 3'd0;
    end else if (total != 3'd0) begin
      queue_count <= total - 3'd1;
    end
  end

  always @(posedge clk) begin
    for (q = 0; q < 4; q = q + 1) begin
      queue_port[q] <= sequence_port[q+1];
    end
  end

  always @(posedge clk) begin
    if (~clear) begin
      assert (total <= 3'd5);
    end
  end

  // event register
  always @(posedge clk) begin
    if (clear) begin
      event_out <= 14'd0;
    end else begin
      event_out[13] <= arrival;
      event_out[12:7] <= arrival ? arrival_port : 6'd0;
      if (total != 3'd0) begin
        event_out[6] <= 1'b1;
        event_out[5:0] <= sequence_port[0];
      end else begin
        event_out[6] <= visit_valid;
        event_out[5:0] <= visit_valid ? visit_port : 6'd0;
      end
    end
  end

endmodule
