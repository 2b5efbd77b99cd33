module rip_wir (
  input  wire       test_wrck,
  input  wire       test_wrstn,
  input  wire       test_wsi,
  input  wire       test_selectwir,
  input  wire       test_shiftwr,
  input  wire       test_capturewr,
  input  wire       test_updatewr,
  output wire       test_wso,
  output reg  [2:0] instruction,
  output reg        update_toggle
);

  reg [2:0] shift_stage;
  reg       bypass;

  // shift stage
  always @(posedge test_wrck or negedge test_wrstn) begin
    if (!test_wrstn) begin
      shift_stage <= 3'b000;
    end else if (test_selectwir && test_capturewr) begin
      shift_stage <= instruction;
    end else if (test_selectwir && test_shiftwr) begin
      shift_stage <= {test_wsi, shift_stage[2:1]};
    end
  end

  // update stage
  always @(posedge test_wrck or negedge test_wrstn) begin
    if (!test_wrstn) begin
      instruction <= 3'b000;
      update_toggle <= 1'b0;
    end else if (test_selectwir && test_updatewr) begin
      instruction <= shift_stage;
      update_toggle <= !update_toggle;
    end
  end

  // bypass
  always @(posedge test_wrck or negedge test_wrstn) begin
    if (!test_wrstn) begin
      bypass <= 1'b0;
    end else if (!test_selectwir && test_shiftwr) begin
      bypass <= test_wsi;
    end
  end

  assign test_wso = test_selectwir ? shift_stage[0] : bypass;

endmodule
