// ============================================================================
// deodar_jtx_tb_pkg.sv
// Testbench constants, register map and line arithmetic
// ============================================================================

package deodar_jtx_tb_pkg;

  // --------------------------------------------------------------------------
  // Design sizes
  // --------------------------------------------------------------------------

  localparam int NUM_LANES      = 8;
  localparam int MASK_DEPTH     = 21;
  localparam int SLOTS          = 33;
  localparam int BLOCKS_PER_MB  = 32;
  localparam int WORDS_PER_MB   = 66;

  // --------------------------------------------------------------------------
  // Fixed delays of the implementation
  // --------------------------------------------------------------------------

  // Each value below is the implementation's stated delay. The bench derives
  // slot timing, word latency and trigger positions from them, and from
  // nothing inside the design.

  // Start of the slot-0 dclk cycle after the automatic alignment, counted in
  // lclk cycles from the first lclk edge after rst_n rises
  localparam int RESET_TO_SLOT0_LCLK    = 16;

  // Start of the slot-0 dclk cycle, counted in lclk cycles from the lclk edge
  // that first samples SYSREF high
  localparam int SYSREF_TO_SLOT0_LCLK   = 6;

  // dclk cycles from the dclk edge that samples trigger high to the start of
  // the first data slot that can be injected; the block injector starts on
  // the block of the same word
  localparam int TRIGGER_TO_WORD_DCLK   = 2;
  localparam int TRIGGER_TO_BLOCK_DCLK  = 2;

  // Slot start to line word 0 of that multiblock at the pins, used only to
  // number multiblocks (any value within 30 lclk cycles of the truth works)
  localparam int SLOT0_TO_LINE_LCLK     = 14;

  // Macro read edge before the start of the word's slot: slots 0 and 1 wait
  // one more cycle because the stall slot falls between the read and the lane
  localparam int READ_LEAD_DCLK         = 2;

  // --------------------------------------------------------------------------
  // Limits from the specification
  // --------------------------------------------------------------------------

  localparam int  LATENCY_MAX_LCLK      = 22;
  // The fixed part is 16 + p, where p lies between 0 and 2 and is above 1
  // only after a late start of the phase FIFO read side
  localparam int  LATENCY_FIXED_LCLK    = 16;
  localparam int  LATENCY_SPREAD_LCLK   = 1;
  localparam real WORDS_PER_KCYCLE_GOAL = 969.5;
  localparam int  MEMORY_WAIT_DCLK      = 33;
  localparam int  CFG_ACK_DCLK          = 8;

  // A LANE_CTRL.INVERT write must show on the line within this many lclk
  // cycles after PREADY; its first word is free until then
  localparam int  INVERT_SETTLE_LCLK    = 16;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [15:0] TOP_BASE        = 16'hA000;
  localparam logic [15:0] REG_ID          = 16'hA000;
  localparam logic [15:0] REG_LANE_EN     = 16'hA004;
  localparam logic [15:0] REG_PLAY_CTRL   = 16'hA008;
  localparam logic [15:0] REG_CS_EN       = 16'hA00C;
  localparam logic [15:0] REG_XBAR_SEL0   = 16'hA010;
  localparam logic [15:0] REG_XBAR_SEL1   = 16'hA014;
  localparam logic [15:0] REG_SYSREF_CTRL = 16'hA018;
  localparam logic [15:0] REG_STATUS      = 16'hA01C;
  localparam logic [15:0] REG_IRQ_EN      = 16'hA020;
  localparam logic [15:0] REG_SEG0        = 16'hA040;

  localparam logic [31:0] ID_VALUE        = 32'h4A54_5801;
  localparam logic [31:0] XBAR_SEL0_RESET = 32'h7654_3210;
  localparam logic [31:0] XBAR_SEL1_RESET = 32'hFEDC_BA98;

  localparam int STATUS_SCHED_ERR    = 0;
  localparam int STATUS_SYSREF_TAKEN = 1;
  localparam int STATUS_REALIGNED    = 2;
  localparam int STATUS_TRIGGER_SEEN = 3;
  localparam int STATUS_TX_HOLD_SEEN = 4;
  localparam int STATUS_PLAYING      = 8;
  localparam int STATUS_TX_HOLD      = 9;

  localparam logic [15:0] LANE_CTRL     = 16'h000;
  localparam logic [15:0] LANE_CMD      = 16'h004;
  localparam logic [15:0] LANE_STATUS   = 16'h008;
  localparam logic [15:0] DINJ_CTRL     = 16'h010;
  localparam logic [15:0] DINJ_PERIOD   = 16'h014;
  localparam logic [15:0] DINJ_BURST    = 16'h018;
  localparam logic [15:0] DINJ_COUNT    = 16'h01C;
  localparam logic [15:0] DINJ_STATUS   = 16'h020;
  localparam logic [15:0] BINJ_CTRL     = 16'h030;
  localparam logic [15:0] BINJ_PERIOD   = 16'h034;
  localparam logic [15:0] BINJ_BURST    = 16'h038;
  localparam logic [15:0] BINJ_COUNT    = 16'h03C;
  localparam logic [15:0] BINJ_STATUS   = 16'h040;
  localparam logic [15:0] DINJ_MASK     = 16'h100;
  localparam logic [15:0] BINJ_MASK     = 16'h200;

  localparam logic [31:0] LANE_CTRL_RESET  = 32'h0000_0010;
  localparam logic [31:0] LANE_CTRL_CARE   = 32'h0000_FF33;
  localparam logic [31:0] LANE_CTRL_INVERT = 32'h0000_0020;

  localparam int LANE_UNDERFLOW  = 0;
  localparam int LANE_FIFO_ERR   = 1;
  localparam int LANE_TX_RESET   = 2;
  localparam int LANE_TX_RUNNING = 8;

  localparam int INJ_NONE  = 0;
  localparam int INJ_DATA  = 1;
  localparam int INJ_BLOCK = 2;

  function automatic logic [15:0] lane_addr(int lane, logic [15:0] offset);
    /* verilator no_inline_task */
    return 16'h8000 + 16'(lane * 16'h400) + offset;
  endfunction

  function automatic logic [15:0] injector_addr(int kind, logic [15:0] data_offset);
    /* verilator no_inline_task */
    return (kind == INJ_BLOCK) ? data_offset + 16'h020 : data_offset;
  endfunction

  function automatic logic [15:0] memory_addr(int macro, int row, int half);
    /* verilator no_inline_task */
    return 16'((macro << 11) | (row << 3) | (half << 2));
  endfunction

  // --------------------------------------------------------------------------
  // Line arithmetic
  // --------------------------------------------------------------------------

  function automatic logic [11:0] crc12_word(logic [11:0] crc, logic [63:0] word);
    /* verilator no_inline_task */
    logic feedback;
    for (int i = 0; i < 64; i++) begin
      feedback = word[i] ^ crc[11];
      crc = {crc[10:0], 1'b0};
      if (feedback)
        crc = crc ^ 12'h30D;
    end
    return crc;
  endfunction

  function automatic logic [25:0] fec26_word(logic [25:0] parity, logic [63:0] word);
    /* verilator no_inline_task */
    logic feedback;
    for (int i = 0; i < 64; i++) begin
      feedback = word[i] ^ parity[25];
      parity = {parity[24:0], 1'b0};
      if (feedback)
        parity = parity ^ 26'h022_0211;
    end
    return parity;
  endfunction

  // Bit k of the result is the sync bit of block k
  function automatic logic [31:0] sync_word(int mode, logic [25:0] parity, logic [18:0] cmd,
                                            logic eoemb);
    /* verilator no_inline_task */
    logic [31:0] sync;
    sync = '0;
    if (mode == 1) begin
      for (int k = 0; k < 26; k++)
        sync[k] = parity[25-k];
    end else begin
      logic [18:0] field;
      if (mode == 0)
        field = {parity[11:0], cmd[6:0]};
      else
        field = cmd;
      for (int g = 0; g < 6; g++) begin
        sync[4*g]   = field[18-3*g];
        sync[4*g+1] = field[17-3*g];
        sync[4*g+2] = field[16-3*g];
        sync[4*g+3] = 1'b1;
      end
      sync[24] = field[0];
      sync[25] = 1'b1;
    end
    sync[26] = eoemb;
    sync[31] = 1'b1;
    return sync;
  endfunction

  // Sync bits that carry the parity of the previous multiblock
  function automatic logic [31:0] parity_bits(int mode);
    /* verilator no_inline_task */
    if (mode == 1)
      return 32'h03FF_FFFF;
    if (mode == 0)
      return 32'h0000_7777;
    return 32'h0;
  endfunction

  function automatic logic [63:0] descramble(logic [63:0] word, logic [63:0] previous);
    /* verilator no_inline_task */
    return word ^ ((word << 39) | (previous >> 25)) ^ ((word << 58) | (previous >> 6));
  endfunction

  // Runs x^58 + x^39 + 1 forward over one word; history holds the last word out
  function automatic logic [63:0] scramble(logic [63:0] word, logic [63:0] history);
    /* verilator no_inline_task */
    logic [127:0] stream;
    stream = {64'h0, history};
    for (int i = 0; i < 64; i++)
      stream[64+i] = word[i] ^ stream[64+i-39] ^ stream[64+i-58];
    return stream[127:64];
  endfunction

  function automatic logic header_valid(logic [65:0] block);
    /* verilator no_inline_task */
    return block[0] ^ block[1];
  endfunction

  // Injector schedule: unit u of a series, returns 1 when injected. Bursts
  // start every PERIOD + 1 units and last BURST + 1, so they overlap when
  // BURST exceeds PERIOD and the last one runs its full length.
  function automatic bit unit_injected(int u, int period, int burst, int count);
    /* verilator no_inline_task */
    int last_start;
    last_start = u / (period + 1);
    if (count != 0 && last_start >= count)
      last_start = count - 1;
    return u - last_start * (period + 1) <= burst;
  endfunction

  function automatic bit series_done(int u, int period, int burst, int count);
    /* verilator no_inline_task */
    if (count == 0)
      return 0;
    return u > (count - 1) * (period + 1) + burst;
  endfunction

  // Units injected by a whole series with a COUNT limit
  function automatic int series_injected(int period, int burst, int count);
    /* verilator no_inline_task */
    int total;
    total = 0;
    for (int u = 0; !series_done(u, period, burst, count); u++)
      total += unit_injected(u, period, burst, count);
    return total;
  endfunction

  function automatic int last_entry_used(int last_entry);
    /* verilator no_inline_task */
    return (last_entry >= MASK_DEPTH) ? MASK_DEPTH - 1 : last_entry;
  endfunction

  // Sample values: every word that the bench loads is non-zero and differs
  // from every other word in the run
  function automatic logic [31:0] sample_hash(int seed, int rank, int row, int macro, int half);
    /* verilator no_inline_task */
    logic [31:0] value;
    value = 32'(seed) * 32'h9E37_79B9 ^ 32'((rank << 12) | (row << 4) | (macro << 1) | half);
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    value = value * 32'h297A_2D39;
    value = value ^ (value >> 15);
    if (value == 0)
      value = 32'h1;
    return value;
  endfunction

endpackage
