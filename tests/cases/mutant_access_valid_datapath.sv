// ============================================================================
// mutant_access_valid_datapath.sv
// Lane data-path abstractions for the access_valid mutant proof
// ============================================================================

// Each unit keeps the ports of its RTL. Its outputs read free values of the
// miter, shared by both lanes, so both lanes see the same data path. Only the
// mask-table reads depend on the unit's inputs, exactly as in the RTL.

module jtx_lane_input (
  input  logic        dclk,
  input  logic        drst_n,
  input  logic [63:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        align_dclk,
  output logic [63:0] word_data,
  output logic        word_valid,
  output logic        word_first,
  output logic        word_restart,
  output logic        underflow
);

  assign in_ready     = mutant_access_valid_miter.input_ready;
  assign word_data    = mutant_access_valid_miter.input_word_data;
  assign word_valid   = mutant_access_valid_miter.input_word_valid;
  assign word_first   = mutant_access_valid_miter.input_word_first;
  assign word_restart = mutant_access_valid_miter.input_word_restart;
  assign underflow    = mutant_access_valid_miter.input_underflow;

endmodule

module jtx_scrambler (
  input  logic        dclk,
  input  logic        drst_n,
  input  logic        scramble_enable,
  input  logic [63:0] word_data,
  input  logic        word_valid,
  output logic [63:0] scrambled
);

  assign scrambled = mutant_access_valid_miter.scrambled_data;

endmodule

module jtx_injector #(
  parameter int WIDTH         = 64,
  parameter int MASK_DEPTH    = 21,
  parameter bit PREFETCH      = 1'b0,
  parameter int TRIGGER_DELAY = 0
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  enable,
  input  logic                  triggered,
  input  logic [4:0]            last_entry,
  input  logic [15:0]           period,
  input  logic [15:0]           burst,
  input  logic [15:0]           count,
  input  logic                  trigger,
  input  logic                  unit_load,
  input  logic                  commit,
  input  logic [4:0]            commit_index,
  input  logic [WIDTH-1:0]      commit_entry,
  input  logic [MASK_DEPTH-1:0] read_select,
  output logic [WIDTH-1:0]      read_entry,
  output logic [WIDTH-1:0]      mask,
  output logic                  running,
  output logic [15:0]           injected
);

  // Table contents
  logic [WIDTH-1:0] table_entry [MASK_DEPTH];

  if (WIDTH == 64) begin : g_data
    assign table_entry = mutant_access_valid_miter.data_table;
    assign mask        = mutant_access_valid_miter.data_mask;
    assign running     = mutant_access_valid_miter.data_running;
    assign injected    = mutant_access_valid_miter.data_injected;
  end else begin : g_block
    assign table_entry = mutant_access_valid_miter.block_table;
    assign mask        = mutant_access_valid_miter.block_mask;
    assign running     = mutant_access_valid_miter.block_running;
    assign injected    = mutant_access_valid_miter.block_injected;
  end

  // One-hot table read of the RTL
  always_comb begin
    read_entry = '0;
    for (int k = 0; k < MASK_DEPTH; k++) begin
      read_entry = read_entry | (table_entry[k] & {WIDTH{read_select[k]}});
    end
  end

endmodule

module jtx_block_builder (
  input  logic        lclk,
  input  logic        lrst_n,
  input  logic [1:0]  sync_mode,
  input  logic [7:0]  emb_length,
  input  logic [18:0] command,
  input  logic [31:0] capture_data,
  input  logic        capture_valid,
  input  logic        capture_high,
  input  logic        capture_low_valid,
  input  logic        capture_first,
  input  logic        capture_restart,
  input  logic [65:0] block_mask,
  output logic        unit_load,
  output logic [32:0] block_data,
  output logic        block_valid,
  output logic        next_first
);

  assign unit_load   = mutant_access_valid_miter.builder_unit_load;
  assign block_data  = mutant_access_valid_miter.builder_block_data;
  assign block_valid = mutant_access_valid_miter.builder_block_valid;
  assign next_first  = mutant_access_valid_miter.builder_next_first;

endmodule

module jtx_gearbox (
  input  logic        lclk,
  input  logic        lrst_n,
  input  logic [32:0] block_data,
  input  logic        block_valid,
  input  logic        next_first,
  output logic [31:0] line_word
);

  assign line_word = mutant_access_valid_miter.gearbox_line_word;

endmodule

module jtx_phase_fifo #(
  parameter int START_LEVEL = 2
) (
  input  logic        lclk,
  input  logic        lrst_n,
  input  logic        scan_en,
  input  logic [31:0] write_data,
  input  logic        txclk,
  input  logic        txrst_n,
  input  logic        line_invert,
  output logic [31:0] ser_data,
  output logic        read_reset,
  output logic        underrun_toggle,
  output logic        read_running
);

  assign ser_data     = mutant_access_valid_miter.fifo_ser_data;
  assign read_reset   = mutant_access_valid_miter.fifo_read_reset;
  assign underrun_toggle = mutant_access_valid_miter.fifo_underrun_toggle;
  assign read_running = mutant_access_valid_miter.fifo_read_running;

endmodule

module jtx_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  assign clk_out = clk_func;

endmodule
