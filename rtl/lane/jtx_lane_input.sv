// ============================================================================
// jtx_lane_input.sv
// Lane schedule, ready and input register
// ============================================================================

module jtx_lane_input (
  input  logic        dclk,
  input  logic        drst_n,

  // Sample stream
  input  logic [63:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,

  // Alignment
  input  logic        align_dclk,

  // Input register
  output logic [63:0] word_data,
  output logic        word_valid,
  output logic        word_first,
  output logic        word_restart,
  output logic        underflow
);

  // ==========================================================================
  // 33-slot schedule
  // ==========================================================================

  logic [5:0] slot;
  logic       align_seen;

  always_ff @(posedge dclk) begin
    if (!drst_n) begin
      slot       <= '0;
      in_ready   <= 1'b0;
      align_seen <= 1'b0;
    end else begin
      slot       <= (align_dclk || slot == 6'd32) ? 6'd0 : slot + 6'd1;
      in_ready   <= align_dclk || slot != 6'd31;
      align_seen <= align_dclk;
    end
  end

  // ==========================================================================
  // Input register
  // ==========================================================================

  // A data slot without a valid word carries zeros
  always_ff @(posedge dclk) begin
    word_data <= (in_valid && in_ready) ? in_data : '0;
  end

  always_ff @(posedge dclk) begin
    if (!drst_n) begin
      word_valid   <= 1'b0;
      word_first   <= 1'b0;
      word_restart <= 1'b0;
      underflow    <= 1'b0;
    end else begin
      word_valid   <= in_ready;
      word_first   <= in_ready && slot == 6'd0;
      word_restart <= in_ready && slot == 6'd0 && align_seen;
      underflow    <= in_ready && !in_valid;
    end
  end

endmodule
