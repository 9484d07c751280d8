// ============================================================================
// scan_shift_sim_tb.sv
// Shift-mode flush of every scan chain
// ============================================================================

module scan_shift_sim_tb;

  parameter int CHAINS     = 4;
  parameter int FIRST_BIT  = 0;
  parameter int PORT_WIDTH = 4;
  parameter int SCAN_FLOPS = 1;

  // Longer than any chain can be, with a tail for the comparison
  localparam int CYCLES = SCAN_FLOPS + 256;

  logic                  tclk = 1'b0;
  logic                  test_mode = 1'b1;
  logic                  scan_en = 1'b1;
  logic [PORT_WIDTH-1:0] scan_in = '0;
  logic [PORT_WIDTH-1:0] scan_out;

  logic [CHAINS-1:0]     pattern [CYCLES];
  logic [CHAINS-1:0]     response [CYCLES];
  logic [31:0]           lfsr = 32'hACE1_2468;
  int                    lengths [CHAINS];

  // Design instance, written by the run script
  `include "scan_shift_sim_dut.svh"

  always #5 tclk = ~tclk;

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Inputs change and outputs are sampled on the falling edge, half a cycle
  // from the shift edge, so that response[m] holds the chain output after
  // rising edge m and pattern[n] is taken at rising edge n.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge tclk);
      if (cycle > 0) response[cycle - 1] = scan_out[FIRST_BIT +: CHAINS];
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[cycle][chain] = lfsr[0];
      end
      scan_in[FIRST_BIT +: CHAINS] = pattern[cycle];
    end
    @(negedge tclk);
    response[CYCLES - 1] = scan_out[FIRST_BIT +: CHAINS];
    check_chains();
    $finish;
  end

  // ==========================================================================
  // Check
  // ==========================================================================

  // A chain of L scan flops returns bit n after rising edge n + L - 1, and
  // inverted when L is odd, because every SDFH stage inverts. The shortest
  // L that explains the whole response is taken as the chain's length.
  task automatic check_chains();
    int failures = 0;
    int chained = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = 0;
      for (int delay = 0; delay < CYCLES - 256 && lengths[chain] == 0; delay++) begin
        logic invert = ~delay[0];
        bit   match = 1'b1;
        for (int cycle = delay; cycle < CYCLES && match; cycle++) begin
          if (response[cycle][chain] !== (pattern[cycle - delay][chain] ^ invert)) match = 1'b0;
        end
        if (match) lengths[chain] = delay + 1;
      end
      if (lengths[chain] == 0) begin
        $display("FAIL chain %0d: response matches no shift of the pattern", FIRST_BIT + chain);
        failures++;
      end else begin
        $display("chain %0d: %0d scan flops", FIRST_BIT + chain, lengths[chain]);
        chained += lengths[chain];
      end
    end
    if (chained != SCAN_FLOPS) begin
      $display("FAIL %0d of %0d scan flops shift through the chains", chained, SCAN_FLOPS);
      failures++;
    end
    if (failures == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d scan flops, %0d cycles", CHAINS, chained, CYCLES);
    else
      $display("SCAN SHIFT FAIL: %0d faults", failures);
  endtask

endmodule
