module rip_crc32 (
  input  wire [131:0] message,
  input  wire [31:0]  received,
  output wire [31:0]  syndrome,
  output wire [1:0]   vc_flip
);

  localparam MESSAGE_WIDTH = 132;
  localparam TERM_WIDTH = MESSAGE_WIDTH + 1;
  localparam [31:0] POLYNOMIAL = 32'h04C11DB7;

  // Each remainder bit is kept as a parity mask over the message, and the
  // top mask bit stands for the all-ones start value. The division is
  // unrolled at elaboration, so synthesis sees one flat XOR per bit and
  // balances it instead of building a 132-deep chain.
  function [32*TERM_WIDTH-1:0] remainder_masks;
    input integer width;
    integer bit_index;
    integer position;
    reg [TERM_WIDTH-1:0] feedback;
    reg [32*TERM_WIDTH-1:0] masks;
    begin
      masks = {32*TERM_WIDTH{1'b0}};
      for (position = 0; position < 32; position = position + 1) begin
        masks[position*TERM_WIDTH+width] = 1'b1;
      end

      for (bit_index = width - 1; bit_index >= 0; bit_index = bit_index - 1) begin
        feedback = masks[31*TERM_WIDTH +: TERM_WIDTH];
        feedback[bit_index] = ~feedback[bit_index];
        for (position = 31; position > 0; position = position - 1) begin
          masks[position*TERM_WIDTH +: TERM_WIDTH] = masks[(position-1)*TERM_WIDTH +: TERM_WIDTH];
          if (POLYNOMIAL[position]) begin
            masks[position*TERM_WIDTH +: TERM_WIDTH] = masks[position*TERM_WIDTH +: TERM_WIDTH] ^ feedback;
          end
        end
        masks[0 +: TERM_WIDTH] = feedback;
      end

      remainder_masks = masks;
    end
  endfunction

  localparam [32*TERM_WIDTH-1:0] MASKS = remainder_masks(MESSAGE_WIDTH);

  wire [31:0] vc_syndrome_low;
  wire [31:0] vc_syndrome_high;

  genvar i;
  generate
    for (i = 0; i < 32; i = i + 1) begin : remainder_bit
      localparam [TERM_WIDTH-1:0] MASK = MASKS[i*TERM_WIDTH +: TERM_WIDTH];

      assign syndrome[i] = ^({1'b1, message} & MASK) ^ received[i];
      assign vc_syndrome_low[i] = MASK[MESSAGE_WIDTH-2];
      assign vc_syndrome_high[i] = MASK[MESSAGE_WIDTH-1];
    end
  endgenerate

  // changed vc field
  // The two leading message bits are the vc field, so an error in that field
  // alone leaves one of three syndromes and names the bits that flipped.
  wire low_only;
  wire high_only;
  wire both;

  assign low_only = syndrome == vc_syndrome_low;
  assign high_only = syndrome == vc_syndrome_high;
  assign both = syndrome == (vc_syndrome_low ^ vc_syndrome_high);
  assign vc_flip = {high_only | both, low_only | both};

endmodule
