// ============================================================================
// jtx_gearbox.sv
// 33-bit half-blocks to 32-bit line words
// ============================================================================

module jtx_gearbox (
  input  logic        lclk,
  input  logic        lrst_n,
  input  logic [32:0] block_data,
  input  logic        block_valid,
  input  logic        next_first,
  output logic [31:0] line_word
);

  // The buffer holds fill bits, oldest at bit 0, and is zero above them.
  // The output word is taken straight from the shift network and the phase
  // FIFO entries are its register stage.
  logic [63:0] buffer;
  logic [6:0]  fill;
  logic [32:0] block_gated;
  logic [95:0] shifted;
  logic [95:0] combined;
  logic [6:0]  fill_after;

  assign block_gated = block_valid ? block_data : '0;
  assign shifted     = {63'd0, block_gated} << fill[5:0];
  assign combined    = {32'd0, buffer} | shifted;
  assign line_word   = combined[31:0];

  // Fill after taking 33 bits in and 32 bits out
  always_comb begin
    if (block_valid) begin
      fill_after = (fill >= 7'd64) ? 7'd64 : fill + 7'd1;
    end else if (fill >= 7'd32) begin
      fill_after = fill - 7'd32;
    end else begin
      fill_after = 7'd0;
    end
  end

  // Empty at every multiblock start, seen one cycle ahead from the builder
  always_ff @(posedge lclk) begin
    if (!lrst_n || next_first) begin
      buffer <= '0;
      fill   <= '0;
    end else begin
      buffer <= combined[95:32];
      fill   <= fill_after;
    end
  end

endmodule
