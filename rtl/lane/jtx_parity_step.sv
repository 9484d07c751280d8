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

  // Bit-serial register, data bit 0 first in time
  function automatic logic [STATE_WIDTH-1:0] serial_step(
    input logic [STATE_WIDTH-1:0] state,
    input logic [DATA_WIDTH-1:0]  data
  );
    logic                   feedback;
    logic [STATE_WIDTH-1:0] value;
    value = state;
    for (int i = 0; i < DATA_WIDTH; i++) begin
      feedback = data[i] ^ value[STATE_WIDTH-1];
      value    = value << 1;
      if (feedback) begin
        value = value ^ POLYNOMIAL[STATE_WIDTH-1:0];
      end
    end
    return value;
  endfunction

  // Response of one next-state bit to every state and data bit
  function automatic logic [TERMS-1:0] taps_of(input int bit_index);
    logic [TERMS-1:0]       taps;
    logic [TERMS-1:0]       unit;
    logic [STATE_WIDTH-1:0] response;
    logic [STATE_WIDTH-1:0] select;
    select = {{(STATE_WIDTH-1){1'b0}}, 1'b1} << bit_index;
    for (int j = 0; j < TERMS; j++) begin
      unit     = '0;
      unit[j]  = 1'b1;
      response = serial_step(unit[STATE_WIDTH-1:0], unit[TERMS-1:STATE_WIDTH]);
      taps[j]  = |(response & select);
    end
    return taps;
  endfunction

  // The step is linear, so each next-state bit is one balanced XOR tree
  for (genvar k = 0; k < STATE_WIDTH; k++) begin : g_bit
    localparam logic [TERMS-1:0] TAPS = taps_of(k);
    assign state_out[k] = ^(TAPS & {data_in, state_in});
  end

endmodule
