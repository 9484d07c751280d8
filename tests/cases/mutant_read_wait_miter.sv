// ============================================================================
// mutant_read_wait_miter.sv
// Original and mutated top side by side, outputs compared
// ============================================================================

// The mutated top takes its modules from the library mutant, where the copy
// with the sed applied is compiled. Units missing there, the stand-ins and
// cell models among them, come from work.
config mutant_read_wait_config;
  design work.mutant_read_wait_miter;
  default liblist work;
  instance mutant_read_wait_miter.u_mutant liblist mutant work;
endconfig

module mutant_read_wait_miter #(
  parameter int RESET_CYCLES = 2,
  parameter bit INVARIANTS   = 1'b1,
  parameter bit SEARCH       = 1'b0
) (
  input  logic               dclk,
  input  logic               power_up,

  // Top inputs
  input  logic               lclk,
  input  logic               rst_n,
  input  logic               sysref,
  input  logic               trigger,
  input  logic               pclk,
  input  logic               presetn,
  input  logic               psel,
  input  logic               penable,
  input  logic               pwrite,
  input  logic [15:0]        paddr,
  input  logic [31:0]        pwdata,
  input  logic [3:0]         pstrb,
  input  logic [2:0]         pprot,
  input  logic               tclk,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic [35:0]        scan_in,
  input  logic [7:0]         txclk,
  input  logic               txrst_n,

  // Clocks and resets, shared by both tops
  input  logic               lclk_root,
  input  logic               pclk_root,
  input  logic               divider,
  input  logic               dclk_phase,
  input  logic               dclk_rise_next,
  input  logic               lrst_sync_n,
  input  logic               drst_lclk_n,
  input  logic               link_start,
  input  logic               drst_top_n,
  input  logic               lane_lrst_n,
  input  logic               lane_drst_n,
  input  logic               prst_sync_n,
  input  logic               txrst_dclk_n,

  // Alignment and lane bus outputs, shared by both tops
  input  logic               phase_hold_request,
  input  logic               align_dclk,
  input  logic               align_lclk,
  input  logic               trigger_dclk,
  input  logic               trigger_lclk,
  input  logic               ready_next,
  input  logic               sysref_taken,
  input  logic               realigned,
  input  logic               trigger_seen,
  input  logic               schedule_error,
  input  logic               lane_done,
  input  logic [31:0]        lane_rdata,
  input  logic [7:0]         cfg_req,
  input  logic               cfg_write,
  input  logic [7:0]         cfg_addr,
  input  logic [31:0]        cfg_wdata,

  // Lane outputs, shared by both tops
  input  logic [7:0][36:0]   lane_outputs,

  // Macro output after an edge without chip enable, free in each top
  input  logic [15:0][63:0]  original_unknown,
  input  logic [15:0][63:0]  mutant_unknown
);

  // ==========================================================================
  // Reset
  // ==========================================================================

  // Both tops power up in the same state, with every register, the macros'
  // contents and output registers arbitrary, and are then held in the dclk
  // and pclk resets for RESET_CYCLES dclk cycles. After that every reset is
  // free. The proof is of function mode, where scan_en is held at 0.
  logic [3:0] start_count = '0;
  logic       checking;
  logic       proving;

  always_ff @(posedge dclk) begin
    if (start_count != 4'(RESET_CYCLES)) begin
      start_count <= start_count + 4'd1;
    end
  end

  assign checking = start_count == 4'(RESET_CYCLES);
  assign proving  = INVARIANTS;

  always_comb begin
    if (proving) begin
      assert (power_up == (start_count == 4'd0));
      assert (!(power_up && dclk));
      assert (start_count <= 4'(RESET_CYCLES));
    end
  end

  always_comb begin
    assume (!scan_en);
    if (!checking) begin
      assume (!drst_top_n && !prst_sync_n);
    end
  end

  // The search for a difference at a port (the ports task, with SEARCH at 1)
  // runs pclk with dclk and keeps the resets released after the start, which
  // makes it about four times faster. A trace found so is still a trace of
  // the tops, but a search that finds none covers only this case.
  always_comb begin
    if (SEARCH) begin
      assume (pclk_root == dclk);
      if (checking) begin
        assume (drst_top_n && prst_sync_n && drst_lclk_n);
      end
    end
  end

  // ==========================================================================
  // Tops
  // ==========================================================================

  logic        original_dclk_phase;
  logic        original_pready;
  logic        original_pslverr;
  logic [31:0] original_prdata;
  logic        original_irq;
  logic [35:0] original_scan_out;
  logic [7:0][31:0] original_ser_data;
  logic        mutant_dclk_phase;
  logic        mutant_pready;
  logic        mutant_pslverr;
  logic [31:0] mutant_prdata;
  logic        mutant_irq;
  logic [35:0] mutant_scan_out;
  logic [7:0][31:0] mutant_ser_data;

  deodar_jtx u_original (
    .lclk       (lclk),
    .rst_n      (rst_n),
    .sysref     (sysref),
    .dclk_phase (original_dclk_phase),
    .trigger    (trigger),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .pstrb      (pstrb),
    .pprot      (pprot),
    .pready     (original_pready),
    .pslverr    (original_pslverr),
    .prdata     (original_prdata),
    .irq        (original_irq),
    .tclk       (tclk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (original_scan_out),
    .txclk0     (txclk[0]),
    .txclk1     (txclk[1]),
    .txclk2     (txclk[2]),
    .txclk3     (txclk[3]),
    .txclk4     (txclk[4]),
    .txclk5     (txclk[5]),
    .txclk6     (txclk[6]),
    .txclk7     (txclk[7]),
    .txrst_n    (txrst_n),
    .ser_data0  (original_ser_data[0]),
    .ser_data1  (original_ser_data[1]),
    .ser_data2  (original_ser_data[2]),
    .ser_data3  (original_ser_data[3]),
    .ser_data4  (original_ser_data[4]),
    .ser_data5  (original_ser_data[5]),
    .ser_data6  (original_ser_data[6]),
    .ser_data7  (original_ser_data[7])
  );

  deodar_jtx u_mutant (
    .lclk       (lclk),
    .rst_n      (rst_n),
    .sysref     (sysref),
    .dclk_phase (mutant_dclk_phase),
    .trigger    (trigger),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .pstrb      (pstrb),
    .pprot      (pprot),
    .pready     (mutant_pready),
    .pslverr    (mutant_pslverr),
    .prdata     (mutant_prdata),
    .irq        (mutant_irq),
    .tclk       (tclk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (mutant_scan_out),
    .txclk0     (txclk[0]),
    .txclk1     (txclk[1]),
    .txclk2     (txclk[2]),
    .txclk3     (txclk[3]),
    .txclk4     (txclk[4]),
    .txclk5     (txclk[5]),
    .txclk6     (txclk[6]),
    .txclk7     (txclk[7]),
    .txrst_n    (txrst_n),
    .ser_data0  (mutant_ser_data[0]),
    .ser_data1  (mutant_ser_data[1]),
    .ser_data2  (mutant_ser_data[2]),
    .ser_data3  (mutant_ser_data[3]),
    .ser_data4  (mutant_ser_data[4]),
    .ser_data5  (mutant_ser_data[5]),
    .ser_data6  (mutant_ser_data[6]),
    .ser_data7  (mutant_ser_data[7])
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // The lanes are stood in, and their outputs that reach the kept units or a
  // top port are free values shared by both tops. cfg_ack and cfg_rdata only
  // reach the lane bus, which is stood in as well.
  assign {u_original.u_lane0.in_ready, u_original.u_lane0.ser_data, u_original.u_lane0.scan_out} = lane_outputs[0];
  assign {u_original.u_lane1.in_ready, u_original.u_lane1.ser_data, u_original.u_lane1.scan_out} = lane_outputs[1];
  assign {u_original.u_lane2.in_ready, u_original.u_lane2.ser_data, u_original.u_lane2.scan_out} = lane_outputs[2];
  assign {u_original.u_lane3.in_ready, u_original.u_lane3.ser_data, u_original.u_lane3.scan_out} = lane_outputs[3];
  assign {u_original.u_lane4.in_ready, u_original.u_lane4.ser_data, u_original.u_lane4.scan_out} = lane_outputs[4];
  assign {u_original.u_lane5.in_ready, u_original.u_lane5.ser_data, u_original.u_lane5.scan_out} = lane_outputs[5];
  assign {u_original.u_lane6.in_ready, u_original.u_lane6.ser_data, u_original.u_lane6.scan_out} = lane_outputs[6];
  assign {u_original.u_lane7.in_ready, u_original.u_lane7.ser_data, u_original.u_lane7.scan_out} = lane_outputs[7];

  assign {u_mutant.u_lane0.in_ready, u_mutant.u_lane0.ser_data, u_mutant.u_lane0.scan_out} = lane_outputs[0];
  assign {u_mutant.u_lane1.in_ready, u_mutant.u_lane1.ser_data, u_mutant.u_lane1.scan_out} = lane_outputs[1];
  assign {u_mutant.u_lane2.in_ready, u_mutant.u_lane2.ser_data, u_mutant.u_lane2.scan_out} = lane_outputs[2];
  assign {u_mutant.u_lane3.in_ready, u_mutant.u_lane3.ser_data, u_mutant.u_lane3.scan_out} = lane_outputs[3];
  assign {u_mutant.u_lane4.in_ready, u_mutant.u_lane4.ser_data, u_mutant.u_lane4.scan_out} = lane_outputs[4];
  assign {u_mutant.u_lane5.in_ready, u_mutant.u_lane5.ser_data, u_mutant.u_lane5.scan_out} = lane_outputs[5];
  assign {u_mutant.u_lane6.in_ready, u_mutant.u_lane6.ser_data, u_mutant.u_lane6.scan_out} = lane_outputs[6];
  assign {u_mutant.u_lane7.in_ready, u_mutant.u_lane7.ser_data, u_mutant.u_lane7.scan_out} = lane_outputs[7];

  // ==========================================================================
  // Sample macros
  // ==========================================================================

  // One array per macro holds the contents of both tops. It is written by the
  // original's port, and the mutant's port is asserted equal to it. Each top
  // has its own output register, which drives the macro model's rd_out: an
  // enabled edge reads the word before any write, and any other edge leaves
  // a free value of that top, as the kit's model leaves it unknown. The
  // contents are not reset, so they are equal in both tops once the reset
  // ends: a write that the mutant makes in the first reset cycle, from a
  // power-up state that no reset leaves, is not kept.
  logic [15:0]       original_ready;
  logic [15:0]       mutant_ready;
  logic [15:0][63:0] original_read;
  logic [15:0][63:0] mutant_read;
  logic [15:0][63:0] access_contents;

  for (genvar m = 0; m < 16; m++) begin : macro
    logic [63:0] contents [256];
    logic        original_enable;
    logic        original_write;
    logic [7:0]  original_address;
    logic [63:0] original_data;
    logic        mutant_enable;
    logic        mutant_write;
    logic [7:0]  mutant_address;
    logic [63:0] mutant_data;

    assign original_enable  = u_original.u_sample_memory.macro[m].u_sram.chip_enable;
    assign original_write   = u_original.u_sample_memory.macro[m].u_sram.write_enable;
    assign original_address = u_original.u_sample_memory.macro[m].u_sram.address;
    assign original_data    = u_original.u_sample_memory.macro[m].u_sram.write_data;
    assign mutant_enable    = u_mutant.u_sample_memory.macro[m].u_sram.chip_enable;
    assign mutant_write     = u_mutant.u_sample_memory.macro[m].u_sram.write_enable;
    assign mutant_address   = u_mutant.u_sample_memory.macro[m].u_sram.address;
    assign mutant_data      = u_mutant.u_sample_memory.macro[m].u_sram.write_data;

    always_ff @(posedge dclk) begin
      if (original_enable && original_write) begin
        contents[original_address] <= original_data;
      end
    end

    always_ff @(posedge dclk) begin
      original_ready[m] <= original_enable;
      original_read[m]  <= original_enable ? contents[original_address] : original_unknown[m];
      mutant_ready[m]   <= mutant_enable;
      mutant_read[m]    <= mutant_enable ? contents[mutant_address] : mutant_unknown[m];
    end

    assign access_contents[m] = contents[u_original.u_sample_memory.access_row];

    assign u_original.u_sample_memory.macro[m].u_sram.u_macro.rd_out = original_read[m];
    assign u_mutant.u_sample_memory.macro[m].u_sram.u_macro.rd_out   = mutant_read[m];

    always_comb begin
      if (power_up) begin
        assume (original_ready[m] == mutant_ready[m]);
        assume (original_read[m] == mutant_read[m]);
      end
      if (proving && checking) begin
        assert ((original_enable && original_write) == (mutant_enable && mutant_write));
        if (original_enable && original_write) begin
          assert (original_address == mutant_address);
          assert (original_data == mutant_data);
        end
      end
    end
  end

  // ==========================================================================
  // Top outputs
  // ==========================================================================

  always_comb begin
    if (checking) begin
      assert (original_pready == mutant_pready);
      assert (original_pslverr == mutant_pslverr);
      assert (original_prdata == mutant_prdata);
      assert (original_irq == mutant_irq);
      assert (original_dclk_phase == mutant_dclk_phase);
      assert (original_scan_out == mutant_scan_out);
      assert (original_ser_data == mutant_ser_data);
    end
  end

  // ==========================================================================
  // Inputs of the stood-in units
  // ==========================================================================

  // The lane takes in_data only through (in_valid && in_ready) ? in_data : '0
  // (jtx_lane_input.sv), so lane_data is compared while lane_valid is high.
  // The read register and the crossbar load unknown macro outputs during a
  // reset, which differ in the two tops even without the mutation.
  always_comb begin
    if (proving) begin
      assert (u_original.lane_request == u_mutant.lane_request);
      assert (u_original.access_address == u_mutant.access_address);
      assert (u_original.access_write == u_mutant.access_write);
      assert (u_original.access_wdata == u_mutant.access_wdata);
      assert (u_original.sysref_enable == u_mutant.sysref_enable);
      assert (u_original.lane_active == u_mutant.lane_active);
      assert (u_original.lane_valid == u_mutant.lane_valid);
      for (int n = 0; n < 8; n++) begin
        if (u_original.lane_valid[n]) begin
          assert (u_original.lane_data[n] == u_mutant.lane_data[n]);
        end
      end
    end
  end

  // ==========================================================================
  // Registers that match in both tops
  // ==========================================================================

  // Every register of the kept units that the mutation cannot reach, equal
  // at power-up and then proved equal
  always_comb begin
    if (power_up) begin
      assume (u_original.u_apb.request == u_mutant.u_apb.request);
      assume (u_original.u_apb.pready == u_mutant.u_apb.pready);
      assume (u_original.u_apb.pslverr == u_mutant.u_apb.pslverr);
      assume (u_original.u_apb.prdata == u_mutant.u_apb.prdata);
      assume (u_original.u_apb.irq == u_mutant.u_apb.irq);
      assume (u_original.u_apb.link_settled == u_mutant.u_apb.link_settled);
      assume (u_original.u_apb.request_address == u_mutant.u_apb.request_address);
      assume (u_original.u_apb.request_write == u_mutant.u_apb.request_write);
      assume (u_original.u_apb.request_wdata == u_mutant.u_apb.request_wdata);
      assume (u_original.u_apb.u_acknowledge_sync.sync_stage1 == u_mutant.u_apb.u_acknowledge_sync.sync_stage1);
      assume (u_original.u_apb.u_acknowledge_sync.sync_stage2 == u_mutant.u_apb.u_acknowledge_sync.sync_stage2);
      assume (u_original.u_apb.u_link_state_sync.sync_stage1 == u_mutant.u_apb.u_link_state_sync.sync_stage1);
      assume (u_original.u_apb.u_link_state_sync.sync_stage2 == u_mutant.u_apb.u_link_state_sync.sync_stage2);
      assume (u_original.u_apb.u_link_idle_sync.sync_stage1 == u_mutant.u_apb.u_link_idle_sync.sync_stage1);
      assume (u_original.u_apb.u_link_idle_sync.sync_stage2 == u_mutant.u_apb.u_link_idle_sync.sync_stage2);
      assume (u_original.u_apb.u_irq_sync.sync_stage1 == u_mutant.u_apb.u_irq_sync.sync_stage1);
      assume (u_original.u_apb.u_irq_sync.sync_stage2 == u_mutant.u_apb.u_irq_sync.sync_stage2);
      assume (u_original.u_apb.u_request_sync.sync_stage1 == u_mutant.u_apb.u_request_sync.sync_stage1);
      assume (u_original.u_apb.u_request_sync.sync_stage2 == u_mutant.u_apb.u_request_sync.sync_stage2);
      assume (u_original.u_apb.u_pclk_state_sync.sync_stage1 == u_mutant.u_apb.u_pclk_state_sync.sync_stage1);
      assume (u_original.u_apb.u_pclk_state_sync.sync_stage2 == u_mutant.u_apb.u_pclk_state_sync.sync_stage2);
      assume (u_original.u_apb.memory_window == u_mutant.u_apb.memory_window);
      assume (u_original.u_apb.access_address == u_mutant.u_apb.access_address);
      assume (u_original.u_apb.access_write == u_mutant.u_apb.access_write);
      assume (u_original.u_apb.access_wdata == u_mutant.u_apb.access_wdata);
      assume (u_original.u_apb.link_state == u_mutant.u_apb.link_state);
      assume (u_original.u_apb.acknowledge == u_mutant.u_apb.acknowledge);
      assume (u_original.u_apb.link_idle == u_mutant.u_apb.link_idle);
      assume (u_original.u_apb.request_idle_seen == u_mutant.u_apb.request_idle_seen);
      assume (u_original.u_apb.response == u_mutant.u_apb.response);
      assume (u_original.u_apb.lane_enable == u_mutant.u_apb.lane_enable);
      assume (u_original.u_apb.play == u_mutant.u_apb.play);
      assume (u_original.u_apb.segment_last == u_mutant.u_apb.segment_last);
      assume (u_original.u_apb.irq_enable == u_mutant.u_apb.irq_enable);
      assume (u_original.u_apb.segment_start == u_mutant.u_apb.segment_start);
      assume (u_original.u_apb.segment_rank == u_mutant.u_apb.segment_rank);
      assume (u_original.u_apb.segment_length == u_mutant.u_apb.segment_length);
      assume (u_original.u_apb.segment_repeat == u_mutant.u_apb.segment_repeat);
      assume (u_original.u_apb.sysref_arm == u_mutant.u_apb.sysref_arm);
      assume (u_original.u_apb.sysref_continuous == u_mutant.u_apb.sysref_continuous);
      assume (u_original.u_apb.status == u_mutant.u_apb.status);
      assume (u_original.u_apb.irq_dclk == u_mutant.u_apb.irq_dclk);
      assume (u_original.u_playback.tx_hold_count == u_mutant.u_playback.tx_hold_count);
      assume (u_original.u_playback.row_at_macros == u_mutant.u_playback.row_at_macros);
      assume (u_original.u_playback.lane_active == u_mutant.u_playback.lane_active);
      assume (u_original.u_playback.tx_hold == u_mutant.u_playback.tx_hold);
      assume (u_original.u_playback.playing == u_mutant.u_playback.playing);
      assume (u_original.u_playback.macro_rank == u_mutant.u_playback.macro_rank);
      assume (u_original.u_playback.macro_first == u_mutant.u_playback.macro_first);
      assume (u_original.u_playback.read_valid == u_mutant.u_playback.read_valid);
      assume (u_original.u_playback.read_first == u_mutant.u_playback.read_first);
      assume (u_original.u_playback.segment == u_mutant.u_playback.segment);
      assume (u_original.u_playback.read_row == u_mutant.u_playback.read_row);
      assume (u_original.u_playback.read_rank == u_mutant.u_playback.read_rank);
      assume (u_original.u_playback.start_row == u_mutant.u_playback.start_row);
      assume (u_original.u_playback.length == u_mutant.u_playback.length);
      assume (u_original.u_playback.repeat_count == u_mutant.u_playback.repeat_count);
      assume (u_original.u_playback.row_count == u_mutant.u_playback.row_count);
      assume (u_original.u_playback.pass == u_mutant.u_playback.pass);
      assume (u_original.u_playback.first_row == u_mutant.u_playback.first_row);
      assume (u_original.u_sample_memory.access_rdata == u_mutant.u_sample_memory.access_rdata);
      assume (u_original.u_sample_memory.held_low == u_mutant.u_sample_memory.held_low);
      assume (u_original.u_crossbar.choice_low == u_mutant.u_crossbar.choice_low);
      assume (u_original.u_crossbar.choice_high == u_mutant.u_crossbar.choice_high);
      assume (u_original.u_crossbar.control_enable == u_mutant.u_crossbar.control_enable);
      assume (u_original.u_crossbar.output_valid == u_mutant.u_crossbar.output_valid);
    end
  end

  always_comb begin
    if (proving) begin
      // APB, pclk half
      assert (u_original.u_apb.request == u_mutant.u_apb.request);
      assert (u_original.u_apb.pready == u_mutant.u_apb.pready);
      assert (u_original.u_apb.pslverr == u_mutant.u_apb.pslverr);
      assert (u_original.u_apb.prdata == u_mutant.u_apb.prdata);
      assert (u_original.u_apb.irq == u_mutant.u_apb.irq);
      assert (u_original.u_apb.link_settled == u_mutant.u_apb.link_settled);
      assert (u_original.u_apb.request_address == u_mutant.u_apb.request_address);
      assert (u_original.u_apb.request_write == u_mutant.u_apb.request_write);
      assert (u_original.u_apb.request_wdata == u_mutant.u_apb.request_wdata);
      assert (u_original.u_apb.u_acknowledge_sync.sync_stage1 == u_mutant.u_apb.u_acknowledge_sync.sync_stage1);
      assert (u_original.u_apb.u_acknowledge_sync.sync_stage2 == u_mutant.u_apb.u_acknowledge_sync.sync_stage2);
      assert (u_original.u_apb.u_link_state_sync.sync_stage1 == u_mutant.u_apb.u_link_state_sync.sync_stage1);
      assert (u_original.u_apb.u_link_state_sync.sync_stage2 == u_mutant.u_apb.u_link_state_sync.sync_stage2);
      assert (u_original.u_apb.u_link_idle_sync.sync_stage1 == u_mutant.u_apb.u_link_idle_sync.sync_stage1);
      assert (u_original.u_apb.u_link_idle_sync.sync_stage2 == u_mutant.u_apb.u_link_idle_sync.sync_stage2);
      assert (u_original.u_apb.u_irq_sync.sync_stage1 == u_mutant.u_apb.u_irq_sync.sync_stage1);
      assert (u_original.u_apb.u_irq_sync.sync_stage2 == u_mutant.u_apb.u_irq_sync.sync_stage2);

      // APB, dclk half
      assert (u_original.u_apb.u_request_sync.sync_stage1 == u_mutant.u_apb.u_request_sync.sync_stage1);
      assert (u_original.u_apb.u_request_sync.sync_stage2 == u_mutant.u_apb.u_request_sync.sync_stage2);
      assert (u_original.u_apb.u_pclk_state_sync.sync_stage1 == u_mutant.u_apb.u_pclk_state_sync.sync_stage1);
      assert (u_original.u_apb.u_pclk_state_sync.sync_stage2 == u_mutant.u_apb.u_pclk_state_sync.sync_stage2);
      assert (u_original.u_apb.memory_window == u_mutant.u_apb.memory_window);
      assert (u_original.u_apb.access_address == u_mutant.u_apb.access_address);
      assert (u_original.u_apb.access_write == u_mutant.u_apb.access_write);
      assert (u_original.u_apb.access_wdata == u_mutant.u_apb.access_wdata);
      assert (u_original.u_apb.link_state == u_mutant.u_apb.link_state);
      assert (u_original.u_apb.acknowledge == u_mutant.u_apb.acknowledge);
      assert (u_original.u_apb.link_idle == u_mutant.u_apb.link_idle);
      assert (u_original.u_apb.request_idle_seen == u_mutant.u_apb.request_idle_seen);
      assert (u_original.u_apb.response == u_mutant.u_apb.response);
      assert (u_original.u_apb.lane_enable == u_mutant.u_apb.lane_enable);
      assert (u_original.u_apb.play == u_mutant.u_apb.play);
      assert (u_original.u_apb.segment_last == u_mutant.u_apb.segment_last);
      assert (u_original.u_apb.irq_enable == u_mutant.u_apb.irq_enable);
      assert (u_original.u_apb.segment_start == u_mutant.u_apb.segment_start);
      assert (u_original.u_apb.segment_rank == u_mutant.u_apb.segment_rank);
      assert (u_original.u_apb.segment_length == u_mutant.u_apb.segment_length);
      assert (u_original.u_apb.segment_repeat == u_mutant.u_apb.segment_repeat);
      assert (u_original.u_apb.sysref_arm == u_mutant.u_apb.sysref_arm);
      assert (u_original.u_apb.sysref_continuous == u_mutant.u_apb.sysref_continuous);
      assert (u_original.u_apb.status == u_mutant.u_apb.status);
      assert (u_original.u_apb.irq_dclk == u_mutant.u_apb.irq_dclk);

      // Playback
      assert (u_original.u_playback.tx_hold_count == u_mutant.u_playback.tx_hold_count);
      assert (u_original.u_playback.row_at_macros == u_mutant.u_playback.row_at_macros);
      assert (u_original.u_playback.lane_active == u_mutant.u_playback.lane_active);
      assert (u_original.u_playback.tx_hold == u_mutant.u_playback.tx_hold);
      assert (u_original.u_playback.playing == u_mutant.u_playback.playing);
      assert (u_original.u_playback.macro_rank == u_mutant.u_playback.macro_rank);
      assert (u_original.u_playback.macro_first == u_mutant.u_playback.macro_first);
      assert (u_original.u_playback.read_valid == u_mutant.u_playback.read_valid);
      assert (u_original.u_playback.read_first == u_mutant.u_playback.read_first);
      assert (u_original.u_playback.segment == u_mutant.u_playback.segment);
      assert (u_original.u_playback.read_row == u_mutant.u_playback.read_row);
      assert (u_original.u_playback.read_rank == u_mutant.u_playback.read_rank);
      assert (u_original.u_playback.start_row == u_mutant.u_playback.start_row);
      assert (u_original.u_playback.length == u_mutant.u_playback.length);
      assert (u_original.u_playback.repeat_count == u_mutant.u_playback.repeat_count);
      assert (u_original.u_playback.row_count == u_mutant.u_playback.row_count);
      assert (u_original.u_playback.pass == u_mutant.u_playback.pass);
      assert (u_original.u_playback.first_row == u_mutant.u_playback.first_row);

      // Sample memory and crossbar
      assert (u_original.u_sample_memory.access_rdata == u_mutant.u_sample_memory.access_rdata);
      assert (u_original.u_sample_memory.held_low == u_mutant.u_sample_memory.held_low);
      assert (u_original.u_crossbar.choice_low == u_mutant.u_crossbar.choice_low);
      assert (u_original.u_crossbar.choice_high == u_mutant.u_crossbar.choice_high);
      assert (u_original.u_crossbar.control_enable == u_mutant.u_crossbar.control_enable);
      assert (u_original.u_crossbar.output_valid == u_mutant.u_crossbar.output_valid);
    end
  end

  // Clock gate latches
  logic [15:0] original_output_gates;
  logic [15:0] mutant_output_gates;
  logic [7:0]  original_segment_gates;
  logic [7:0]  mutant_segment_gates;
  logic [7:0]  original_read_gates;
  logic [7:0]  mutant_read_gates;
  logic [8:0]  original_gates;
  logic [8:0]  mutant_gates;

  for (genvar n = 0; n < 16; n++) begin : output_gate
    assign original_output_gates[n] = u_original.u_crossbar.output_register[n].u_output_gate.u_icg.enable;
    assign mutant_output_gates[n]   = u_mutant.u_crossbar.output_register[n].u_output_gate.u_icg.enable;
  end

  for (genvar n = 0; n < 8; n++) begin : eight_gates
    assign original_segment_gates[n] = u_original.u_apb.segment[n].u_segment_gate.u_icg.enable;
    assign mutant_segment_gates[n]   = u_mutant.u_apb.segment[n].u_segment_gate.u_icg.enable;
    assign original_read_gates[n]    = u_original.u_sample_memory.column[n].u_read_gate.u_icg.enable;
    assign mutant_read_gates[n]      = u_mutant.u_sample_memory.column[n].u_read_gate.u_icg.enable;
  end

  assign original_gates = {u_original.u_apb.u_lane_enable_gate.u_icg.enable,
                           u_original.u_apb.u_play_gate.u_icg.enable,
                           u_original.u_apb.u_irq_enable_gate.u_icg.enable,
                           u_original.u_playback.u_state_gate.u_icg.enable,
                           u_original.u_sample_memory.u_held_gate.u_icg.enable,
                           u_original.u_crossbar.u_select_low_gate.u_icg.enable,
                           u_original.u_crossbar.u_select_high_gate.u_icg.enable,
                           u_original.u_crossbar.u_control_gate.u_icg.enable,
                           1'b0};
  assign mutant_gates   = {u_mutant.u_apb.u_lane_enable_gate.u_icg.enable,
                           u_mutant.u_apb.u_play_gate.u_icg.enable,
                           u_mutant.u_apb.u_irq_enable_gate.u_icg.enable,
                           u_mutant.u_playback.u_state_gate.u_icg.enable,
                           u_mutant.u_sample_memory.u_held_gate.u_icg.enable,
                           u_mutant.u_crossbar.u_select_low_gate.u_icg.enable,
                           u_mutant.u_crossbar.u_select_high_gate.u_icg.enable,
                           u_mutant.u_crossbar.u_control_gate.u_icg.enable,
                           1'b0};

  always_comb begin
    if (proving) begin
      assert (original_gates == mutant_gates);
      assert (original_segment_gates == mutant_segment_gates);
      assert (original_read_gates == mutant_read_gates);
      assert (original_output_gates == mutant_output_gates);
    end
  end

  // ==========================================================================
  // Registers that the mutation reaches
  // ==========================================================================

  logic        original_read_wait;
  logic        original_done;
  logic        mutant_read_wait;
  logic        mutant_done;
  logic        memory_read;
  logic [3:0]  access_macro;
  logic        access_high;
  logic [63:0] mutant_word;

  assign original_read_wait = u_original.u_sample_memory.read_wait;
  assign original_done      = u_original.u_sample_memory.access_done;
  assign mutant_read_wait   = u_mutant.u_sample_memory.read_wait;
  assign mutant_done        = u_mutant.u_sample_memory.access_done;
  assign memory_read        = u_original.memory_request && !u_original.access_write;
  assign access_macro       = u_original.u_sample_memory.access_macro;
  assign access_high        = u_original.u_sample_memory.access_high;
  assign mutant_word        = mutant_read[access_macro];

  always_comb begin
    if (power_up) begin
      assume (original_read_wait == mutant_read_wait);
      assume (original_done == mutant_done);
      assume (u_original.u_sample_memory.read_word == u_mutant.u_sample_memory.read_word);
      assume (u_original.u_crossbar.output_word == u_mutant.u_crossbar.output_word);
    end
  end

  // A read waits one cycle for its word, which the macro still holds; the
  // mutant may read the same word again in that cycle. The handshake is
  // defined once the reset has been applied.
  always_comb begin
    if (proving && !checking) begin
      assert (original_read_wait == mutant_read_wait);
      assert (original_done == mutant_done);
      if (start_count != 4'd0) begin
        assert (!original_read_wait && !original_done);
      end
    end
    if (proving && checking) begin
      if (original_read_wait) begin
        assert (mutant_read_wait);
        assert (memory_read && !original_done && !mutant_done);
        assert (original_ready[access_macro]);
        assert (original_read[access_macro] == access_contents[access_macro]);
      end
      if (mutant_read_wait && !original_read_wait) begin
        assert (memory_read && original_done && mutant_done);
        assert (mutant_ready[access_macro]);
        assert ((access_high ? mutant_word[63:32] : mutant_word[31:0]) ==
                u_original.u_sample_memory.access_rdata);
      end
      if (original_done != mutant_done) begin
        assert (mutant_done && u_original.u_apb.link_state == 3'd4);
      end
    end
  end

  // Macro output registers: the mutant's enables cover the original's
  always_comb begin
    if (proving) begin
      for (int m = 0; m < 16; m++) begin
        if (original_ready[m]) begin
          assert (mutant_ready[m]);
          assert (original_read[m] == mutant_read[m]);
        end
        if (checking && u_original.u_playback.row_at_macros && u_original.u_playback.macro_rank == 1'(m / 8)) begin
          assert (original_ready[m]);
        end
      end
    end
  end

  // Read register and crossbar outputs hold read words while marked valid
  always_comb begin
    if (proving) begin
      if (u_original.u_playback.read_valid) begin
        assert (u_original.u_sample_memory.read_word == u_mutant.u_sample_memory.read_word);
      end
      if (u_original.u_crossbar.output_valid) begin
        assert (u_original.u_crossbar.output_word == u_mutant.u_crossbar.output_word);
      end
    end
  end

  // ==========================================================================
  // Covers
  // ==========================================================================

  logic extra_read;
  logic extra_read_seen;
  logic memory_read_ack;

  assign extra_read      = u_mutant.u_sample_memory.access_granted &&
                           !u_original.u_sample_memory.access_granted;
  assign memory_read_ack = original_pready && !original_pslverr && !u_original.u_apb.request_write &&
                           !u_original.u_apb.request_address[15];

  always_ff @(posedge dclk) begin
    if (!checking) begin
      extra_read_seen <= 1'b0;
    end else if (extra_read) begin
      extra_read_seen <= 1'b1;
    end
  end

  always_comb begin
    if (checking) begin
      cover (extra_read);
      cover (original_done != mutant_done);
      cover (extra_read_seen && memory_read_ack);
    end
  end

endmodule
