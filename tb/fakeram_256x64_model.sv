// ============================================================================
// fakeram_256x64_model.sv
// Behavioural sample macro for the lane-level bench
// ============================================================================

// The lane's sign-off has no macro of its own, so its bench brings this model
// of the kit macro: an enabled edge reads the word before any write, and the
// output is unknown after an edge without chip enable.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
