module rip_clkctl (
  input  wire       clk,
  input  wire       test_wrstn,
  input  wire [2:0] instruction,
  input  wire       update_toggle,
  input  wire       test_scan_run,
  output reg        test_shift_phase,
  output reg        scan_enable,
  output wire       stagger,
  output reg        test_clock_select,
  output wire [3:0] pair_clk,
  output wire       top_clk
);

  wire       wrapper_running;
  wire       toggle_sync;
  reg        toggle_seen;
  reg  [2:0] mode;
  reg  [1:0] divider;
  reg  [2:0] phase_pulse;
  reg  [1:0] capture_left;
  reg  [3:0] gate_enable;

  // wrapper state into clk
  rip_sync u_wrstn_sync (
    .clk (clk),
    .d   (test_wrstn),
    .q   (wrapper_running)
  );

  rip_sync u_toggle_sync (
    .clk (clk),
    .d   (update_toggle),
    .q   (toggle_sync)
  );

  // the instruction is stable from its update edge onwards, so it is taken
  // when the update toggle has passed the synchronizer
  wire update_seen = toggle_sync ^ toggle_seen;

  always @(posedge clk) begin
    toggle_seen <= toggle_sync;
  end

  always @(posedge clk) begin
    if (!wrapper_running) begin
      mode <= 3'b000;
    end else if (update_seen) begin
      mode <= instruction;
    end
  end

  wire shift_mode = (mode[1:0] == 2'b01);
  wire capture_mode = (mode[1:0] == 2'b10);
  wire func_mode = !shift_mode && !capture_mode;

  assign stagger = shift_mode && mode[2];

  // shift divider
  always @(posedge clk) begin
    if (shift_mode) begin
      divider <= divider + 2'd1;
    end else begin
      divider <= 2'd0;
    end
  end

  always @(posedge clk) begin
    test_shift_phase <= shift_mode && (divider == 2'd3);
  end

  // test_scan_run is taken once per period, so a period is issued whole
  wire shift_start = shift_mode && (divider == 2'd2) && test_scan_run;

  always @(posedge clk) begin
    phase_pulse <= {phase_pulse[1:0], shift_start};
  end

  // capture window
  always @(posedge clk) begin
    if (!wrapper_running) begin
      capture_left <= 2'd0;
    end else if (update_seen && (instruction[1:0] == 2'b10)) begin
      capture_left <= 2'd2;
    end else if (capture_left != 2'd0) begin
      capture_left <= capture_left - 2'd1;
    end
  end

  // gate enables
  wire gate_open = !wrapper_running || func_mode || (capture_left != 2'd0);

  always @(posedge clk) begin
    gate_enable[0] <= gate_open || shift_start;
    gate_enable[1] <= gate_open || (stagger ? phase_pulse[0] : shift_start);
    gate_enable[2] <= gate_open || (stagger ? phase_pulse[1] : shift_start);
    gate_enable[3] <= gate_open || (stagger ? phase_pulse[2] : shift_start);
  end

  always @(posedge clk) begin
    scan_enable <= wrapper_running && shift_mode;
    test_clock_select <= wrapper_running && !func_mode;
  end

  // clock gates
  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : pair
      rip_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable[p]),
        .test_enable (1'b0),
        .gated_clk   (pair_clk[p])
      );
    end
  endgenerate

  rip_clock_gate u_gate_top (
    .clk         (clk),
    .enable      (gate_enable[0]),
    .test_enable (1'b0),
    .gated_clk   (top_clk)
  );

endmodule
