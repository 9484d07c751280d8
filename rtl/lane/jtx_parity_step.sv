// ============================================================================
// jtx_parity_step.sv
// Parallel CRC and parity register step
// ============================================================================

module jtx_parity_step #(
  parameter int          STATE_WIDTH = 12,
  parameter int          DATA_WIDTH  = 32,
  parameter logic [31:0] POLYNOMIAL  = 32'h0000_030D
) (
  input  logic [STATE_WIDTH-1:0] state_in,
  input  logic [DATA_WIDTH-1:0]  data_in,
  output logic [STATE_WIDTH-1:0] state_out
);

  localparam int TERMS = STATE_WIDTH + DATA_WIDTH;

  // ==========================================================================
  // Tap matrix
  // ==========================================================================

  // Runs the bit-serial register, data bit 0 first, on sets of inputs
  // instead of values. Row k lists the state_in and data_in bits whose XOR
  // is next-state bit k; state bits are terms 0 to STATE_WIDTH-1.
  function automatic [STATE_WIDTH*TERMS-1:0] tap_matrix(input integer width);
    reg [STATE_WIDTH*TERMS-1:0] matrix;
    reg [TERMS-1:0]             feedback;
    integer                     i;
    integer                     k;
    begin
      matrix = {(STATE_WIDTH*TERMS){1'b0}};
      for (k = 0; k < width; k = k + 1) begin
        matrix[k*TERMS+k] = 1'b1;
      end
      for (i = 0; i < DATA_WIDTH; i = i + 1) begin
        feedback                = matrix[(width-1)*TERMS +: TERMS];
        feedback[width+i]       = ~feedback[width+i];
        for (k = width - 1; k > 0; k = k - 1) begin
          matrix[k*TERMS +: TERMS] = matrix[(k-1)*TERMS +: TERMS];
          if (POLYNOMIAL[k]) begin
            matrix[k*TERMS +: TERMS] = matrix[k*TERMS +: TERMS] ^ feedback;
          end
        end
        matrix[0 +: TERMS] = POLYNOMIAL[0] ? feedback : {TERMS{1'b0}};
      end
      tap_matrix = matrix;
    end
  endfunction

  localparam [STATE_WIDTH*TERMS-1:0] TAPS = tap_matrix(STATE_WIDTH);

  // ==========================================================================
  // Next state
  // ==========================================================================

  // The step is linear, so each next-state bit is one balanced XOR tree
  for (genvar k = 0; k < STATE_WIDTH; k++) begin : g_bit
    assign state_out[k] = ^(TAPS[k*TERMS +: TERMS] & {data_in, state_in});
  end

endmodule
