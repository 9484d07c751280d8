// ============================================================================
// jtx_lane.sv
// Hardened transmit lane partition
// ============================================================================

module jtx_lane #(
  parameter int MASK_DEPTH = 21
) (
  // Clocks, resets and test
  input  logic        lclk,
  input  logic        dclk,
  input  logic        tclk,
  input  logic        lrst_n,
  input  logic        drst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // Sample stream
  input  logic [63:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,

  // Configuration
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // Alignment and trigger strobes
  input  logic        align_dclk,
  input  logic        align_lclk,
  input  logic        trigger_dclk,
  input  logic        trigger_lclk,

  // Serializer
  input  logic        txclk,
  input  logic        txrst_n,
  output logic [31:0] ser_data
);

  // ==========================================================================
  // Scan and test clock
  // ==========================================================================

  // Chains are stitched by the flow
  logic [3:0] unused_scan_in;
  logic       txclk_root;

  assign unused_scan_in = scan_in;
  assign scan_out       = '0;

  jtx_clock_mux u_txclk_mux (
    .clk_func  (txclk),
    .clk_test  (tclk),
    .test_mode (test_mode),
    .clk_out   (txclk_root)
  );

  // ==========================================================================
  // lclk reset
  // ==========================================================================

  // lrst_n comes from a top register with half of the cycle left, too little
  // to reach every lclk flop, so it is registered once more here
  logic lclk_reset_n;

  always_ff @(posedge lclk) begin
    lclk_reset_n <= lrst_n;
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic                  access_valid;
  logic                  access_write;
  logic [7:0]            access_addr;
  logic [31:0]           access_wdata;
  logic                  forward_valid;
  logic                  forward_write;
  logic [7:0]            forward_addr;
  logic [31:0]           forward_wdata;
  logic [31:0]           lclk_read_data;
  logic [31:0]           readback_data;

  logic                  scramble_enable;
  logic                  line_invert;
  logic                  data_enable;
  logic                  data_triggered;
  logic [4:0]            data_last_entry;
  logic [15:0]           data_period;
  logic [15:0]           data_burst;
  logic [15:0]           data_count;
  logic                  data_commit;
  logic [4:0]            data_commit_index;
  logic [63:0]           data_commit_entry;
  logic [MASK_DEPTH-1:0] data_read_select;
  logic [63:0]           data_read_entry;
  logic                  data_running;
  logic [15:0]           data_injected;

  logic [1:0]            sync_mode;
  logic [7:0]            emb_length;
  logic [18:0]           command;
  logic                  block_enable;
  logic                  block_triggered;
  logic [4:0]            block_last_entry;
  logic [15:0]           block_period;
  logic [15:0]           block_burst;
  logic [15:0]           block_count;
  logic                  block_commit;
  logic [4:0]            block_commit_index;
  logic [65:0]           block_commit_entry;
  logic [MASK_DEPTH-1:0] block_read_select;
  logic [65:0]           block_read_entry;
  logic                  block_running;
  logic [15:0]           block_injected;

  logic                  underflow;
  logic                  read_reset;
  logic                  underrun_toggle;
  logic                  read_running;

  jtx_lane_regs #(
    .MASK_DEPTH (MASK_DEPTH)
  ) u_regs (
    .dclk               (dclk),
    .drst_n             (drst_n),
    .lclk               (lclk),
    .lrst_n             (lclk_reset_n),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .forward_valid      (forward_valid),
    .forward_write      (forward_write),
    .forward_addr       (forward_addr),
    .forward_wdata      (forward_wdata),
    .lclk_read_data     (lclk_read_data),
    .readback_data      (readback_data),
    .scramble_enable    (scramble_enable),
    .data_enable        (data_enable),
    .data_triggered     (data_triggered),
    .data_last_entry    (data_last_entry),
    .data_period        (data_period),
    .data_burst         (data_burst),
    .data_count         (data_count),
    .data_commit        (data_commit),
    .data_commit_index  (data_commit_index),
    .data_commit_entry  (data_commit_entry),
    .data_read_select   (data_read_select),
    .data_read_entry    (data_read_entry),
    .data_running       (data_running),
    .data_injected      (data_injected),
    .line_invert        (line_invert),
    .underflow          (underflow),
    .tx_reset           (read_reset),
    .tx_underrun_toggle (underrun_toggle),
    .tx_running         (read_running),
    .sync_mode          (sync_mode),
    .emb_length         (emb_length),
    .command            (command),
    .block_enable       (block_enable),
    .block_triggered    (block_triggered),
    .block_last_entry   (block_last_entry),
    .block_period       (block_period),
    .block_burst        (block_burst),
    .block_count        (block_count),
    .block_commit       (block_commit),
    .block_commit_index (block_commit_index),
    .block_commit_entry (block_commit_entry),
    .block_read_select  (block_read_select),
    .block_read_entry   (block_read_entry),
    .block_running      (block_running),
    .block_injected     (block_injected)
  );

  // ==========================================================================
  // dclk data path
  // ==========================================================================

  logic [63:0] word_data;
  logic        word_valid;
  logic        word_first;
  logic        word_restart;
  logic [63:0] scrambled;
  logic [63:0] data_mask;

  jtx_lane_input u_input (
    .dclk         (dclk),
    .drst_n       (drst_n),
    .in_data      (in_data),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .align_dclk   (align_dclk),
    .word_data    (word_data),
    .word_valid   (word_valid),
    .word_first   (word_first),
    .word_restart (word_restart),
    .underflow    (underflow)
  );

  jtx_scrambler u_scrambler (
    .dclk            (dclk),
    .drst_n          (drst_n),
    .scramble_enable (scramble_enable),
    .word_data       (word_data),
    .word_valid      (word_valid),
    .scrambled       (scrambled)
  );

  // Mask loaded as the word enters the input register
  jtx_injector #(
    .WIDTH         (64),
    .MASK_DEPTH    (MASK_DEPTH),
    .PREFETCH      (1'b0),
    .TRIGGER_DELAY (0)
  ) u_data_injector (
    .clk          (dclk),
    .reset_n      (drst_n),
    .scan_en      (scan_en),
    .enable       (data_enable),
    .triggered    (data_triggered),
    .last_entry   (data_last_entry),
    .period       (data_period),
    .burst        (data_burst),
    .count        (data_count),
    .trigger      (trigger_dclk),
    .unit_load    (in_ready),
    .commit       (data_commit),
    .commit_index (data_commit_index),
    .commit_entry (data_commit_entry),
    .read_select  (data_read_select),
    .read_entry   (data_read_entry),
    .mask         (data_mask),
    .running      (data_running),
    .injected     (data_injected)
  );

  // ==========================================================================
  // Crossing
  // ==========================================================================

  logic [31:0] capture_data;
  logic        capture_valid;
  logic        capture_high;
  logic        capture_low_valid;
  logic        capture_first;
  logic        capture_restart;
  logic        capture_trigger;

  jtx_lane_crossing u_crossing (
    .dclk              (dclk),
    .drst_n            (drst_n),
    .lclk              (lclk),
    .lrst_n            (lclk_reset_n),
    .align_lclk        (align_lclk),
    .word_data         (scrambled),
    .word_mask         (data_mask),
    .word_valid        (word_valid),
    .word_first        (word_first),
    .word_restart      (word_restart),
    .trigger_lclk      (trigger_lclk),
    .capture_data      (capture_data),
    .capture_valid     (capture_valid),
    .capture_high      (capture_high),
    .capture_low_valid (capture_low_valid),
    .capture_first     (capture_first),
    .capture_restart   (capture_restart),
    .capture_trigger   (capture_trigger),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .forward_valid     (forward_valid),
    .forward_write     (forward_write),
    .forward_addr      (forward_addr),
    .forward_wdata     (forward_wdata),
    .lclk_read_data    (lclk_read_data),
    .readback_data     (readback_data)
  );

  // ==========================================================================
  // lclk data path
  // ==========================================================================

  logic [65:0] block_mask;
  logic        block_unit_load;
  logic [32:0] block_data;
  logic        block_valid;
  logic        next_first;
  logic [31:0] line_word;

  jtx_block_builder u_builder (
    .lclk              (lclk),
    .lrst_n            (lclk_reset_n),
    .sync_mode         (sync_mode),
    .emb_length        (emb_length),
    .command           (command),
    .capture_data      (capture_data),
    .capture_valid     (capture_valid),
    .capture_high      (capture_high),
    .capture_low_valid (capture_low_valid),
    .capture_first     (capture_first),
    .capture_restart   (capture_restart),
    .block_mask        (block_mask),
    .unit_load         (block_unit_load),
    .block_data        (block_data),
    .block_valid       (block_valid),
    .next_first        (next_first)
  );

  // The crossing delays the trigger by whole dclk cycles, so both series
  // start on the same word, also through a divider hold
  jtx_injector #(
    .WIDTH         (66),
    .MASK_DEPTH    (MASK_DEPTH),
    .PREFETCH      (1'b1),
    .TRIGGER_DELAY (0)
  ) u_block_injector (
    .clk          (lclk),
    .reset_n      (lclk_reset_n),
    .scan_en      (scan_en),
    .enable       (block_enable),
    .triggered    (block_triggered),
    .last_entry   (block_last_entry),
    .period       (block_period),
    .burst        (block_burst),
    .count        (block_count),
    .trigger      (capture_trigger),
    .unit_load    (block_unit_load),
    .commit       (block_commit),
    .commit_index (block_commit_index),
    .commit_entry (block_commit_entry),
    .read_select  (block_read_select),
    .read_entry   (block_read_entry),
    .mask         (block_mask),
    .running      (block_running),
    .injected     (block_injected)
  );

  jtx_gearbox u_gearbox (
    .lclk        (lclk),
    .lrst_n      (lclk_reset_n),
    .block_data  (block_data),
    .block_valid (block_valid),
    .next_first  (next_first),
    .line_word   (line_word)
  );

  // ==========================================================================
  // Serializer side
  // ==========================================================================

  jtx_phase_fifo #(
    .START_LEVEL (2)
  ) u_phase_fifo (
    .lclk            (lclk),
    .lrst_n          (lclk_reset_n),
    .scan_en         (scan_en),
    .write_data      (line_word),
    .txclk           (txclk_root),
    .txrst_n         (txrst_n),
    .line_invert     (line_invert),
    .ser_data        (ser_data),
    .read_reset      (read_reset),
    .underrun_toggle (underrun_toggle),
    .read_running    (read_running)
  );

endmodule
