`timescale 1ns/1ps

module xcheck_tb;

  parameter TILE_CHAINS = 13;
  parameter TOP_CHAINS = 6;

  localparam HOLD_CYCLES = 72;
  localparam CHECK_CYCLES = 200;

  reg clk;
  reg apb_clk;
  reg rst_n;
  reg cnt_rst_n;
  reg apb_rst_n;
  reg test_wrstn;

  wire [31:0]   link_credit;
  wire [7:0]    link_up;
  wire [31:0]   xbar_req_valid;
  wire [191:0]  xbar_req_port;
  wire [7:0]    xbar_valid;
  wire [1023:0] xbar_data;
  wire [15:0]   xbar_vc;
  wire [7:0]    xbar_head;
  wire [7:0]    xbar_tail;
  wire [47:0]   xbar_port;
  wire [7:0]    xbar_nonmin;
  wire [7:0]    xbar_crc_err;
  wire [319:0]  xchg_delta_out;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          test_wso;
  wire          test_shift_phase;
  wire [8*TILE_CHAINS-1:0] test_scan_out;
  wire [TOP_CHAINS-1:0]    test_top_scan_out;

  // known inputs
  rip_top dut (
    .link0_valid       (1'b0),
    .link0_vc          (2'd0),
    .link0_head        (1'b0),
    .link0_tail        (1'b0),
    .link0_data        (128'd0),
    .link0_crc         (32'd0),
    .link0_credit      (link_credit[3:0]),
    .link0_up          (link_up[0]),
    .link1_valid       (1'b0),
    .link1_vc          (2'd0),
    .link1_head        (1'b0),
    .link1_tail        (1'b0),
    .link1_data        (128'd0),
    .link1_crc         (32'd0),
    .link1_credit      (link_credit[7:4]),
    .link1_up          (link_up[1]),
    .link2_valid       (1'b0),
    .link2_vc          (2'd0),
    .link2_head        (1'b0),
    .link2_tail        (1'b0),
    .link2_data        (128'd0),
    .link2_crc         (32'd0),
    .link2_credit      (link_credit[11:8]),
    .link2_up          (link_up[2]),
    .link3_valid       (1'b0),
    .link3_vc          (2'd0),
    .link3_head        (1'b0),
    .link3_tail        (1'b0),
    .link3_data        (128'd0),
    .link3_crc         (32'd0),
    .link3_credit      (link_credit[15:12]),
    .link3_up          (link_up[3]),
    .link4_valid       (1'b0),
    .link4_vc          (2'd0),
    .link4_head        (1'b0),
    .link4_tail        (1'b0),
    .link4_data        (128'd0),
    .link4_crc         (32'd0),
    .link4_credit      (link_credit[19:16]),
    .link4_up          (link_up[4]),
    .link5_valid       (1'b0),
    .link5_vc          (2'd0),
    .link5_head        (1'b0),
    .link5_tail        (1'b0),
    .link5_data        (128'd0),
    .link5_crc         (32'd0),
    .link5_credit      (link_credit[23:20]),
    .link5_up          (link_up[5]),
    .link6_valid       (1'b0),
    .link6_vc          (2'd0),
    .link6_head        (1'b0),
    .link6_tail        (1'b0),
    .link6_data        (128'd0),
    .link6_crc         (32'd0),
    .link6_credit      (link_credit[27:24]),
    .link6_up          (link_up[6]),
    .link7_valid       (1'b0),
    .link7_vc          (2'd0),
    .link7_head        (1'b0),
    .link7_tail        (1'b0),
    .link7_data        (128'd0),
    .link7_crc         (32'd0),
    .link7_credit      (link_credit[31:28]),
    .link7_up          (link_up[7]),
    .xbar0_req_valid   (xbar_req_valid[3:0]),
    .xbar0_req_port    (xbar_req_port[23:0]),
    .xbar0_req_ready   (4'd0),
    .xbar0_valid       (xbar_valid[0]),
    .xbar0_data        (xbar_data[127:0]),
    .xbar0_vc          (xbar_vc[1:0]),
    .xbar0_head        (xbar_head[0]),
    .xbar0_tail        (xbar_tail[0]),
    .xbar0_port        (xbar_port[5:0]),
    .xbar0_nonmin      (xbar_nonmin[0]),
    .xbar0_crc_err     (xbar_crc_err[0]),
    .xbar1_req_valid   (xbar_req_valid[7:4]),
    .xbar1_req_port    (xbar_req_port[47:24]),
    .xbar1_req_ready   (4'd0),
    .xbar1_valid       (xbar_valid[1]),
    .xbar1_data        (xbar_data[255:128]),
    .xbar1_vc          (xbar_vc[3:2]),
    .xbar1_head        (xbar_head[1]),
    .xbar1_tail        (xbar_tail[1]),
    .xbar1_port        (xbar_port[11:6]),
    .xbar1_nonmin      (xbar_nonmin[1]),
    .xbar1_crc_err     (xbar_crc_err[1]),
    .xbar2_req_valid   (xbar_req_valid[11:8]),
    .xbar2_req_port    (xbar_req_port[71:48]),
    .xbar2_req_ready   (4'd0),
    .xbar2_valid       (xbar_valid[2]),
    .xbar2_data        (xbar_data[383:256]),
    .xbar2_vc          (xbar_vc[5:4]),
    .xbar2_head        (xbar_head[2]),
    .xbar2_tail        (xbar_tail[2]),
    .xbar2_port        (xbar_port[17:12]),
    .xbar2_nonmin      (xbar_nonmin[2]),
    .xbar2_crc_err     (xbar_crc_err[2]),
    .xbar3_req_valid   (xbar_req_valid[15:12]),
    .xbar3_req_port    (xbar_req_port[95:72]),
    .xbar3_req_ready   (4'd0),
    .xbar3_valid       (xbar_valid[3]),
    .xbar3_data        (xbar_data[511:384]),
    .xbar3_vc          (xbar_vc[7:6]),
    .xbar3_head        (xbar_head[3]),
    .xbar3_tail        (xbar_tail[3]),
    .xbar3_port        (xbar_port[23:18]),
    .xbar3_nonmin      (xbar_nonmin[3]),
    .xbar3_crc_err     (xbar_crc_err[3]),
    .xbar4_req_valid   (xbar_req_valid[19:16]),
    .xbar4_req_port    (xbar_req_port[119:96]),
    .xbar4_req_ready   (4'd0),
    .xbar4_valid       (xbar_valid[4]),
    .xbar4_data        (xbar_data[639:512]),
    .xbar4_vc          (xbar_vc[9:8]),
    .xbar4_head        (xbar_head[4]),
    .xbar4_tail        (xbar_tail[4]),
    .xbar4_port        (xbar_port[29:24]),
    .xbar4_nonmin      (xbar_nonmin[4]),
    .xbar4_crc_err     (xbar_crc_err[4]),
    .xbar5_req_valid   (xbar_req_valid[23:20]),
    .xbar5_req_port    (xbar_req_port[143:120]),
    .xbar5_req_ready   (4'd0),
    .xbar5_valid       (xbar_valid[5]),
    .xbar5_data        (xbar_data[767:640]),
    .xbar5_vc          (xbar_vc[11:10]),
    .xbar5_head        (xbar_head[5]),
    .xbar5_tail        (xbar_tail[5]),
    .xbar5_port        (xbar_port[35:30]),
    .xbar5_nonmin      (xbar_nonmin[5]),
    .xbar5_crc_err     (xbar_crc_err[5]),
    .xbar6_req_valid   (xbar_req_valid[27:24]),
    .xbar6_req_port    (xbar_req_port[167:144]),
    .xbar6_req_ready   (4'd0),
    .xbar6_valid       (xbar_valid[6]),
    .xbar6_data        (xbar_data[895:768]),
    .xbar6_vc          (xbar_vc[13:12]),
    .xbar6_head        (xbar_head[6]),
    .xbar6_tail        (xbar_tail[6]),
    .xbar6_port        (xbar_port[41:36]),
    .xbar6_nonmin      (xbar_nonmin[6]),
    .xbar6_crc_err     (xbar_crc_err[6]),
    .xbar7_req_valid   (xbar_req_valid[31:28]),
    .xbar7_req_port    (xbar_req_port[191:168]),
    .xbar7_req_ready   (4'd0),
    .xbar7_valid       (xbar_valid[7]),
    .xbar7_data        (xbar_data[1023:896]),
    .xbar7_vc          (xbar_vc[15:14]),
    .xbar7_head        (xbar_head[7]),
    .xbar7_tail        (xbar_tail[7]),
    .xbar7_port        (xbar_port[47:42]),
    .xbar7_nonmin      (xbar_nonmin[7]),
    .xbar7_crc_err     (xbar_crc_err[7]),
    .xchg_delta_out      (xchg_delta_out),
    .xchg_delta_in       (448'd0),
    .apb_clk             (apb_clk),
    .apb_rst_n           (apb_rst_n),
    .apb_psel            (1'b0),
    .apb_penable         (1'b0),
    .apb_pwrite          (1'b0),
    .apb_paddr           (16'd0),
    .apb_pwdata          (32'd0),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .test_wrck           (1'b0),
    .test_wrstn          (test_wrstn),
    .test_wsi            (1'b0),
    .test_wso            (test_wso),
    .test_selectwir      (1'b0),
    .test_shiftwr        (1'b0),
    .test_capturewr      (1'b0),
    .test_updatewr       (1'b0),
    .test_shift_phase    (test_shift_phase),
    .test_scan_run       (1'b0),
    .test_scan_in        ({TILE_CHAINS{1'b0}}),
    .test_scan_out       (test_scan_out),
    .test_top_scan_in    ({TOP_CHAINS{1'b0}}),
    .test_top_scan_out   (test_top_scan_out),
    .clk                 (clk),
    .rst_n               (rst_n),
    .cnt_rst_n           (cnt_rst_n)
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

  // control outputs

  localparam CONTROLS = 8 * 4 + 6;

  integer first_unknown [0:CONTROLS-1];
  string control_name [0:CONTROLS-1];
  integer cycle;
  integer k;
  integer errors;

  function control_unknown(input integer index);
    integer tile;
    begin
      tile = index / 4;
      if (index < 32)
        case (index % 4)
          0: control_unknown = ^link_up[tile] === 1'bx;
          1: control_unknown = ^link_credit[4*tile +: 4] === 1'bx;
          2: control_unknown = ^xbar_req_valid[4*tile +: 4] === 1'bx;
          default: control_unknown = ^xbar_valid[tile] === 1'bx;
        endcase
      else
        case (index)
          32: control_unknown = ^apb_pready === 1'bx;
          33: control_unknown = ^apb_pslverr === 1'bx;
          34: control_unknown = ^test_shift_phase === 1'bx;
          35: control_unknown = ^test_wso === 1'bx;
          36: control_unknown = ^xchg_delta_out === 1'bx;
          default: control_unknown = 1'b0;
        endcase
    end
  endfunction

  initial begin
    for (k = 0; k < 8; k = k + 1) begin
      control_name[4*k]     = $sformatf("link%0d_up", k);
      control_name[4*k + 1] = $sformatf("link%0d_credit", k);
      control_name[4*k + 2] = $sformatf("xbar%0d_req_valid", k);
      control_name[4*k + 3] = $sformatf("xbar%0d_valid", k);
    end
    control_name[32] = "apb_pready";
    control_name[33] = "apb_pslverr";
    control_name[34] = "test_shift_phase";
    control_name[35] = "test_wso";
    // xchg_delta_out has no valid and is added into every group's counters each cycle
    control_name[36] = "xchg_delta_out";
    control_name[37] = "";
    for (k = 0; k < CONTROLS; k = k + 1)
      first_unknown[k] = -1;
  end

  task report_data(input string name, input integer unknown_bits, input integer width);
    if (unknown_bits != 0)
      $display("data output %s: %0d of %0d bits unknown", name, unknown_bits, width);
  endtask

  function integer count_unknown(input [1023:0] value, input integer width);
    integer b;
    begin
      count_unknown = 0;
      for (b = 0; b < width; b = b + 1)
        if (value[b] === 1'bx || value[b] === 1'bz)
          count_unknown = count_unknown + 1;
    end
  endfunction

  // power-up with every reset asserted

  initial begin
    rst_n = 0;
    cnt_rst_n = 0;
    apb_rst_n = 0;
    test_wrstn = 0;
    if ($test$plusargs("omit_rst_n"))
      rst_n = 1;
    if ($test$plusargs("omit_cnt_rst_n"))
      cnt_rst_n = 1;
    if ($test$plusargs("omit_apb_rst_n"))
      apb_rst_n = 1;
    if ($test$plusargs("omit_test_wrstn"))
      test_wrstn = 1;
    errors = 0;

    for (cycle = 0; cycle < HOLD_CYCLES; cycle = cycle + 1)
      @(negedge clk);
    rst_n = 1;
    cnt_rst_n = 1;
    apb_rst_n = 1;
    test_wrstn = 1;

    for (cycle = HOLD_CYCLES; cycle < HOLD_CYCLES + CHECK_CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      for (k = 0; k < CONTROLS - 1; k = k + 1)
        if (first_unknown[k] < 0 && control_unknown(k))
          first_unknown[k] = cycle;
    end

    for (k = 0; k < CONTROLS - 1; k = k + 1)
      if (first_unknown[k] >= 0) begin
        errors = errors + 1;
        $display("error: %s unknown %0d cycles after the resets were released", control_name[k],
                 first_unknown[k] - HOLD_CYCLES);
      end
    $display("%0d control outputs known in every cycle from the release of the resets to %0d cycles after it",
             CONTROLS - 1 - errors, CHECK_CYCLES);

    report_data("xbar_req_port", count_unknown(xbar_req_port, 192), 192);
    report_data("xbar_data", count_unknown(xbar_data, 1024), 1024);
    report_data("xbar_vc", count_unknown(xbar_vc, 16), 16);
    report_data("xbar_head", count_unknown(xbar_head, 8), 8);
    report_data("xbar_tail", count_unknown(xbar_tail, 8), 8);
    report_data("xbar_port", count_unknown(xbar_port, 48), 48);
    report_data("xbar_nonmin", count_unknown(xbar_nonmin, 8), 8);
    report_data("xbar_crc_err", count_unknown(xbar_crc_err, 8), 8);
    report_data("apb_prdata", count_unknown(apb_prdata, 32), 32);
    report_data("test_scan_out", count_unknown(test_scan_out, 8 * TILE_CHAINS), 8 * TILE_CHAINS);
    report_data("test_top_scan_out", count_unknown(test_top_scan_out, TOP_CHAINS), TOP_CHAINS);

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL (%0d control outputs unknown)", errors);
    $finish;
  end

endmodule
