// ============================================================================
// reset_sim_tb.sv
// Four-state reset simulation of the top
// ============================================================================

`timescale 1ns / 1fs

module reset_sim_tb;

  localparam realtime LCLK_PERIOD  = 0.8951;
  localparam realtime PCLK_PERIOD  = 10.0;
  localparam realtime TXCLK_PERIOD = 0.8951;

  // Check window, counted from the releases
  localparam int SETTLE_LCLK  = 64;
  localparam int SETTLE_PCLK  = 6;
  localparam int WINDOW_LCLK  = 2048;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        lclk = 1'b0;
  logic        pclk = 1'b0;
  logic [7:0]  txclk = '0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        txrst_n = 1'b0;

  logic        dclk_phase;
  logic        pready;
  logic        pslverr;
  logic [31:0] prdata;
  logic        irq;
  logic [35:0] scan_out;
  logic [31:0] ser_data [8];

  deodar_jtx dut (
    .lclk       (lclk),
    .rst_n      (rst_n),
    .sysref     (1'b0),
    .dclk_phase (dclk_phase),
    .trigger    (1'b0),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .paddr      (16'd0),
    .pwdata     (32'd0),
    .pstrb      (4'd0),
    .pprot      (3'd0),
    .pready     (pready),
    .pslverr    (pslverr),
    .prdata     (prdata),
    .irq        (irq),
    .tclk       (1'b0),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (36'd0),
    .scan_out   (scan_out),
    .txclk0     (txclk[0]),
    .txclk1     (txclk[1]),
    .txclk2     (txclk[2]),
    .txclk3     (txclk[3]),
    .txclk4     (txclk[4]),
    .txclk5     (txclk[5]),
    .txclk6     (txclk[6]),
    .txclk7     (txclk[7]),
    .txrst_n    (txrst_n),
    .ser_data0  (ser_data[0]),
    .ser_data1  (ser_data[1]),
    .ser_data2  (ser_data[2]),
    .ser_data3  (ser_data[3]),
    .ser_data4  (ser_data[4]),
    .ser_data5  (ser_data[5]),
    .ser_data6  (ser_data[6]),
    .ser_data7  (ser_data[7])
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(LCLK_PERIOD / 2) lclk = ~lclk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // Lane k starts k/8 of a period plus 50 ps after lclk, so that no txclk
  // edge meets an lclk edge or a reset release
  for (genvar lane = 0; lane < 8; lane++) begin : g_txclk
    initial begin
      #(0.05 + lane * TXCLK_PERIOD / 8);
      forever #(TXCLK_PERIOD / 2) txclk[lane] = ~txclk[lane];
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Each reset is low from time 0 for a whole number of periods of its own
  // clock. rst_n and presetn then rise on a falling edge of lclk and pclk,
  // and txrst_n between txclk edges.
  int      rst_cycles = 56;
  int      preset_cycles = 5;
  int      txrst_cycles = 56;
  string   run_name = "together";
  realtime rst_release;
  realtime preset_release;
  realtime txrst_release;
  realtime window_start;
  realtime window_end;

  initial begin
    void'($value$plusargs("rst_cycles=%d", rst_cycles));
    void'($value$plusargs("preset_cycles=%d", preset_cycles));
    void'($value$plusargs("txrst_cycles=%d", txrst_cycles));
    void'($value$plusargs("run=%s", run_name));
    rst_release    = rst_cycles * LCLK_PERIOD;
    preset_release = preset_cycles * PCLK_PERIOD;
    txrst_release  = txrst_cycles * TXCLK_PERIOD;
    $display("run %s: rst_n %0d lclk cycles (%0.3f ns), presetn %0d pclk cycles (%0.3f ns), txrst_n %0d txclk cycles (%0.3f ns)",
             run_name, rst_cycles, rst_release, preset_cycles, preset_release, txrst_cycles, txrst_release);
  end

  initial begin
    #0;
    #(rst_release) rst_n = 1'b1;
  end

  initial begin
    #0;
    #(preset_release) presetn = 1'b1;
  end

  initial begin
    #0;
    #(txrst_release) txrst_n = 1'b1;
  end

  // ==========================================================================
  // Unknown check
  // ==========================================================================

  // The divider, and so every dclk flop, is unknown by design while rst_n is
  // held, so the window opens only after its release has settled. It stays
  // open through every later release.
  logic  checking = 1'b0;
  int    checks = 0;
  string unknown[$];

  task automatic check_known(input logic [63:0] value, input string name);
    if ($isunknown(value)) begin
      foreach (unknown[index])
        if (unknown[index] == name) return;
      unknown.push_back(name);
      $display("UNKNOWN %s = %h at %0.3f ns", name, value, $realtime);
    end
  endtask

`define CHECK(signal) check_known(signal, `"signal`");

  // In a stitched netlist scan_out is the last flop of each chain, which in
  // func mode may be a data register without reset. It is read only in
  // shift, so an unknown value there is reported and not failed.
  string scan_unknown[$];

  task automatic note_scan_out(input logic [63:0] value, input string name);
    if ($isunknown(value)) begin
      foreach (scan_unknown[index])
        if (scan_unknown[index] == name) return;
      scan_unknown.push_back(name);
      $display("SCAN_OUT UNKNOWN %s = %h at %0.3f ns, not failed: shift-mode output", name, value, $realtime);
    end
  endtask

`ifdef TOP_NETLIST
`define CHECK_SCAN_OUT(signal) note_scan_out(signal, `"signal`");
`elsif LANE_NETLIST
`define CHECK_SCAN_OUT(signal) note_scan_out(signal, `"signal`");
`else
`define CHECK_SCAN_OUT(signal) check_known(signal, `"signal`");
`endif

// Lane ports, which a netlist keeps
`define CHECK_LANE_PORTS(n) \
  `CHECK(ser_data[n]) \
  `CHECK(dut.u_lane``n.in_ready) \
  `CHECK(dut.u_lane``n.in_valid) \
  `CHECK(dut.u_lane``n.cfg_req) \
  `CHECK(dut.u_lane``n.cfg_ack) \
  `CHECK(dut.u_lane``n.cfg_rdata) \
  `CHECK(dut.u_lane``n.lrst_n) \
  `CHECK(dut.u_lane``n.drst_n) \
  `CHECK(dut.u_lane``n.align_dclk) \
  `CHECK(dut.u_lane``n.align_lclk) \
  `CHECK(dut.u_lane``n.trigger_dclk) \
  `CHECK(dut.u_lane``n.trigger_lclk) \
  `CHECK_SCAN_OUT(dut.u_lane``n.scan_out)

`define CHECK_LANE(n) \
  `CHECK(dut.u_lane``n.lclk_reset_n) \
  `CHECK(dut.u_lane``n.u_input.slot) \
  `CHECK(dut.u_lane``n.u_input.word_valid) \
  `CHECK(dut.u_lane``n.u_input.word_first) \
  `CHECK(dut.u_lane``n.u_input.word_restart) \
  `CHECK(dut.u_lane``n.u_input.underflow) \
  `CHECK(dut.u_lane``n.u_crossing.launch_valid) \
  `CHECK(dut.u_lane``n.u_crossing.launch_toggle) \
  `CHECK(dut.u_lane``n.u_crossing.toggle_seen) \
  `CHECK(dut.u_lane``n.u_crossing.trigger_pending) \
  `CHECK(dut.u_lane``n.capture_trigger) \
  `CHECK(dut.u_lane``n.capture_valid) \
  `CHECK(dut.u_lane``n.capture_high) \
  `CHECK(dut.u_lane``n.capture_first) \
  `CHECK(dut.u_lane``n.block_valid) \
  `CHECK(dut.u_lane``n.next_first) \
  `CHECK(dut.u_lane``n.block_unit_load) \
  `CHECK(dut.u_lane``n.u_gearbox.fill) \
  `CHECK(dut.u_lane``n.data_running) \
  `CHECK(dut.u_lane``n.block_running) \
  `CHECK(dut.u_lane``n.scramble_enable) \
  `CHECK(dut.u_lane``n.sync_mode) \
  `CHECK(dut.u_lane``n.data_enable) \
  `CHECK(dut.u_lane``n.block_enable) \
  `CHECK(dut.u_lane``n.u_phase_fifo.write_pointer) \
  `CHECK(dut.u_lane``n.u_phase_fifo.write_gray) \
  `CHECK(dut.u_lane``n.u_phase_fifo.write_gray_sync) \
  `CHECK(dut.u_lane``n.u_phase_fifo.read_pointer) \
  `CHECK(dut.u_lane``n.u_phase_fifo.read_gray) \
  `CHECK(dut.u_lane``n.u_phase_fifo.reset_hold) \
  `CHECK(dut.u_lane``n.read_reset) \
  `CHECK(dut.u_lane``n.read_running) \
  `CHECK(dut.u_lane``n.underrun_toggle)

  task automatic check_all();
    checks++;

    // Top ports
    `CHECK(dclk_phase)
    `CHECK(pready)
    `CHECK(pslverr)
    `CHECK(prdata)
    `CHECK(irq)
    `CHECK_SCAN_OUT(scan_out)

    // Lane ports
    `CHECK_LANE_PORTS(0)
    `CHECK_LANE_PORTS(1)
    `CHECK_LANE_PORTS(2)
    `CHECK_LANE_PORTS(3)
    `CHECK_LANE_PORTS(4)
    `CHECK_LANE_PORTS(5)
    `CHECK_LANE_PORTS(6)
    `CHECK_LANE_PORTS(7)

`ifndef TOP_NETLIST
    // Clocks and resets
    `CHECK(dut.u_clock_reset.divider)
    `CHECK(dut.u_clock_reset.dclk_root)
    `CHECK(dut.u_clock_reset.phase_hold)
    `CHECK(dut.u_clock_reset.lrst_sync_n)
    `CHECK(dut.u_clock_reset.lane_lrst_n)
    `CHECK(dut.u_clock_reset.release_count)
    `CHECK(dut.u_clock_reset.drst_lclk_n)
    `CHECK(dut.u_clock_reset.link_start)
    `CHECK(dut.u_clock_reset.drst_top_n)
    `CHECK(dut.u_clock_reset.lane_drst_n)
    `CHECK(dut.u_clock_reset.prst_sync_n)
    `CHECK(dut.u_clock_reset.txrst_dclk_n)

    // Alignment and schedule
    `CHECK(dut.u_align.align_dclk)
    `CHECK(dut.u_align.align_lclk)
    `CHECK(dut.u_align.trigger_dclk)
    `CHECK(dut.u_align.trigger_lclk)
    `CHECK(dut.u_align.phase_hold_request)
    `CHECK(dut.u_align.ready_next)
    `CHECK(dut.u_align.slot)
    `CHECK(dut.u_align.schedule_error)

    // APB handshake and registers
    `CHECK(dut.u_apb.request)
    `CHECK(dut.u_apb.link_settled)
    `CHECK(dut.u_apb.link_state)
    `CHECK(dut.u_apb.acknowledge)
    `CHECK(dut.u_apb.link_idle)
    `CHECK(dut.u_apb.irq_dclk)
    `CHECK(dut.u_apb.lane_enable)
    `CHECK(dut.u_apb.play)
    `CHECK(dut.u_lane_bus.cfg_req)
    `CHECK(dut.u_lane_bus.done)

    // Playback and crossbar
    `CHECK(dut.u_playback.read_enable)
    `CHECK(dut.u_playback.read_rank)
    `CHECK(dut.u_playback.read_row)
    `CHECK(dut.u_playback.advance)
    `CHECK(dut.u_playback.read_valid)
    `CHECK(dut.u_playback.read_first)
    `CHECK(dut.u_playback.lane_active)
    `CHECK(dut.u_playback.playing)
    `CHECK(dut.u_playback.tx_hold)
    `CHECK(dut.u_playback.tx_hold_count)
    `CHECK(dut.u_sample_memory.access_done)
    `CHECK(dut.u_crossbar.output_valid)
    `CHECK(dut.lane_valid)
    `CHECK(dut.lane_ready)
`endif

`ifndef LANE_NETLIST
    // Lane internals
    `CHECK_LANE(0)
    `CHECK_LANE(1)
    `CHECK_LANE(2)
    `CHECK_LANE(3)
    `CHECK_LANE(4)
    `CHECK_LANE(5)
    `CHECK_LANE(6)
    `CHECK_LANE(7)
`endif
  endtask

  // Every falling edge of every clock, half a cycle from its flops' updates
  always @(negedge lclk or negedge pclk or negedge txclk[0] or negedge txclk[1]
           or negedge txclk[2] or negedge txclk[3] or negedge txclk[4]
           or negedge txclk[5] or negedge txclk[6] or negedge txclk[7]) begin
    if (checking) check_all();
  end

  // ==========================================================================
  // Activity
  // ==========================================================================

  // A window without dclk edges or with idle FIFOs would pass on values that
  // never moved, so both are counted. A running read side sends the sync
  // headers, so every lane must send some nonzero word.
  int dclk_edges = 0;
  bit [7:0] line_active = '0;

  always @(posedge dut.u_lane0.dclk) begin
    if (checking) dclk_edges++;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_line
    always @(negedge txclk[lane]) begin
      if (checking && !$isunknown(ser_data[lane]) && ser_data[lane] != 32'd0) line_active[lane] = 1'b1;
    end
  end

  // ==========================================================================
  // Sequence and verdict
  // ==========================================================================

  initial begin
    string   names;
    realtime last_release;
    realtime settle;
    int      fifo_idle;
    string   dump_file;

    #0;
    settle = SETTLE_LCLK * LCLK_PERIOD;
    if (SETTLE_PCLK * PCLK_PERIOD > settle) settle = SETTLE_PCLK * PCLK_PERIOD;
    last_release = rst_release;
    if (preset_release > last_release) last_release = preset_release;
    if (txrst_release > last_release) last_release = txrst_release;
    window_start = rst_release + settle;
    window_end   = last_release + settle + WINDOW_LCLK * LCLK_PERIOD;
    $display("check window %0.3f ns to %0.3f ns", window_start, window_end);

    #(window_start);
    checking = 1'b1;
    check_all();
    #(window_end - window_start);
    checking = 1'b0;

    names = "";
    foreach (unknown[index]) names = {names, " ", unknown[index]};

    fifo_idle = 0;
    for (int lane = 0; lane < 8; lane++) begin
      logic running;
`ifdef LANE_NETLIST
      running = line_active[lane];
`else
      case (lane)
        0: running = dut.u_lane0.read_running;
        1: running = dut.u_lane1.read_running;
        2: running = dut.u_lane2.read_running;
        3: running = dut.u_lane3.read_running;
        4: running = dut.u_lane4.read_running;
        5: running = dut.u_lane5.read_running;
        6: running = dut.u_lane6.read_running;
        default: running = dut.u_lane7.read_running;
      endcase
`endif
      if (running !== 1'b1) begin
        fifo_idle++;
`ifndef LANE_NETLIST
        names = {names, $sformatf(" u_lane%0d.read_running=%b", lane, running)};
`endif
      end
      if (!line_active[lane])
        names = {names, $sformatf(" ser_data%0d_idle", lane)};
    end

    // Every signal of the design as it stands at the end, for the record of
    // what stays unknown without being checked (data path registers)
    // A netlist is dumped at its top level alone, to keep the file small
    if ($value$plusargs("dump=%s", dump_file)) begin
      $dumpfile(dump_file);
`ifdef TOP_NETLIST
      $dumpvars(1, dut);
`elsif LANE_NETLIST
      $dumpvars(1, dut);
      $dumpvars(0, dut.u_clock_reset, dut.u_apb, dut.u_align, dut.u_playback, dut.u_sample_memory,
                dut.u_crossbar, dut.u_lane_bus);
`else
      $dumpvars(0, dut);
`endif
      #0.001;
    end

    $display("run %s: %0d checks, %0d dclk edges in the window, %0d unknown signals, %0d idle FIFOs, %0d scan outputs unknown (not failed)",
             run_name, checks, dclk_edges, unknown.size(), fifo_idle, scan_unknown.size());
    if (dclk_edges < WINDOW_LCLK / 2 - 1) names = {names, $sformatf(" dclk_edges=%0d", dclk_edges)};
    if (names == "")
      $display("RESET RUN %s PASS", run_name);
    else
      $display("RESET RUN %s FAIL:%s", run_name, names);
    $finish;
  end

endmodule

// ============================================================================
// Kit cell models
// ============================================================================

// The kit's own models take their place when a netlist is simulated
`ifndef KIT_CELLS

// Latch open while CLK is low, as in the ICG cell
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable;

  always @* if (!CLK) enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule

module AO22x2_ASAP7_75t_R (
  output Y,
  input  A1,
  input  A2,
  input  B1,
  input  B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module INVx1_ASAP7_75t_R (
  output Y,
  input  A
);

  assign Y = ~A;

endmodule

module BUFx4_ASAP7_75t_R (
  output Y,
  input  A
);

  assign Y = A;

endmodule

`endif
