`timescale 1ns/1ps

module scan_tb;

  parameter int TILE_CHAINS = 13;
  parameter int TOP_CHAINS = 6;

  localparam int TILES = 8;
  localparam int MAX_SAMPLES = 4096;
  localparam int RANDOM_BITS = 64;
  localparam logic [2:0] WIR_FUNC = 3'b000;
  localparam logic [2:0] WIR_SHIFT = 3'b001;
  localparam logic [2:0] WIR_CAPTURE = 3'b010;
  localparam logic [2:0] WIR_STAGGER = 3'b100;

  logic clk;
  logic apb_clk;
  logic rst_n;
  logic cnt_rst_n;
  logic apb_rst_n;
  logic test_wrck;
  logic test_wrstn;
  logic test_wsi;
  logic test_wso;
  logic test_selectwir;
  logic test_shiftwr;
  logic test_capturewr;
  logic test_updatewr;
  logic test_shift_phase;
  logic test_scan_run;
  logic [TILE_CHAINS-1:0]       test_scan_in;
  logic [TILES*TILE_CHAINS-1:0] test_scan_out;
  logic [TOP_CHAINS-1:0]        test_top_scan_in;
  logic [TOP_CHAINS-1:0]        test_top_scan_out;

  // functional inputs held at zero
  rip_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .cnt_rst_n          (cnt_rst_n),
    .link0_valid       (1'b0),
    .link0_vc          (2'd0),
    .link0_head        (1'b0),
    .link0_tail        (1'b0),
    .link0_data        (128'd0),
    .link0_crc         (32'd0),
    .link1_valid       (1'b0),
    .link1_vc          (2'd0),
    .link1_head        (1'b0),
    .link1_tail        (1'b0),
    .link1_data        (128'd0),
    .link1_crc         (32'd0),
    .link2_valid       (1'b0),
    .link2_vc          (2'd0),
    .link2_head        (1'b0),
    .link2_tail        (1'b0),
    .link2_data        (128'd0),
    .link2_crc         (32'd0),
    .link3_valid       (1'b0),
    .link3_vc          (2'd0),
    .link3_head        (1'b0),
    .link3_tail        (1'b0),
    .link3_data        (128'd0),
    .link3_crc         (32'd0),
    .link4_valid       (1'b0),
    .link4_vc          (2'd0),
    .link4_head        (1'b0),
    .link4_tail        (1'b0),
    .link4_data        (128'd0),
    .link4_crc         (32'd0),
    .link5_valid       (1'b0),
    .link5_vc          (2'd0),
    .link5_head        (1'b0),
    .link5_tail        (1'b0),
    .link5_data        (128'd0),
    .link5_crc         (32'd0),
    .link6_valid       (1'b0),
    .link6_vc          (2'd0),
    .link6_head        (1'b0),
    .link6_tail        (1'b0),
    .link6_data        (128'd0),
    .link6_crc         (32'd0),
    .link7_valid       (1'b0),
    .link7_vc          (2'd0),
    .link7_head        (1'b0),
    .link7_tail        (1'b0),
    .link7_data        (128'd0),
    .link7_crc         (32'd0),
    .xbar0_req_ready   (4'd0),
    .xbar1_req_ready   (4'd0),
    .xbar2_req_ready   (4'd0),
    .xbar3_req_ready   (4'd0),
    .xbar4_req_ready   (4'd0),
    .xbar5_req_ready   (4'd0),
    .xbar6_req_ready   (4'd0),
    .xbar7_req_ready   (4'd0),
    .xchg_delta_in      (448'd0),
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_rst_n),
    .apb_psel           (1'b0),
    .apb_penable        (1'b0),
    .apb_pwrite         (1'b0),
    .apb_paddr          (16'd0),
    .apb_pwdata         (32'd0),
    .test_wrck          (test_wrck),
    .test_wrstn         (test_wrstn),
    .test_wsi           (test_wsi),
    .test_wso           (test_wso),
    .test_selectwir     (test_selectwir),
    .test_shiftwr       (test_shiftwr),
    .test_capturewr     (test_capturewr),
    .test_updatewr      (test_updatewr),
    .test_shift_phase   (test_shift_phase),
    .test_scan_run      (test_scan_run),
    .test_scan_in       (test_scan_in),
    .test_scan_out      (test_scan_out),
    .test_top_scan_in   (test_top_scan_in),
    .test_top_scan_out  (test_top_scan_out)
  );

  initial begin
    clk = 0;
    forever #0.4545 clk = ~clk;
  end

  initial begin
    apb_clk = 0;
    #1.3;
    forever #5.0 apb_clk = ~apb_clk;
  end

  string run_name;
  int errors;
  int error_lines;

  function void fail(string text);
    errors++;
    if (error_lines < 40) begin
      error_lines++;
      $display("error: %s: %0.3f ns: %s", run_name, $realtime, text);
    end
  endfunction

  // chain lengths from the stitch reports

  int tile_length[TILE_CHAINS];
  int top_length[TOP_CHAINS];
  bit top_known;
  int longest;

  task automatic read_chains();
    string file_name;
    string level;
    int file;
    int chain;
    int length;
    int tile_seen;
    int top_seen;
    if (!$value$plusargs("chains=%s", file_name)) begin
      fail("no +chains=FILE given");
      return;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", file_name));
      return;
    end
    while ($fscanf(file, "%s %d %d", level, chain, length) == 3) begin
      if (level == "tile" && chain >= 0 && chain < TILE_CHAINS) begin
        tile_length[chain] = length;
        tile_seen++;
      end else if (level == "top" && chain >= 0 && chain < TOP_CHAINS) begin
        top_length[chain] = length;
        top_seen++;
      end else
        fail($sformatf("%s lists %s chain %0d, the netlist has no such chain", file_name, level, chain));
      if (length > longest)
        longest = length;
    end
    $fclose(file);
    if (tile_seen != TILE_CHAINS)
      fail($sformatf("%0d tile chains in the stitch report, the netlist has %0d", tile_seen, TILE_CHAINS));
    top_known = top_seen == TOP_CHAINS;
    if (!top_known)
      fail($sformatf("%0d top chains in the stitch report, the netlist has %0d", top_seen, TOP_CHAINS));
  endtask

  // wrapper access

  task automatic wrck_cycle(bit select, bit shift, bit capture, bit update, bit serial_in,
                            output logic serial_out);
    test_selectwir = select;
    test_shiftwr = shift;
    test_capturewr = capture;
    test_updatewr = update;
    test_wsi = serial_in;
    #4.0;
    serial_out = test_wso;
    #1.0;
    test_wrck = 1;
    #5.0;
    test_wrck = 0;
  endtask

  task automatic wir_load(logic [2:0] instruction);
    logic unused;
    for (int b = 0; b < 3; b++)
      wrck_cycle(1, 1, 0, 0, instruction[b], unused);
    wrck_cycle(1, 0, 0, 1, 0, unused);
    wrck_cycle(1, 0, 0, 0, 0, unused);
  endtask

  task automatic wir_check(logic [2:0] expected);
    logic [2:0] seen;
    logic serial_out;
    wrck_cycle(1, 0, 1, 0, 0, serial_out);
    for (int b = 0; b < 3; b++) begin
      wrck_cycle(1, 1, 0, 0, 0, serial_out);
      seen[b] = serial_out;
    end
    wrck_cycle(1, 0, 0, 0, 0, serial_out);
    if (seen !== expected)
      fail($sformatf("WIR reads %b, %b was loaded", seen, expected));
    else
      $display("%s: WIR reads back %b", run_name, seen);
  endtask

  // bits sent through the bypass register come out one test_wrck later
  task automatic bypass_check(int length);
    logic sent;
    logic seen;
    int wrong;
    sent = 0;
    wrck_cycle(0, 1, 0, 0, 0, seen);
    for (int b = 0; b < length; b++) begin
      logic bit_in;
      bit_in = 1'($urandom());
      wrck_cycle(0, 1, 0, 0, bit_in, seen);
      if (seen !== sent)
        wrong++;
      sent = bit_in;
    end
    wrck_cycle(0, 0, 0, 0, 0, seen);
    if (wrong != 0)
      fail($sformatf("bypass register: %0d of %0d bits wrong", wrong, length));
    else
      $display("%s: bypass register passes %0d bits", run_name, length);
  endtask

  // the WIR shift stage is a three-bit delay line
  task automatic wir_shift_check(int length);
    logic [2:0] line;
    logic seen;
    int wrong;
    line = 3'bxxx;
    for (int b = 0; b < length; b++) begin
      logic bit_in;
      bit_in = 1'($urandom());
      wrck_cycle(1, 1, 0, 0, bit_in, seen);
      if (b >= 3 && seen !== line[0])
        wrong++;
      line = {bit_in, line[2:1]};
    end
    wrck_cycle(1, 0, 0, 0, 0, seen);
    if (wrong != 0)
      fail($sformatf("WIR shift stage: %0d of %0d bits wrong", wrong, length - 3));
    else
      $display("%s: WIR shift stage passes %0d bits", run_name, length - 3);
  endtask

  // shift periods

  logic [TILE_CHAINS-1:0] tile_data[MAX_SAMPLES];
  logic [TOP_CHAINS-1:0]  top_data[MAX_SAMPLES];
  int tile_compared[TILE_CHAINS];
  int top_compared[TOP_CHAINS];
  int tile_wrong[TILE_CHAINS];
  int top_wrong[TOP_CHAINS];
  int tile_differs;
  int phase_errors;
  int unknown_periods;

  // returns at the falling edge of the cycle in which test_shift_phase is high
  task automatic wait_shift_phase(int limit);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("test_shift_phase not high within %0d cycles", limit));
        return;
      end
      if ($isunknown(test_shift_phase))
        fail("test_shift_phase unknown");
    end while (test_shift_phase !== 1'b1);
  endtask

  task automatic next_shift_phase();
    for (int k = 1; k <= 3; k++) begin
      @(negedge clk);
      if (test_shift_phase !== 1'b0)
        phase_errors++;
    end
    @(negedge clk);
    if (test_shift_phase !== 1'b1)
      phase_errors++;
  endtask

  task automatic make_patterns(string kind, output int samples);
    int segment;
    segment = longest + 4;
    samples = 0;
    for (int part = 0; part < kind.len(); part++) begin
      int length;
      length = kind[part] == "r" ? RANDOM_BITS : segment;
      for (int k = 0; k < length && samples < MAX_SAMPLES; k++) begin
        if (kind[part] == "0") begin
          tile_data[samples] = '0;
          top_data[samples] = '0;
        end else if (kind[part] == "1") begin
          tile_data[samples] = '1;
          top_data[samples] = '1;
        end else begin
          tile_data[samples] = TILE_CHAINS'({$urandom(), $urandom()});
          top_data[samples] = TOP_CHAINS'($urandom());
        end
        samples++;
      end
    end
  endtask

  // data sampled at phase-0 edge e leaves a tile chain of length L after edge e + L + 1,
  // and a top chain after edge e + L - 1
  // patterns are strings in which 0 and 1 fill a chain and r is a burst of random bits
  // a random burst shorter than the chain keeps the run short, and every bit still passes every flop
  task automatic flush(string name, string kind, int run_percent, bit known_start);
    int samples;
    int issued;
    int driven;
    bit run_last;
    logic [TILES*TILE_CHAINS-1:0] tile_out_last;
    logic [TOP_CHAINS-1:0]        top_out_last;

    make_patterns(kind, samples);
    issued = 0;
    driven = 0;
    run_last = 0;
    wait_shift_phase(64);
    tile_out_last = test_scan_out;
    top_out_last = test_top_scan_out;
    while (issued < samples + longest + 2) begin
      bit run;

      // outputs
      if ((known_start || issued > longest + 2)
          && ($isunknown(test_scan_out) || (top_known && $isunknown(test_top_scan_out)))) begin
        string chains;
        chains = "";
        for (int c = 0; c < TILES * TILE_CHAINS; c++)
          if ($isunknown(test_scan_out[c]))
            chains = $sformatf("%s %0d.%0d", chains, c / TILE_CHAINS, c % TILE_CHAINS);
        for (int c = 0; c < TOP_CHAINS; c++)
          if (top_known && $isunknown(test_top_scan_out[c]))
            chains = $sformatf("%s top.%0d", chains, c);
        unknown_periods++;
        fail($sformatf("%s: unknown after issued period %0d on tile.chain%s", name, issued, chains));
      end
      if (run_last) begin
        issued++;
        for (int c = 0; c < TILE_CHAINS; c++) begin
          int j;
          j = issued - tile_length[c] - 2;
          if (j >= 0 && j < driven) begin
            logic expected;
            expected = tile_data[j][c] ^ tile_length[c][0];
            tile_compared[c]++;
            for (int t = 0; t < TILES; t++)
              if (test_scan_out[t * TILE_CHAINS + c] !== expected) begin
                tile_wrong[c]++;
                fail($sformatf("%s: tile %0d chain %0d gives %b after issued period %0d, expected %b",
                               name, t, c, test_scan_out[t * TILE_CHAINS + c], issued, expected));
              end
          end
        end
        if (top_known)
          for (int c = 0; c < TOP_CHAINS; c++) begin
            int j;
            j = issued - top_length[c];
            if (j >= 0 && j < driven) begin
              logic expected;
              expected = top_data[j][c] ^ top_length[c][0];
              top_compared[c]++;
              if (test_top_scan_out[c] !== expected) begin
                top_wrong[c]++;
                fail($sformatf("%s: top chain %0d gives %b after issued period %0d, expected %b",
                               name, c, test_top_scan_out[c], issued, expected));
              end
            end
          end
        if (issued > longest + 2)
          for (int t = 1; t < TILES; t++)
            if (test_scan_out[t * TILE_CHAINS +: TILE_CHAINS] !== test_scan_out[TILE_CHAINS-1:0]) begin
              tile_differs++;
              fail($sformatf("%s: tile %0d gives %b, tile 0 gives %b", name, t,
                             test_scan_out[t * TILE_CHAINS +: TILE_CHAINS], test_scan_out[TILE_CHAINS-1:0]));
            end
      end else if (test_scan_out !== tile_out_last || test_top_scan_out !== top_out_last)
        fail($sformatf("%s: chain outputs changed in a period that was not issued", name));
      tile_out_last = test_scan_out;
      top_out_last = test_top_scan_out;
      if ($test$plusargs("progress") && run_last && issued % 100 == 0)
        $display("%s: %s: issued period %0d", run_name, name, issued);

      // run and data of the next period change only in this cycle
      run = driven < samples ? $urandom_range(99) < run_percent : 1'b1;
      test_scan_run <= run;
      if (run && driven < samples) begin
        test_scan_in <= tile_data[driven];
        test_top_scan_in <= top_data[driven];
        driven++;
      end else if (run) begin
        test_scan_in <= '0;
        test_top_scan_in <= '0;
      end else begin
        test_scan_in <= TILE_CHAINS'({$urandom(), $urandom()});
        test_top_scan_in <= TOP_CHAINS'($urandom());
      end
      run_last = run;
      next_shift_phase();
    end
    test_scan_run <= 0;
    next_shift_phase();
    next_shift_phase();
    $display("%s: %s: %0d samples (%s) in %0d issued periods", run_name, name, samples, kind, issued);
  endtask

  task automatic fill(int periods);
    wait_shift_phase(64);
    repeat (periods) begin
      test_scan_run <= 1;
      test_scan_in <= '0;
      test_top_scan_in <= '0;
      next_shift_phase();
    end
    test_scan_run <= 0;
    next_shift_phase();
    next_shift_phase();
  endtask

  task automatic report();
    for (int c = 0; c < TILE_CHAINS; c++)
      $display("%s: tile chain %2d: %3d flops, %5d periods compared, %0d wrong bits in 8 tiles: %s",
               run_name, c, tile_length[c], tile_compared[c], tile_wrong[c],
               tile_wrong[c] == 0 && tile_compared[c] > 0 ? "PASS" : "FAIL");
    for (int c = 0; c < TOP_CHAINS; c++)
      $display("%s: top chain %2d: %3d flops, %5d periods compared, %0d wrong bits: %s",
               run_name, c, top_length[c], top_compared[c], top_wrong[c],
               top_known && top_wrong[c] == 0 && top_compared[c] > 0 ? "PASS" : "FAIL");
    for (int c = 0; c < TILE_CHAINS; c++)
      if (tile_compared[c] == 0)
        fail($sformatf("tile chain %0d was not compared", c));
    if (top_known)
      for (int c = 0; c < TOP_CHAINS; c++)
        if (top_compared[c] == 0)
          fail($sformatf("top chain %0d was not compared", c));
    if (phase_errors != 0)
      fail($sformatf("test_shift_phase off its four-cycle period %0d times", phase_errors));
    $display("%s: %0d tile chains, %0d top chains, tiles differing in %0d periods, unknown outputs in %0d periods, %0d errors",
             run_name, TILE_CHAINS, TOP_CHAINS, tile_differs, unknown_periods, errors);
  endtask

  task automatic power_up();
    rst_n = 0;
    cnt_rst_n = 0;
    apb_rst_n = 0;
    test_wrstn = 0;
    test_wrck = 0;
    test_wsi = 0;
    test_selectwir = 0;
    test_shiftwr = 0;
    test_capturewr = 0;
    test_updatewr = 0;
    test_scan_run = 0;
    test_scan_in = '0;
    test_top_scan_in = '0;
    repeat (8) @(negedge clk);
    apb_rst_n = 1;
    test_wrstn = 1;
    repeat (64) @(negedge clk);
    rst_n = 1;
    cnt_rst_n = 1;
    repeat (16) @(negedge clk);
    if (test_shift_phase !== 1'b0)
      fail("test_shift_phase not low after reset");
  endtask

  // runs

  initial begin
    if (!$value$plusargs("run=%s", run_name))
      run_name = "stagger";
    read_chains();
    power_up();
    wir_check(WIR_FUNC);
    // staggered shift
    if (run_name == "stagger") begin
      wir_load(WIR_SHIFT | WIR_STAGGER);
      wir_check(WIR_SHIFT | WIR_STAGGER);
      bypass_check(24);
      wir_shift_check(27);
      flush("stagger", "01r", 90, 0);
    end

    // aligned shift
    else if (run_name == "aligned") begin
      wir_load(WIR_SHIFT | WIR_STAGGER);
      repeat (40) @(negedge clk);
      wir_load(WIR_SHIFT);
      wir_check(WIR_SHIFT);
      flush("aligned", "01r", 90, 0);
    end

    // capture
    else if (run_name == "capture") begin
      wir_load(WIR_SHIFT | WIR_STAGGER);
      fill(longest + 2);
      wir_load(WIR_CAPTURE);
      wir_check(WIR_CAPTURE);
      if (test_shift_phase !== 1'b0)
        fail("test_shift_phase high in CAPTURE");
      wir_load(WIR_SHIFT | WIR_STAGGER);
      flush("unload", "1r", 90, 1);
    end

    else
      fail($sformatf("no run named %s", run_name));

    wir_load(WIR_FUNC);
    wir_check(WIR_FUNC);
    if (test_shift_phase !== 1'b0)
      fail("test_shift_phase high in FUNC");

    report();
    if (errors == 0)
      $display("%s: SCAN PASS", run_name);
    else
      $display("%s: SCAN FAIL (%0d errors)", run_name, errors);
    $finish;
  end

  initial begin
    #1ms;
    $display("error: %s: watchdog", run_name);
    $display("%s: SCAN FAIL", run_name);
    $finish;
  end

endmodule
