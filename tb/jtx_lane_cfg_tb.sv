// ============================================================================
// jtx_lane_cfg_tb.sv
// Lane testbench for the configuration port
// ============================================================================

`timescale 1ps/1ps

module jtx_lane_cfg_tb;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic        lclk;
  logic        dclk;
  logic        tclk;
  logic        lrst_n;
  logic        drst_n;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic [63:0] in_data;
  logic        in_valid;
  logic        in_ready;
  logic        cfg_req;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        align_dclk;
  logic        align_lclk;
  logic        trigger_dclk;
  logic        trigger_lclk;
  logic        txclk;
  logic        txrst_n;
  logic [31:0] ser_data;

  assign tclk = lclk;

  jtx_lane dut (
    .lclk         (lclk),
    .dclk         (dclk),
    .tclk         (tclk),
    .lrst_n       (lrst_n),
    .drst_n       (drst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .in_data      (in_data),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .align_dclk   (align_dclk),
    .align_lclk   (align_lclk),
    .trigger_dclk (trigger_dclk),
    .trigger_lclk (trigger_lclk),
    .txclk        (txclk),
    .txrst_n      (txrst_n),
    .ser_data     (ser_data)
  );

  // ==========================================================================
  // Register offsets (word addresses)
  // ==========================================================================

  localparam logic [7:0] LANE_CTRL   = 8'h00;
  localparam logic [7:0] LANE_CMD    = 8'h01;
  localparam logic [7:0] LANE_STATUS = 8'h02;
  localparam logic [7:0] DINJ_CTRL   = 8'h04;
  localparam logic [7:0] DINJ_PERIOD = 8'h05;
  localparam logic [7:0] DINJ_STATUS = 8'h08;
  localparam logic [7:0] BINJ_CTRL   = 8'h0C;
  localparam logic [7:0] BINJ_PERIOD = 8'h0D;
  localparam logic [7:0] BINJ_STATUS = 8'h10;
  localparam int         MASK_DEPTH  = 24;
  localparam int         QUIET       = 12;

  function automatic bit is_register(logic [7:0] address);
    if (address <= 8'h02 || (address >= 8'h04 && address <= 8'h08) ||
        (address >= 8'h0C && address <= 8'h10)) begin
      return 1'b1;
    end
    if (address[7:6] == 2'b01) begin
      return int'(address[5:1]) < MASK_DEPTH;
    end
    if (address[7]) begin
      return int'(address[6:2]) < MASK_DEPTH && address[1:0] != 2'd3;
    end
    return 1'b0;
  endfunction

  // Registers held in lclk and the unused words among the block masks
  // answer in 5 cycles, every other word in 2
  function automatic int latency_of(logic [7:0] address);
    if (address == LANE_CMD || (address >= 8'h0C && address <= 8'h10) || address[7]) begin
      return 5;
    end
    return 2;
  endfunction

  function automatic logic [31:0] reset_value(logic [7:0] address);
    return (address == LANE_CTRL) ? 32'h0000_0010 : 32'h0;
  endfunction

  // ==========================================================================
  // Run control
  // ==========================================================================

  string test_name;
  int    error_count;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("[%0t ps] ERROR %s", $time, message);
    end
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // dclk is lclk divided by 2 with both edges on rising lclk edges, as the
  // top's divider gives it. txclk runs at the lclk rate with its own phase,
  // and tclk carries lclk as at the top in function.
  localparam int TX_PHASE_PS = 313;

  real    period_ns;
  int     period_ps;
  longint cycle;

  initial begin
    period_ns = 0.8951;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    lclk  = 1'b0;
    dclk  = 1'b0;
    cycle = 0;
    forever begin
      #(period_ps - period_ps / 2);
      lclk = 1'b1;
      dclk = !dclk;
      if (dclk) begin
        cycle++;
      end
      #(period_ps / 2);
      lclk = 1'b0;
    end
  end

  initial begin
    txclk = 1'b0;
    #(TX_PHASE_PS);
    forever begin
      #(period_ps / 2);
      txclk = 1'b1;
      #(period_ps - period_ps / 2);
      txclk = 1'b0;
    end
  end

  // ==========================================================================
  // Acknowledge monitor
  // ==========================================================================

  int          ack_count;
  longint      ack_cycle;
  logic [31:0] ack_rdata;

  always @(negedge dclk) begin
    if (cfg_ack) begin
      ack_count++;
      ack_cycle = cycle;
      ack_rdata = cfg_rdata;
    end else if (drst_n && cfg_rdata != 32'h0) begin
      fail($sformatf("cfg_rdata %h without cfg_ack", cfg_rdata));
    end
  end

  // ==========================================================================
  // Line monitor
  // ==========================================================================

  // ser_data is a txclk register, so it changes only on a rising txclk edge
  longint tx_rise_ps;
  int     line_changes;

  always @(posedge txclk) begin
    tx_rise_ps = $time;
  end

  always @(ser_data) begin
    if ($time > 0) begin
      line_changes++;
      if ($time != tx_rise_ps) begin
        fail($sformatf("ser_data changed to %h away from a rising txclk edge", ser_data));
      end
    end
  end

  // ==========================================================================
  // Drive timing
  // ==========================================================================

  // Inputs change 100 ps after the dclk edge. Driven on the edge itself,
  // drst_n reached some of the lane's flops in the same step in Verilator.
  localparam int DRIVE_PS = 100;

  task automatic step();
    @(posedge dclk);
    #(DRIVE_PS);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The release order of a link reset at the top: lrst_n, then drst_n with
  // align_dclk one dclk cycle later, align_lclk in the second half of it
  task automatic link_release();
    step();
    lrst_n = 1'b1;
    step();
    drst_n     = 1'b1;
    align_dclk = 1'b1;
    @(negedge dclk);
    #(DRIVE_PS);
    align_lclk = 1'b1;
    step();
    align_dclk = 1'b0;
    align_lclk = 1'b0;
  endtask

  task automatic link_reset(int cycles);
    step();
    lrst_n = 1'b0;
    drst_n = 1'b0;
    repeat (cycles) step();
    link_release();
  endtask

  // ==========================================================================
  // Accesses
  // ==========================================================================

  // cfg_req is high for hold cycles, and the other inputs are held until
  // the next access. Exactly one cfg_ack must come, at its latency. With
  // from_reset set, drst_n rises on the edge that raises cfg_req.
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        input int hold, input bit from_reset, output logic [31:0] rdata);
    int     acks_before;
    longint request_cycle;
    int     latency;
    string  kind;

    kind    = "read";
    if (write) begin
      kind = "write";
    end
    latency = latency_of(address);
    step();
    if (from_reset) begin
      drst_n = 1'b1;
    end
    cfg_req       = 1'b1;
    cfg_write     = write;
    cfg_addr      = address;
    cfg_wdata     = data;
    request_cycle = cycle;
    acks_before   = ack_count;
    repeat (hold) step();
    cfg_req = 1'b0;
    while (cycle < request_cycle + longint'(latency + QUIET)) begin
      step();
    end

    rdata = ack_rdata;
    if (ack_count - acks_before != 1) begin
      fail($sformatf("%s of word 0x%02h with cfg_req high for %0d cycles: %0d acknowledges",
                     kind, address, hold, ack_count - acks_before));
    end else if (ack_cycle != request_cycle + longint'(latency)) begin
      fail($sformatf("%s of word 0x%02h: cfg_ack %0d cycles after cfg_req, expected %0d",
                     kind, address, ack_cycle - request_cycle, latency));
    end else if (write && ack_rdata != 32'h0) begin
      fail($sformatf("write of word 0x%02h returned %h", address, ack_rdata));
    end
  endtask

  task automatic write_word(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, 1, 1'b0, unused);
  endtask

  task automatic expect_word(logic [7:0] address, logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, address, 32'h0, 1, 1'b0, value);
    if (value !== expected) begin
      fail($sformatf("word 0x%02h read %h, expected %h", address, value, expected));
    end
  endtask

  // A one-cycle write request, to be made while drst_n is low
  task automatic request_in_reset(logic [7:0] address, logic [31:0] data);
    step();
    cfg_req   = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = address;
    cfg_wdata = data;
    step();
    cfg_req = 1'b0;
  endtask

  task automatic expect_no_ack(int acks_before, string where);
    if (ack_count != acks_before) begin
      fail($sformatf("%0d acknowledges to requests made %s", ack_count - acks_before, where));
    end
  endtask

  task automatic expect_line(logic [31:0] expected);
    repeat (6) step();
    if (ser_data !== expected) begin
      fail($sformatf("ser_data %h with txrst_n low, expected %h", ser_data, expected));
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // cfg_req held high takes one access, for local and remote words, and
  // the next one-cycle request is taken as usual
  task automatic test_held_request();
    logic [31:0] value;

    expect_line(32'h0);
    for (int hold = 1; hold <= 8; hold++) begin
      access(1'b1, LANE_CTRL, 32'hFFFF_FF00 | 32'(hold), hold, 1'b0, value);
      expect_word(LANE_CTRL, 32'h0000_FF00 | (32'(hold) & 32'h33));
      access(1'b1, LANE_CMD, 32'h5A5A0 + 32'(hold), hold, 1'b0, value);
      expect_word(LANE_CMD, 32'h5A5A0 + 32'(hold));
      access(1'b0, LANE_CMD, 32'h0, hold, 1'b0, value);
      if (value !== 32'h5A5A0 + 32'(hold)) begin
        fail($sformatf("LANE_CMD read with cfg_req high for %0d cycles gave %h", hold, value));
      end
    end

    // INVERT and the LANE_CTRL read mask
    write_word(LANE_CTRL, 32'hFFFF_FFFF);
    expect_word(LANE_CTRL, 32'h0000_FF33);
    expect_line(32'hFFFF_FFFF);
    access(1'b0, LANE_CTRL, 32'h0, 6, 1'b0, value);
    if (value !== 32'h0000_FF33) begin
      fail($sformatf("LANE_CTRL read with cfg_req high for 6 cycles gave %h", value));
    end
    write_word(LANE_CTRL, 32'h0000_0020);
    expect_word(LANE_CTRL, 32'h0000_0020);
    write_word(LANE_CTRL, 32'h0000_0010);
    expect_word(LANE_CTRL, 32'h0000_0010);
    expect_line(32'h0);
    if (line_changes < 2) begin
      fail($sformatf("ser_data changed %0d times, expected 2 or more", line_changes));
    end
  endtask

  // Requests while drst_n is asserted, alone and in a link reset, take no
  // access and give no cfg_ack, also after the release
  task automatic test_request_in_reset();
    int          acks_before;
    logic [31:0] value;

    write_word(LANE_CTRL, 32'h0000_0731);
    write_word(LANE_CMD, 32'h0005_A5A5);
    write_word(DINJ_PERIOD, 32'h0000_1234);
    write_word(BINJ_PERIOD, 32'h0000_4321);
    expect_word(LANE_CTRL, 32'h0000_0731);

    // dclk reset alone, with requests in it and in its last cycle
    acks_before = ack_count;
    step();
    drst_n = 1'b0;
    request_in_reset(LANE_CMD, 32'h0001_2345);
    request_in_reset(BINJ_PERIOD, 32'h0000_0BAD);
    repeat (2) step();
    request_in_reset(DINJ_PERIOD, 32'h0000_0BAD);
    request_in_reset(LANE_CTRL, 32'h0000_0003);
    step();
    cfg_req   = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = LANE_CMD;
    cfg_wdata = 32'h0007_FFFF;
    step();
    cfg_req = 1'b0;
    drst_n  = 1'b1;
    repeat (QUIET) step();
    expect_no_ack(acks_before, "while drst_n was low");
    expect_word(LANE_CTRL, 32'h0000_0010);
    expect_word(DINJ_PERIOD, 32'h0);
    expect_word(LANE_CMD, 32'h0005_A5A5);
    expect_word(BINJ_PERIOD, 32'h0000_4321);

    // An access in the first cycle after the dclk reset
    step();
    drst_n = 1'b0;
    request_in_reset(LANE_CMD, 32'h0000_0BAD);
    access(1'b1, LANE_CMD, 32'h0002_4680, 1, 1'b1, value);
    expect_word(LANE_CMD, 32'h0002_4680);
    step();
    drst_n = 1'b0;
    repeat (3) step();
    access(1'b0, LANE_CMD, 32'h0, 1, 1'b1, value);
    if (value !== 32'h0002_4680) begin
      fail($sformatf("LANE_CMD read in the first cycle after drst_n gave %h", value));
    end

    // Link reset, with requests before and after lrst_n rises
    write_word(LANE_CTRL, 32'h0000_0731);
    acks_before = ack_count;
    step();
    lrst_n = 1'b0;
    drst_n = 1'b0;
    request_in_reset(LANE_CMD, 32'h0007_FFFF);
    request_in_reset(LANE_CTRL, 32'h0000_0003);
    repeat (4) step();
    step();
    lrst_n = 1'b1;
    cfg_req   = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = BINJ_PERIOD;
    cfg_wdata = 32'h0000_0BAD;
    step();
    cfg_req    = 1'b0;
    drst_n     = 1'b1;
    align_dclk = 1'b1;
    @(negedge dclk);
    #(DRIVE_PS);
    align_lclk = 1'b1;
    step();
    align_dclk = 1'b0;
    align_lclk = 1'b0;
    repeat (QUIET) step();
    expect_no_ack(acks_before, "in a link reset");
    expect_word(LANE_CTRL, 32'h0000_0010);
    expect_word(LANE_CMD, 32'h0);
    expect_word(BINJ_PERIOD, 32'h0);
  endtask

  // Every word of the window: latency and reset value, then writes to the
  // unused words, which change nothing
  task automatic test_ack_timing();
    logic [31:0] value;

    for (int pass = 0; pass < 2; pass++) begin
      for (int address = 0; address < 256; address++) begin
        access(1'b0, 8'(address), 32'h0, 1, 1'b0, value);
        if (address != int'(LANE_STATUS) && value !== reset_value(8'(address))) begin
          fail($sformatf("word 0x%02h read %h after reset, expected %h",
                         address, value, reset_value(8'(address))));
        end
      end
      if (pass == 0) begin
        for (int address = 0; address < 256; address++) begin
          if (!is_register(8'(address))) begin
            access(1'b1, 8'(address), 32'hFFFF_FFFF, 1, 1'b0, value);
          end
        end
      end
    end
  endtask

  // Both injectors inject every unit with no limit on bursts. INJECTED
  // follows the 32 data slots of every 33 dclk cycles and stops at 0xFFFF.
  localparam int     COUNT_SLACK     = 8;
  localparam longint COUNT_POINTS[4] = '{1000, 17500, 34000, 68500};

  task automatic expect_injected(logic [7:0] address, longint enable_cycle);
    logic [31:0] value;
    longint      expected;
    longint      injected;

    access(1'b0, address, 32'h0, 1, 1'b0, value);
    expected = ((ack_cycle - enable_cycle) * 32) / 33;
    injected = longint'(value[31:16]);
    if (expected >= 65535) begin
      if (value !== 32'hFFFF_0001) begin
        fail($sformatf("word 0x%02h read %h after %0d cycles, expected ffff0001",
                       address, value, ack_cycle - enable_cycle));
      end
    end else if (value[15:0] !== 16'h0001 || injected < expected - COUNT_SLACK ||
                 injected > expected + COUNT_SLACK) begin
      fail($sformatf("word 0x%02h read %h after %0d cycles, expected INJECTED near %0d",
                     address, value, ack_cycle - enable_cycle, expected));
    end
  endtask

  task automatic test_injected_count();
    longint data_enabled;
    longint block_enabled;

    write_word(DINJ_CTRL, 32'h0000_0001);
    data_enabled = ack_cycle;
    write_word(BINJ_CTRL, 32'h0000_0001);
    block_enabled = ack_cycle;

    foreach (COUNT_POINTS[point]) begin
      while (cycle < data_enabled + COUNT_POINTS[point]) begin
        step();
      end
      expect_injected(DINJ_STATUS, data_enabled);
      expect_injected(BINJ_STATUS, block_enabled);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    error_count  = 0;
    line_changes = 0;
    tx_rise_ps   = -1;
    ack_count    = 0;
    ack_cycle    = -1;
    ack_rdata    = '0;
    lrst_n       = 1'b0;
    drst_n       = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    in_data      = '0;
    in_valid     = 1'b0;
    cfg_req      = 1'b0;
    cfg_write    = 1'b0;
    cfg_addr     = '0;
    cfg_wdata    = '0;
    align_dclk   = 1'b0;
    align_lclk   = 1'b0;
    trigger_dclk = 1'b0;
    trigger_lclk = 1'b0;
    txrst_n      = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "held_request";
    end

    link_reset(8);
    case (test_name)
      "held_request":     test_held_request();
      "request_in_reset": test_request_in_reset();
      "ack_timing":       test_ack_timing();
      "injected_count":   test_injected_count();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (QUIET) step();
    $display("[%0t ps] %s: %0d acknowledges, %0d errors", $time, test_name, ack_count, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(400_000_000);
    $display("[%0t ps] ERROR watchdog: run did not finish", $time);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
