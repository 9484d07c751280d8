// ============================================================================
// mutant_access_valid_miter.sv
// Original and mutated lane side by side, outputs compared
// ============================================================================

// The mutated lane takes its modules from the library mutant, where the copy
// with the sed applied is compiled. Units missing there, the data-path
// abstractions among them, come from work.
config mutant_access_valid_config;
  design work.mutant_access_valid_miter;
  default liblist work;
  instance mutant_access_valid_miter.u_mutant liblist mutant work;
endconfig

module mutant_access_valid_miter #(
  parameter int MASK_DEPTH = 21,
  parameter bit INVARIANTS = 1'b1
) (
  input  logic        lclk,

  // Lane inputs
  input  logic        lrst_n,
  input  logic        drst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic [63:0] in_data,
  input  logic        in_valid,
  input  logic        align_dclk,
  input  logic        align_lclk,
  input  logic        trigger_dclk,
  input  logic        trigger_lclk,
  input  logic        tclk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  input  logic        txclk,
  input  logic        txrst_n,

  // Divider hold at an alignment event
  input  logic        divider_hold,

  // Data-path outputs, shared by both lanes
  input  logic        input_ready,
  input  logic [63:0] input_word_data,
  input  logic        input_word_valid,
  input  logic        input_word_first,
  input  logic        input_word_restart,
  input  logic        input_underflow,
  input  logic [63:0] scrambled_data,
  input  logic [63:0] data_table [MASK_DEPTH],
  input  logic [63:0] data_mask,
  input  logic        data_running,
  input  logic [15:0] data_injected,
  input  logic [65:0] block_table [MASK_DEPTH],
  input  logic [65:0] block_mask,
  input  logic        block_running,
  input  logic [15:0] block_injected,
  input  logic        builder_unit_load,
  input  logic [32:0] builder_block_data,
  input  logic        builder_block_valid,
  input  logic        builder_next_first,
  input  logic [31:0] gearbox_line_word,
  input  logic [31:0] fifo_ser_data,
  input  logic        fifo_read_reset,
  input  logic        fifo_underrun_toggle,
  input  logic        fifo_read_running
);

  // ==========================================================================
  // dclk
  // ==========================================================================

  // dclk is an lclk flop that toggles on every lclk edge. At an alignment
  // event it may hold for one edge, and events are at least six lclk cycles
  // apart.
  logic       dclk;
  logic [2:0] hold_wait;

  always_ff @(posedge lclk) begin
    if (divider_hold && hold_wait == 3'd0) begin
      hold_wait <= 3'd5;
    end else begin
      dclk <= !dclk;
      if (hold_wait != 3'd0) begin
        hold_wait <= hold_wait - 3'd1;
      end
    end
  end

  // ==========================================================================
  // Initial reset
  // ==========================================================================

  // Both domains start in reset for 8 lclk cycles, which hold at least two
  // dclk edges. After that the resets are free and independent.
  logic [3:0] start_count = '0;
  logic       checking;

  always_ff @(posedge lclk) begin
    if (start_count != 4'd8) begin
      start_count <= start_count + 4'd1;
    end
  end

  assign checking = start_count == 4'd8;

  always_comb begin
    if (!checking) begin
      assume (!lrst_n && !drst_n);
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic        original_in_ready;
  logic        original_cfg_ack;
  logic [31:0] original_cfg_rdata;
  logic [31:0] original_ser_data;
  logic [3:0]  original_scan_out;
  logic        mutant_in_ready;
  logic        mutant_cfg_ack;
  logic [31:0] mutant_cfg_rdata;
  logic [31:0] mutant_ser_data;
  logic [3:0]  mutant_scan_out;

  jtx_lane #(
    .MASK_DEPTH (MASK_DEPTH)
  ) u_original (
    .lclk         (lclk),
    .dclk         (dclk),
    .tclk         (tclk),
    .lrst_n       (lrst_n),
    .drst_n       (drst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (original_scan_out),
    .in_data      (in_data),
    .in_valid     (in_valid),
    .in_ready     (original_in_ready),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (original_cfg_ack),
    .cfg_rdata    (original_cfg_rdata),
    .align_dclk   (align_dclk),
    .align_lclk   (align_lclk),
    .trigger_dclk (trigger_dclk),
    .trigger_lclk (trigger_lclk),
    .txclk        (txclk),
    .txrst_n      (txrst_n),
    .ser_data     (original_ser_data)
  );

  jtx_lane #(
    .MASK_DEPTH (MASK_DEPTH)
  ) u_mutant (
    .lclk         (lclk),
    .dclk         (dclk),
    .tclk         (tclk),
    .lrst_n       (lrst_n),
    .drst_n       (drst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (mutant_scan_out),
    .in_data      (in_data),
    .in_valid     (in_valid),
    .in_ready     (mutant_in_ready),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (mutant_cfg_ack),
    .cfg_rdata    (mutant_cfg_rdata),
    .align_dclk   (align_dclk),
    .align_lclk   (align_lclk),
    .trigger_dclk (trigger_dclk),
    .trigger_lclk (trigger_lclk),
    .txclk        (txclk),
    .txrst_n      (txrst_n),
    .ser_data     (mutant_ser_data)
  );

  // ==========================================================================
  // Lane outputs
  // ==========================================================================

  always_comb begin
    if (checking) begin
      assert (original_cfg_ack == mutant_cfg_ack);
      assert (original_cfg_rdata == mutant_cfg_rdata);
      assert (original_in_ready == mutant_in_ready);
      assert (original_ser_data == mutant_ser_data);
      assert (original_scan_out == mutant_scan_out);
    end
  end

  // ==========================================================================
  // Inputs of the abstracted data path
  // ==========================================================================

  // The invariants below and these inputs are left out when INVARIANTS is 0,
  // so that a counterexample then shows the first difference at a lane port.
  logic proving;

  assign proving = INVARIANTS && checking;

  // The block injector uses commit_index and commit_entry only with commit,
  // and read_select only in the table read, which the abstraction keeps.
  always_comb begin
    if (proving) begin
      assert (u_original.lclk_reset_n == u_mutant.lclk_reset_n);
      assert (u_original.scramble_enable == u_mutant.scramble_enable);
      assert (u_original.data_enable == u_mutant.data_enable);
      assert (u_original.data_triggered == u_mutant.data_triggered);
      assert (u_original.data_last_entry == u_mutant.data_last_entry);
      assert (u_original.data_period == u_mutant.data_period);
      assert (u_original.data_burst == u_mutant.data_burst);
      assert (u_original.data_count == u_mutant.data_count);
      assert (u_original.data_commit == u_mutant.data_commit);
      assert (u_original.data_commit_index == u_mutant.data_commit_index);
      assert (u_original.data_commit_entry == u_mutant.data_commit_entry);
      assert (u_original.data_read_select == u_mutant.data_read_select);
      assert (u_original.capture_data == u_mutant.capture_data);
      assert (u_original.capture_valid == u_mutant.capture_valid);
      assert (u_original.capture_high == u_mutant.capture_high);
      assert (u_original.capture_low_valid == u_mutant.capture_low_valid);
      assert (u_original.capture_first == u_mutant.capture_first);
      assert (u_original.capture_restart == u_mutant.capture_restart);
      assert (u_original.sync_mode == u_mutant.sync_mode);
      assert (u_original.emb_length == u_mutant.emb_length);
      assert (u_original.command == u_mutant.command);
      assert (u_original.line_invert == u_mutant.line_invert);
      assert (u_original.block_enable == u_mutant.block_enable);
      assert (u_original.block_triggered == u_mutant.block_triggered);
      assert (u_original.block_last_entry == u_mutant.block_last_entry);
      assert (u_original.block_period == u_mutant.block_period);
      assert (u_original.block_burst == u_mutant.block_burst);
      assert (u_original.block_count == u_mutant.block_count);
      assert (u_original.block_commit == u_mutant.block_commit);
      if (u_original.block_commit) begin
        assert (u_original.block_commit_index == u_mutant.block_commit_index);
        assert (u_original.block_commit_entry == u_mutant.block_commit_entry);
      end
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  // Registers that the mutation cannot reach
  always_comb begin
    if (proving) begin
      assert (u_original.u_regs.request_armed == u_mutant.u_regs.request_armed);
      assert (u_original.u_regs.busy == u_mutant.u_regs.busy);
      assert (u_original.u_regs.access_step == u_mutant.u_regs.access_step);
      assert (u_original.u_regs.access_remote == u_mutant.u_regs.access_remote);
      assert (u_original.u_regs.access_write == u_mutant.u_regs.access_write);
      assert (u_original.u_regs.access_addr == u_mutant.u_regs.access_addr);
      assert (u_original.u_regs.access_wdata == u_mutant.u_regs.access_wdata);
      assert (u_original.u_regs.local_sync_mode == u_mutant.u_regs.local_sync_mode);
      assert (u_original.u_regs.local_emb_length == u_mutant.u_regs.local_emb_length);
      assert (u_original.u_regs.local_invert == u_mutant.u_regs.local_invert);
      assert (u_original.u_regs.data_stage == u_mutant.u_regs.data_stage);
      assert (u_original.u_regs.u_tx_status_sync.sync_stage1 ==
              u_mutant.u_regs.u_tx_status_sync.sync_stage1);
      assert (u_original.u_regs.u_tx_status_sync.sync_stage2 ==
              u_mutant.u_regs.u_tx_status_sync.sync_stage2);
      assert (u_original.u_regs.tx_underrun_previous == u_mutant.u_regs.tx_underrun_previous);
      assert (u_original.u_regs.status_underflow == u_mutant.u_regs.status_underflow);
      assert (u_original.u_regs.status_fifo_error == u_mutant.u_regs.status_fifo_error);
      assert (u_original.u_regs.status_tx_reset == u_mutant.u_regs.status_tx_reset);
      assert (u_original.u_regs.block_stage_low == u_mutant.u_regs.block_stage_low);
      assert (u_original.u_regs.block_stage_high == u_mutant.u_regs.block_stage_high);
      assert (u_original.u_crossing.launch_data == u_mutant.u_crossing.launch_data);
      assert (u_original.u_crossing.launch_valid == u_mutant.u_crossing.launch_valid);
      assert (u_original.u_crossing.launch_first == u_mutant.u_crossing.launch_first);
      assert (u_original.u_crossing.launch_restart == u_mutant.u_crossing.launch_restart);
      assert (u_original.u_crossing.phase == u_mutant.u_crossing.phase);
    end
  end

  // An access taken in a dclk reset is a read of offset 0
  always_comb begin
    if (proving) begin
      if (u_original.access_valid) begin
        assert (u_mutant.access_valid);
      end
      if (u_mutant.access_valid && !u_original.access_valid) begin
        assert (!u_original.u_regs.busy);
        assert (!u_original.u_regs.access_remote);
        assert (!u_original.access_write);
        assert (u_original.access_addr == 8'h00);
        assert (u_original.access_wdata == 32'h0);
      end
      if (u_original.forward_valid) begin
        assert (u_mutant.forward_valid);
        assert (u_original.forward_write == u_mutant.forward_write);
        assert (u_original.forward_addr == u_mutant.forward_addr);
        assert (u_original.forward_wdata == u_mutant.forward_wdata);
      end
      if (u_mutant.forward_valid && !u_original.forward_valid) begin
        assert (!u_mutant.forward_write);
        assert (u_mutant.forward_addr == 8'h00);
        assert (u_mutant.forward_wdata == 32'h0);
      end
    end
  end

  // Remote access in flight
  logic       remote_busy;
  logic [1:0] remote_step;

  assign remote_busy = u_original.u_regs.busy && u_original.u_regs.access_remote;
  assign remote_step = u_original.u_regs.access_step;

  // Forwarded by access_step 1, read pipeline filled by 2, read data
  // returned at 3
  always_comb begin
    if (proving && remote_busy) begin
      if (remote_step != 2'd0) begin
        assert (u_original.forward_write == u_mutant.forward_write);
        assert (u_original.forward_addr == u_mutant.forward_addr);
        assert (u_original.forward_wdata == u_mutant.forward_wdata);
      end
      if (remote_step >= 2'd2) begin
        assert (u_original.block_read_select == u_mutant.block_read_select);
        assert (u_original.u_regs.read_word_index == u_mutant.u_regs.read_word_index);
        assert (u_original.u_regs.read_register_word == u_mutant.u_regs.read_register_word);
        assert (u_original.lclk_read_data == u_mutant.lclk_read_data);
      end
      if (remote_step == 2'd3) begin
        assert (u_original.readback_data == u_mutant.readback_data);
      end
    end
  end

  // ==========================================================================
  // Covers
  // ==========================================================================

  logic remote_read_ack;
  logic forward_differed;

  assign remote_read_ack = original_cfg_ack && u_original.u_regs.access_remote &&
                           !u_original.u_regs.access_write;

  always_ff @(posedge lclk) begin
    if (!checking) begin
      forward_differed <= 1'b0;
    end else if (u_original.forward_addr != u_mutant.forward_addr) begin
      forward_differed <= 1'b1;
    end
  end

  always_comb begin
    if (checking) begin
      cover (remote_read_ack);
      cover (u_mutant.access_valid && !u_original.access_valid);
      cover (forward_differed && remote_read_ack);
      cover (!lrst_n && drst_n);
      cover (lrst_n && !drst_n);
      cover (divider_hold && hold_wait == 3'd0);
    end
  end

endmodule
