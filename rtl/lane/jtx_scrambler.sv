// ============================================================================
// jtx_scrambler.sv
// Self-synchronous scrambler, 1 + x^39 + x^58
// ============================================================================

module jtx_scrambler (
  input  logic        dclk,
  input  logic        drst_n,
  input  logic        scramble_enable,
  input  logic [63:0] word_data,
  input  logic        word_valid,
  output logic [63:0] scrambled
);

  // history[j] is output bit n-58+j, so history[57] is the latest bit
  logic [57:0] history;

  function automatic logic [63:0] scramble(
    input logic [57:0] state,
    input logic [63:0] data
  );
    logic [121:0] stream;
    stream = {64'd0, state};
    for (int i = 0; i < 64; i++) begin
      stream[58+i] = data[i] ^ stream[i+19] ^ stream[i];
    end
    return stream[121:58];
  endfunction

  assign scrambled = scramble_enable ? scramble(history, word_data) : word_data;

  // The history takes the output bits before data injection
  always_ff @(posedge dclk) begin
    if (!drst_n) begin
      history <= '0;
    end else if (word_valid) begin
      history <= scrambled[63:6];
    end
  end

endmodule
