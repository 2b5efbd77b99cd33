module rip_apb #(
  parameter ROUTE_TABLE_DEPTH = 128
) (
  input  wire        apb_clk,
  input  wire        apb_rst_n,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [15:0] apb_paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg  [31:0] apb_prdata,
  output wire        apb_pready,
  output reg         apb_pslverr,
  input  wire        clk,
  input  wire        core_reset_n,
  output wire [38:0] cfg,
  input  wire [17:0] rd_west,
  input  wire [17:0] rd_east,
  output wire [5:0]  read_index,
  input  wire [9:0]  read_count
);

  localparam [31:0] ID = 32'h52495003;

  wire        apb_running;
  wire        ack_sync;
  reg         request;
  reg         ready;
  reg         hold_write;
  reg  [15:0] hold_addr;
  reg  [15:0] hold_wdata;

  wire        request_sync;
  reg         ack;
  reg  [2:0]  pending;
  reg         waiting;
  reg         command_write;
  reg  [15:0] command_addr;
  reg  [15:0] command_data;
  reg  [2:0]  wait_count;
  reg         response_error;
  reg  [31:0] response_data;
  reg  [31:0] cfg_request;
  reg         adaptive;
  reg  [5:0]  threshold;
  reg  [17:0] read_back;

  // apb side
  rip_sync u_apb_reset_sync (
    .clk (apb_clk),
    .d   (apb_rst_n),
    .q   (apb_running)
  );

  rip_sync u_ack_sync (
    .clk (apb_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // a new transfer waits until the previous acknowledge has fallen
  wire accept = apb_psel && apb_penable && !ready && !request && !ack_sync;
  wire complete = request && ack_sync;

  always @(posedge apb_clk) begin
    if (!apb_running) begin
      request <= 1'b0;
    end else if (accept) begin
      request <= 1'b1;
    end else if (complete) begin
      request <= 1'b0;
    end
  end

  always @(posedge apb_clk) begin
    if (accept) begin
      hold_write <= apb_pwrite;
      hold_addr <= apb_paddr;
      hold_wdata <= apb_pwdata[15:0];
    end
  end

  always @(posedge apb_clk) begin
    if (!apb_running) begin
      ready <= 1'b0;
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
    end else begin
      ready <= complete;
      if (complete) begin
        apb_prdata <= response_data;
        apb_pslverr <= response_error;
      end
    end
  end

  // the synchronized reset lags the pin, so the pin itself keeps pready low
  assign apb_pready = ready && apb_rst_n;

  // clk side
  rip_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  wire start = request_sync && !ack && (pending == 3'b000) && !waiting;

  // take the held transfer into clk before decoding it
  always @(posedge clk) begin
    if (start) begin
      command_write <= hold_write;
      command_addr <= hold_addr;
      command_data <= hold_wdata;
    end
  end

  // address decode
  wire [9:0] word = command_addr[11:2];
  wire aligned = (command_addr[1:0] == 2'b00);
  wire word_valid = (word <= 10'h006) || ((word >= 10'h100) && (word < 10'h100 + ROUTE_TABLE_DEPTH));
  wire id_hit = (command_addr[15:2] == 14'h0000);
  wire adaptive_hit = (command_addr[15:2] == 14'h0001);
  wire threshold_hit = (command_addr[15:2] == 14'h0002);
  wire count_hit = (command_addr[15:8] == 8'h04);
  wire broadcast_hit = (command_addr[15:12] == 4'h4) && command_write && word_valid;
  wire tile_hit = command_addr[15] && word_valid;
  wire top_hit = id_hit || adaptive_hit || threshold_hit || count_hit;
  wire address_valid = aligned && (top_hit || broadcast_hit || tile_hit);

  // a transfer is decided three cycles after it is taken, once a COUNT read
  // has passed the two read registers of the counters, and while the core is
  // in reset it ends with an error
  wire execute = pending[2] && core_reset_n && address_valid;
  wire top_write = execute && top_hit && command_write;
  wire tile_access = execute && !top_hit;
  wire tile_read = tile_access && !command_write;

  assign read_index = command_addr[7:2];

  wire [31:0] top_read_data = id_hit ? ID
                            : adaptive_hit ? {31'd0, adaptive}
                            : threshold_hit ? {26'd0, threshold}
                            : {22'd0, read_count};

  // top registers
  always @(posedge clk) begin
    if (!core_reset_n) begin
      adaptive <= 1'b0;
      threshold <= 6'd0;
    end else if (top_write && adaptive_hit) begin
      adaptive <= command_data[0];
    end else if (top_write && threshold_hit) begin
      threshold <= command_data[5:0];
    end
  end

  // configuration bus
  always @(posedge clk) begin
    if (!core_reset_n) begin
      cfg_request <= 32'd0;
    end else begin
      cfg_request[0] <= tile_access;
      if (tile_access) begin
        cfg_request[1] <= command_write;
        cfg_request[2] <= !command_addr[15];
        cfg_request[5:3] <= command_addr[14:12];
        cfg_request[15:6] <= word;
        cfg_request[31:16] <= command_data;
      end
    end
  end

  assign cfg = {adaptive, threshold, cfg_request};

  // tile read-back
  always @(posedge clk) begin
    read_back <= rd_west | rd_east;
  end

  // the addressed tile's answer reaches read_back three cycles after the
  // request, so the count only bounds the wait if no answer comes
  wire answer = waiting && read_back[0];
  wire timeout = waiting && (wait_count == 3'd7);
  wire finish_now = pending[2] && !tile_read;
  wire finish_wait = waiting && (!core_reset_n || answer || timeout);

  always @(posedge clk) begin
    if (tile_read) begin
      wait_count <= 3'd0;
    end else if (waiting) begin
      wait_count <= wait_count + 3'd1;
    end
  end

  // handshake
  always @(posedge clk) begin
    ack <= request_sync && (ack || finish_now || finish_wait);
    pending <= {pending[1:0], start} & {3{request_sync}};
    waiting <= request_sync && (tile_read || (waiting && !finish_wait));
  end

  // response, held while ack is high
  always @(posedge clk) begin
    if (finish_now) begin
      response_error <= !execute;
      response_data <= (execute && top_hit && !command_write) ? top_read_data : 32'd0;
    end else if (finish_wait) begin
      response_error <= !core_reset_n || !answer || read_back[1];
      response_data <= (core_reset_n && answer && !read_back[1]) ? {16'd0, read_back[17:2]} : 32'd0;
    end
  end

endmodule
