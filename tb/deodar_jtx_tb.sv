// ============================================================================
// deodar_jtx_tb.sv
// Self-checking top-level testbench of Deodar-JTX
// ============================================================================

`timescale 1ps/1ps

module deodar_jtx_tb;

  import deodar_jtx_tb_pkg::*;

  // Loops carry the Verilator pragma unroll_disable and the package
  // functions no_inline_task, because unrolled and inlined copies of the
  // analysis made the compiled bench hundreds of MB of C++.

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic        lclk;
  logic        rst_n;
  logic        sysref;
  logic        dclk_phase;
  logic        trigger;
  logic        pclk;
  logic        presetn;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [15:0] paddr;
  logic [31:0] pwdata;
  logic [3:0]  pstrb;
  logic [2:0]  pprot;
  logic        pready;
  logic        pslverr;
  logic [31:0] prdata;
  logic        irq;
  logic        tclk;
  logic        test_mode;
  logic        scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;
  logic        txclk    [NUM_LANES];
  logic        txrst_n;
  logic [31:0] ser_data [NUM_LANES];

  deodar_jtx dut (
    .lclk       (lclk),
    .rst_n      (rst_n),
    .sysref     (sysref),
    .dclk_phase (dclk_phase),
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
    .pready     (pready),
    .pslverr    (pslverr),
    .prdata     (prdata),
    .irq        (irq),
    .tclk       (tclk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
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
  // Run control and error log
  // ==========================================================================

  string  test_name;
  int     phase_set;
  int     error_count;
  int     errors_shown;

  // Model cases, read at time 0
  logic [63:0] case_vectors   [148];
  logic [63:0] case_words     [160];
  logic [31:0] case_line      [264];
  logic [63:0] case_playback  [320];
  logic [65:0] case_masks     [MASK_DEPTH];
  logic [31:0] case_injector  [256];
  logic [31:0] self_ctrl;

  function automatic void fail(string message);
    error_count++;
    if (errors_shown < 60) begin
      errors_shown++;
      $display("[%0t ps] ERROR %s", $time, message);
    end
  endfunction

  function automatic void info(string message);
    $display("[%0t ps] %s", $time, message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns;
  int     period_ps;
  int     lclk_high_ps;
  int     lclk_low_ps;
  bit     clocks_ready;
  bit     function_clocks_stopped;
  bit     tclk_running;
  int     tx_phase_ps   [NUM_LANES];
  int     tx_stretch_ps [NUM_LANES];
  longint tx_rise_ps    [NUM_LANES];
  longint lclk_cycle;

  // Lane N's txclk rises this long after lclk; no offset sits on an lclk edge
  function automatic int tx_phase_of(int set, int lane);
    int fraction_permille [2][NUM_LANES] = '{
      '{ 56, 179, 302, 425, 561, 684, 807, 930},
      '{  6, 994, 497, 503, 250, 750, 130, 870}
    };
    return (fraction_permille[set % 2][lane] * period_ps) / 1000;
  endfunction

  initial begin
    lclk         = 1'b0;
    pclk         = 1'b0;
    tclk         = 1'b0;
    clocks_ready = 1'b0;
    tclk_running = 1'b0;
    lclk_cycle   = 0;
    period_ns    = 0.8951;
    phase_set    = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("phases=%d", phase_set));
    period_ps    = int'(period_ns * 1000.0);
    lclk_high_ps = (period_ps + 1) / 2;
    lclk_low_ps  = period_ps - lclk_high_ps;
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      tx_phase_ps[lane]   = tx_phase_of(phase_set, lane);
      tx_stretch_ps[lane] = 0;
      tx_rise_ps[lane]    = 0;
    end
    function_clocks_stopped = 1'b0;
    clocks_ready            = 1'b1;
    #(1000);
    forever begin
      lclk = !function_clocks_stopped;
      #(lclk_high_ps);
      lclk = 1'b0;
      #(lclk_low_ps);
    end
  end

  initial begin
    wait (clocks_ready);
    #(3000);
    forever begin
      pclk = 1'b1;
      #(5000);
      pclk = 1'b0;
      #(5000);
    end
  end

  always @(posedge lclk) begin
    lclk_cycle = lclk_cycle + 1;
  end

  // Test clock, 100 MHz, only in the test-mode run
  localparam int TCLK_PERIOD_PS = 10_000;
  localparam int TCLK_CYCLES    = 132;

  longint tclk_rise_ps;

  initial begin
    tclk_rise_ps = -1;
    wait (clocks_ready);
    forever begin
      wait (tclk_running);
      tclk = 1'b1;
      #(TCLK_PERIOD_PS / 2);
      tclk = 1'b0;
      #(TCLK_PERIOD_PS / 2);
    end
  end

  always @(posedge tclk)
    tclk_rise_ps = $time;

  // ==========================================================================
  // dclk phase monitor
  // ==========================================================================

  localparam int MAX_DCLK_EDGES = 1 << 16;

  longint dclk_edge_ps [MAX_DCLK_EDGES];
  int     dclk_edge_count;
  bit     dclk_phase_sample;
  bit     dclk_watch;

  initial begin
    dclk_edge_count   = 0;
    dclk_phase_sample = 1'b0;
    dclk_watch        = 1'b0;
  end

  always @(negedge lclk)
    dclk_phase_sample = (dclk_phase === 1'b1);

  always @(posedge lclk) begin
    if (dclk_watch && dclk_phase_sample && dclk_edge_count < MAX_DCLK_EDGES) begin
      dclk_edge_ps[dclk_edge_count] = $time;
      dclk_edge_count++;
    end
  end

  // ==========================================================================
  // Line capture
  // ==========================================================================

  localparam int SELF_LANE  = NUM_LANES;
  localparam int MAX_WORDS  = 1 << 16;
  localparam int MAX_BLOCKS = (MAX_WORDS * 32) / 66 + 64;
  localparam int MAX_MBS    = MAX_WORDS / 66 + 64;

  logic [31:0] line_word  [NUM_LANES+1][MAX_WORDS];
  longint      line_time  [NUM_LANES+1][MAX_WORDS];
  int          line_count [NUM_LANES+1];
  bit          capture_on;
  longint      capture_start_ps;

  bit          test_watch;
  int          tclk_changes  [NUM_LANES];
  int          other_changes [NUM_LANES];

  initial begin
    capture_on       = 1'b0;
    capture_start_ps = 0;
    test_watch       = 1'b0;
    /* verilator unroll_disable */
    for (int lane = 0; lane <= NUM_LANES; lane++)
      line_count[lane] = 0;
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane

    initial begin
      txclk[lane] = 1'b0;
      wait (clocks_ready);
      #(1000 + tx_phase_ps[lane]);
      forever begin
        txclk[lane] = !function_clocks_stopped;
        #(lclk_high_ps);
        txclk[lane] = 1'b0;
        #(lclk_low_ps + tx_stretch_ps[lane]);
        tx_stretch_ps[lane] = 0;
      end
    end

    always @(posedge txclk[lane])
      tx_rise_ps[lane] = $time;

    // ser_data changes in test mode, at tclk edges and elsewhere
    always @(ser_data[lane]) begin
      if (test_watch) begin
        if ($time == tclk_rise_ps)
          tclk_changes[lane]++;
        else
          other_changes[lane]++;
      end
    end

    // The word launched at the rising edge is stable at the falling edge
    always @(negedge txclk[lane]) begin
      if (capture_on && line_count[lane] < MAX_WORDS) begin
        line_word[lane][line_count[lane]] = ser_data[lane];
        line_time[lane][line_count[lane]] = tx_rise_ps[lane];
        line_count[lane]                  = line_count[lane] + 1;
      end
    end

  end

  // ==========================================================================
  // Expectation notes
  // ==========================================================================

  // A note tells the checker what the bench did and when; all times are in
  // ps of bench time, taken where the bench drove the pin or saw PREADY
  localparam int NOTE_EPOCH      = 1;
  localparam int NOTE_STOP       = 2;
  localparam int NOTE_HOLD       = 3;
  localparam int NOTE_BREAK_TX   = 4;
  localparam int NOTE_BREAK_LINK = 5;
  localparam int NOTE_REALIGN    = 6;
  localparam int NOTE_QUIET      = 7;
  localparam int NOTE_MEASURE    = 8;
  localparam int NOTE_LINE_DAMAGE  = 9;
  localparam int MAX_NOTES       = 256;

  int     note_count;
  int     note_kind [MAX_NOTES];
  longint note_t0   [MAX_NOTES];
  longint note_t1   [MAX_NOTES];
  int     note_arg  [MAX_NOTES];

  int     note_order [MAX_NOTES];

  // Notes are added when the bench knows their extent, not always in time order
  function automatic void sort_notes();
    /* verilator unroll_disable */
    for (int i = 0; i < note_count; i++)
      note_order[i] = i;
    /* verilator unroll_disable */
    for (int i = 1; i < note_count; i++) begin
      int j;
      int held;
      held = note_order[i];
      j    = i - 1;
      while (j >= 0 && note_t0[note_order[j]] > note_t0[held]) begin
        note_order[j + 1] = note_order[j];
        j--;
      end
      note_order[j + 1] = held;
    end
  endfunction

  function automatic int add_note(int kind, longint t0, longint t1, int arg);
    if (note_count >= MAX_NOTES) begin
      fail("note table full");
      return MAX_NOTES - 1;
    end
    note_kind[note_count] = kind;
    note_t0[note_count]   = t0;
    note_t1[note_count]   = t1;
    note_arg[note_count]  = arg;
    note_count++;
    return note_count - 1;
  endfunction

  // Playback set-ups, one per PLAY 0 -> 1
  localparam int MAX_EPOCHS = 32;

  int          epoch_count;
  logic [31:0] epoch_seg      [MAX_EPOCHS][8];
  int          epoch_seg_last [MAX_EPOCHS];
  logic [3:0]  epoch_xbar     [MAX_EPOCHS][16];
  logic [15:0] epoch_cs       [MAX_EPOCHS];
  logic [7:0]  epoch_lane_en  [MAX_EPOCHS];
  longint      epoch_time     [MAX_EPOCHS];

  // Shadow of the top registers that playback depends on
  logic [31:0] shadow_seg [8];
  logic [31:0] shadow_xbar0;
  logic [31:0] shadow_xbar1;
  logic [15:0] shadow_cs;
  logic [7:0]  shadow_lane_en;

  // Lane configuration by time
  localparam int MAX_CFG = 256;

  int          cfg_count;
  int          cfg_lane [MAX_CFG];
  longint      cfg_time [MAX_CFG];
  logic [31:0] cfg_ctrl [MAX_CFG];
  logic [18:0] cfg_cmd  [MAX_CFG];

  // Injector set-ups by time; the mask table is kept per lane and kind
  localparam int MAX_INJ = 128;

  int          inj_count;
  int          inj_lane      [MAX_INJ];
  longint      inj_time      [MAX_INJ];
  int          inj_kind      [MAX_INJ];
  int          inj_period    [MAX_INJ];
  int          inj_burst     [MAX_INJ];
  int          inj_bursts    [MAX_INJ];
  int          inj_last      [MAX_INJ];
  bit          inj_triggered [MAX_INJ];
  bit          inj_disable   [MAX_INJ];
  int          inj_tag       [MAX_INJ];
  bit          injector_on   [NUM_LANES][2];

  logic [65:0] mask_new  [NUM_LANES][2][MASK_DEPTH];
  logic [65:0] mask_old  [NUM_LANES][2][MASK_DEPTH];
  longint      mask_t0   [NUM_LANES][2][MASK_DEPTH];
  longint      mask_t1   [NUM_LANES][2][MASK_DEPTH];

  // Alignment anchors: start of a slot-0 dclk cycle
  localparam int MAX_ANCHORS = 64;

  int     anchor_count;
  longint anchor_ps     [MAX_ANCHORS];
  bit     anchor_sysref [MAX_ANCHORS];

  // Trigger strobes: the dclk edge that samples the pin high
  localparam int MAX_TRIGGERS = 64;

  int     trigger_count;
  longint trigger_sample_ps [MAX_TRIGGERS];

  // Sample memory shadow, one change kept per word
  logic [63:0] memory_new   [2][256][8];
  logic [63:0] memory_old   [2][256][8];
  longint      memory_t0    [2][256][8];
  longint      memory_t1    [2][256][8];
  bit          memory_valid [2][256][8];

  // Per-run results
  int     hold_resumed [NUM_LANES];
  real    figure_words_per_kcycle;
  bit     figure_ready;

  initial begin
    note_count      = 0;
    epoch_count     = 0;
    cfg_count       = 0;
    inj_count       = 0;
    anchor_count    = 0;
    trigger_count   = 0;
    error_count     = 0;
    errors_shown    = 0;
    figure_ready    = 1'b0;
    figure_words_per_kcycle = 0.0;
    shadow_xbar0    = XBAR_SEL0_RESET;
    shadow_xbar1    = XBAR_SEL1_RESET;
    shadow_cs       = '0;
    shadow_lane_en  = '0;
    /* verilator unroll_disable */
    for (int s = 0; s < 8; s++)
      shadow_seg[s] = '0;
    /* verilator unroll_disable */
    for (int rank = 0; rank < 2; rank++)
      for (int row = 0; row < 256; row++)
        for (int macro = 0; macro < 8; macro++) begin
          memory_new[rank][row][macro]   = '0;
          memory_old[rank][row][macro]   = '0;
          memory_t0[rank][row][macro]    = 0;
          memory_t1[rank][row][macro]    = 0;
          memory_valid[rank][row][macro] = 1'b0;
        end
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      hold_resumed[lane]   = 0;
      injector_on[lane][0] = 1'b0;
      injector_on[lane][1] = 1'b0;
      /* verilator unroll_disable */
      for (int kind = 0; kind < 2; kind++)
        for (int k = 0; k < MASK_DEPTH; k++) begin
          mask_new[lane][kind][k] = '0;
          mask_old[lane][kind][k] = '0;
          mask_t0[lane][kind][k]  = 0;
          mask_t1[lane][kind][k]  = 0;
        end
    end
  end

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  function automatic longint lclk_ps(int cycles);
    return longint'(cycles) * longint'(period_ps);
  endfunction

  // Last rising lclk edge at or before now. The clock process and a test
  // woken by the same edge run in either order, so tests use this and not a
  // time stored by the clock process.
  function automatic longint last_lclk_edge_ps();
    return 1000 + ((now_ps() - 1000) / period_ps) * period_ps;
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================

  localparam int APB_TIMEOUT = 400;

  longint apb_start_ps;
  longint apb_end_ps;
  int     apb_cycles;
  bit     apb_abort;

  initial begin
    psel       = 1'b0;
    penable    = 1'b0;
    pwrite     = 1'b0;
    paddr      = '0;
    pwdata     = '0;
    pstrb      = '0;
    pprot      = '0;
    apb_abort  = 1'b0;
    apb_cycles = 0;
  end

  // One driver process serves every transfer, so the bus sequence exists
  // once in the compiled bench and not at every call
  bit          apb_pending;
  bit          apb_request_write;
  logic [15:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [3:0]  apb_request_strobe;
  logic [31:0] apb_response_data;
  bit          apb_response_error;

  int          apb_transfers;

  initial begin
    apb_pending   = 1'b0;
    apb_transfers = 0;
  end

  task automatic apb_transfer(input bit write, input logic [15:0] address,
                              input logic [31:0] data, input logic [3:0] strobe,
                              output logic [31:0] read_data, output bit error);
    wait (!apb_pending);
    apb_request_write   = write;
    apb_request_address = address;
    apb_request_data    = data;
    apb_request_strobe  = strobe;
    apb_pending         = 1'b1;
    wait (!apb_pending);
    read_data = apb_response_data;
    error     = apb_response_error;
  endtask

  // Inputs change 1 ns after the pclk edge; PREADY is looked at in the middle
  // of the cycle. A transfer asked for before the next edge follows at once,
  // with the next setup phase in the cycle after PREADY.
  initial begin
    int cycles;
    bit back_to_back;
    back_to_back = 1'b0;
    forever begin
      if (!back_to_back) begin
        wait (apb_pending);
        @(posedge pclk);
        #(1000);
      end
      apb_start_ps = now_ps();
      apb_transfers++;
      psel         = 1'b1;
      penable      = 1'b0;
      pwrite       = apb_request_write;
      paddr        = apb_request_address;
      pwdata       = apb_request_write ? apb_request_data : 32'h0;
      pstrb        = apb_request_write ? apb_request_strobe : 4'h0;
      pprot        = 3'(apb_request_address[4:2] ^ 3'b101);
      @(posedge pclk);
      #(1000);
      penable = 1'b1;
      cycles  = 1;
      forever begin
        @(negedge pclk);
        if (pready === 1'b1 || apb_abort)
          break;
        cycles++;
        if (cycles > APB_TIMEOUT) begin
          fail($sformatf("APB %s 0x%04h: no PREADY in %0d pclk cycles",
                         apb_request_write ? "write" : "read", apb_request_address, APB_TIMEOUT));
          break;
        end
      end
      apb_response_data  = prdata;
      apb_response_error = (pslverr === 1'b1);
      apb_cycles         = cycles;
      if (apb_abort) begin
        apb_response_data  = 'x;
        apb_response_error = 1'b1;
        @(posedge pclk);
        #(1000);
        psel         = 1'b0;
        penable      = 1'b0;
        pwrite       = 1'b0;
        apb_end_ps   = now_ps();
        apb_pending  = 1'b0;
        back_to_back = 1'b0;
      end else begin
        apb_end_ps  = now_ps();
        apb_pending = 1'b0;
        @(posedge pclk);
        #(1000);
        back_to_back = apb_pending;
        if (!back_to_back) begin
          psel    = 1'b0;
          penable = 1'b0;
          pwrite  = 1'b0;
        end
      end
    end
  end

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    apb_transfer(1'b1, address, data, 4'hF, unused, error);
    if (error)
      fail($sformatf("APB write 0x%04h = 0x%08h ended with PSLVERR", address, data));
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, address, 32'h0, 4'h0, data, error);
    if (error)
      fail($sformatf("APB read 0x%04h ended with PSLVERR", address));
  endtask

  task automatic apb_expect(input logic [15:0] address, input logic [31:0] expected,
                            input logic [31:0] care);
    logic [31:0] data;
    apb_read(address, data);
    if (((data ^ expected) & care) != 0)
      fail($sformatf("APB read 0x%04h = 0x%08h, expected 0x%08h (bits 0x%08h)",
                     address, data, expected, care));
  endtask

  task automatic apb_expect_error(input bit write, input logic [15:0] address,
                                  input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] read_data;
    bit          error;
    apb_transfer(write, address, data, strobe, read_data, error);
    if (!error)
      fail($sformatf("APB %s 0x%04h strobe %b ended without PSLVERR",
                     write ? "write" : "read", address, strobe));
    else if (!write && read_data !== 32'h0)
      fail($sformatf("APB read 0x%04h with PSLVERR returned 0x%08h", address, read_data));
  endtask

  // Polls ID until the link domain answers
  task automatic wait_link_ready(input int tries);
    logic [31:0] data;
    bit          error;
    /* verilator unroll_disable */
    for (int i = 0; i < tries; i++) begin
      apb_transfer(1'b0, REG_ID, 32'h0, 4'h0, data, error);
      if (!error) begin
        if (data !== ID_VALUE)
          fail($sformatf("ID read 0x%08h", data));
        return;
      end
    end
    fail($sformatf("APB still answers PSLVERR after %0d accesses", tries));
  endtask

  // ==========================================================================
  // Register programming with bench shadows
  // ==========================================================================

  task automatic write_seg(input int s, input int start_row, input int rank, input int length,
                           input int repeats);
    logic [31:0] value;
    value = {8'(repeats), 8'(length), 7'h0, 1'(rank), 8'(start_row)};
    apb_write(REG_SEG0 + 16'(4 * s), value);
    shadow_seg[s] = value;
  endtask

  task automatic write_xbar(input logic [31:0] sel0, input logic [31:0] sel1);
    apb_write(REG_XBAR_SEL0, sel0);
    apb_write(REG_XBAR_SEL1, sel1);
    shadow_xbar0 = sel0;
    shadow_xbar1 = sel1;
  endtask

  task automatic write_cs(input logic [15:0] cs);
    apb_write(REG_CS_EN, {16'h0, cs});
    shadow_cs = cs;
  endtask

  task automatic write_lane_en(input logic [7:0] enable);
    apb_write(REG_LANE_EN, {24'h0, enable});
    shadow_lane_en = enable;
  endtask

  task automatic start_play(input int seg_last);
    int e;
    e = epoch_count;
    if (e >= MAX_EPOCHS) begin
      fail("epoch table full");
      return;
    end
    /* verilator unroll_disable */
    for (int s = 0; s < 8; s++)
      epoch_seg[e][s] = shadow_seg[s];
    /* verilator unroll_disable */
    for (int n = 0; n < 8; n++) begin
      epoch_xbar[e][n]     = shadow_xbar0[4*n +: 4];
      epoch_xbar[e][n + 8] = shadow_xbar1[4*n +: 4];
    end
    epoch_seg_last[e] = seg_last;
    epoch_cs[e]       = shadow_cs;
    epoch_lane_en[e]  = shadow_lane_en;
    epoch_count++;
    apb_write(REG_PLAY_CTRL, {25'h0, 3'(seg_last), 3'h0, 1'b1});
    epoch_time[e] = apb_start_ps;
    void'(add_note(NOTE_EPOCH, apb_start_ps, apb_end_ps, e));
  endtask

  // Playback waits at its first row while no lane is enabled, so enabling
  // lanes under PLAY = 1 starts the row sequence as PLAY 0 -> 1 would
  task automatic enable_lanes_playing(input logic [7:0] enable, input int seg_last);
    int e;
    e = epoch_count;
    if (e >= MAX_EPOCHS) begin
      fail("epoch table full");
      return;
    end
    write_lane_en(enable);
    /* verilator unroll_disable */
    for (int s = 0; s < 8; s++)
      epoch_seg[e][s] = shadow_seg[s];
    /* verilator unroll_disable */
    for (int n = 0; n < 8; n++) begin
      epoch_xbar[e][n]     = shadow_xbar0[4*n +: 4];
      epoch_xbar[e][n + 8] = shadow_xbar1[4*n +: 4];
    end
    epoch_seg_last[e] = seg_last;
    epoch_cs[e]       = shadow_cs;
    epoch_lane_en[e]  = enable;
    epoch_time[e]     = apb_start_ps;
    epoch_count++;
    void'(add_note(NOTE_EPOCH, apb_start_ps, apb_end_ps, e));
  endtask

  task automatic stop_play();
    apb_write(REG_PLAY_CTRL, 32'h0);
    void'(add_note(NOTE_STOP, apb_start_ps, apb_end_ps, 0));
  endtask

  // Lane enables change while playing: the lane runs dry or starts again
  task automatic change_lane_en(input logic [7:0] enable);
    write_lane_en(enable);
    void'(add_note(NOTE_HOLD, apb_start_ps, apb_end_ps, 0));
  endtask

  function automatic void note_lane_config(int lane, longint t, logic [31:0] ctrl, logic [18:0] cmd);
    if (cfg_count >= MAX_CFG) begin
      fail("lane configuration table full");
      return;
    end
    cfg_lane[cfg_count] = lane;
    cfg_time[cfg_count] = t;
    cfg_ctrl[cfg_count] = ctrl;
    cfg_cmd[cfg_count]  = cmd;
    cfg_count++;
  endfunction

  task automatic write_lane_config(input int lane, input int sh_mode, input bit scr_en,
                                   input int emb_len, input logic [18:0] cmd);
    logic [31:0] ctrl;
    longint      t0;
    ctrl = {16'h0, 8'(emb_len), 3'h0, scr_en, 2'h0, 2'(sh_mode)};
    apb_write(lane_addr(lane, LANE_CMD), {13'h0, cmd});
    t0 = apb_start_ps;
    apb_write(lane_addr(lane, LANE_CTRL), ctrl);
    note_lane_config(lane, apb_end_ps, ctrl, cmd);
    void'(add_note(NOTE_QUIET, t0, apb_end_ps, 1 << lane));
  endtask

  // LANE_CTRL alone, with the lane's CMD kept
  task automatic write_lane_mode(input int lane, input int sh_mode);
    logic [31:0] ctrl;
    logic [31:0] old_ctrl;
    logic [18:0] cmd;
    ctrl = {16'h0, 8'h0, 3'h0, 1'b1, 2'h0, 2'(sh_mode)};
    lane_config_at(lane, now_ps(), old_ctrl, cmd);
    apb_write(lane_addr(lane, LANE_CTRL), ctrl);
    note_lane_config(lane, apb_end_ps, ctrl, cmd);
    void'(add_note(NOTE_QUIET, apb_start_ps, apb_end_ps, 1 << lane));
  endtask

  function automatic void lanes_to_reset_config(longint t);
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      note_lane_config(lane, t, LANE_CTRL_RESET, 19'h0);
      injector_on[lane][0] = 1'b0;
      injector_on[lane][1] = 1'b0;
    end
  endfunction

  function automatic void lane_config_at(int lane, longint t, output logic [31:0] ctrl,
                                         output logic [18:0] cmd);
    ctrl = LANE_CTRL_RESET;
    cmd  = '0;
    /* verilator unroll_disable */
    for (int i = 0; i < cfg_count; i++)
      if (cfg_lane[i] == lane && cfg_time[i] <= t) begin
        ctrl = cfg_ctrl[i];
        cmd  = cfg_cmd[i];
      end
  endfunction

  // Mask entries: data entries are two words, block entries three
  task automatic write_mask(input int lane, input int kind, input int k, input logic [65:0] mask);
    logic [15:0] base;
    int          table_kind;
    table_kind = (kind == INJ_BLOCK) ? 1 : 0;
    mask_old[lane][table_kind][k] = mask_new[lane][table_kind][k];
    if (kind == INJ_BLOCK) begin
      base = lane_addr(lane, BINJ_MASK + 16'(16 * k));
      apb_write(base, mask[31:0]);
      mask_t0[lane][table_kind][k] = apb_start_ps;
      apb_write(base + 16'd4, mask[63:32]);
      apb_write(base + 16'd8, {30'h0, mask[65:64]});
    end else begin
      base = lane_addr(lane, DINJ_MASK + 16'(8 * k));
      apb_write(base, mask[31:0]);
      mask_t0[lane][table_kind][k] = apb_start_ps;
      apb_write(base + 16'd4, mask[63:32]);
    end
    mask_t1[lane][table_kind][k]  = apb_end_ps;
    mask_new[lane][table_kind][k] = (kind == INJ_BLOCK) ? mask : {mask[63:0], 2'b00};
  endtask

  task automatic start_injector(input int lane, input int kind, input int period, input int burst,
                                input int bursts, input int last_entry, input bit triggered,
                                input int tag);
    logic [15:0] ctrl_addr;
    ctrl_addr = lane_addr(lane, injector_addr(kind, DINJ_CTRL));
    apb_write(lane_addr(lane, injector_addr(kind, DINJ_PERIOD)), 32'(period));
    apb_write(lane_addr(lane, injector_addr(kind, DINJ_BURST)), 32'(burst));
    apb_write(lane_addr(lane, injector_addr(kind, DINJ_COUNT)), 32'(bursts));

    // A series starts on a 0 to 1 write, so ENABLE is cleared first unless
    // a reset or a stop has already cleared it
    if (injector_on[lane][kind == INJ_BLOCK])
      apb_write(ctrl_addr, 32'h0);
    apb_write(ctrl_addr, {19'h0, 5'(last_entry), 6'h0, triggered, 1'b1});
    injector_on[lane][kind == INJ_BLOCK] = 1'b1;
    if (inj_count >= MAX_INJ) begin
      fail("injector table full");
      return;
    end
    inj_lane[inj_count]      = lane;
    inj_time[inj_count]      = apb_start_ps;
    inj_kind[inj_count]      = kind;
    inj_period[inj_count]    = period;
    inj_burst[inj_count]     = burst;
    inj_bursts[inj_count]    = bursts;
    inj_last[inj_count]      = last_entry;
    inj_triggered[inj_count] = triggered;
    inj_disable[inj_count]   = 1'b0;
    inj_tag[inj_count]       = tag;
    inj_count++;
  endtask

  task automatic stop_injector(input int lane, input int kind);
    apb_write(lane_addr(lane, injector_addr(kind, DINJ_CTRL)), 32'h0);
    injector_on[lane][kind == INJ_BLOCK] = 1'b0;
    if (inj_count >= MAX_INJ) begin
      fail("injector table full");
      return;
    end
    inj_lane[inj_count]      = lane;
    inj_time[inj_count]      = apb_start_ps;
    inj_kind[inj_count]      = kind;
    inj_period[inj_count]    = 0;
    inj_burst[inj_count]     = 0;
    inj_bursts[inj_count]    = 0;
    inj_last[inj_count]      = 0;
    inj_triggered[inj_count] = 1'b0;
    inj_disable[inj_count]   = 1'b1;
    inj_tag[inj_count]       = -1;
    inj_count++;
  endtask

  // ==========================================================================
  // Sample memory loading
  // ==========================================================================

  function automatic void memory_shadow_set(int rank, int row, int macro, logic [63:0] value,
                                            longint t0, longint t1);
    memory_old[rank][row][macro]   = memory_new[rank][row][macro];
    memory_new[rank][row][macro]   = value;
    memory_t0[rank][row][macro]    = t0;
    memory_t1[rank][row][macro]    = t1;
    memory_valid[rank][row][macro] = 1'b1;
  endfunction

  task automatic write_memory_word(input int rank, input int row, input int macro,
                                   input logic [63:0] value);
    longint t0;
    apb_write(memory_addr(8 * rank + macro, row, 0), value[31:0]);
    t0 = apb_start_ps;
    apb_write(memory_addr(8 * rank + macro, row, 1), value[63:32]);
    memory_shadow_set(rank, row, macro, value, t0, apb_end_ps);
  endtask

  // One held low half serves the whole row, so a row costs nine writes
  task automatic load_row(input int seed, input int rank, input int row);
    logic [31:0] low;
    logic [31:0] high;
    low = sample_hash(seed, rank, row, 0, 0);
    apb_write(memory_addr(8 * rank, row, 0), low);
    /* verilator unroll_disable */
    for (int macro = 0; macro < 8; macro++) begin
      high = sample_hash(seed, rank, row, macro, 1);
      apb_write(memory_addr(8 * rank + macro, row, 1), high);
      memory_shadow_set(rank, row, macro, {high, low}, apb_start_ps, apb_end_ps);
    end
  endtask

  task automatic load_row_full(input int seed, input int rank, input int row);
    /* verilator unroll_disable */
    for (int macro = 0; macro < 8; macro++)
      write_memory_word(rank, row, macro, {sample_hash(seed, rank, row, macro, 1),
                                           sample_hash(seed, rank, row, macro, 0)});
  endtask

  // Sample values of the model's crossbar case
  function automatic logic [63:0] model_memory_word(int macro, int row);
    logic [15:0] s [2][2];
    /* verilator unroll_disable */
    for (int h = 0; h < 2; h++)
      for (int j = 0; j < 2; j++)
        s[h][j] = 16'h8000 | 16'(row << 6) | 16'(macro << 2) | 16'(h << 1) | 16'(j);
    return {s[1][1], s[1][0], s[0][1], s[0][0]};
  endfunction

  // ==========================================================================
  // Playback expectation
  // ==========================================================================

  function automatic logic [63:0] memory_at(int rank, int row, int macro, longint read_ps,
                                            output bit ambiguous, output logic [63:0] other);
    longint margin;
    margin    = lclk_ps(8);
    ambiguous = 1'b0;
    other     = memory_new[rank][row][macro];
    if (!memory_valid[rank][row][macro])
      return 64'hDEAD_0000_0000_DEAD;
    if (read_ps > memory_t1[rank][row][macro] + margin)
      return memory_new[rank][row][macro];
    if (read_ps < memory_t0[rank][row][macro] - margin)
      return memory_old[rank][row][macro];
    ambiguous = 1'b1;
    other     = memory_old[rank][row][macro];
    return memory_new[rank][row][macro];
  endfunction

  // Row played at position index after PLAY rose
  function automatic void play_row(int e, int index, output int rank, output int row,
                                   output bit first);
    int loop_rows;
    int i;
    loop_rows = 0;
    /* verilator unroll_disable */
    for (int s = 0; s <= epoch_seg_last[e]; s++)
      loop_rows += (int'(epoch_seg[e][s][23:16]) + 1) * (int'(epoch_seg[e][s][31:24]) + 1);
    i     = index % loop_rows;
    rank  = 0;
    row   = 0;
    first = 1'b0;
    /* verilator unroll_disable */
    for (int s = 0; s <= epoch_seg_last[e]; s++) begin
      int rows;
      int seg_rows;
      rows     = int'(epoch_seg[e][s][23:16]) + 1;
      seg_rows = rows * (int'(epoch_seg[e][s][31:24]) + 1);
      if (i < seg_rows) begin
        rank  = int'(epoch_seg[e][s][8]);
        row   = (int'(epoch_seg[e][s][7:0]) + (i % rows)) % 256;
        first = ((i % rows) == 0);
        return;
      end
      i -= seg_rows;
    end
  endfunction

  function automatic logic [63:0] expected_word(int e, int lane, int index, longint read_ps,
                                                output bit ambiguous, output logic [63:0] other);
    int          rank;
    int          row;
    bit          first;
    logic [31:0] half_new [2];
    logic [31:0] half_old [2];
    play_row(e, index, rank, row, first);
    ambiguous = 1'b0;
    /* verilator unroll_disable */
    for (int h = 0; h < 2; h++) begin
      int          output_index;
      int          pair;
      bit          amb;
      logic [63:0] word_new;
      logic [63:0] word_old;
      output_index = 2 * lane + h;
      pair         = int'(epoch_xbar[e][output_index]);
      word_new     = memory_at(rank, row, pair / 2, read_ps, amb, word_old);
      if (!amb)
        word_old = word_new;
      ambiguous |= amb;
      half_new[h] = word_new[32 * (pair % 2) +: 32];
      half_old[h] = word_old[32 * (pair % 2) +: 32];
      if (epoch_cs[e][output_index]) begin
        half_new[h] = (half_new[h] & 32'hFFFE_FFFE) | (first ? 32'h0001_0001 : 32'h0);
        half_old[h] = (half_old[h] & 32'hFFFE_FFFE) | (first ? 32'h0001_0001 : 32'h0);
      end
    end
    other = {half_old[1], half_old[0]};
    return {half_new[1], half_new[0]};
  endfunction

  // ==========================================================================
  // Line polarity
  // ==========================================================================

  // Every INVERT change is kept with the span in which its first word may
  // fall. Inside that span each word's polarity is read from the partner
  // lane, which carries the same line and is not changing at the time.
  localparam int POLARITY_OPEN  = 2;
  localparam int MAX_POLARITY   = 64;
  localparam int PARTNER_SEARCH = 4;
  localparam int PARTNER_MARGIN = 8;
  localparam int LINK_CLEAR_LCLK = 14;

  int         polarity_count;
  int         polarity_lane    [MAX_POLARITY];
  longint     polarity_t0      [MAX_POLARITY];
  longint     polarity_t1      [MAX_POLARITY];
  bit         polarity_value   [MAX_POLARITY];
  int         polarity_partner [MAX_POLARITY];
  bit         lane_inverted    [NUM_LANES];
  logic [1:0] word_polarity    [NUM_LANES+1][MAX_WORDS];

  // Raw ser_data checks: every word of the span equals the lane's value, or
  // (IDLE_SOME) one word at least does and none is its complement
  localparam int IDLE_ALL  = 0;
  localparam int IDLE_SOME = 1;
  localparam int MAX_IDLE  = 32;

  int          idle_count;
  int          idle_kind  [MAX_IDLE];
  int          idle_lanes [MAX_IDLE];
  longint      idle_t0    [MAX_IDLE];
  longint      idle_t1    [MAX_IDLE];
  logic [31:0] idle_value [MAX_IDLE][NUM_LANES];

  initial begin
    polarity_count = 0;
    idle_count     = 0;
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++)
      lane_inverted[lane] = 1'b0;
  end

  function automatic void note_polarity(int lane, longint t0, longint t1, bit value, int partner);
    if (polarity_count >= MAX_POLARITY) begin
      fail("polarity table full");
      return;
    end
    polarity_lane[polarity_count]    = lane;
    polarity_t0[polarity_count]      = t0;
    polarity_t1[polarity_count]      = t1;
    polarity_value[polarity_count]   = value;
    polarity_partner[polarity_count] = partner;
    polarity_count++;
    lane_inverted[lane] = value;
  endfunction

  // The lanes' own idle word (0, or all ones with INVERT) over a span
  function automatic void note_idle(int kind, int lanes, longint t0, longint t1);
    if (idle_count >= MAX_IDLE) begin
      fail("idle check table full");
      return;
    end
    idle_kind[idle_count]  = kind;
    idle_lanes[idle_count] = lanes;
    idle_t0[idle_count]    = t0;
    idle_t1[idle_count]    = t1;
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++)
      idle_value[idle_count][lane] = lane_inverted[lane] ? 32'hFFFF_FFFF : 32'h0;
    idle_count++;
  endfunction

  // A link reset clears INVERT; the line is not judged in its first cycles
  function automatic void link_reset_polarity(longint t0);
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++)
      if (lane_inverted[lane])
        note_polarity(lane, t0, t0 + lclk_ps(LINK_CLEAR_LCLK), 1'b0, -1);
  endfunction

  function automatic void check_idle_words();
    /* verilator unroll_disable */
    for (int c = 0; c < idle_count; c++)
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        int words;
        int equal;
        int opposite;
        int shown;
        if (!idle_lanes[c][lane])
          continue;
        words    = 0;
        equal    = 0;
        opposite = 0;
        shown    = 0;
        /* verilator unroll_disable */
        for (int i = 0; i < line_count[lane]; i++) begin
          if (line_time[lane][i] < idle_t0[c] || line_time[lane][i] > idle_t1[c])
            continue;
          words++;
          if (line_word[lane][i] === idle_value[c][lane])
            equal++;
          else if (line_word[lane][i] === ~idle_value[c][lane])
            opposite++;
          if (idle_kind[c] == IDLE_ALL && line_word[lane][i] !== idle_value[c][lane] && shown < 2) begin
            shown++;
            fail($sformatf("lane %0d: ser_data 0x%08h at %0t ps, expected 0x%08h", lane,
                           line_word[lane][i], line_time[lane][i], idle_value[c][lane]));
          end
        end
        if (words == 0)
          fail($sformatf("lane %0d: no line word captured from %0t to %0t ps", lane, idle_t0[c],
                         idle_t1[c]));
        else if (idle_kind[c] == IDLE_SOME && (equal == 0 || opposite != 0))
          fail($sformatf("lane %0d: %0d words 0x%08h and %0d words 0x%08h from %0t to %0t ps", lane,
                         equal, idle_value[c][lane], opposite, ~idle_value[c][lane], idle_t0[c],
                         idle_t1[c]));
        else
          info($sformatf("lane %0d: %0d of %0d words 0x%08h from %0t to %0t ps", lane, equal, words,
                         idle_value[c][lane], idle_t0[c], idle_t1[c]));
      end
  endfunction

  // Polarity of every word from the changes alone, open inside a span that
  // has a partner
  function automatic void base_polarity(int lane);
    bit current;
    int c;
    current = 1'b0;
    c       = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < line_count[lane]; i++) begin
      longint t;
      t = line_time[lane][i];
      while (c < polarity_count) begin
        if (polarity_lane[c] != lane || t > polarity_t1[c]) begin
          if (polarity_lane[c] == lane)
            current = polarity_value[c];
          c++;
        end else
          break;
      end
      if (c < polarity_count && t >= polarity_t0[c])
        word_polarity[lane][i] = (polarity_partner[c] < 0) ? {1'b0, polarity_value[c]} : 2'(POLARITY_OPEN);
      else
        word_polarity[lane][i] = {1'b0, current};
    end
  endfunction

  function automatic int word_at(int lane, longint t);
    int best;
    best = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < line_count[lane]; i++)
      if (line_time[lane][i] <= t)
        best = i;
    return best;
  endfunction

  // Each word of the span must equal the partner's word or its complement
  // at one fixed offset, and the words that follow the span must agree
  // with the new polarity. The polarity may change once, from old to new.
  function automatic void resolve_window(int c);
    int     lane;
    int     partner;
    int     first;
    int     last;
    int     stop;
    int     origin;
    int     fits;
    int     chosen;
    bit     old_value;
    bit     seen_new;
    longint first_new_ps;
    lane    = polarity_lane[c];
    partner = polarity_partner[c];
    first   = -1;
    last    = -1;
    /* verilator unroll_disable */
    for (int i = 0; i < line_count[lane]; i++)
      if (line_time[lane][i] >= polarity_t0[c] && line_time[lane][i] <= polarity_t1[c]) begin
        if (first < 0)
          first = i;
        last = i;
      end
    if (first < 0) begin
      fail($sformatf("lane %0d: no line word in the INVERT span %0t to %0t ps", lane, polarity_t0[c],
                     polarity_t1[c]));
      return;
    end
    stop    = (last + PARTNER_MARGIN < line_count[lane]) ? last + PARTNER_MARGIN : line_count[lane] - 1;
    origin  = word_at(partner, line_time[lane][first]);
    fits = 0;
    chosen  = 0;
    /* verilator unroll_disable */
    for (int d = -PARTNER_SEARCH; d <= PARTNER_SEARCH; d++) begin
      bit ok;
      ok = 1'b1;
      /* verilator unroll_disable */
      for (int i = first; i <= stop && ok; i++) begin
        int          j;
        logic [31:0] x;
        j = origin + (i - first) + d;
        if (j < 0 || j >= line_count[partner] || word_polarity[partner][j] == POLARITY_OPEN) begin
          ok = 1'b0;
          break;
        end
        x = line_word[lane][i] ^ line_word[partner][j];
        if (x != 32'h0 && x != 32'hFFFF_FFFF)
          ok = 1'b0;
        else if (i > last && ((x != 32'h0) != (word_polarity[lane][i][0] ^ word_polarity[partner][j][0])))
          ok = 1'b0;
      end
      if (ok) begin
        fits++;
        chosen = d;
      end
    end
    if (fits != 1) begin
      fail($sformatf("lane %0d: line words from %0t to %0t ps are not whole copies or complements of lane %0d's line with one polarity change (%0d offsets fit)",
                     lane, line_time[lane][first], line_time[lane][stop], partner, fits));
      /* verilator unroll_disable */
      for (int i = first; i <= last; i++)
        word_polarity[lane][i] = {1'b0, polarity_value[c]};
      return;
    end
    old_value    = (first > 0) ? word_polarity[lane][first - 1][0] : 1'b0;
    seen_new     = (old_value == polarity_value[c]);
    first_new_ps = seen_new ? line_time[lane][first] : 0;
    /* verilator unroll_disable */
    for (int i = first; i <= last; i++) begin
      int j;
      bit value;
      j     = origin + (i - first) + chosen;
      value = word_polarity[partner][j][0] ^ (line_word[lane][i] != line_word[partner][j]);
      word_polarity[lane][i] = {1'b0, value};
      if (value == polarity_value[c] && !seen_new) begin
        seen_new     = 1'b1;
        first_new_ps = line_time[lane][i];
      end else if (value != polarity_value[c] && seen_new) begin
        fail($sformatf("lane %0d: line polarity goes back to %0d at %0t ps", lane, value,
                       line_time[lane][i]));
        seen_new = 1'b0;
      end
    end
    if (seen_new)
      info($sformatf("lane %0d: INVERT %0d from the word at %0t ps, %0d lclk cycles before the span ends",
                     lane, polarity_value[c], first_new_ps,
                     (polarity_t1[c] - first_new_ps) / period_ps));
  endfunction

  function automatic void restore_polarity(int lane);
    /* verilator unroll_disable */
    for (int i = 0; i < line_count[lane]; i++)
      if (word_polarity[lane][i] == 2'd1)
        line_word[lane][i] = ~line_word[lane][i];
  endfunction

  // Raw checks first, then every word back to release 1.1's polarity, so
  // that the receiver below judges the line as before
  function automatic void apply_polarity();
    check_idle_words();
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++)
      base_polarity(lane);
    /* verilator unroll_disable */
    for (int c = 0; c < polarity_count; c++)
      if (polarity_partner[c] >= 0)
        resolve_window(c);
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++)
      restore_polarity(lane);
  endfunction

  // ==========================================================================
  // Receiver: block lock and decoding
  // ==========================================================================

  logic [65:0] blk_raw    [NUM_LANES+1][MAX_BLOCKS];
  longint      blk_time   [NUM_LANES+1][MAX_BLOCKS];
  longint      blk_pos    [NUM_LANES+1][MAX_BLOCKS];
  int          blk_mb     [NUM_LANES+1][MAX_BLOCKS];
  int          blk_slot   [NUM_LANES+1][MAX_BLOCKS];
  bit          blk_contig [NUM_LANES+1][MAX_BLOCKS];
  bit          blk_synced [NUM_LANES+1][MAX_BLOCKS];
  logic [63:0] blk_data   [NUM_LANES+1][MAX_BLOCKS];
  int          blk_class  [NUM_LANES+1][MAX_BLOCKS];
  int          blk_index  [NUM_LANES+1][MAX_BLOCKS];
  logic [65:0] blk_err    [NUM_LANES+1][MAX_BLOCKS];
  logic [65:0] blk_care   [NUM_LANES+1][MAX_BLOCKS];
  int          blk_anchor [NUM_LANES+1][MAX_BLOCKS];
  int          blk_sched  [NUM_LANES+1][MAX_BLOCKS];
  int          blk_count  [NUM_LANES+1];

  int          mb_first    [NUM_LANES+1][MAX_MBS];
  int          mb_blocks   [NUM_LANES+1][MAX_MBS];
  longint      mb_time     [NUM_LANES+1][MAX_MBS];
  logic [31:0] mb_sync     [NUM_LANES+1][MAX_MBS];
  logic [31:0] mb_valid    [NUM_LANES+1][MAX_MBS];
  logic [11:0] mb_crc      [NUM_LANES+1][MAX_MBS];
  logic [25:0] mb_fec      [NUM_LANES+1][MAX_MBS];
  bit          mb_flagged  [NUM_LANES+1][MAX_MBS];
  bit          mb_injected [NUM_LANES+1][MAX_MBS];
  int          mb_count    [NUM_LANES+1];

  localparam int CLASS_UNKNOWN = 0;
  localparam int CLASS_ZERO    = 1;
  localparam int CLASS_ROW     = 2;
  localparam int CLASS_BAD     = 3;

  function automatic logic [65:0] get_block(int lane, longint bit_position);
    longint      word;
    int          offset;
    logic [127:0] window;
    word   = bit_position >>> 5;
    offset = int'(bit_position & 31);
    window = '0;
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++)
      if (word + i >= 0 && word + i < MAX_WORDS)
        window[32*i +: 32] = line_word[lane][word + i];
    return 66'(window >> offset);
  endfunction

  function automatic bit structure_good(int lane, int word);
    logic [65:0] block;
    logic [31:0] sync;
    /* verilator unroll_disable */
    for (int k = 0; k < BLOCKS_PER_MB; k++) begin
      block = get_block(lane, longint'(word) * 32 + 66 * k);
      if (!header_valid(block))
        return 1'b0;
      sync[k] = block[0];
    end
    return sync[31:27] == 5'b10000;
  endfunction

  function automatic void add_multiblock(int lane, longint start_bit, int first_slot, int blocks,
                                         inout longint last_position);
    int m;
    m = mb_count[lane];
    if (m >= MAX_MBS || blk_count[lane] + blocks > MAX_BLOCKS)
      return;
    mb_count[lane]     = m + 1;
    mb_first[lane][m]  = blk_count[lane];
    mb_blocks[lane][m] = blocks;
    mb_time[lane][m]   = line_time[lane][int'(start_bit >>> 5)];
    mb_sync[lane][m]   = '0;
    mb_valid[lane][m]  = '0;
    mb_flagged[lane][m]  = 1'b0;
    mb_injected[lane][m] = 1'b0;
    /* verilator unroll_disable */
    for (int k = first_slot; k < first_slot + blocks; k++) begin
      longint      position;
      logic [65:0] block;
      int          b;
      position = start_bit + 66 * (k - first_slot);
      block    = get_block(lane, position);
      b        = blk_count[lane];
      blk_count[lane] = b + 1;
      blk_raw[lane][b]    = block;
      blk_slot[lane][b]   = k;
      blk_mb[lane][b]     = m;
      blk_time[lane][b]   = line_time[lane][int'((position + 65) >>> 5)];
      blk_pos[lane][b]    = position;
      blk_contig[lane][b] = (b > 0) && (position == last_position + 66);
      blk_synced[lane][b] = 1'b0;
      blk_data[lane][b]   = '0;
      blk_class[lane][b]  = CLASS_UNKNOWN;
      blk_index[lane][b]  = -1;
      blk_err[lane][b]    = '0;
      blk_care[lane][b]   = '1;
      blk_anchor[lane][b] = -1;
      blk_sched[lane][b]  = -1;
      last_position       = position;
      mb_sync[lane][m][k]  = block[0];
      mb_valid[lane][m][k] = header_valid(block);
    end
    if (blocks == BLOCKS_PER_MB) begin
      logic [11:0] crc;
      logic [25:0] fec;
      crc = '0;
      fec = '0;
      /* verilator unroll_disable */
      for (int k = 0; k < BLOCKS_PER_MB; k++) begin
        crc = crc12_word(crc, blk_raw[lane][mb_first[lane][m] + k][65:2]);
        fec = fec26_word(fec, blk_raw[lane][mb_first[lane][m] + k][65:2]);
      end
      mb_crc[lane][m] = crc;
      mb_fec[lane][m] = fec;
    end
  endfunction

  // Locks on the pilot bits, keeps lock through up to six damaged
  // multiblocks, and after a new lock also decodes the whole blocks that
  // precede the first boundary
  localparam int LOCK_LOOKAHEAD_MBS = 6;

  function automatic void decode_lane(int lane);
    int     word;
    int     count;
    bit     locked;
    longint end_bit;
    longint last_position;
    word          = 0;
    count         = line_count[lane];
    locked        = 1'b0;
    end_bit       = 0;
    last_position = -1000;
    blk_count[lane] = 0;
    mb_count[lane]  = 0;
    while (word + WORDS_PER_MB <= count) begin
      if (!locked) begin
        int first_slot;
        if (!structure_good(lane, word)) begin
          word++;
          continue;
        end
        locked     = 1'b1;
        first_slot = BLOCKS_PER_MB;
        /* verilator unroll_disable */
        for (int k = BLOCKS_PER_MB - 1; k >= 0; k--) begin
          longint position;
          position = longint'(word) * 32 - 66 * (BLOCKS_PER_MB - k);
          if (position < end_bit || position < 0)
            break;
          if (!header_valid(get_block(lane, position)))
            break;
          first_slot = k;
        end
        if (first_slot < BLOCKS_PER_MB)
          add_multiblock(lane, longint'(word) * 32 - 66 * (BLOCKS_PER_MB - first_slot),
                         first_slot, BLOCKS_PER_MB - first_slot, last_position);
      end else if (!structure_good(lane, word)) begin
        bit ahead;
        ahead = 1'b0;
        /* verilator unroll_disable */
        for (int j = 1; j <= LOCK_LOOKAHEAD_MBS; j++)
          if (word + WORDS_PER_MB * (j + 1) <= count && structure_good(lane, word + WORDS_PER_MB * j))
            ahead = 1'b1;
        if (!ahead) begin
          locked = 1'b0;
          continue;
        end
      end
      add_multiblock(lane, longint'(word) * 32, 0, BLOCKS_PER_MB, last_position);
      end_bit = longint'(word) * 32 + 2112;
      word   += WORDS_PER_MB;
    end
  endfunction

  // Words sent while a phase FIFO read side was in reset or restarting are
  // forced to 0 in the middle of a block, and a realignment cuts the block
  // under way, so such blocks carry no row
  function automatic bit tx_damaged(int lane, int b);
    longint first_ps;
    first_ps = line_time[lane][int'(blk_pos[lane][b] >>> 5)];
    /* verilator unroll_disable */
    for (int i = 0; i < note_count; i++)
      if (note_kind[i] == NOTE_LINE_DAMAGE && blk_time[lane][b] >= note_t0[i] && first_ps <= note_t1[i])
        return 1'b1;
    return 1'b0;
  endfunction

  // Descrambling needs the payload of the block before; the first two blocks
  // of a contiguous run may hold bits from before a break, so they are left
  // unchecked
  function automatic void descramble_lane(int lane);
    int run;
    run = 0;
    /* verilator unroll_disable */
    for (int b = 0; b < blk_count[lane]; b++) begin
      logic [31:0] ctrl;
      logic [18:0] cmd;
      run = (blk_contig[lane][b] && !tx_damaged(lane, b)) ? run + 1 : 0;
      lane_config_at(lane, blk_time[lane][b], ctrl, cmd);
      if (lane == SELF_LANE)
        ctrl = self_ctrl;
      if (ctrl[4]) begin
        blk_synced[lane][b] = (run >= 2);
        if (run >= 1)
          blk_data[lane][b] = descramble(blk_raw[lane][b][65:2], blk_raw[lane][b-1][65:2]);
      end else begin
        blk_synced[lane][b] = (run >= 1);
        blk_data[lane][b]   = blk_raw[lane][b][65:2];
      end
    end
  endfunction

  // ==========================================================================
  // Schedule numbering from the anchors
  // ==========================================================================

  function automatic void number_blocks(int lane);
    /* verilator unroll_disable */
    for (int b = 0; b < blk_count[lane]; b++) begin
      longint line_ps;
      int     last_word;
      int     a;
      last_word = ((66 * blk_slot[lane][b]) + 65) / 32;
      line_ps   = blk_time[lane][b] - lclk_ps(last_word);
      a         = -1;
      /* verilator unroll_disable */
      for (int i = 0; i < anchor_count; i++)
        if (anchor_ps[i] + lclk_ps(SLOT0_TO_LINE_LCLK - 12) <= line_ps)
          a = i;
      blk_anchor[lane][b] = a;
      if (a >= 0) begin
        longint offset;
        offset = line_ps - anchor_ps[a] - lclk_ps(SLOT0_TO_LINE_LCLK);
        blk_sched[lane][b] = int'((offset + lclk_ps(33)) / lclk_ps(66));
      end
    end
  endfunction

  function automatic longint slot_start_ps(int lane, int b);
    return anchor_ps[blk_anchor[lane][b]] + lclk_ps(66) * blk_sched[lane][b]
           + lclk_ps(2 * blk_slot[lane][b]);
  endfunction

  function automatic longint read_start_ps(int lane, int b);
    int lead;
    if (blk_anchor[lane][b] < 0)
      return blk_time[lane][b] - lclk_ps(20);
    lead = READ_LEAD_DCLK + ((blk_slot[lane][b] < 2) ? 1 : 0);
    return slot_start_ps(lane, b) - lclk_ps(2 * lead);
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // Rows that may be lost at a realignment, and at a serializer reset (the
  // words inside the lane and its FIFO when the read side stops)
  localparam int LOST_MAX    = 48;
  localparam int LOST_TX_MAX = 12;

  function automatic bit in_window(int kind, longint t, longint after);
    /* verilator unroll_disable */
    for (int i = 0; i < note_count; i++)
      if (note_kind[i] == kind && t >= note_t0[i] && t <= note_t1[i] + after)
        return 1'b1;
    return 1'b0;
  endfunction

  // Set-ups from before a capture restart have ended, so they are skipped
  function automatic bit lane_has_injector(int lane);
    /* verilator unroll_disable */
    for (int i = 0; i < inj_count; i++)
      if (inj_lane[i] == lane && !inj_disable[i] && inj_time[i] >= capture_start_ps)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit lane_has_block_injector(int lane);
    /* verilator unroll_disable */
    for (int i = 0; i < inj_count; i++)
      if (inj_lane[i] == lane && inj_kind[i] == INJ_BLOCK && !inj_disable[i] && inj_time[i] >= capture_start_ps)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void score_lane(int lane);
    int          next_note;
    int          e;
    bit          started;
    bit          stopped;
    int          index;
    bit          resync_open;
    int          rows_in_run;
    int          zero_run;
    logic [63:0] error_history;
    bit          injector;
    int          shown;
    longint      drain;
    longint      settle;
    next_note        = 0;
    e                = -1;
    started          = 1'b0;
    stopped          = 1'b0;
    index            = 0;
    resync_open      = 1'b0;
    rows_in_run      = 0;
    zero_run         = 0;
    error_history    = '0;
    injector         = lane_has_injector(lane);
    shown            = 0;
    drain            = lclk_ps(60);
    settle           = lclk_ps(4 * 66);
    /* verilator unroll_disable */
    for (int b = 0; b < blk_count[lane]; b++) begin
      longint      t;
      logic [63:0] d;
      logic [63:0] expected;
      logic [63:0] other;
      logic [31:0] ctrl;
      logic [18:0] cmd;
      bit          ambiguous;
      bit          zero_allowed;
      bit          enabled;
      t = blk_time[lane][b];
      while (next_note < note_count && note_t0[note_order[next_note]] <= t) begin
        case (note_kind[note_order[next_note]])
          NOTE_EPOCH: begin
            e       = note_arg[note_order[next_note]];
            started = 1'b0;
            stopped = 1'b0;
            index   = 0;
          end
          NOTE_STOP:
            stopped = 1'b1;
          NOTE_BREAK_LINK:
            e = -1;
          NOTE_BREAK_TX, NOTE_REALIGN:
            resync_open = 1'b1;
          default: ;
        endcase
        next_note++;
      end
      if (!blk_contig[lane][b]) begin
        error_history = '0;
        rows_in_run   = 0;
        zero_run      = 0;
        if (b > 0 && started && !stopped && !in_window(NOTE_BREAK_TX, t, settle)
            && !in_window(NOTE_BREAK_LINK, t, settle) && !in_window(NOTE_REALIGN, t, settle)) begin
          fail($sformatf("lane %0d: line break at %0t ps outside any reset or alignment", lane, t));
        end
      end
      if (!blk_synced[lane][b])
        continue;
      if (in_window(NOTE_BREAK_LINK, t, drain))
        continue;
      lane_config_at(lane, t, ctrl, cmd);
      d        = blk_data[lane][b];
      enabled  = (e >= 0) && epoch_lane_en[e][lane];
      expected  = 64'h0;
      other     = 64'h0;
      ambiguous = 1'b0;
      if (enabled)
        expected = expected_word(e, lane, started ? index : 0, read_start_ps(lane, b), ambiguous,
                                 other);
      zero_allowed = !started || stopped || in_window(NOTE_HOLD, t, drain)
                     || in_window(NOTE_BREAK_TX, t, drain) || in_window(NOTE_REALIGN, t, drain);

      // No playback for this lane: only all-zero words
      if (!enabled) begin
        blk_err[lane][b] = {scramble_or_not(ctrl[4], d, error_history), 2'b00};
        if (d != 0 && !injector && shown < 6) begin
          shown++;
          fail($sformatf("lane %0d: word 0x%016h at %0t ps while no playback reaches it", lane, d, t));
        end
        blk_class[lane][b] = (d == 0) ? CLASS_ZERO : CLASS_BAD;
        continue;
      end

      // Before the first row of a playback
      if (!started) begin
        if (d == expected || (ambiguous && d == other)) begin
          started            = 1'b1;
          blk_class[lane][b] = CLASS_ROW;
          blk_index[lane][b] = 0;
          index              = 1;
          rows_in_run++;
          blk_err[lane][b]   = {scramble_or_not(ctrl[4], 64'h0, error_history), 2'b00};
        end else if (d == 0) begin
          blk_class[lane][b] = CLASS_ZERO;
          blk_err[lane][b]   = {scramble_or_not(ctrl[4], 64'h0, error_history), 2'b00};
        end else begin
          blk_class[lane][b] = CLASS_BAD;
          if (shown < 6) begin
            shown++;
            fail($sformatf("lane %0d: first word of playback %0d is 0x%016h at %0t ps, expected 0x%016h",
                           lane, e, d, t, expected));
          end
        end
        continue;
      end

      if (d == expected || (ambiguous && d == other)) begin
        if (zero_run > 0 && in_window(NOTE_BREAK_TX, t, drain))
          hold_resumed[lane]++;
        blk_class[lane][b] = CLASS_ROW;
        blk_index[lane][b] = index;
        index++;
        rows_in_run++;
        zero_run = 0;
        blk_err[lane][b] = {scramble_or_not(ctrl[4], 64'h0, error_history), 2'b00};
        continue;
      end

      if (d == 0 && zero_allowed) begin
        zero_run++;
        rows_in_run = 0;
        blk_class[lane][b] = CLASS_ZERO;
        blk_err[lane][b]   = {scramble_or_not(ctrl[4], 64'h0, error_history), 2'b00};
        continue;
      end

      // Words lost at a break of the line: find the row again once
      if (resync_open && (in_window(NOTE_BREAK_TX, t, settle) || in_window(NOTE_REALIGN, t, settle))) begin
        int found;
        int limit;
        found = -1;
        limit = in_window(NOTE_BREAK_TX, t, settle) ? LOST_TX_MAX : LOST_MAX;
        /* verilator unroll_disable */
        for (int m = index; m < index + limit && found < 0; m++) begin
          logic [63:0] candidate;
          logic [63:0] candidate_other;
          bit          candidate_ambiguous;
          candidate = expected_word(e, lane, m, read_start_ps(lane, b), candidate_ambiguous,
                                    candidate_other);
          if (d == candidate || (candidate_ambiguous && d == candidate_other))
            found = m;
        end
        if (found >= 0) begin
          info($sformatf("lane %0d: %0d rows lost at the line break before %0t ps", lane,
                         found - index, t));
          if (zero_run > 0 && in_window(NOTE_BREAK_TX, t, drain))
            hold_resumed[lane]++;
          resync_open        = 1'b0;
          index              = found + 1;
          rows_in_run        = 1;
          zero_run           = 0;
          blk_class[lane][b] = CLASS_ROW;
          blk_index[lane][b] = found;
          blk_err[lane][b]   = {scramble_or_not(ctrl[4], 64'h0, error_history), 2'b00};
          continue;
        end
      end

      // Other words on a lane with an injector are rows with an error, which
      // the injector check recovers and judges
      if (injector && !stopped) begin
        blk_class[lane][b] = CLASS_ROW;
        blk_index[lane][b] = index;
        blk_err[lane][b]   = {scramble_or_not(ctrl[4], d ^ expected, error_history), 2'b00};
        index++;
        continue;
      end

      blk_class[lane][b] = CLASS_BAD;
      blk_err[lane][b]   = {scramble_or_not(ctrl[4], d ^ expected, error_history), 2'b00};
      if (shown < 6) begin
        shown++;
        fail($sformatf("lane %0d: word %0d of playback %0d is 0x%016h at %0t ps, expected 0x%016h%s",
                       lane, index, e, d, t, expected, (d == 0) ? " (underflow)" : ""));
      end
      if (d != 0)
        index++;
    end
  endfunction

  // Error recovery: the descrambler spreads a line error e into e, e<<39 and
  // e<<58, and running the scrambler over the difference gives e back
  function automatic logic [63:0] scramble_or_not(bit scrambled, logic [63:0] difference,
                                                  inout logic [63:0] history);
    if (!scrambled)
      return difference;
    history = scramble(difference, history);
    return history;
  endfunction

  // ==========================================================================
  // Sync header checks
  // ==========================================================================

  // A multiblock near a reset, an alignment or a lane configuration write
  // has unknown sync bits
  function automatic bit mb_quiet(int lane, int m);
    longint settle;
    longint t0;
    longint t1;
    settle = lclk_ps(4 * 66);
    t0     = mb_time[lane][m];
    t1     = t0 + lclk_ps(WORDS_PER_MB);
    /* verilator unroll_disable */
    for (int i = 0; i < note_count; i++)
      if ((note_kind[i] == NOTE_BREAK_LINK || note_kind[i] == NOTE_BREAK_TX
           || note_kind[i] == NOTE_REALIGN || (note_kind[i] == NOTE_QUIET && note_arg[i][lane]))
          && t1 >= note_t0[i] && t0 <= note_t1[i] + settle)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit emb_held(int lane, longint t0, longint t1);
    logic [31:0] ctrl;
    logic [18:0] cmd;
    lane_config_at(lane, t0, ctrl, cmd);
    /* verilator unroll_disable */
    for (int i = 0; i < cfg_count; i++)
      if (cfg_lane[i] == lane && cfg_time[i] > t0 && cfg_time[i] <= t1 && cfg_ctrl[i][15:8] != ctrl[15:8])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void check_multiblocks(int lane);
    bit     block_lane;
    int     shown;
    int     emb_anchor;
    int     emb_last;
    int     emb_base;
    bit     emb_known;
    int     emb_waited;
    block_lane = lane_has_block_injector(lane);
    shown      = 0;
    emb_anchor = -2;
    emb_last   = -1;
    emb_base   = 0;
    emb_known  = 1'b0;
    emb_waited = 0;
    /* verilator unroll_disable */
    for (int m = 0; m < mb_count[lane]; m++) begin
      int          first;
      int          prior;
      logic [31:0] ctrl;
      logic [18:0] cmd;
      int          mode;
      int          emb;
      int          sched;
      bit          parity_known;
      bit          tx_known;
      logic [11:0] tx_crc;
      logic [25:0] tx_fec;
      logic [25:0] rx_parity;
      logic [25:0] tx_parity;
      logic [31:0] known;
      logic [31:0] expected_tx;
      logic [31:0] expected_rx;
      logic [31:0] mismatch;
      bit          quiet;
      bit          injected_here;
      bit          injected_before;
      if (mb_blocks[lane][m] != BLOCKS_PER_MB)
        continue;
      first = mb_first[lane][m];
      lane_config_at(lane, mb_time[lane][m], ctrl, cmd);
      mode  = int'(ctrl[1:0]);
      emb   = int'(ctrl[15:8]);
      sched = blk_sched[lane][first];
      parity_known = (m > 0) && (mb_blocks[lane][m-1] == BLOCKS_PER_MB) && blk_contig[lane][first]
                     && (sched > 0);
      prior = parity_known ? mb_first[lane][m-1] : 0;

      // Parity as sent: received payload less the recovered block errors
      tx_known = parity_known;
      tx_crc   = '0;
      tx_fec   = '0;
      if (parity_known) begin
        /* verilator unroll_disable */
        for (int k = 0; k < BLOCKS_PER_MB; k++) begin
          logic [63:0] payload;
          payload = blk_raw[lane][prior + k][65:2];
          if (block_lane) begin
            if (!blk_synced[lane][prior + k] || blk_class[lane][prior + k] == CLASS_UNKNOWN)
              tx_known = 1'b0;
            payload = payload ^ blk_err[lane][prior + k][65:2];
          end
          tx_crc = crc12_word(tx_crc, payload);
          tx_fec = fec26_word(tx_fec, payload);
        end
      end
      rx_parity = (mode == 1) ? mb_fec[lane][(m > 0) ? m - 1 : 0] : {14'h0, mb_crc[lane][(m > 0) ? m - 1 : 0]};
      tx_parity = (mode == 1) ? tx_fec : {14'h0, tx_crc};

      quiet = mb_quiet(lane, m);
      known = quiet ? '0 : '1;
      if (!tx_known)
        known &= ~parity_bits(mode);

      // Extended multiblock phase: counted from the alignment event, and
      // learned from the first EoEMB after an EMB_LEN change, also one made
      // before a capture restart
      if (blk_anchor[lane][first] != emb_anchor) begin
        emb_anchor = blk_anchor[lane][first];
        emb_base   = 0;
        emb_known  = (emb_anchor >= 0)
                     && (emb == 0 || emb_held(lane, anchor_ps[emb_anchor], mb_time[lane][m]));
        emb_last   = emb;
      end else if (emb != emb_last) begin
        emb_known  = (emb == 0);
        emb_base   = 0;
        emb_last   = emb;
        emb_waited = 0;
      end
      if (!emb_known) begin
        known[26] = 1'b0;
        if (!quiet && mb_valid[lane][m] == 32'hFFFF_FFFF && mb_sync[lane][m][26]) begin
          emb_known = 1'b1;
          emb_base  = sched + 1;
        end else if (!quiet && mb_valid[lane][m] == 32'hFFFF_FFFF) begin
          emb_waited++;
          if (emb_waited == emb + 1 && shown < 6) begin
            shown++;
            fail($sformatf("lane %0d: no EoEMB in %0d multiblocks up to %0t ps with EMB_LEN %0d", lane,
                           emb + 1, mb_time[lane][m], emb));
          end
        end
      end
      expected_tx = sync_word(mode, tx_parity, cmd,
                              (((sched - emb_base) % (emb + 1)) + emb + 1) % (emb + 1) == emb);
      expected_rx = sync_word(mode, rx_parity, cmd,
                              (((sched - emb_base) % (emb + 1)) + emb + 1) % (emb + 1) == emb);

      // Header errors against the sync bits as sent
      injected_here = 1'b0;
      /* verilator unroll_disable */
      for (int k = 0; k < BLOCKS_PER_MB; k++) begin
        logic [1:0] header;
        logic [1:0] sent;
        int         b;
        b      = first + k;
        header = blk_raw[lane][b][1:0];
        sent   = {~expected_tx[k], expected_tx[k]};
        if (known[k]) begin
          blk_err[lane][b][1:0]  = header ^ sent;
          blk_care[lane][b][1:0] = 2'b11;
        end else begin
          blk_err[lane][b][1:0]  = header_valid(blk_raw[lane][b]) ? 2'b00 : 2'b01;
          blk_care[lane][b][1:0] = header_valid(blk_raw[lane][b]) ? 2'b11 : 2'b00;
        end
        if (blk_err[lane][b] != 0)
          injected_here = 1'b1;
      end
      mb_injected[lane][m] = injected_here;

      // What a receiver flags
      mismatch = (mb_sync[lane][m] ^ expected_rx) & known & mb_valid[lane][m];
      if (!parity_known)
        mismatch &= ~parity_bits(mode);
      mb_flagged[lane][m] = (mb_valid[lane][m] != 32'hFFFF_FFFF) || (mismatch != 0);

      if (quiet)
        continue;
      injected_before = (m > 0) && mb_injected[lane][m-1];
      if (!block_lane || (!injected_here && !injected_before)) begin
        if (mb_flagged[lane][m] && shown < 6) begin
          shown++;
          fail($sformatf("lane %0d: multiblock at %0t ps flagged without block injection: headers 0x%08h, sync 0x%08h expected 0x%08h (bits 0x%08h)",
                         lane, mb_time[lane][m], mb_valid[lane][m], mb_sync[lane][m], expected_rx,
                         mismatch));
        end
      end
    end

    // Every block-injected multiblock is flagged, at once or through the
    // parity in the next one
    if (block_lane) begin
      /* verilator unroll_disable */
      for (int m = 0; m + 1 < mb_count[lane]; m++) begin
        logic [31:0] ctrl;
        logic [18:0] cmd;
        bit          header_hit;
        if (!mb_injected[lane][m] || mb_blocks[lane][m] != BLOCKS_PER_MB)
          continue;
        lane_config_at(lane, mb_time[lane][m], ctrl, cmd);
        header_hit = 1'b0;
        /* verilator unroll_disable */
        for (int k = 0; k < BLOCKS_PER_MB; k++)
          if (blk_err[lane][mb_first[lane][m] + k][1:0] != 0)
            header_hit = 1'b1;
        if (ctrl[1] && !header_hit)
          continue;
        if (!mb_flagged[lane][m] && !mb_flagged[lane][m+1] && shown < 6) begin
          shown++;
          fail($sformatf("lane %0d: block injection in multiblock at %0t ps not flagged", lane,
                         mb_time[lane][m]));
        end
      end
    end
  endfunction

  // ==========================================================================
  // Injector checks
  // ==========================================================================

  localparam int INJ_IDLE    = 0;
  localparam int INJ_WAIT    = 1;
  localparam int INJ_RUN     = 2;
  localparam int INJ_DONE    = 3;
  localparam int INJ_STOPPED = 4;
  localparam int MAX_SERIES  = 64;

  // Per lane: where each series began, as the checker saw it
  int     series_count    [NUM_LANES];
  int     series_block    [NUM_LANES][MAX_SERIES];
  longint series_pins_ps  [NUM_LANES][MAX_SERIES];
  longint series_slot_ps  [NUM_LANES][MAX_SERIES];
  int     series_sched    [NUM_LANES][MAX_SERIES];
  int     series_slot     [NUM_LANES][MAX_SERIES];
  int     series_trigger  [NUM_LANES][MAX_SERIES];
  int     series_units    [NUM_LANES][MAX_SERIES];
  int     series_entries  [NUM_LANES][MAX_SERIES][64];
  int     series_offsets  [NUM_LANES][MAX_SERIES][64];
  int     injected_total  [NUM_LANES];

  function automatic bit mask_matches(int lane, int kind, int k, logic [65:0] err, logic [65:0] care,
                                      longint t);
    int          table_kind;
    logic [65:0] want;
    table_kind = (kind == INJ_BLOCK) ? 1 : 0;
    want = mask_new[lane][table_kind][k];
    if (((err ^ want) & care) == 0)
      return 1'b1;
    if (t <= mask_t1[lane][table_kind][k] + lclk_ps(60))
      return ((err ^ mask_old[lane][table_kind][k]) & care) == 0;
    return 1'b0;
  endfunction

  function automatic int find_entry(int lane, int kind, logic [65:0] err, logic [65:0] care);
    int table_kind;
    table_kind = (kind == INJ_BLOCK) ? 1 : 0;
    /* verilator unroll_disable */
    for (int k = 0; k < MASK_DEPTH; k++)
      if (((err ^ mask_new[lane][table_kind][k]) & care) == 0)
        return k;
    return -1;
  endfunction

  function automatic void check_injection(int lane);
    int     state;
    int     cfg;
    int     next_cfg;
    int     next_trigger;
    bit     armed;
    longint armed_ps;
    int     u;
    int     k;
    int     last;
    int     shown;
    int     s;
    longint stop_ps;
    state        = INJ_IDLE;
    cfg          = -1;
    next_cfg     = 0;
    next_trigger = 0;
    armed        = 1'b0;
    armed_ps     = 0;
    u            = 0;
    k            = 0;
    last         = 0;
    shown        = 0;
    stop_ps      = 0;
    series_count[lane]   = 0;
    injected_total[lane] = 0;
    /* verilator unroll_disable */
    for (int b = 0; b < blk_count[lane]; b++) begin
      logic [65:0] err;
      logic [65:0] care;
      longint      t;
      longint      slot_ps;
      bit          known;
      t = blk_time[lane][b];
      while (next_cfg < inj_count && inj_time[next_cfg] <= t) begin
        if (inj_lane[next_cfg] == lane) begin
          if (inj_disable[next_cfg]) begin
            if (state == INJ_RUN) begin
              state   = INJ_STOPPED;
              stop_ps = inj_time[next_cfg];
            end else
              state = INJ_IDLE;
          end else begin
            cfg   = next_cfg;
            state = INJ_WAIT;
            armed = 1'b0;
            last  = last_entry_used(inj_last[cfg]);
          end
        end
        next_cfg++;
      end
      slot_ps = (blk_anchor[lane][b] >= 0) ? slot_start_ps(lane, b) : t;
      while (next_trigger < trigger_count && trigger_sample_ps[next_trigger] <= slot_ps) begin
        if (cfg >= 0 && inj_triggered[cfg] && (state == INJ_WAIT || state == INJ_DONE)
            && trigger_sample_ps[next_trigger] > inj_time[cfg]) begin
          armed    = 1'b1;
          armed_ps = trigger_sample_ps[next_trigger];
        end
        next_trigger++;
      end
      known = blk_synced[lane][b] && blk_class[lane][b] != CLASS_UNKNOWN;
      err   = blk_err[lane][b];
      care  = blk_care[lane][b];
      if (!known)
        continue;
      if (in_window(NOTE_BREAK_LINK, t, lclk_ps(4 * 66)))
        continue;

      // A series begins with entry 0 on its first unit
      if ((state == INJ_WAIT || state == INJ_DONE) && (err & care) != 0) begin
        if (cfg < 0 || (inj_triggered[cfg] && !armed) || (!inj_triggered[cfg] && state == INJ_DONE)) begin
          if (shown < 6) begin
            shown++;
            fail($sformatf("lane %0d: error pattern 0x%017h at %0t ps with no series due",
                           lane, err, t));
          end
          continue;
        end
        if (!mask_matches(lane, inj_kind[cfg], 0, err, care, t)) begin
          if (shown < 6) begin
            shown++;
            fail($sformatf("lane %0d: series starts with 0x%017h at %0t ps, not entry 0", lane, err, t));
          end
          continue;
        end
        state = INJ_RUN;
        u     = 0;
        k     = 0;
        s     = series_count[lane];
        if (s < MAX_SERIES) begin
          series_count[lane]      = s + 1;
          series_block[lane][s]   = b;
          series_pins_ps[lane][s] = t;
          series_slot_ps[lane][s] = slot_ps;
          series_sched[lane][s]   = blk_sched[lane][b];
          series_slot[lane][s]    = blk_slot[lane][b];
          series_trigger[lane][s] = armed ? int'((slot_ps - armed_ps) / lclk_ps(2)) : -1;
          if (armed && blk_anchor[lane][b] >= 0) begin
            longint due_ps;
            int     delay;
            delay  = (inj_kind[cfg] == INJ_BLOCK) ? TRIGGER_TO_BLOCK_DCLK : TRIGGER_TO_WORD_DCLK;
            due_ps = armed_ps + lclk_ps(2 * delay);
            if (((due_ps - anchor_ps[blk_anchor[lane][b]]) / lclk_ps(2)) % SLOTS == SLOTS - 1)
              due_ps += lclk_ps(2);
            if (slot_ps != due_ps && shown < 6) begin
              shown++;
              fail($sformatf("lane %0d: triggered series starts in the slot at %0t ps, expected the slot at %0t ps",
                             lane, slot_ps, due_ps));
            end
          end
          series_units[lane][s]   = 0;
        end
        armed = 1'b0;
      end

      if (state == INJ_RUN || state == INJ_STOPPED) begin
        bit want_hit;
        want_hit = unit_injected(u, inj_period[cfg], inj_burst[cfg], inj_bursts[cfg]);
        if (want_hit && mask_matches(lane, inj_kind[cfg], k, err, care, t)) begin
          s = series_count[lane] - 1;
          if (s >= 0 && series_units[lane][s] < 64) begin
            series_entries[lane][s][series_units[lane][s]] = k;
            series_offsets[lane][s][series_units[lane][s]] = u;
            series_units[lane][s]++;
          end
          injected_total[lane]++;
          k = (k >= last) ? 0 : k + 1;
        end else if (state == INJ_STOPPED && (err & care) == 0) begin
          state = INJ_IDLE;
        end else if (!(!want_hit && (err & care) == 0)) begin
          if (shown < 6) begin
            shown++;
            fail($sformatf("lane %0d: unit %0d of the series at %0t ps has error 0x%017h, expected %s",
                           lane, u, t, err & care,
                           want_hit ? $sformatf("entry %0d 0x%017h", k,
                                                mask_new[lane][(inj_kind[cfg] == INJ_BLOCK) ? 1 : 0][k])
                                    : "none"));
          end
        end
        u++;
        if (state == INJ_RUN && series_done(u, inj_period[cfg], inj_burst[cfg], inj_bursts[cfg]))
          state = INJ_DONE;
        if (state == INJ_STOPPED && t > stop_ps + lclk_ps(200))
          state = INJ_IDLE;
        continue;
      end

      if ((err & care) != 0 && shown < 6) begin
        shown++;
        fail($sformatf("lane %0d: error pattern 0x%017h at %0t ps with the injector idle", lane, err, t));
      end
    end
    if (armed && shown < 6)
      fail($sformatf("lane %0d: trigger at %0t ps started no series", lane, armed_ps));
  endfunction

  // ==========================================================================
  // Latency and throughput
  // ==========================================================================

  localparam int SAMPLES_PER_WORD = 4;
  localparam int MAX_KEYS         = 4096 * SAMPLES_PER_WORD;

  int  latency_by_key [NUM_LANES][MAX_KEYS];
  bit  latency_seen   [NUM_LANES][MAX_KEYS];

  // Latency of a sample: the lclk edge at which its macro reads the row to
  // the rising txclk edge that launches the line word with the sample's
  // first bit, in lclk cycles rounded up
  function automatic void measure_window(int note, bit print_figure);
    real    best_exact;
    real    worst_exact;
    real    fixed_low;
    real    fixed_high;
    int     best;
    int     worst;
    int     spread;
    real    words_per_kcycle;
    real    lane_rate_sum;
    int     base_sched;
    int     anchor;
    int     rows_total;
    best_exact    = 1.0e9;
    worst_exact   = -1.0e9;
    fixed_low     = 1.0e9;
    fixed_high    = -1.0e9;
    best          = 1 << 30;
    worst         = -(1 << 30);
    spread        = 0;
    lane_rate_sum = 0.0;
    rows_total    = 0;
    base_sched    = -1;
    anchor        = -1;
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      /* verilator unroll_disable */
      for (int key = 0; key < MAX_KEYS; key++)
        latency_seen[lane][key] = 1'b0;
    end
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      int mbs;
      int rows;
      mbs  = 0;
      rows = 0;
      /* verilator unroll_disable */
      for (int m = 0; m < mb_count[lane]; m++) begin
        int first;
        if (mb_blocks[lane][m] != BLOCKS_PER_MB)
          continue;
        if (mb_time[lane][m] < note_t0[note]
            || mb_time[lane][m] + lclk_ps(WORDS_PER_MB) > note_t1[note])
          continue;
        first = mb_first[lane][m];
        if (blk_anchor[lane][first] < 0)
          continue;
        if (anchor < 0)
          anchor = blk_anchor[lane][first];
        if (base_sched < 0)
          base_sched = blk_sched[lane][first];
        mbs++;
        /* verilator unroll_disable */
        for (int k = 0; k < BLOCKS_PER_MB; k++) begin
          int     b;
          longint read_ps;
          b = first + k;
          if (blk_class[lane][b] != CLASS_ROW)
            continue;
          rows++;
          read_ps = read_start_ps(lane, b);
          /* verilator unroll_disable */
          for (int sample = 0; sample < SAMPLES_PER_WORD; sample++) begin
            longint first_bit;
            longint elapsed;
            int     cycles;
            int     key;
            int     extra;
            real    fixed;
            first_bit = blk_pos[lane][b] + 2 + 16 * sample;
            elapsed   = line_time[lane][int'(first_bit >>> 5)] - read_ps;
            cycles    = int'((elapsed + period_ps - 1) / period_ps);

            // Fixed part: latency less the stall and gearbox terms of the slot
            extra = ((blk_slot[lane][b] < 2) ? 2 : 0) + (2 * blk_slot[lane][b] + 2 + 16 * sample) / 32;
            fixed = real'(elapsed) / real'(period_ps) - real'(extra);
            if (fixed < fixed_low)
              fixed_low = fixed;
            if (fixed > fixed_high)
              fixed_high = fixed;
            if (real'(elapsed) / real'(period_ps) < best_exact)
              best_exact = real'(elapsed) / real'(period_ps);
            if (real'(elapsed) / real'(period_ps) > worst_exact)
              worst_exact = real'(elapsed) / real'(period_ps);
            if (cycles < best)
              best = cycles;
            if (cycles > worst)
              worst = cycles;
            key = ((blk_sched[lane][b] - base_sched + 8) * BLOCKS_PER_MB + k) * SAMPLES_PER_WORD
                  + sample;
            if (blk_anchor[lane][b] == anchor && key >= 0 && key < MAX_KEYS) begin
              latency_by_key[lane][key] = cycles;
              latency_seen[lane][key]   = 1'b1;
            end
          end
        end
      end
      if (mbs == 0) begin
        fail($sformatf("lane %0d: no whole multiblock in measurement window %0d", lane, note));
        continue;
      end
      rows_total    += rows;
      lane_rate_sum += 1000.0 * real'(rows) / real'(SLOTS * mbs);
    end
    /* verilator unroll_disable */
    for (int key = 0; key < MAX_KEYS; key++) begin
      int low;
      int high;
      int lanes;
      low   = 1 << 30;
      high  = -(1 << 30);
      lanes = 0;
      /* verilator unroll_disable */
      for (int lane = 0; lane < NUM_LANES; lane++)
        if (latency_seen[lane][key]) begin
          lanes++;
          if (latency_by_key[lane][key] < low)
            low = latency_by_key[lane][key];
          if (latency_by_key[lane][key] > high)
            high = latency_by_key[lane][key];
        end
      if (lanes > 1 && high - low > spread)
        spread = high - low;
    end
    words_per_kcycle = lane_rate_sum / real'(NUM_LANES);
    if (rows_total == 0) begin
      fail($sformatf("measurement window %0d holds no rows", note));
      return;
    end
    info($sformatf("window %0d: %0.1f words per lane per 1000 dclk cycles, sample latency %0d to %0d lclk cycles (%0.2f to %0.2f unrounded, fixed part %0.2f to %0.2f), lane spread %0d",
                   note, words_per_kcycle, best, worst, best_exact, worst_exact, fixed_low,
                   fixed_high, spread));
    if (fixed_low <= real'(LATENCY_FIXED_LCLK) || fixed_high >= real'(LATENCY_FIXED_LCLK + 2))
      fail($sformatf("window %0d: fixed part of the latency %0.2f to %0.2f lclk cycles, outside %0d to %0d",
                     note, fixed_low, fixed_high, LATENCY_FIXED_LCLK, LATENCY_FIXED_LCLK + 2));
    if (worst > LATENCY_MAX_LCLK)
      fail($sformatf("window %0d: sample latency %0d lclk cycles exceeds %0d", note, worst,
                     LATENCY_MAX_LCLK));
    if (spread > LATENCY_SPREAD_LCLK)
      fail($sformatf("window %0d: lanes differ by %0d lclk cycles", note, spread));
    if (print_figure) begin
      $display("FIGURE lane_words_per_kcycle %0.1f", words_per_kcycle);
      $display("FIGURE word_latency_min_lclk %0d", best);
      $display("FIGURE word_latency_max_lclk %0d", worst);
      $display("FIGURE lane_latency_spread_lclk %0d", spread);
      figure_words_per_kcycle = words_per_kcycle;
      figure_ready            = 1'b1;
    end
  endfunction

  // ==========================================================================
  // dclk_phase and anchor checks
  // ==========================================================================

  localparam int MAX_QUIET_EDGES = 64;

  function automatic void check_dclk_phase();
    int shown;
    shown = 0;
    /* verilator unroll_disable */
    for (int i = 1; i < dclk_edge_count; i++) begin
      longint gap;
      bit     excused;
      gap = dclk_edge_ps[i] - dclk_edge_ps[i-1];
      if (gap == lclk_ps(2))
        continue;
      excused = in_window(NOTE_BREAK_LINK, dclk_edge_ps[i], lclk_ps(40));
      /* verilator unroll_disable */
      for (int a = 0; a < anchor_count; a++)
        if (anchor_sysref[a] && gap == lclk_ps(3) && dclk_edge_ps[i] <= anchor_ps[a]
            && dclk_edge_ps[i] >= anchor_ps[a] - lclk_ps(SYSREF_TO_SLOT0_LCLK + 2))
          excused = 1'b1;
      if (!excused && shown < 4) begin
        shown++;
        fail($sformatf("dclk_phase: rising dclk edges at %0t and %0t ps", dclk_edge_ps[i-1],
                       dclk_edge_ps[i]));
      end
    end
    /* verilator unroll_disable */
    for (int a = 0; a < anchor_count; a++) begin
      bit found;
      found = 1'b0;
      /* verilator unroll_disable */
      for (int i = 0; i < dclk_edge_count; i++)
        if (dclk_edge_ps[i] == anchor_ps[a])
          found = 1'b1;
      if (!found && anchor_ps[a] < last_lclk_edge_ps())
        fail($sformatf("alignment at %0t ps is not on a rising dclk edge per dclk_phase",
                       anchor_ps[a]));
    end
  endfunction

  // Line word 0 of every whole multiblock keeps one distance to its slot 0
  function automatic void check_line_offsets(int first_anchor, int last_anchor);
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      longint reference;
      bit     have;
      have      = 1'b0;
      reference = 0;
      /* verilator unroll_disable */
      for (int m = 0; m < mb_count[lane]; m++) begin
        int     b;
        int     a;
        longint offset;
        if (mb_blocks[lane][m] != BLOCKS_PER_MB)
          continue;
        b = mb_first[lane][m];
        a = blk_anchor[lane][b];
        if (a < first_anchor || a > last_anchor || !blk_synced[lane][b + 2])
          continue;
        if (in_window(NOTE_BREAK_LINK, mb_time[lane][m], lclk_ps(6 * 66))
            || in_window(NOTE_REALIGN, mb_time[lane][m], lclk_ps(6 * 66)))
          continue;
        offset = mb_time[lane][m] - anchor_ps[a] - lclk_ps(66) * blk_sched[lane][b];
        if (!have) begin
          have      = 1'b1;
          reference = offset;
          info($sformatf("lane %0d: slot 0 to line word 0 is %0.2f lclk cycles", lane,
                         real'(offset) / real'(period_ps)));
        end else if (offset != reference) begin
          fail($sformatf("lane %0d: multiblock at %0t ps is %0.2f lclk cycles after its slot 0, earlier ones %0.2f",
                         lane, mb_time[lane][m], real'(offset) / real'(period_ps),
                         real'(reference) / real'(period_ps)));
          reference = offset;
        end
      end
      if (!have)
        fail($sformatf("lane %0d: no multiblock to time against its alignment", lane));
    end
  endfunction

  // ==========================================================================
  // Whole-run analysis
  // ==========================================================================

  // The analysis runs in its own process, so that its code is compiled once
  // and not into every test
  bit analysis_pending;

  initial analysis_pending = 1'b0;

  task automatic analyze_run();
    analysis_pending = 1'b1;
    wait (!analysis_pending);
  endtask

  function automatic void analyze_lines();
    capture_on = 1'b0;
    sort_notes();
    if (polarity_count > 0 || idle_count > 0)
      apply_polarity();
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (line_count[lane] >= MAX_WORDS)
        fail($sformatf("lane %0d: capture buffer full, run too long", lane));
      decode_lane(lane);
      descramble_lane(lane);
      number_blocks(lane);
      score_lane(lane);
      check_multiblocks(lane);
      check_injection(lane);
      info($sformatf("lane %0d: %0d line words, %0d multiblocks, %0d blocks decoded",
                     lane, line_count[lane], mb_count[lane], blk_count[lane]));
    end
    check_dclk_phase();
  endfunction

  initial begin
    forever begin
      wait (analysis_pending);
      analyze_lines();
      analysis_pending = 1'b0;
    end
  end

  // A run longer than the capture buffer analyses what it has and starts the
  // capture again from an empty buffer. Notes, anchors and set-ups are kept
  // and read by time, so playback must be stopped and the injectors idle
  // across the restart.
  task automatic restart_capture();
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++)
      line_count[lane] = 0;
    capture_start_ps = now_ps();
    capture_on       = 1'b1;
  endtask

  task automatic final_status_checks();
    logic [31:0] data;
    apb_read(REG_STATUS, data);
    if (data[STATUS_SCHED_ERR])
      fail("STATUS.SCHED_ERR is set");
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane += (test_name == "workload") ? 1 : 7) begin
      apb_read(lane_addr(lane, LANE_STATUS), data);
      if (data[LANE_FIFO_ERR])
        fail($sformatf("lane %0d: LANE_STATUS.FIFO_ERR is set", lane));
      if (!data[LANE_TX_RUNNING])
        fail($sformatf("lane %0d: LANE_STATUS.TX_RUNNING is clear", lane));
    end
  endtask

  // ==========================================================================
  // Model case files
  // ==========================================================================

  task automatic load_case(input string name, input int words);
    /* verilator unroll_disable */
    for (int i = 0; i < words; i++)
      case_line[i] = 'x;
    $readmemh({"tests/cases/", name}, case_line, 0, words - 1);
    if ($isunknown(case_line[words - 1]))
      fail($sformatf("case file tests/cases/%s missing or short", name));
  endtask

  // Decodes a model line file and checks payload, sync words and parity
  task automatic self_test_line(input string name, input int mbs, input int mode, input int emb,
                                input logic [18:0] cmd, input bit scrambled, input bit inverted);
    int          words;
    logic [63:0] sent [160];
    logic [63:0] history;
    history = '0;
    /* verilator unroll_disable */
    for (int k = 0; k < 160; k++) begin
      sent[k] = scrambled ? scramble(case_words[k], history) : case_words[k];
      history = sent[k];
    end
    words = WORDS_PER_MB * mbs;
    load_case(name, words);
    /* verilator unroll_disable */
    for (int i = 0; i < words; i++) begin
      line_word[SELF_LANE][i] = case_line[i];
      line_time[SELF_LANE][i] = longint'(i) * period_ps;
    end
    line_count[SELF_LANE] = words;
    /* verilator unroll_disable */
    for (int i = 0; i < words; i++)
      word_polarity[SELF_LANE][i] = {1'b0, inverted};
    restore_polarity(SELF_LANE);
    self_ctrl = {16'h0, 8'(emb), 2'h0, inverted, scrambled, 2'h0, 2'(mode)};
    decode_lane(SELF_LANE);
    descramble_lane(SELF_LANE);
    if (mb_count[SELF_LANE] != mbs || blk_count[SELF_LANE] != 32 * mbs) begin
      fail($sformatf("self-test %s: %0d multiblocks decoded, expected %0d", name,
                     mb_count[SELF_LANE], mbs));
      return;
    end
    /* verilator unroll_disable */
    for (int m = 0; m < mbs; m++) begin
      logic [11:0] crc;
      logic [25:0] fec;
      logic [31:0] expected;
      int          multiblock;
      multiblock = m + 1;
      crc = '0;
      fec = '0;
      /* verilator unroll_disable */
      for (int k = 0; k < 32; k++) begin
        crc = crc12_word(crc, sent[32 * (multiblock - 1) + k]);
        fec = fec26_word(fec, sent[32 * (multiblock - 1) + k]);
      end
      expected = sync_word(mode, (mode == 1) ? fec : {14'h0, crc}, cmd,
                           (multiblock % (emb + 1)) == emb);
      if (mb_sync[SELF_LANE][m] !== expected)
        fail($sformatf("self-test %s: multiblock %0d sync 0x%08h, expected 0x%08h", name, multiblock,
                       mb_sync[SELF_LANE][m], expected));
      if (m > 0 && mode < 2) begin
        logic [25:0] carried;
        carried = (mode == 1) ? mb_fec[SELF_LANE][m-1] : {14'h0, mb_crc[SELF_LANE][m-1]};
        if (((sync_word(mode, carried, cmd, 1'b0) ^ mb_sync[SELF_LANE][m]) & parity_bits(mode)) != 0)
          fail($sformatf("self-test %s: receiver parity of multiblock %0d disagrees", name, m));
      end
      /* verilator unroll_disable */
      for (int k = 0; k < 32; k++) begin
        int b;
        b = 32 * m + k;
        if (blk_synced[SELF_LANE][b] && blk_data[SELF_LANE][b] !== case_words[32 * multiblock + k])
          fail($sformatf("self-test %s: block %0d of multiblock %0d gives 0x%016h, expected 0x%016h",
                         name, k, multiblock, blk_data[SELF_LANE][b], case_words[32 * multiblock + k]));
      end
    end
  endtask

  task automatic self_test();
    int failures_before;
    failures_before = error_count;
    /* verilator unroll_disable */
    for (int i = 0; i < 148; i++)
      case_vectors[i] = 'x;
    /* verilator unroll_disable */
    for (int i = 0; i < 160; i++)
      case_words[i] = 'x;
    /* verilator unroll_disable */
    for (int i = 0; i < 320; i++)
      case_playback[i] = 'x;
    /* verilator unroll_disable */
    for (int i = 0; i < MASK_DEPTH; i++)
      case_masks[i] = 'x;
    /* verilator unroll_disable */
    for (int i = 0; i < 256; i++)
      case_injector[i] = 'x;
    $readmemh("tests/cases/crc_fec_vectors.hex", case_vectors);
    $readmemh("tests/cases/lane_words.hex", case_words);
    $readmemh("tests/cases/playback_xbar.hex", case_playback);
    $readmemh("tests/cases/injector_masks.hex", case_masks);
    $readmemh("tests/cases/injector_cases.hex", case_injector);
    if ($isunknown(case_vectors[147]) || $isunknown(case_words[159]) || $isunknown(case_playback[319])
        || $isunknown(case_masks[MASK_DEPTH - 1]) || $isunknown(case_injector[255])) begin
      fail("model case files under tests/cases are missing or short");
      return;
    end

    // Parity and sync word functions
    /* verilator unroll_disable */
    for (int v = 0; v < 4; v++) begin
      logic [11:0] crc;
      logic [25:0] fec;
      crc = '0;
      fec = '0;
      /* verilator unroll_disable */
      for (int k = 0; k < 32; k++) begin
        crc = crc12_word(crc, case_vectors[37 * v + k]);
        fec = fec26_word(fec, case_vectors[37 * v + k]);
      end
      if (crc !== case_vectors[37 * v + 32][11:0] || fec !== case_vectors[37 * v + 33][25:0])
        fail($sformatf("self-test: parity of vector %0d is 0x%03h/0x%07h, model 0x%03h/0x%07h", v, crc,
                       fec, case_vectors[37 * v + 32][11:0], case_vectors[37 * v + 33][25:0]));
      /* verilator unroll_disable */
      for (int mode = 0; mode < 3; mode++)
        if (sync_word(mode, (mode == 1) ? fec : {14'h0, crc}, 19'h6B3D1, 1'(v % 2))
            !== case_vectors[37 * v + 34 + mode][31:0])
          fail($sformatf("self-test: sync word of vector %0d mode %0d differs from the model", v, mode));
    end

    // Receiver on the model's line streams
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) begin
      string       names [8] = '{"line_sh0_e1.hex", "line_sh0_e4.hex", "line_sh1_e1.hex",
                                 "line_sh1_e4.hex", "line_sh2_e1.hex", "line_sh3_e4.hex",
                                 "line_sh0_e1_scr.hex", "line_sh0_e1_inv.hex"};
      int          mbs   [8] = '{2, 4, 2, 4, 2, 4, 2, 2};
      int          modes [8] = '{0, 0, 1, 1, 2, 3, 0, 0};
      int          embs  [8] = '{0, 3, 0, 3, 0, 3, 0, 0};
      logic [18:0] cmds  [8] = '{19'h6B3D1, 19'h2C35A, 19'h00000, 19'h7FFFF, 19'h6B3D1, 19'h1E0F5,
                                 19'h6B3D1, 19'h6B3D1};
      self_test_line(names[i], mbs[i], modes[i], embs[i], cmds[i], i >= 6, i == 7);
    end

    // Playback and crossbar expectation on the model's case
    begin
      int          e;
      bit          ambiguous;
      logic [63:0] other;
      logic [31:0] sel0;
      logic [31:0] sel1;
      e    = MAX_EPOCHS - 1;
      sel0 = 32'h61C7_2D83;
      sel1 = 32'hE94F_A50B;
      /* verilator unroll_disable */
      for (int s = 0; s < 8; s++)
        epoch_seg[e][s] = '0;
      epoch_seg[e][0]   = 32'h0101_00FF;
      epoch_seg[e][1]   = 32'h0201_0110;
      epoch_seg_last[e] = 1;
      epoch_cs[e]       = 16'hA5C3;
      /* verilator unroll_disable */
      for (int n = 0; n < 8; n++) begin
        epoch_xbar[e][n]     = sel0[4*n +: 4];
        epoch_xbar[e][n + 8] = sel1[4*n +: 4];
      end
      /* verilator unroll_disable */
      for (int rank = 0; rank < 2; rank++)
        for (int row = 0; row < 256; row++)
          for (int macro = 0; macro < 8; macro++)
            memory_shadow_set(rank, row, macro, model_memory_word(8 * rank + macro, row), 0, 0);
      /* verilator unroll_disable */
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        /* verilator unroll_disable */
        for (int k = 0; k < 40; k++)
          if (expected_word(e, lane, k, lclk_ps(1000), ambiguous, other) !== case_playback[40 * lane + k])
            fail($sformatf("self-test: playback word %0d of lane %0d differs from the model", k, lane));
      end
      /* verilator unroll_disable */
      for (int rank = 0; rank < 2; rank++)
        for (int row = 0; row < 256; row++)
          for (int macro = 0; macro < 8; macro++) begin
            memory_valid[rank][row][macro] = 1'b0;
            memory_new[rank][row][macro]   = '0;
            memory_old[rank][row][macro]   = '0;
          end
    end

    // Injector schedule rules on the model's cases
    /* verilator unroll_disable */
    for (int c = 0; c < 4; c++) begin
      int base;
      int period;
      int burst;
      int bursts;
      int last;
      int units;
      int hits;
      int k;
      int line;
      base   = 64 * c;
      last   = last_entry_used(int'(case_injector[base][12:8]));
      period = int'(case_injector[base + 1]);
      burst  = int'(case_injector[base + 2]);
      bursts = int'(case_injector[base + 3]);
      units  = int'(case_injector[base + 4]);
      if (case_injector[base][1])
        continue;
      hits = 0;
      k    = 0;
      line = base + 16;
      /* verilator unroll_disable */
      for (int u = 0; u < units; u++)
        if (unit_injected(u, period, burst, bursts)) begin
          if (hits < 48 && case_injector[line] !== {24'(u), 8'(k)})
            fail($sformatf("self-test: injector case %0d unit %0d entry %0d differs from the model", c,
                           u, k));
          hits++;
          line++;
          k = (k >= last) ? 0 : k + 1;
        end
      if (hits != int'(case_injector[base + 5]))
        fail($sformatf("self-test: injector case %0d gives %0d injected units, model %0d", c, hits,
                       case_injector[base + 5]));
    end

    if (error_count == failures_before)
      info("self-test against the model case files passed");
  endtask

  // ==========================================================================
  // Reset and bring-up helpers
  // ==========================================================================

  // Releases rst_n at the given offset after an lclk edge and notes the
  // automatic alignment that follows
  task automatic release_rst_n(input int offset_ps);
    @(posedge lclk);
    #(offset_ps);
    rst_n = 1'b1;
    if (anchor_count < MAX_ANCHORS) begin
      anchor_ps[anchor_count]     = last_lclk_edge_ps() + lclk_ps(1 + RESET_TO_SLOT0_LCLK);
      anchor_sysref[anchor_count] = 1'b0;
      anchor_count++;
    end
  endtask

  task automatic bring_up();
    rst_n     = 1'b0;
    presetn   = 1'b0;
    txrst_n   = 1'b0;
    sysref    = 1'b0;
    trigger   = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    wait (clocks_ready);
    capture_on = 1'b1;
    repeat (40) @(posedge lclk);
    #(300);
    txrst_n = 1'b1;
    repeat (5) @(posedge lclk);
    release_rst_n(300);
    lanes_to_reset_config(now_ps());
    void'(add_note(NOTE_BREAK_LINK, 0, now_ps(), 0));
    dclk_watch = 1'b1;
    @(posedge pclk);
    #(1000);
    presetn = 1'b1;
    wait_link_ready(40);
  endtask

  task automatic wait_schedules(input int count);
    repeat (66 * count) @(posedge lclk);
  endtask

  // Stretches each txclk once, which moves its phase against lclk
  task automatic shift_tx_phases(input int step_ps);
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++)
      tx_stretch_ps[lane] = ((lane + 1) * step_ps) % period_ps;
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    int window;

    // Rank 0 rows 255 and 0 (the address wraps), rank 1 rows 3 and 4, rank 0
    // row 9, with passes and segment boundaries inside every schedule
    load_row(1, 0, 255);
    load_row(1, 0, 0);
    load_row(1, 0, 9);
    load_row(1, 1, 3);
    load_row(1, 1, 4);
    write_seg(0, 255, 0, 1, 2);
    write_seg(1, 3, 1, 1, 0);
    write_seg(2, 9, 0, 0, 1);
    write_lane_en(8'hFF);
    start_play(2);
    wait_schedules(4);
    window = add_note(NOTE_MEASURE, now_ps(), 0, 0);
    wait_schedules(20);
    note_t1[window] = now_ps();
    wait_schedules(1);
    stop_play();
    wait_schedules(2);
    analyze_run();
    measure_window(window, 1'b1);
    check_line_offsets(0, anchor_count - 1);
  endtask

  // ==========================================================================
  // Test: sync word formats
  // ==========================================================================

  function automatic logic [65:0] test_mask(int seed, int k, bit header, bit single);
    logic [65:0] mask;
    mask = {sample_hash(seed, 1, k, 3, 1), sample_hash(seed, 1, k, 3, 0), 2'b00};
    mask = {2'(k), mask[63:0]};
    if (single)
      mask = 66'h1 << (2 + ((k * 23 + seed) % 64));
    if (header)
      mask[1:0] = (k % 2) ? 2'b10 : 2'b01;
    else
      mask[1:0] = 2'b00;
    return mask;
  endfunction

  // Every sync word format in one run: lanes 0 and 1 CRC-12, 2 and 3 FEC,
  // 4 and 5 command (SH_MODE 2), 6 and 7 command (SH_MODE 3), with several
  // EMB_LEN values and the scrambler off on lanes 3 and 4
  task automatic test_sync_modes();
    int          sh_modes [NUM_LANES] = '{0, 0, 1, 1, 2, 2, 3, 3};
    int          emb_lens [NUM_LANES] = '{0, 3, 1, 0, 2, 0, 1, 0};
    int          periods  [NUM_LANES] = '{5, 37, 0, 50, 2, 70, 3, 45};
    int          bursts   [NUM_LANES] = '{1, 0, 0, 1, 0, 0, 0, 0};
    int          counts   [NUM_LANES] = '{6, 4, 40, 3, 5, 3, 8, 3};
    logic [31:0] status   [NUM_LANES][2];
    /* verilator unroll_disable */
    for (int row = 20; row < 22; row++)
      load_row(7, 0, row);
    write_seg(0, 20, 0, 1, 0);
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++)
      write_lane_config(lane, sh_modes[lane], !(lane == 3 || lane == 4), emb_lens[lane],
                        19'(sample_hash(5, 3, lane, 5, 0)));
    write_lane_en(8'hFF);
    start_play(0);
    wait_schedules(3);

    // Data injector on the even lanes (lane 2 with single bits); block
    // injector on payload bits in lanes 1 (CRC) and 3 (FEC), and on headers
    // in lanes 5 and 7 (command), where only a header error shows
    write_mask(0, INJ_DATA, 0, test_mask(11, 0, 1'b0, 1'b0));
    write_mask(2, INJ_DATA, 0, test_mask(12, 0, 1'b0, 1'b1));
    write_mask(4, INJ_DATA, 0, test_mask(18, 0, 1'b0, 1'b0));
    write_mask(6, INJ_DATA, 0, test_mask(16, 0, 1'b0, 1'b0));
    write_mask(1, INJ_BLOCK, 0, test_mask(13, 0, 1'b0, 1'b1));
    write_mask(3, INJ_BLOCK, 0, test_mask(14, 0, 1'b0, 1'b0));
    write_mask(5, INJ_BLOCK, 0, test_mask(15, 1, 1'b1, 1'b0));
    write_mask(7, INJ_BLOCK, 0, test_mask(17, 0, 1'b1, 1'b1));
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++)
      start_injector(lane, (lane % 2 == 0) ? INJ_DATA : INJ_BLOCK, periods[lane], bursts[lane],
                     counts[lane], 0, 1'b0, 0);
    wait_schedules(8);

    // Both injectors of every lane: INJECTED of the whole series, RUNNING
    // clear, and nothing on the injector that ran no series
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      apb_read(lane_addr(lane, DINJ_STATUS), status[lane][0]);
      apb_read(lane_addr(lane, BINJ_STATUS), status[lane][1]);
    end
    stop_play();
    wait_schedules(2);
    analyze_run();
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      logic [31:0] expected;
      expected = {16'(series_injected(periods[lane], bursts[lane], counts[lane])), 16'h0};
      if (injected_total[lane] != int'(expected[31:16]))
        fail($sformatf("lane %0d: %0d injected units seen on the line, expected %0d", lane,
                       injected_total[lane], expected[31:16]));
      if (status[lane][lane % 2] != expected || status[lane][1 - lane % 2] != 32'h0)
        fail($sformatf("lane %0d: DINJ_STATUS 0x%08h, BINJ_STATUS 0x%08h, expected INJECTED %0d of the %s injector",
                       lane, status[lane][0], status[lane][1], expected[31:16],
                       (lane % 2 == 0) ? "data" : "block"));
    end

    // Whole tables in these sync word formats, data injectors on the even lanes
    check_whole_tables(0);
  endtask

  // ==========================================================================
  // Test: injectors at table depth, counters and trigger
  // ==========================================================================

  task automatic pulse_trigger();
    longint edge_ps;
    // Launch just after a rising dclk edge that dclk_phase announces
    do
      @(negedge lclk);
    while (dclk_phase !== 1'b1);
    @(posedge lclk);
    edge_ps = now_ps();
    #(900);
    trigger = 1'b1;
    if (trigger_count < MAX_TRIGGERS) begin
      trigger_sample_ps[trigger_count] = edge_ps + lclk_ps(2);
      trigger_count++;
    end
    repeat (4) @(posedge lclk);
    trigger = 1'b0;
    repeat (4) @(posedge lclk);
  endtask

  task automatic test_injectors();
    int          lane_case [NUM_LANES] = '{2, 0, 2, 0, 3, 3, -1, -1};
    int          lane_kind [NUM_LANES] = '{INJ_BLOCK, INJ_DATA, INJ_DATA, INJ_BLOCK, INJ_BLOCK, INJ_DATA,
                                           INJ_NONE, INJ_NONE};
    logic [31:0] data;
    int          c;
    /* verilator unroll_disable */
    for (int row = 30; row < 32; row++)
      load_row(21, 0, row);
    write_seg(0, 30, 0, 1, 0);

    // Staging of mask entries: a part-written entry reads back as committed
    apb_write(lane_addr(0, DINJ_MASK + 16'd8), 32'h1111_2222);
    apb_write(lane_addr(0, DINJ_MASK + 16'd12), 32'h3333_4444);
    apb_write(lane_addr(0, DINJ_MASK + 16'd8), 32'h5555_6666);
    apb_expect(lane_addr(0, DINJ_MASK + 16'd8), 32'h1111_2222, '1);
    apb_expect(lane_addr(0, DINJ_MASK + 16'd12), 32'h3333_4444, '1);
    apb_write(lane_addr(0, DINJ_MASK + 16'd12), 32'h7777_8888);
    apb_expect(lane_addr(0, DINJ_MASK + 16'd8), 32'h5555_6666, '1);
    apb_expect(lane_addr(0, DINJ_MASK + 16'd12), 32'h7777_8888, '1);
    apb_write(lane_addr(4, BINJ_MASK + 16'd16), 32'h1234_5678);
    apb_write(lane_addr(4, BINJ_MASK + 16'd20), 32'h9ABC_DEF0);
    apb_write(lane_addr(4, BINJ_MASK + 16'd24), 32'h0000_0003);
    apb_write(lane_addr(4, BINJ_MASK + 16'd16), 32'h0F0F_0F0F);
    apb_expect(lane_addr(4, BINJ_MASK + 16'd16), 32'h1234_5678, '1);
    apb_write(lane_addr(4, BINJ_MASK + 16'd24), 32'h0000_0001);
    apb_expect(lane_addr(4, BINJ_MASK + 16'd16), 32'h0F0F_0F0F, '1);
    apb_expect(lane_addr(4, BINJ_MASK + 16'd24), 32'h0000_0001, 32'h3);
    apb_expect(lane_addr(0, DINJ_MASK + 16'(8 * MASK_DEPTH)), 32'h0, '1);

    // The model's masks, as many entries as each case uses, which is the whole
    // table for case 2 (lanes 0 and 2); block lanes take payload-only copies
    // where every block is hit, so the receiver keeps lock. Lanes 6 and 7 run
    // no series here.
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      int entries;
      if (lane_kind[lane] == INJ_NONE)
        continue;
      c       = lane_case[lane];
      entries = last_entry_used(int'(case_injector[64 * c][12:8])) + 1;
      if (entries > int'(case_injector[64 * c + 5]))
        entries = int'(case_injector[64 * c + 5]);
      /* verilator unroll_disable */
      for (int k = 0; k < entries; k++) begin
        logic [65:0] mask;
        mask = case_masks[k];
        if (lane_kind[lane] == INJ_BLOCK)
          mask = {mask[63:0], mask[65:64]};
        if (lane_kind[lane] == INJ_BLOCK && c == 2)
          mask[1:0] = 2'b00;
        write_mask(lane, lane_kind[lane], k, mask);
      end
    end

    write_lane_en(8'hFF);
    start_play(0);
    wait_schedules(2);

    // Model cases 0, 2 and 3 on both kinds; case 3 is triggered
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (lane_kind[lane] == INJ_NONE)
        continue;
      c = lane_case[lane];
      start_injector(lane, lane_kind[lane], int'(case_injector[64 * c + 1]),
                     int'(case_injector[64 * c + 2]), int'(case_injector[64 * c + 3]),
                     int'(case_injector[64 * c][12:8]), case_injector[64 * c][1], c);
    end
    wait_schedules(1);
    pulse_trigger();
    repeat (5) @(posedge lclk);
    pulse_trigger();
    wait_schedules(2);
    pulse_trigger();
    wait_schedules(3);

    // Counts after the series ended, unlimited ones still running
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (lane_kind[lane] == INJ_NONE)
        continue;
      c = lane_case[lane];
      apb_read(lane_addr(lane, injector_addr(lane_kind[lane], DINJ_STATUS)), data);
      if (c != 2) begin
        if (data[31:16] != case_injector[64 * c + 5][15:0] || data[0] != case_injector[64 * c + 6][0])
          fail($sformatf("lane %0d: injector status 0x%08h, model INJECTED %0d RUNNING %0d", lane, data,
                         case_injector[64 * c + 5], case_injector[64 * c + 6][0]));
      end else begin
        int elapsed;
        elapsed = 0;
        /* verilator unroll_disable */
        for (int i = 0; i < inj_count; i++)
          if (inj_lane[i] == lane && !inj_disable[i])
            elapsed = int'((now_ps() - inj_time[i]) / lclk_ps(2));
        if (!data[0] || data[31:16] < 16'd100 || int'(data[31:16]) > elapsed)
          fail($sformatf("lane %0d: unlimited injector status 0x%08h after %0d dclk cycles", lane, data,
                         elapsed));
      end
    end

    // Mask rewritten while the unlimited series runs: old or new entry, never a mix
    write_mask(2, INJ_DATA, 5, {2'b00, 64'hA5A5_5A5A_0F0F_F0F0});
    write_mask(0, INJ_BLOCK, 5, {64'h3C3C_C3C3_6969_9696, 2'b00});
    wait_schedules(2);
    stop_injector(2, INJ_DATA);
    stop_injector(0, INJ_BLOCK);

    // A series that ended stays ended until ENABLE is written again
    wait_schedules(1);
    start_injector(1, INJ_DATA, int'(case_injector[1]), int'(case_injector[2]),
                   int'(case_injector[3]), int'(case_injector[0][12:8]), 1'b0, 0);
    wait_schedules(2);
    apb_read(lane_addr(1, DINJ_STATUS), data);
    if (data[31:16] != case_injector[5][15:0] || data[0])
      fail($sformatf("lane 1: status 0x%08h after a second ENABLE, expected INJECTED %0d", data,
                     case_injector[5]));
    stop_play();
    wait_schedules(2);
    analyze_run();

    // Unit positions and entries against the model's non-triggered cases
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (lane_kind[lane] == INJ_NONE)
        continue;
      c = lane_case[lane];
      if (c == 3) begin
        if (series_count[lane] != 2)
          fail($sformatf("lane %0d: %0d triggered series seen, expected 2", lane, series_count[lane]));
        else if (series_trigger[lane][0] != series_trigger[lane][1])
          fail($sformatf("lane %0d: trigger to first unit %0d and %0d dclk cycles", lane,
                         series_trigger[lane][0], series_trigger[lane][1]));
        else
          info($sformatf("lane %0d: trigger sample edge to first injected slot %0d dclk cycles", lane,
                         series_trigger[lane][0]));
        continue;
      end
      if (series_count[lane] < 1) begin
        fail($sformatf("lane %0d: no injector series seen", lane));
        continue;
      end
      if (series_units[lane][0] < 48 && series_units[lane][0] < int'(case_injector[64 * c + 5]))
        fail($sformatf("lane %0d: %0d units of the first series seen", lane, series_units[lane][0]));
      /* verilator unroll_disable */
      for (int i = 0; i < 48 && i < series_units[lane][0] && i < int'(case_injector[64 * c + 5]); i++)
        if (case_injector[64 * c + 16 + i] !== {24'(series_offsets[lane][0][i]),
                                                 8'(series_entries[lane][0][i])})
          fail($sformatf("lane %0d: injected unit %0d is unit %0d entry %0d, model line 0x%08h", lane, i,
                         series_offsets[lane][0][i], series_entries[lane][0][i],
                         case_injector[64 * c + 16 + i]));
    end

    // Every block mask entry of lane 0 reads back by its own address
    /* verilator unroll_disable */
    for (int k = 0; k < MASK_DEPTH; k++)
      apb_expect(lane_addr(0, BINJ_MASK + 16'(16 * k)), mask_new[0][1][k][31:0], '1);

    // Whole tables, data injectors on the odd lanes
    check_whole_tables(1);

    // Limited series on both injectors of every lane
    check_series_ends();

    // The link reset clears the data mask table of lane 2
    @(posedge lclk);
    #(200);
    rst_n = 1'b0;
    repeat (9) @(posedge lclk);
    release_rst_n(300);
    #(60_000);
    /* verilator unroll_disable */
    for (int k = 0; k < MASK_DEPTH; k++)
      apb_expect(lane_addr(2, DINJ_MASK + 16'(8 * k + 4)), 32'h0, '1);
  endtask

  // ==========================================================================
  // Series ends
  // ==========================================================================

  // The first series has BURST above PERIOD, so every burst start restarts
  // the running burst and only COUNT can end the series
  task automatic check_series_ends();
    int          period [NUM_LANES][2];
    int          burst  [NUM_LANES][2];
    int          count  [NUM_LANES][2];
    logic [31:0] status;
    logic [31:0] expected;

    /* verilator unroll_disable */
    for (int s = 0; s < 2; s++) begin

      // Settings
      /* verilator unroll_disable */
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        /* verilator unroll_disable */
        for (int j = 0; j < 2; j++) begin
          if (s == 0) begin
            period[lane][j] = (lane + j) % 3;
            burst[lane][j]  = period[lane][j] + 1 + lane % 2;
            count[lane][j]  = 2 + (lane + j) % 3;
          end else begin
            period[lane][j] = 3 + (lane + j) % 2;
            burst[lane][j]  = (lane + j) % 3;
            count[lane][j]  = 3 + lane % 4;
          end
        end
      end

      // Start
      /* verilator unroll_disable */
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        start_injector(lane, INJ_DATA, period[lane][0], burst[lane][0], count[lane][0], MASK_DEPTH - 1,
                       1'b0, -1);
        start_injector(lane, INJ_BLOCK, period[lane][1], burst[lane][1], count[lane][1], MASK_DEPTH - 1,
                       1'b0, -1);
      end
      wait_schedules(2);

      // Status after the end
      /* verilator unroll_disable */
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        /* verilator unroll_disable */
        for (int j = 0; j < 2; j++) begin
          int units;
          units    = series_injected(period[lane][j], burst[lane][j], count[lane][j]);
          expected = {16'(units), 16'h0};
          apb_read(lane_addr(lane, injector_addr((j == 1) ? INJ_BLOCK : INJ_DATA, DINJ_STATUS)), status);
          if (status != expected)
            fail($sformatf("lane %0d: %s status 0x%08h after a series with PERIOD %0d BURST %0d COUNT %0d, expected RUNNING 0 INJECTED %0d",
                           lane, (j == 1) ? "BINJ" : "DINJ", status, period[lane][j], burst[lane][j],
                           count[lane][j], units));
        end
      end
    end
  endtask

  // ==========================================================================
  // Whole mask tables
  // ==========================================================================

  // Data injectors on the lanes whose number has the given parity and block
  // injectors on the others, every entry of each table in use. Writing eight
  // tables takes longer than the line capture holds, so they are written
  // after the run's own analysis with the capture stopped, and the capture
  // starts again for the series.
  task automatic check_whole_tables(input int data_parity);
    int          kind   [NUM_LANES];
    int          units  [4] = '{0, 40, 30, 30};
    logic [31:0] status [NUM_LANES];

    // Injectors still enabled by the run
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (injector_on[lane][0])
        stop_injector(lane, INJ_DATA);
      if (injector_on[lane][1])
        stop_injector(lane, INJ_BLOCK);
    end

    // Model masks, each lane in its own order
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      kind[lane] = (lane % 2 == data_parity) ? INJ_DATA : INJ_BLOCK;
      /* verilator unroll_disable */
      for (int k = 0; k < MASK_DEPTH; k++) begin
        logic [63:0] payload;
        payload = case_masks[(k + 5 * lane) % MASK_DEPTH][63:0];
        write_mask(lane, kind[lane], k, (kind[lane] == INJ_BLOCK) ? {payload, 2'b00} : {2'b00, payload});
      end
    end

    /* verilator unroll_disable */
    for (int row = 40; row < 42; row++)
      load_row(23, 0, row);
    write_seg(0, 40, 0, 1, 0);
    write_lane_en(8'hFF);
    restart_capture();
    wait_schedules(2);
    start_play(0);
    wait_schedules(2);

    // Model case 2: every unit, LAST_ENTRY 31, no COUNT
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++)
      start_injector(lane, kind[lane], int'(case_injector[64 * 2 + 1]), int'(case_injector[64 * 2 + 2]),
                     int'(case_injector[64 * 2 + 3]), int'(case_injector[64 * 2][12:8]), 1'b0, 2);
    wait_schedules(2);
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++)
      stop_injector(lane, kind[lane]);
    wait_schedules(1);

    // Restart: two in every three units, through the table and back to 0
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++)
      start_injector(lane, kind[lane], 2, 1, 20, MASK_DEPTH - 1, 1'b0, -1);
    wait_schedules(3);

    // Two triggered series under one ENABLE, the second after the first ends
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++)
      start_injector(lane, kind[lane], 0, 0, 30, MASK_DEPTH - 1, 1'b1, -1);
    pulse_trigger();
    wait_schedules(2);
    pulse_trigger();
    wait_schedules(2);

    // INJECTED of both triggered series
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++)
      apb_read(lane_addr(lane, injector_addr(kind[lane], DINJ_STATUS)), status[lane]);
    stop_play();
    wait_schedules(2);
    analyze_run();

    // Status and series count
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (status[lane] != {16'd60, 16'h0})
        fail($sformatf("lane %0d: injector status 0x%08h after two triggered series, expected INJECTED 60",
                       lane, status[lane]));
      if (series_count[lane] != 4) begin
        fail($sformatf("lane %0d: %0d injector series seen, expected 4", lane, series_count[lane]));
        continue;
      end

      // Open series against the model's unit list
      if (series_units[lane][0] < 40)
        fail($sformatf("lane %0d: %0d units of the open series seen", lane, series_units[lane][0]));
      /* verilator unroll_disable */
      for (int i = 0; i < 40 && i < series_units[lane][0]; i++)
        if (case_injector[64 * 2 + 16 + i] !== {24'(series_offsets[lane][0][i]),
                                                 8'(series_entries[lane][0][i])}) begin
          fail($sformatf("lane %0d: injected unit %0d is unit %0d entry %0d, model line 0x%08h", lane, i,
                         series_offsets[lane][0][i], series_entries[lane][0][i], case_injector[64 * 2 + 16 + i]));
          break;
        end

      // Limited series: whole length, entries in table order from 0
      /* verilator unroll_disable */
      for (int s = 1; s < 4; s++) begin
        int u;
        if (series_units[lane][s] != units[s])
          fail($sformatf("lane %0d: series %0d has %0d injected units, expected %0d", lane, s,
                         series_units[lane][s], units[s]));
        u = 0;
        /* verilator unroll_disable */
        for (int i = 0; i < series_units[lane][s]; i++) begin
          if (s == 1)
            while (!unit_injected(u, 2, 1, 20))
              u++;
          if (series_entries[lane][s][i] != i % MASK_DEPTH || series_offsets[lane][s][i] != u) begin
            fail($sformatf("lane %0d: series %0d injected unit %0d is unit %0d entry %0d, expected unit %0d entry %0d",
                           lane, s, i, series_offsets[lane][s][i], series_entries[lane][s][i], u,
                           i % MASK_DEPTH));
            break;
          end
          u++;
        end
      end
    end
  endtask

  // ==========================================================================
  // Test: crossbar permutations and control bits
  // ==========================================================================

  task automatic test_crossbar();
    int b;
    int seen;
    /* verilator unroll_disable */
    for (int row = 255; row <= 256; row++)
      for (int macro = 0; macro < 8; macro++)
        write_memory_word(0, row % 256, macro, model_memory_word(macro, row % 256));
    /* verilator unroll_disable */
    for (int row = 16; row <= 17; row++)
      for (int macro = 0; macro < 8; macro++)
        write_memory_word(1, row, macro, model_memory_word(8 + macro, row));

    // Command sync words on every lane
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++)
      write_lane_mode(lane, 2 + lane % 2);

    // The model's case
    shadow_seg[0] = 32'h0101_00FF;
    shadow_seg[1] = 32'h0201_0110;
    apb_write(REG_SEG0, shadow_seg[0]);
    apb_write(REG_SEG0 + 16'd4, shadow_seg[1]);
    write_xbar(32'h61C7_2D83, 32'hE94F_A50B);
    write_cs(16'hA5C3);
    write_lane_en(8'hFF);
    start_play(1);
    wait_schedules(3);
    stop_play();
    wait_schedules(2);

    // Repeated pairs, reversed order, a subset of lanes
    write_seg(0, 16, 1, 1, 1);
    write_seg(1, 0, 0, 0, 2);
    write_xbar(32'h0123_4567, 32'h8899_AAFF);
    write_cs(16'h5A3C);
    write_lane_en(8'b1011_0101);
    start_play(1);
    wait_schedules(3);
    stop_play();
    wait_schedules(2);

    // Reset selects written back, every control bit, one lane
    write_seg(0, 255, 0, 1, 0);
    write_xbar(XBAR_SEL0_RESET, XBAR_SEL1_RESET);
    write_cs(16'hFFFF);
    write_lane_en(8'h80);
    start_play(0);
    wait_schedules(3);
    stop_play();
    wait_schedules(2);
    analyze_run();

    // The first 40 words of each lane in the model's case, bit for bit
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      seen = 0;
      /* verilator unroll_disable */
      for (b = 0; b < blk_count[lane] && seen < 40; b++)
        if (blk_class[lane][b] == CLASS_ROW && blk_time[lane][b] < epoch_time[1]) begin
          if (blk_data[lane][b] !== case_playback[40 * lane + seen])
            fail($sformatf("lane %0d: word %0d is 0x%016h, model 0x%016h", lane, seen,
                           blk_data[lane][b], case_playback[40 * lane + seen]));
          seen++;
        end
      if (seen < 40)
        fail($sformatf("lane %0d: %0d words of the model case seen", lane, seen));
    end
  endtask

  // ==========================================================================
  // Reset value checks
  // ==========================================================================

  task automatic check_top_reset_values();
    apb_expect(REG_ID, ID_VALUE, '1);
    apb_expect(REG_LANE_EN, 32'h0, 32'hFF);
    apb_expect(REG_PLAY_CTRL, 32'h0, 32'h71);
    apb_expect(REG_CS_EN, 32'h0, 32'hFFFF);
    apb_expect(REG_XBAR_SEL0, XBAR_SEL0_RESET, '1);
    apb_expect(REG_XBAR_SEL1, XBAR_SEL1_RESET, '1);
    apb_expect(REG_SYSREF_CTRL, 32'h0, 32'h3);
    apb_expect(REG_STATUS, 32'h0, 32'h31B);
    apb_expect(REG_IRQ_EN, 32'h0, 32'h1F);
    /* verilator unroll_disable */
    for (int s = 0; s < 8; s++)
      apb_expect(REG_SEG0 + 16'(4 * s), 32'h0, 32'hFFFF_01FF);
  endtask

  task automatic check_lane_reset_values(input int lane);
    apb_expect(lane_addr(lane, LANE_CTRL), LANE_CTRL_RESET, LANE_CTRL_CARE);
    apb_expect(lane_addr(lane, LANE_CMD), 32'h0, 32'h7FFFF);
    apb_expect(lane_addr(lane, LANE_STATUS), 32'h0, 32'h2);
    /* verilator unroll_disable */
    for (int kind = INJ_DATA; kind <= INJ_BLOCK; kind++) begin
      apb_expect(lane_addr(lane, injector_addr(kind, DINJ_CTRL)), 32'h0, 32'h1F03);
      apb_expect(lane_addr(lane, injector_addr(kind, DINJ_PERIOD)), 32'h0, 32'hFFFF);
      apb_expect(lane_addr(lane, injector_addr(kind, DINJ_BURST)), 32'h0, 32'hFFFF);
      apb_expect(lane_addr(lane, injector_addr(kind, DINJ_COUNT)), 32'h0, 32'hFFFF);
      apb_expect(lane_addr(lane, injector_addr(kind, DINJ_STATUS)), 32'h0, 32'hFFFF_0001);
    end
  endtask

  // ==========================================================================
  // Test: link reset alone
  // ==========================================================================

  task automatic program_reset_traffic(input int trial);
    write_seg(0, 40, 0, 3, 0);
    write_xbar(32'h1032_5476, XBAR_SEL1_RESET);
    write_cs(16'h00F0);
    /* verilator unroll_disable */
    for (int lane = 4; lane < NUM_LANES; lane += 3)
      write_lane_config(lane, 0, 1'b1, 1, 19'(lane * 5 + trial));
    write_lane_en(8'hFF);
    start_play(0);
  endtask

  task automatic test_reset_link();
    int          widths  [3] = '{9, 10, 26};
    int          offsets [3] = '{300, 600, 450};
    int          window  [3];
    longint      release_ps;
    logic [31:0] data;
    bit          error;
    /* verilator unroll_disable */
    for (int row = 40; row < 44; row++)
      load_row(31, 0, row);
    program_reset_traffic(0);
    wait_schedules(3);
    /* verilator unroll_disable */
    for (int trial = 0; trial < 3; trial++) begin
      longint t0;

      // Assert in mid-traffic, move the txclk phases while in reset
      @(posedge lclk);
      #(200);
      rst_n = 1'b0;
      t0    = now_ps();
      shift_tx_phases(131 * (trial + 1));
      repeat (widths[trial] - 1) @(posedge lclk);
      release_rst_n(offsets[trial]);
      release_ps = now_ps();
      lanes_to_reset_config(now_ps());
      shadow_lane_en = '0;
      shadow_cs      = '0;
      shadow_xbar0   = XBAR_SEL0_RESET;
      shadow_xbar1   = XBAR_SEL1_RESET;
      /* verilator unroll_disable */
      for (int s = 0; s < 8; s++)
        shadow_seg[s] = '0;

      // Access in the first pclk cycle after the release: PSLVERR, no effect
      case (trial)
        0: begin
          apb_transfer(1'b0, REG_LANE_EN, 32'h0, 4'h0, data, error);
          if (!error && data[7:0] != 8'h00)
            fail($sformatf("LANE_EN read 0x%08h right after rst_n", data));
        end
        1: begin
          apb_transfer(1'b1, REG_SEG0 + 16'd28, 32'h1234_5678, 4'hF, data, error);
        end
        default: begin
          apb_transfer(1'b0, lane_addr(3, LANE_CTRL), 32'h0, 4'h0, data, error);
          if (!error && data[15:0] != LANE_CTRL_RESET[15:0])
            fail($sformatf("lane 3 LANE_CTRL read 0x%08h right after rst_n", data));
        end
      endcase
      info($sformatf("rst_n trial %0d (%0d lclk cycles): first access %s", trial, widths[trial],
                     error ? "PSLVERR" : "OKAY"));
      if (!error)
        fail($sformatf("rst_n trial %0d: access in the first pclk cycle after the release without PSLVERR",
                       trial));

      // An access that starts 6 pclk cycles after the release completes
      if (now_ps() < release_ps + 60_000)
        #(release_ps + 60_000 - now_ps());
      apb_expect(REG_ID, ID_VALUE, '1);
      if (trial == 1)
        apb_expect(REG_SEG0 + 16'd28, 32'h0, 32'hFFFF_01FF);
      void'(add_note(NOTE_BREAK_LINK, t0, now_ps(), trial));

      // Registers at reset values: the top, one lane in full in each trial
      // (1, 4, 7), and LANE_CTRL of the even lanes
      if (trial == 0) begin
        check_top_reset_values();
      end else begin
        apb_expect(REG_LANE_EN, 32'h0, 32'hFF);
        apb_expect(REG_PLAY_CTRL, 32'h0, 32'h71);
        apb_expect(REG_CS_EN, 32'h0, 32'hFFFF);
        apb_expect(REG_XBAR_SEL0, XBAR_SEL0_RESET, '1);
        apb_expect(REG_SEG0, 32'h0, 32'hFFFF_01FF);
      end
      check_lane_reset_values(3 * trial + 1);
      if (trial == 0)
        /* verilator unroll_disable */
        for (int lane = 0; lane < NUM_LANES; lane += 2)
          apb_expect(lane_addr(lane, LANE_CTRL), LANE_CTRL_RESET, LANE_CTRL_CARE);
      program_reset_traffic(trial + 1);
      wait_schedules(2);
      window[trial] = add_note(NOTE_MEASURE, now_ps(), 0, trial);
      wait_schedules(3);
      note_t1[window[trial]] = now_ps();
    end
    stop_play();

    // Access waiting for the dclk half as the link goes down
    begin
      logic [31:0] waiting_data;
      bit          waiting_error;
      longint      t0;
      fork
        apb_transfer(1'b0, lane_addr(2, LANE_CMD), 32'h0, 4'h0, waiting_data, waiting_error);
        begin
          wait (penable === 1'b0);
          wait (psel === 1'b1 && penable === 1'b1);
          @(posedge pclk);
          @(posedge lclk);
          #(200);
          rst_n = 1'b0;
          t0    = now_ps();
        end
      join
      info($sformatf("rst_n under a waiting lane read: %s, data 0x%08h",
                     waiting_error ? "PSLVERR" : "OKAY", waiting_data));
      if (!waiting_error || waiting_data !== 32'h0)
        fail($sformatf("lane read waiting as the link went down ended %s PSLVERR, data 0x%08h",
                       waiting_error ? "with" : "without", waiting_data));
      repeat (8) @(posedge lclk);
      release_rst_n(300);
      lanes_to_reset_config(now_ps());
      shadow_lane_en = '0;
      shadow_cs      = '0;
      shadow_xbar0   = XBAR_SEL0_RESET;
      shadow_xbar1   = XBAR_SEL1_RESET;
      /* verilator unroll_disable */
      for (int s = 0; s < 8; s++)
        shadow_seg[s] = '0;
      #(60_000);
      apb_expect(REG_ID, ID_VALUE, '1);
      void'(add_note(NOTE_BREAK_LINK, t0, now_ps(), 3));
    end

    // Write waiting for the dclk half across a short link reset. The dclk
    // reset ends before the pclk half drops the request, which must then not
    // be performed.
    begin
      logic [31:0] waiting_data;
      bit          waiting_error;
      longint      t0;
      fork
        apb_transfer(1'b1, lane_addr(2, LANE_CMD), 32'h0005_A5A5, 4'hF, waiting_data, waiting_error);
        begin
          wait (penable === 1'b0);
          wait (psel === 1'b1 && penable === 1'b1);
          @(posedge pclk);
          @(posedge lclk);
          #(200);
          rst_n = 1'b0;
          t0    = now_ps();
          repeat (8) @(posedge lclk);
          release_rst_n(300);
          lanes_to_reset_config(now_ps());
        end
      join
      info($sformatf("short rst_n under a waiting lane write: %s", waiting_error ? "PSLVERR" : "OKAY"));
      if (!waiting_error)
        fail("lane write waiting across a short link reset ended without PSLVERR");
      #(60_000);
      apb_expect(REG_ID, ID_VALUE, '1);
      apb_expect(lane_addr(2, LANE_CMD), 32'h0, 32'h7FFFF);
      void'(add_note(NOTE_BREAK_LINK, t0, now_ps(), 4));
    end

    wait_schedules(2);
    analyze_run();
    /* verilator unroll_disable */
    for (int trial = 0; trial < 3; trial++)
      measure_window(window[trial], 1'b0);
  endtask

  // ==========================================================================
  // Test: APB reset alone and the APB port
  // ==========================================================================

  task automatic presetn_pulse(input int pclk_cycles);
    @(posedge pclk);
    #(3300);
    presetn   = 1'b0;
    apb_abort = 1'b1;
    psel      = 1'b0;
    penable   = 1'b0;
    repeat (pclk_cycles) @(posedge pclk);
    #(1000);
    presetn   = 1'b1;
    apb_abort = 1'b0;
  endtask

  // Starts the master's first access in the same cycle as the release
  task automatic first_access_after_presetn(input bit write, input logic [15:0] address,
                                            input logic [31:0] data, output logic [31:0] read_data,
                                            output bit error);
    int cycles;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    pstrb   = write ? 4'hF : 4'h0;
    @(posedge pclk);
    #(1000);
    penable = 1'b1;
    cycles  = 1;
    forever begin
      @(negedge pclk);
      if (pready === 1'b1)
        break;
      cycles++;
      if (cycles > APB_TIMEOUT) begin
        fail($sformatf("APB access 0x%04h after presetn: no PREADY", address));
        break;
      end
    end
    read_data = prdata;
    error     = (pslverr === 1'b1);
    @(posedge pclk);
    #(1000);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // Read after an idle bus of the given length, so that the access does not
  // wait for the previous acknowledge to fall
  task automatic timed_read(input logic [15:0] address, input int idle, output logic [31:0] data,
                            output int cycles);
    repeat (idle) @(posedge pclk);
    apb_read(address, data);
    cycles = apb_cycles;
  endtask

  // Unused lane offsets outside the block masks are acknowledged as a
  // register held in dclk, so they take LANE_CTRL's access phase at every
  // phase of pclk against dclk. LANE_CMD, held in lclk, takes 6 or 7 cycles
  // by phase, and must take 7 at least once, which shows that the idle gaps
  // reach the phases where a remote access's 3 extra dclk cycles add one.
  task automatic check_unused_timing();
    localparam int DCLK_REGISTER_PCLK = 6;
    logic [15:0] unused [4] = '{16'h00C, 16'h024, 16'h044, 16'h1C0};
    logic [31:0] data;
    int          cycles;
    int          remote_longest;
    remote_longest = 0;
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      /* verilator unroll_disable */
      for (int idle = 4; idle < 6; idle++) begin
        timed_read(lane_addr(lane, LANE_CTRL), idle, data, cycles);
        if (cycles != DCLK_REGISTER_PCLK)
          fail($sformatf("lane %0d: LANE_CTRL read took %0d pclk cycles, expected %0d", lane, cycles,
                         DCLK_REGISTER_PCLK));
        timed_read(lane_addr(lane, LANE_CMD), idle, data, cycles);
        if (cycles < DCLK_REGISTER_PCLK || cycles > DCLK_REGISTER_PCLK + 1)
          fail($sformatf("lane %0d: LANE_CMD read took %0d pclk cycles, expected %0d or %0d", lane, cycles,
                         DCLK_REGISTER_PCLK, DCLK_REGISTER_PCLK + 1));
        if (cycles > remote_longest)
          remote_longest = cycles;
        /* verilator unroll_disable */
        for (int i = 0; i < 4; i++) begin
          timed_read(lane_addr(lane, unused[i]), idle, data, cycles);
          if (data != 32'h0)
            fail($sformatf("lane %0d: unused offset 0x%03h reads 0x%08h", lane, unused[i], data));
          if (cycles != DCLK_REGISTER_PCLK)
            fail($sformatf("lane %0d: unused offset 0x%03h read took %0d pclk cycles, expected %0d as a register held in dclk",
                           lane, unused[i], cycles, DCLK_REGISTER_PCLK));
        end
      end
    end
    if (remote_longest != DCLK_REGISTER_PCLK + 1)
      fail($sformatf("LANE_CMD reads took at most %0d pclk cycles, so the timing of unused offsets went unchecked",
                     remote_longest));
    info($sformatf("unused lane offsets timed against %0d pclk cycles, LANE_CMD took up to %0d",
                   DCLK_REGISTER_PCLK, remote_longest));
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    bit          error;
    int          base_cycles;

    // Register read-back
    apb_write(REG_SEG0 + 16'd24, 32'hA5C3_01E7);
    apb_expect(REG_SEG0 + 16'd24, 32'hA5C3_01E7, 32'hFFFF_01FF);
    apb_write(REG_SEG0 + 16'd28, 32'h5A3C_0018);
    apb_expect(REG_SEG0 + 16'd28, 32'h5A3C_0018, 32'hFFFF_01FF);
    apb_write(REG_IRQ_EN, 32'h15);
    apb_expect(REG_IRQ_EN, 32'h15, 32'h1F);
    apb_write(REG_IRQ_EN, 32'h0);
    apb_write(REG_CS_EN, 32'h0000_9C63);
    apb_expect(REG_CS_EN, 32'h0000_9C63, 32'hFFFF);
    apb_write(REG_CS_EN, 32'h0);
    apb_write(REG_XBAR_SEL0, 32'h0F1E_2D3C);
    apb_expect(REG_XBAR_SEL0, 32'h0F1E_2D3C, '1);
    apb_write(REG_XBAR_SEL0, XBAR_SEL0_RESET);
    // Injector counters of every lane: all ones but one bit, a different bit
    // in each register, so that a stuck bit or a swapped register shows
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      logic [15:0] offsets [6] = '{DINJ_PERIOD, DINJ_BURST, DINJ_COUNT, BINJ_PERIOD, BINJ_BURST,
                                   BINJ_COUNT};
      /* verilator unroll_disable */
      for (int i = 0; i < 6; i++)
        apb_write(lane_addr(lane, offsets[i]), 32'(16'hFFFF ^ (16'h1 << ((lane + 3 * i) % 16))));
      /* verilator unroll_disable */
      for (int i = 0; i < 6; i++)
        apb_expect(lane_addr(lane, offsets[i]), 32'(16'hFFFF ^ (16'h1 << ((lane + 3 * i) % 16))),
                   32'hFFFF);
    end
    write_lane_config(5, 0, 1'b1, 0, 19'h5_A5A5);
    apb_expect(lane_addr(5, LANE_CMD), 32'h0005_A5A5, 32'h7FFFF);
    write_lane_config(5, 0, 1'b1, 0, 19'h0);

    // Block mask table of lane 6 by its committing words alone, a value of
    // 1 to 3 in bits 65:64 of each entry, so that every entry reads back its own
    /* verilator unroll_disable */
    for (int k = 0; k < MASK_DEPTH; k++) begin
      logic [1:0] value;
      value = 2'((k % 3) + 1);
      mask_old[6][1][k] = mask_new[6][1][k];
      apb_write(lane_addr(6, BINJ_MASK + 16'(16 * k + 8)), {30'h0, value});
      mask_t0[6][1][k]  = apb_start_ps;
      mask_t1[6][1][k]  = apb_end_ps;
      mask_new[6][1][k] = {value, 64'h0};
    end
    /* verilator unroll_disable */
    for (int k = 0; k < MASK_DEPTH; k++)
      apb_expect(lane_addr(6, BINJ_MASK + 16'(16 * k + 8)), 32'((k % 3) + 1), 32'h3);

    // Injector status of every lane, idle since the reset
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      apb_expect(lane_addr(lane, DINJ_STATUS), 32'h0, 32'hFFFF_0001);
      apb_expect(lane_addr(lane, BINJ_STATUS), 32'h0, 32'hFFFF_0001);
    end

    // Errors and unused offsets
    apb_expect_error(1'b0, 16'hA100, 32'h0, 4'h0);
    apb_expect_error(1'b0, 16'hC000, 32'h0, 4'h0);
    apb_expect_error(1'b0, 16'hFFFC, 32'h0, 4'h0);
    apb_expect_error(1'b1, 16'hB004, 32'h1, 4'hF);
    apb_expect_error(1'b1, REG_IRQ_EN, 32'h1F, 4'b0111);
    apb_expect(REG_IRQ_EN, 32'h0, 32'h1F);
    apb_expect_error(1'b1, lane_addr(2, LANE_CMD), 32'h1, 4'b1110);
    apb_expect(lane_addr(2, LANE_CMD), 32'h0, 32'h7FFFF);
    write_memory_word(1, 77, 1, {sample_hash(41, 1, 77, 1, 1), sample_hash(41, 1, 77, 1, 0)});
    apb_expect_error(1'b1, memory_addr(9, 77, 0), 32'hFFFF_FFFF, 4'b0011);
    apb_expect_error(1'b1, memory_addr(9, 77, 1), 32'hFFFF_FFFF, 4'b1000);
    apb_expect(memory_addr(9, 77, 0), memory_new[1][77][1][31:0], '1);
    apb_expect(memory_addr(9, 77, 1), memory_new[1][77][1][63:32], '1);
    apb_write(REG_SEG0 + 16'd24, 32'h0);
    apb_expect(16'hA024, 32'h0, '1);
    apb_expect(16'hA0FC, 32'h0, '1);
    apb_expect(lane_addr(6, 16'h00C), 32'h0, '1);
    apb_expect(lane_addr(6, 16'h3FC), 32'h0, '1);
    check_unused_timing();
    apb_read(REG_ID, data);
    base_cycles = apb_cycles;
    info($sformatf("register read takes %0d pclk cycles in the access phase", base_cycles));

    // Traffic that presetn must leave alone
    /* verilator unroll_disable */
    for (int row = 50; row < 54; row++)
      load_row(43, 0, row);
    write_seg(0, 50, 0, 3, 0);
    write_lane_en(8'hFF);
    start_play(0);
    wait_schedules(2);

    // presetn with no access pending; the first access starts with the release
    /* verilator unroll_disable */
    for (int trial = 0; trial < 2; trial++) begin
      int width [2] = '{1, 7};
      presetn_pulse(width[trial]);
      first_access_after_presetn(1'b1, REG_IRQ_EN, 32'(trial + 1), data, error);
      info($sformatf("presetn trial %0d: first access %s", trial, error ? "PSLVERR" : "OKAY"));
      if (error)
        fail($sformatf("presetn trial %0d: access in the first pclk cycle after the release ended with PSLVERR",
                       trial));
      wait_link_ready(40);
      apb_expect(REG_IRQ_EN, error ? 32'h0 : 32'(trial + 1), 32'h1F);
      apb_write(REG_IRQ_EN, 32'h0);
      wait_schedules(1);
    end

    // presetn while an access is under way; the next read must not take the
    // stale acknowledge
    apb_write(REG_SEG0 + 16'd24, 32'h6666_0166);
    /* verilator unroll_disable */
    for (int trial = 0; trial < 4; trial += 3) begin
      logic [31:0] value;
      logic [15:0] target;
      value  = 32'h1100_0011 * (trial + 1);
      target = (trial < 2) ? REG_SEG0 + 16'd28 : lane_addr(trial, DINJ_BURST);
      apb_write(target, 32'h0);
      fork
        begin
          logic [31:0] unused;
          bit          unused_error;
          apb_transfer(1'b1, target, value, 4'hF, unused, unused_error);
        end
        begin
          @(posedge pclk);
          repeat (trial + 1) @(posedge pclk);
          presetn_pulse(2);
        end
      join
      first_access_after_presetn(1'b0, REG_SEG0 + 16'd24, 32'h0, data, error);
      if (!error && data != 32'h6666_0166)
        fail($sformatf("presetn trial %0d: first read after reset returned 0x%08h", trial, data));
      wait_link_ready(40);
      apb_read(target, data);
      if (data != 32'h0 && data != (value & ((trial < 2) ? 32'hFFFF_01FF : 32'hFFFF)))
        fail($sformatf("presetn trial %0d: register holds 0x%08h after an interrupted write", trial,
                       data));
      info($sformatf("presetn trial %0d: interrupted write %s", trial, (data == 0) ? "dropped" : "done"));
    end

    // Sample writes to the playing rank cut by presetn while they wait for the
    // macro's idle cycle. Each trial starts 11 lclk cycles later in the
    // schedule, so together they cover the whole wait. The read that follows
    // must never take the old acknowledge.
    /* verilator unroll_disable */
    for (int trial = 0; trial < 6; trial++) begin
      longint phase_ps;
      phase_ps = (now_ps() - anchor_ps[anchor_count - 1]) % lclk_ps(66);
      #((lclk_ps(66) + lclk_ps(11 * trial) - phase_ps) % lclk_ps(66));
      fork
        begin
          logic [31:0] unused;
          bit          unused_error;
          apb_transfer(1'b1, memory_addr(3, 90 + trial, 1), 32'hCAFE_F00D, 4'hF, unused,
                       unused_error);
        end
        begin
          @(posedge pclk);
          @(posedge pclk);
          presetn_pulse(1);
        end
      join
      first_access_after_presetn(1'b0, REG_ID, 32'h0, data, error);
      if (!error && data != ID_VALUE)
        fail($sformatf("presetn memory trial %0d: ID read after the cut write returned 0x%08h", trial,
                       data));
      wait_link_ready(40);
    end

    // irq follows STATUS and IRQ_EN, also across presetn
    apb_write(REG_STATUS, 32'h1F);
    apb_write(REG_IRQ_EN, 32'h08);
    repeat (4) @(posedge pclk);
    if (irq !== 1'b0)
      fail("irq high with no enabled status bit");
    pulse_trigger();
    repeat (12) @(posedge pclk);
    if (irq !== 1'b1)
      fail("irq low after TRIGGER_SEEN with IRQ_EN[3]");
    apb_expect(REG_STATUS, 32'h8, 32'h1F);
    presetn_pulse(2);
    repeat (12) @(posedge pclk);
    if (irq !== 1'b1)
      fail("irq low after presetn with TRIGGER_SEEN pending");
    wait_link_ready(40);
    apb_write(REG_STATUS, 32'h8);
    repeat (12) @(posedge pclk);
    if (irq !== 1'b0)
      fail("irq high after TRIGGER_SEEN was cleared");
    apb_write(REG_IRQ_EN, 32'h0);

    wait_schedules(2);
    stop_play();
    wait_schedules(2);
    analyze_run();
  endtask

  // ==========================================================================
  // Test: serializer reset alone
  // ==========================================================================

  // Shortening of each fast txclk cycle that runs a phase FIFO empty
  localparam int TX_DRAIN_PS = 250;

  task automatic test_reset_tx();
    int          widths  [5] = '{3, 5, 8, 12, 40};
    int          window  [5];
    logic [31:0] data;
    bit          error;
    int          least;
    /* verilator unroll_disable */
    for (int row = 60; row < 66; row++)
      load_row(51, 0, row);
    write_seg(0, 60, 0, 5, 0);
    write_lane_en(8'hFF);
    start_play(0);
    wait_schedules(3);
    /* verilator unroll_disable */
    for (int trial = 0; trial < 5; trial++) begin
      longint t0;
      longint drain_ps;

      // Before the last trial lane 0's txclk runs fast for 16 cycles, so its
      // FIFO read side finds the FIFO empty
      drain_ps = now_ps();
      if (trial == 4) begin
        repeat (16) begin
          @(posedge txclk[0]);
          tx_stretch_ps[0] = -TX_DRAIN_PS;
        end
        repeat (8) @(posedge lclk);
      end

      @(posedge lclk);
      #(250 + 97 * trial);
      txrst_n = 1'b0;
      t0      = now_ps();
      if (trial >= 2)
        shift_tx_phases(211 * trial);
      repeat (widths[trial]) @(posedge lclk);
      #(113 * trial);
      txrst_n = 1'b1;
      void'(add_note(NOTE_LINE_DAMAGE, drain_ps, now_ps() + lclk_ps(16), trial));

      // Access in the first pclk cycle after the release
      apb_transfer(1'b0, REG_STATUS, 32'h0, 4'h0, data, error);
      if (error)
        fail($sformatf("txrst_n trial %0d: STATUS read after the release ended with PSLVERR", trial));
      else if (!data[STATUS_TX_HOLD_SEEN])
        fail($sformatf("txrst_n trial %0d: STATUS 0x%08h without TX_HOLD_SEEN", trial, data));
      void'(add_note(NOTE_BREAK_TX, drain_ps, now_ps() + lclk_ps(40), trial));
      apb_write(REG_STATUS, 32'h1 << STATUS_TX_HOLD_SEEN);
      apb_expect(REG_STATUS, 32'h0, 32'h1 << STATUS_TX_HOLD_SEEN);
      wait_schedules(1);
      /* verilator unroll_disable */
      for (int lane = 2 * trial; lane < 2 * trial + 2; lane++) begin
        bit drained;
        drained = (trial == 4 && lane % NUM_LANES == 0);
        apb_expect(lane_addr(lane % NUM_LANES, LANE_STATUS), drained ? 32'h106 : 32'h104, 32'h106);
        apb_write(lane_addr(lane % NUM_LANES, LANE_STATUS), drained ? 32'h2 : 32'h4);
        if (drained)
          apb_expect(lane_addr(lane % NUM_LANES, LANE_STATUS), 32'h104, 32'h106);
      end
      wait_schedules(1);
      window[trial] = add_note(NOTE_MEASURE, now_ps(), 0, trial);
      wait_schedules(3);
      note_t1[window[trial]] = now_ps();
    end
    stop_play();
    wait_schedules(2);
    analyze_run();
    /* verilator unroll_disable */
    for (int trial = 0; trial < 5; trial++)
      measure_window(window[trial], 1'b0);
    least = 1000;
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++)
      if (hold_resumed[lane] < least)
        least = hold_resumed[lane];
    info($sformatf("rows continue in order after the hold on every lane in %0d of 5 trials", least));
    if (least < 5)
      fail("a serializer-reset trial did not show the rows continuing in order after the hold on every lane");
  endtask

  // ==========================================================================
  // Test: sample memory collisions
  // ==========================================================================

  task automatic test_memory();
    logic [31:0] data;
    int          base_cycles;
    int          other_rank_max;
    int          playing_rank_max;
    int          bound;
    /* verilator unroll_disable */
    for (int row = 0; row < 3; row++)
      load_row(61, 0, row);
    /* verilator unroll_disable */
    for (int row = 0; row < 2; row++)
      load_row(61, 1, row);
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++)
      write_lane_mode(lane, 1);
    apb_read(REG_ID, data);
    base_cycles = apb_cycles;
    apb_read(memory_addr(9, 1, 0), data);
    if (apb_cycles > base_cycles)
      base_cycles = apb_cycles;
    bound = base_cycles + (MEMORY_WAIT_DCLK * 2 * period_ps + 9999) / 10000 + 2;

    write_seg(0, 0, 0, 2, 0);
    write_lane_en(8'hFF);
    start_play(0);
    wait_schedules(2);

    // Playing rank: unplayed row 4, then row 1 in the loop
    playing_rank_max = 0;
    /* verilator unroll_disable */
    for (int macro = 0; macro < 8; macro += 2) begin
      write_memory_word(0, 4, macro, {sample_hash(62, 0, 4, macro, 1), sample_hash(62, 0, 4, macro, 0)});
      if (apb_cycles > playing_rank_max)
        playing_rank_max = apb_cycles;
    end
    /* verilator unroll_disable */
    for (int macro = 0; macro < 8; macro += 2)
      for (int half = 0; half < 2; half++) begin
        apb_expect(memory_addr(macro, 4, half), memory_new[0][4][macro][32 * half +: 32], '1);
        if (apb_cycles > playing_rank_max)
          playing_rank_max = apb_cycles;
      end
    /* verilator unroll_disable */
    for (int macro = 0; macro < 8; macro += 3)
      for (int row = 0; row < 3; row++)
        apb_expect(memory_addr(macro, row, 1), memory_new[0][row][macro][63:32], '1);
    write_memory_word(0, 1, 3, {sample_hash(63, 0, 1, 3, 1), sample_hash(63, 0, 1, 3, 0)});
    write_memory_word(0, 2, 6, {sample_hash(63, 0, 2, 6, 1), sample_hash(63, 0, 2, 6, 0)});
    apb_expect(memory_addr(3, 1, 1), memory_new[0][1][3][63:32], '1);

    // Other rank: goes at once
    other_rank_max = 0;
    /* verilator unroll_disable */
    for (int macro = 0; macro < 8; macro += 2) begin
      write_memory_word(1, 3, macro, {sample_hash(64, 1, 3, macro, 1), sample_hash(64, 1, 3, macro, 0)});
      if (apb_cycles > other_rank_max)
        other_rank_max = apb_cycles;
      apb_expect(memory_addr(8 + macro, 3, 0), memory_new[1][3][macro][31:0], '1);
      if (apb_cycles > other_rank_max)
        other_rank_max = apb_cycles;
    end
    info($sformatf("access phase: register %0d, other rank at most %0d, playing rank at most %0d pclk cycles",
                   base_cycles, other_rank_max, playing_rank_max));
    if (other_rank_max > base_cycles + 1)
      fail($sformatf("other-rank access took %0d pclk cycles, a register access %0d", other_rank_max,
                     base_cycles));
    if (playing_rank_max > bound)
      fail($sformatf("playing-rank access took %0d pclk cycles, bound %0d", playing_rank_max, bound));
    wait_schedules(3);
    stop_play();
    wait_schedules(2);

    // Rank 1 loop while rank 0 is loaded and read
    write_seg(0, 0, 1, 1, 0);
    start_play(0);
    wait_schedules(1);
    /* verilator unroll_disable */
    for (int macro = 1; macro < 8; macro += 2) begin
      write_memory_word(0, 4, macro, {sample_hash(65, 0, 4, macro, 1), sample_hash(65, 0, 4, macro, 0)});
      apb_expect(memory_addr(8 + macro, 1, 1), memory_new[1][1][macro][63:32], '1);
    end
    write_memory_word(1, 0, 5, {sample_hash(66, 1, 0, 5, 1), sample_hash(66, 1, 0, 5, 0)});
    wait_schedules(2);
    stop_play();
    wait_schedules(2);

    // No lane enabled: playback holds, a write to the playing rank completes
    write_lane_en(8'h00);
    write_seg(0, 0, 0, 2, 0);
    start_play(0);
    wait_schedules(1);
    /* verilator unroll_disable */
    for (int macro = 0; macro < 2; macro++) begin
      write_memory_word(0, 0, macro, {sample_hash(67, 0, 0, macro, 1), sample_hash(67, 0, 0, macro, 0)});
      if (apb_cycles > bound)
        fail($sformatf("write with no lane enabled took %0d pclk cycles", apb_cycles));
    end
    apb_expect(memory_addr(1, 0, 0), memory_new[0][0][1][31:0], '1);
    enable_lanes_playing(8'hFF, 0);
    wait_schedules(3);
    stop_play();
    wait_schedules(2);
    analyze_run();
  endtask

  // ==========================================================================
  // Test: SYSREF alignment and trigger timing
  // ==========================================================================

  // Drives a SYSREF rising edge so that it is first sampled at the lclk edge
  // that follows; returns that edge
  task automatic pulse_sysref(input bit taken);
    longint sample_ps;
    @(posedge lclk);
    #(300);
    sysref    = 1'b1;
    sample_ps = last_lclk_edge_ps() + lclk_ps(1);
    if (taken && anchor_count < MAX_ANCHORS) begin
      anchor_ps[anchor_count]     = sample_ps + lclk_ps(SYSREF_TO_SLOT0_LCLK);
      anchor_sysref[anchor_count] = 1'b1;
      anchor_count++;
    end
    repeat (8) @(posedge lclk);
    sysref = 1'b0;
  endtask

  // Whether an alignment at this time keeps the schedule and dclk phase
  function automatic bit keeps_phase(longint new_anchor);
    longint distance;
    if (anchor_count < 1)
      return 1'b0;
    distance = new_anchor - anchor_ps[anchor_count - 1];
    return (distance % lclk_ps(66)) == 0;
  endfunction

  task automatic program_trigger_lanes();
    write_seg(0, 70, 0, 3, 0);
    write_lane_config(6, 0, 1'b1, 1, 19'h6);
    write_mask(7, INJ_DATA, 0, {2'b00, 64'h0000_0400_0002_0001});
    write_mask(6, INJ_BLOCK, 0, {64'h0010_0000_0000_8000, 2'b00});
    apb_expect(lane_addr(7, DINJ_MASK + 16'd4), 32'h0000_0400, '1);
    apb_expect(lane_addr(6, BINJ_MASK), 32'h0002_0000, '1);
    apb_expect(lane_addr(6, BINJ_MASK + 16'd4), 32'h0040_0000, '1);
    start_injector(7, INJ_DATA, 0, 0, 1, 0, 1'b1, 0);
    start_injector(6, INJ_BLOCK, 0, 0, 1, 0, 1'b1, 0);
    write_lane_en(8'hFF);
    start_play(0);
  endtask

  task automatic test_align_trigger();
    int          lengths [2] = '{13, 22};
    longint      release_cycle;
    logic [31:0] data;
    /* verilator unroll_disable */
    for (int row = 70; row < 74; row++)
      load_row(71, 0, row);

    // Staged block mask words in either order, and a write to the first
    // absent entry in between that must change nothing
    apb_write(lane_addr(6, BINJ_MASK + 16'd20), 32'h5A5A_C3C3);
    apb_write(lane_addr(6, BINJ_MASK + 16'd16), 32'h0F0F_9696);
    apb_write(lane_addr(6, BINJ_MASK + 16'(16 * MASK_DEPTH)), 32'hFFFF_FFFF);
    apb_write(lane_addr(6, BINJ_MASK + 16'd24), 32'h0000_0002);
    apb_expect(lane_addr(6, BINJ_MASK + 16'd16), 32'h0F0F_9696, '1);
    apb_expect(lane_addr(6, BINJ_MASK + 16'd20), 32'h5A5A_C3C3, '1);

    // LANE_CMD reads back alone while mask entry 0 is set
    program_trigger_lanes();
    apb_expect(lane_addr(6, LANE_CMD), 32'h0000_0006, '1);
    wait_schedules(2);

    // Resets of different lengths; the trigger source counts lclk from its
    // own reference and picks the dclk edge from dclk_phase
    /* verilator unroll_disable */
    for (int trial = 0; trial < 2; trial++) begin
      longint t0;
      @(posedge lclk);
      #(200);
      rst_n = 1'b0;
      t0    = now_ps();
      repeat (lengths[trial] - 1) @(posedge lclk);
      release_rst_n(300 + 150 * trial);
      release_cycle = lclk_cycle;
      lanes_to_reset_config(now_ps());
      shadow_lane_en = '0;
      wait_link_ready(40);
      void'(add_note(NOTE_BREAK_LINK, t0, now_ps(), trial));
      program_trigger_lanes();
      if (lclk_cycle >= release_cycle + 1950)
        fail("programming after reset ran past the planned trigger time");
      wait (lclk_cycle >= release_cycle + 1950);
      pulse_trigger();
      wait_schedules(2);
    end

    // SYSREF on both dclk phases, armed once, then ignored, then continuous
    /* verilator unroll_disable */
    for (int trial = 0; trial < 2; trial++) begin
      longint planned;
      bit     same;
      apb_write(REG_STATUS, 32'h1F);
      apb_write(REG_SYSREF_CTRL, 32'h1);
      do
        @(negedge lclk);
      while (dclk_phase !== 1'b1);
      @(posedge lclk);
      repeat (trial) @(posedge lclk);
      planned = last_lclk_edge_ps() + lclk_ps(2 + SYSREF_TO_SLOT0_LCLK);
      same    = keeps_phase(planned);
      release_cycle = lclk_cycle;
      pulse_sysref(1'b1);
      if (!same) begin
        void'(add_note(NOTE_REALIGN, now_ps() - lclk_ps(12), now_ps() + lclk_ps(2 * 66), trial));
        void'(add_note(NOTE_LINE_DAMAGE, anchor_ps[anchor_count - 1] - lclk_ps(12),
                       anchor_ps[anchor_count - 1] + lclk_ps(16), trial));
      end
      apb_expect(REG_SYSREF_CTRL, 32'h0, 32'h3);
      apb_expect(REG_STATUS, {29'h0, !same, 2'b10}, 32'h7);
      if (lclk_cycle >= release_cycle + 500)
        fail("status checks after SYSREF ran past the planned trigger time");
      wait (lclk_cycle >= release_cycle + 500);
      pulse_trigger();
      wait_schedules(2);
      pulse_sysref(1'b0);
      apb_expect(REG_STATUS, {29'h0, !same, 2'b10}, 32'h7);
    end

    apb_write(REG_STATUS, 32'h1F);
    apb_write(REG_SYSREF_CTRL, 32'h2);
    /* verilator unroll_disable */
    for (int pulse = 0; pulse < 3; pulse++) begin
      longint target;
      target = anchor_ps[anchor_count - 1] - lclk_ps(SYSREF_TO_SLOT0_LCLK + 1);
      while (target < last_lclk_edge_ps() + lclk_ps(2 * 66))
        target += lclk_ps(66);
      while (last_lclk_edge_ps() < target - lclk_ps(1))
        @(posedge lclk);
      if (last_lclk_edge_ps() != target - lclk_ps(1))
        fail("bench could not place a phase-keeping SYSREF");
      pulse_sysref(1'b1);
    end
    apb_expect(REG_STATUS, 32'h2, 32'h7);
    apb_expect(REG_SYSREF_CTRL, 32'h2, 32'h3);
    apb_write(REG_SYSREF_CTRL, 32'h0);
    wait_schedules(2);
    stop_play();
    wait_schedules(2);
    analyze_run();

    // Same word after every reset, and after SYSREF on either phase
    /* verilator unroll_disable */
    for (int lane = 6; lane < NUM_LANES; lane++) begin
      if (series_count[lane] != 4) begin
        fail($sformatf("lane %0d: %0d triggered series seen, expected 4", lane, series_count[lane]));
        continue;
      end
      /* verilator unroll_disable */
      for (int s = 0; s < 4; s++)
        info($sformatf("lane %0d trigger %0d: schedule %0d slot %0d, %0d dclk cycles after the sample edge",
                       lane, s, series_sched[lane][s], series_slot[lane][s], series_trigger[lane][s]));
      /* verilator unroll_disable */
      for (int s = 1; s < 2; s++)
        if (series_sched[lane][s] != series_sched[lane][0] || series_slot[lane][s] != series_slot[lane][0]
            || series_pins_ps[lane][s] - trigger_sample_ps[s] != series_pins_ps[lane][0] - trigger_sample_ps[0])
          fail($sformatf("lane %0d: trigger after reset %0d lands on another word than after reset 0",
                         lane, s));
      if (series_slot[lane][2] != series_slot[lane][3] || series_sched[lane][2] != series_sched[lane][3]
          || series_trigger[lane][2] != series_trigger[lane][3])
        fail($sformatf("lane %0d: trigger after SYSREF lands on another word depending on the dclk phase",
                       lane));
    end
    check_line_offsets(0, anchor_count - 1);
  endtask

  // ==========================================================================
  // Tests: line polarity
  // ==========================================================================

  // Lanes 2n and 2n + 1 take the same sample pairs, so with the same
  // configuration each sends the other's line
  localparam logic [31:0] PAIRED_XBAR_SEL0 = 32'h6969_C3C3;
  localparam logic [31:0] PAIRED_XBAR_SEL1 = 32'h5A5A_F0F0;

  // LANE_CTRL with INVERT changed and the other fields kept
  task automatic write_invert(input int lane, input bit value, input longint earliest_ps);
    logic [31:0] ctrl;
    logic [18:0] cmd;
    longint      t0;
    lane_config_at(lane, now_ps(), ctrl, cmd);
    ctrl = value ? ctrl | LANE_CTRL_INVERT : ctrl & ~LANE_CTRL_INVERT;
    apb_write(lane_addr(lane, LANE_CTRL), ctrl);
    note_lane_config(lane, apb_end_ps, ctrl, cmd);
    t0 = (apb_start_ps > earliest_ps) ? apb_start_ps : earliest_ps;
    note_polarity(lane, t0, apb_end_ps + lclk_ps(INVERT_SETTLE_LCLK), value, lane ^ 1);
  endtask

  task automatic expect_lane_ctrl(input int lane);
    logic [31:0] ctrl;
    logic [18:0] cmd;
    lane_config_at(lane, now_ps(), ctrl, cmd);
    apb_expect(lane_addr(lane, LANE_CTRL), ctrl, LANE_CTRL_CARE);
  endtask

  task automatic program_paired_traffic(input int first_row);
    write_seg(0, first_row, 0, 3, 0);
    write_xbar(PAIRED_XBAR_SEL0, PAIRED_XBAR_SEL1);
    write_lane_en(8'hFF);
    start_play(0);
  endtask

  task automatic forget_link_registers();
    lanes_to_reset_config(now_ps());
    shadow_lane_en = '0;
    shadow_cs      = '0;
    shadow_xbar0   = XBAR_SEL0_RESET;
    shadow_xbar1   = XBAR_SEL1_RESET;
    /* verilator unroll_disable */
    for (int s = 0; s < 8; s++)
      shadow_seg[s] = '0;
  endtask

  // Rows found on every lane, so that a line that never decodes fails
  task automatic check_rows_seen(input int least);
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      int rows;
      rows = 0;
      /* verilator unroll_disable */
      for (int b = 0; b < blk_count[lane]; b++)
        if (blk_class[lane][b] == CLASS_ROW)
          rows++;
      if (rows < least)
        fail($sformatf("lane %0d: %0d rows found on the line, expected at least %0d", lane, rows,
                       least));
    end
  endtask

  // Serializer reset with INVERT on some lanes: all-ones words meanwhile
  task automatic invert_tx_reset(input int width, output longint release_ps);
    longint t0;
    @(posedge lclk);
    #(250);
    txrst_n = 1'b0;
    t0      = now_ps();
    repeat (width) @(posedge lclk);
    txrst_n    = 1'b1;
    release_ps = now_ps();
    note_idle(IDLE_ALL, 8'hFF, t0 + lclk_ps(6), release_ps + lclk_ps(2));
    void'(add_note(NOTE_LINE_DAMAGE, t0, release_ps + lclk_ps(16), width));
    void'(add_note(NOTE_BREAK_TX, t0, release_ps + lclk_ps(140), width));
  endtask

  // Link reset in mid-traffic: zero words meanwhile, INVERT cleared
  task automatic invert_link_reset(output longint release_ps);
    longint t0;
    @(posedge lclk);
    #(200);
    rst_n = 1'b0;
    t0    = now_ps();
    link_reset_polarity(t0);
    repeat (9) @(posedge lclk);
    release_rst_n(300);
    release_ps = now_ps();
    forget_link_registers();
    note_idle(IDLE_ALL, 8'hFF, t0 + lclk_ps(LINK_CLEAR_LCLK), release_ps + lclk_ps(8));
    void'(add_note(NOTE_BREAK_LINK, t0, release_ps + 60_000, 0));
  endtask

  task automatic test_invert();
    logic [31:0] data;
    bit          error;
    longint      t0;
    longint      release_ps;
    /* verilator unroll_disable */
    for (int row = 80; row < 84; row++)
      load_row(81, 0, row);
    program_paired_traffic(80);
    wait_schedules(2);

    // Set, then cleared, on the even lanes against their odd partners and
    // then on the odd lanes against the even ones
    /* verilator unroll_disable */
    for (int pass = 0; pass < 2; pass++)
      for (int group = 0; group < 2; group++) begin
        /* verilator unroll_disable */
        for (int lane = group; lane < NUM_LANES; lane += 2)
          write_invert(lane, pass == 0, 0);
        wait_schedules(1);
        /* verilator unroll_disable */
        for (int lane = group; lane < NUM_LANES; lane += 2)
          expect_lane_ctrl(lane);
      end

    // APB reset: a LANE_CTRL write, then a read, as the first access after
    // the release
    presetn_pulse(2);
    t0 = now_ps();
    first_access_after_presetn(1'b1, lane_addr(2, LANE_CTRL), LANE_CTRL_RESET | LANE_CTRL_INVERT,
                               data, error);
    if (error)
      fail("LANE_CTRL write in the first pclk cycle after presetn ended with PSLVERR");
    note_lane_config(2, now_ps(), LANE_CTRL_RESET | LANE_CTRL_INVERT, 19'h0);
    note_polarity(2, t0, now_ps() + lclk_ps(INVERT_SETTLE_LCLK), 1'b1, 3);
    wait_link_ready(40);
    wait_schedules(1);
    presetn_pulse(5);
    first_access_after_presetn(1'b0, lane_addr(2, LANE_CTRL), 32'h0, data, error);
    if (error || ((data ^ (LANE_CTRL_RESET | LANE_CTRL_INVERT)) & LANE_CTRL_CARE) != 0)
      fail($sformatf("LANE_CTRL read in the first pclk cycle after presetn: 0x%08h%s", data,
                     error ? " with PSLVERR" : ""));
    wait_link_ready(40);
    wait_schedules(1);

    // Lane 2 runs its phase FIFO empty with INVERT set: all-ones words
    t0 = now_ps();
    repeat (16) begin
      @(posedge txclk[2]);
      tx_stretch_ps[2] = -TX_DRAIN_PS;
    end
    repeat (8) @(posedge lclk);
    note_idle(IDLE_SOME, 8'h04, t0, now_ps() + lclk_ps(24));
    void'(add_note(NOTE_LINE_DAMAGE, t0, now_ps() + lclk_ps(16), 5));
    void'(add_note(NOTE_BREAK_TX, t0, now_ps() + lclk_ps(40), 5));
    wait_schedules(1);
    apb_expect(lane_addr(2, LANE_STATUS), 32'h102, 32'h102);
    apb_write(lane_addr(2, LANE_STATUS), 32'h2);
    apb_expect(lane_addr(2, LANE_STATUS), 32'h100, 32'h102);

    // Serializer resets keep INVERT: a write and then a read of LANE_CTRL
    // in the first pclk cycle after the release
    write_invert(5, 1'b1, 0);
    write_invert(6, 1'b1, 0);
    wait_schedules(1);
    invert_tx_reset(10, release_ps);
    write_invert(7, 1'b1, release_ps + lclk_ps(20));
    expect_lane_ctrl(7);
    wait_schedules(2);
    invert_tx_reset(8, release_ps);
    apb_transfer(1'b0, lane_addr(7, LANE_CTRL), 32'h0, 4'h0, data, error);
    if (error || ((data ^ (LANE_CTRL_RESET | LANE_CTRL_INVERT)) & LANE_CTRL_CARE) != 0)
      fail($sformatf("LANE_CTRL read in the first pclk cycle after txrst_n: 0x%08h%s", data,
                     error ? " with PSLVERR" : ""));
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++)
      expect_lane_ctrl(lane);
    apb_write(REG_STATUS, 32'h1 << STATUS_TX_HOLD_SEEN);
    wait_schedules(2);

    // Link reset with lanes 2, 5, 6 and 7 inverted; a LANE_CTRL write in the
    // first pclk cycle after it ends with PSLVERR and does nothing
    invert_link_reset(release_ps);
    apb_transfer(1'b1, lane_addr(6, LANE_CTRL), LANE_CTRL_RESET | LANE_CTRL_INVERT, 4'hF, data, error);
    if (!error)
      fail("LANE_CTRL write in the first pclk cycle after rst_n ended without PSLVERR");
    if (now_ps() < release_ps + 60_000)
      #(release_ps + 60_000 - now_ps());
    apb_expect(REG_ID, ID_VALUE, '1);
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++)
      apb_expect(lane_addr(lane, LANE_CTRL), LANE_CTRL_RESET, LANE_CTRL_CARE);

    // Again with lanes 0 and 3 inverted, and a read in the first pclk cycle
    program_paired_traffic(80);
    wait_schedules(2);
    write_invert(0, 1'b1, 0);
    write_invert(3, 1'b1, 0);
    wait_schedules(1);
    invert_link_reset(release_ps);
    apb_transfer(1'b0, lane_addr(0, LANE_CTRL), 32'h0, 4'h0, data, error);
    if (!error || data !== 32'h0)
      fail($sformatf("LANE_CTRL read in the first pclk cycle after rst_n: 0x%08h%s", data,
                     error ? "" : " without PSLVERR"));
    if (now_ps() < release_ps + 60_000)
      #(release_ps + 60_000 - now_ps());
    apb_expect(REG_ID, ID_VALUE, '1);
    apb_expect(lane_addr(0, LANE_CTRL), LANE_CTRL_RESET, LANE_CTRL_CARE);
    apb_expect(lane_addr(3, LANE_CTRL), LANE_CTRL_RESET, LANE_CTRL_CARE);

    // Traffic at release 1.1's polarity after the reset, then lane 4 set
    program_paired_traffic(80);
    wait_schedules(2);
    write_invert(4, 1'b1, 0);
    wait_schedules(2);
    stop_play();
    wait_schedules(2);
    analyze_run();
    check_rows_seen(600);
  endtask

  // The workload's rows with INVERT on every lane: each pair of lanes has
  // its own sync mode, so that every format is sent inverted. EMB_LEN stays
  // 0, because partners configured in different multiblocks would keep
  // different extended multiblock phases until the next alignment.
  task automatic test_invert_sustained();
    int          sh_modes [4] = '{0, 1, 2, 3};
    bit          scr_ens  [4] = '{1'b1, 1'b1, 1'b0, 1'b1};
    int          window;
    load_row(1, 0, 255);
    load_row(1, 0, 0);
    load_row(1, 0, 9);
    load_row(1, 1, 3);
    load_row(1, 1, 4);
    write_seg(0, 255, 0, 1, 2);
    write_seg(1, 3, 1, 1, 0);
    write_seg(2, 9, 0, 0, 1);
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++)
      write_lane_config(lane, sh_modes[lane / 2], scr_ens[lane / 2], 0,
                        19'(sample_hash(9, 2, lane / 2, 7, 0)));
    write_xbar(PAIRED_XBAR_SEL0, PAIRED_XBAR_SEL1);
    write_lane_en(8'hFF);
    start_play(2);
    wait_schedules(2);
    /* verilator unroll_disable */
    for (int group = 0; group < 2; group++) begin
      /* verilator unroll_disable */
      for (int lane = group; lane < NUM_LANES; lane += 2)
        write_invert(lane, 1'b1, 0);
      wait_schedules(1);
    end
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++)
      expect_lane_ctrl(lane);
    wait_schedules(2);
    window = add_note(NOTE_MEASURE, now_ps(), 0, 0);
    wait_schedules(20);
    note_t1[window] = now_ps();
    wait_schedules(1);
    stop_play();
    wait_schedules(2);
    analyze_run();
    measure_window(window, 1'b0);
    check_line_offsets(0, anchor_count - 1);
    check_rows_seen(20 * BLOCKS_PER_MB);
  endtask

  // ==========================================================================
  // Test: test clock
  // ==========================================================================

  task automatic clear_change_counts();
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      tclk_changes[lane]  = 0;
      other_changes[lane] = 0;
    end
  endtask

  // In test mode every clock root takes tclk, the lanes' txclk roots
  // included, so the ser_data registers follow tclk alone. The run ends in
  // test mode and skips the final register checks.
  task automatic test_test_clock();
    // Stop lclk and every txclk low, then select tclk
    wait_schedules(1);
    function_clocks_stopped = 1'b1;
    #(2 * period_ps);
    if (lclk !== 1'b0)
      fail("lclk did not stop low");
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++)
      if (txclk[lane] !== 1'b0)
        fail($sformatf("txclk%0d did not stop low", lane));
    test_mode = 1'b1;
    #(1000);

    // tclk alone: every lane's ser_data moves on tclk edges and only there
    clear_change_counts();
    test_watch   = 1'b1;
    tclk_running = 1'b1;
    repeat (TCLK_CYCLES) @(posedge tclk);
    tclk_running = 1'b0;
    #(TCLK_PERIOD_PS);
    test_watch = 1'b0;
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      info($sformatf("lane %0d: ser_data changed at %0d of %0d tclk edges, %0d times elsewhere",
                     lane, tclk_changes[lane], TCLK_CYCLES, other_changes[lane]));
      if (tclk_changes[lane] < TCLK_CYCLES / 4)
        fail($sformatf("lane %0d: ser_data changed at only %0d of %0d tclk edges in test mode",
                       lane, tclk_changes[lane], TCLK_CYCLES));
      if (other_changes[lane] != 0)
        fail($sformatf("lane %0d: ser_data changed %0d times away from a tclk edge in test mode",
                       lane, other_changes[lane]));
    end

    // lclk and txclk with tclk stopped: ser_data holds
    clear_change_counts();
    test_watch              = 1'b1;
    function_clocks_stopped = 1'b0;
    wait_schedules(1);
    function_clocks_stopped = 1'b1;
    #(2 * period_ps);
    test_watch = 1'b0;
    /* verilator unroll_disable */
    for (int lane = 0; lane < NUM_LANES; lane++)
      if (tclk_changes[lane] + other_changes[lane] != 0)
        fail($sformatf("lane %0d: ser_data changed %0d times on lclk and txclk in test mode",
                       lane, tclk_changes[lane] + other_changes[lane]));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    wait (clocks_ready);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    info($sformatf("test %s, lclk period %0d ps, txclk phase set %0d", test_name, period_ps, phase_set));
    self_test();
    bring_up();
    case (test_name)
      "workload":      test_workload();
      "sync_modes":    test_sync_modes();
      "injectors":     test_injectors();
      "crossbar":      test_crossbar();
      "reset_link":    test_reset_link();
      "reset_apb":     test_reset_apb();
      "reset_tx":      test_reset_tx();
      "memory":        test_memory();
      "align_trigger": test_align_trigger();
      "test_clock":    test_test_clock();
      "invert":        test_invert();
      "invert_sustained": test_invert_sustained();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_name != "test_clock")
      final_status_checks();
    info($sformatf("simulated %0d ns, %0d APB transfers, %0d errors", $time / 1000, apb_transfers,
                   error_count));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // The two runs that also fill whole mask tables get a longer limit
  initial begin
    string  name;
    longint limit_ps;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    limit_ps = (name == "injectors" || name == "sync_modes") ? 100_000_000 : 60_000_000;
    wait (clocks_ready);
    #(limit_ps);
    $display("[%0t ps] ERROR watchdog: run did not finish", $time);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
