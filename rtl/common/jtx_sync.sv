// ============================================================================
// jtx_sync.sv
// Two-stage level synchronizer
// ============================================================================

module jtx_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  // First stage is not scanned; it may go metastable
  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= async_in;
    sync_stage2 <= sync_stage1;
  end

  assign sync_out = sync_stage2;

endmodule
