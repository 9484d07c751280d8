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
  localparam logic [7:0] DINJ_MASK   = 8'h40;
  localparam logic [7:0] BINJ_MASK   = 8'h80;
  localparam int         MASK_DEPTH  = 21;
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

  // divider_hold skips the next dclk toggle, as the top's divider does
  // for an alignment on the other dclk phase. tx_short_ps shortens every
  // txclk period, so that the read side overtakes the writes.
  bit divider_hold;
  int tx_short_ps;

  initial begin
    period_ns = 0.8951;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps    = int'(period_ns * 1000.0);
    lclk         = 1'b0;
    dclk         = 1'b0;
    cycle        = 0;
    divider_hold = 1'b0;
    forever begin
      #(period_ps - period_ps / 2);
      lclk = 1'b1;
      if (divider_hold) begin
        divider_hold = 1'b0;
      end else begin
        dclk = !dclk;
        if (dclk) begin
          cycle++;
        end
      end
      #(period_ps / 2);
      lclk = 1'b0;
    end
  end

  initial begin
    txclk       = 1'b0;
    tx_short_ps = 0;
    #(TX_PHASE_PS);
    forever begin
      #(period_ps / 2);
      txclk = 1'b1;
      #(period_ps - period_ps / 2 - tx_short_ps);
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

  // Line capture for block checks
  bit          line_capture;
  logic [31:0] line_words[$];

  always @(posedge txclk) begin
    if (line_capture) begin
      line_words.push_back(ser_data);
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
  // Injector series
  // ==========================================================================

  // Word addresses of one injector's registers
  localparam int CTRL_WORD   = 0;
  localparam int PERIOD_WORD = 1;
  localparam int BURST_WORD  = 2;
  localparam int COUNT_WORD  = 3;
  localparam int STATUS_WORD = 4;

  function automatic logic [7:0] injector_word(bit block, int word);
    return (block ? BINJ_CTRL : DINJ_CTRL) + 8'(word);
  endfunction

  function automatic string injector_name(bit block);
    return block ? "block injector" : "data injector";
  endfunction

  // Data slots in a number of dclk cycles, 32 of every 33
  function automatic longint slots_in(longint cycles);
    return (cycles * 32) / 33;
  endfunction

  // Stops the injector, sets up a series and starts it with ENABLE, and
  // gives the cycle of the enabling write's acknowledge
  task automatic start_series(bit block, int period, int burst, int count, output longint enabled);
    write_word(injector_word(block, CTRL_WORD), 32'h0);
    write_word(injector_word(block, PERIOD_WORD), 32'(period));
    write_word(injector_word(block, BURST_WORD), 32'(burst));
    write_word(injector_word(block, COUNT_WORD), 32'(count));
    write_word(injector_word(block, CTRL_WORD), 32'h1);
    enabled = ack_cycle;
  endtask

  task automatic read_status(bit block, output logic [31:0] value, output longint when);
    access(1'b0, injector_word(block, STATUS_WORD), 32'h0, 1, 1'b0, value);
    when = ack_cycle;
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) begin
      step();
    end
  endtask

  // A one-cycle request with no wait, and the wait for its acknowledge.
  // The next request may follow in the cycle after cfg_ack.
  task automatic post(input bit write, input logic [7:0] address, input logic [31:0] data);
    step();
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    step();
    cfg_req = 1'b0;
  endtask

  // Waits on cfg_ack itself, because the acknowledge monitor may count it
  // only after this task wakes on the same edge
  task automatic wait_ack(output logic [31:0] rdata, output longint when);
    @(negedge dclk);
    while (cfg_ack !== 1'b1) begin
      @(negedge dclk);
    end
    rdata = cfg_rdata;
    when  = cycle;
  endtask

  // A running series injects every unit from one status read to the next
  // when BURST is at least PERIOD
  task automatic expect_every_unit(bit block, string change);
    logic [31:0] first;
    logic [31:0] last;
    longint      first_cycle;
    longint      last_cycle;
    longint      expected;
    longint      injected;

    read_status(block, first, first_cycle);
    repeat (100) step();
    read_status(block, last, last_cycle);
    expected = slots_in(last_cycle - first_cycle);
    injected = longint'(last[31:16]) - longint'(first[31:16]);
    if (first[0] !== 1'b1 || last[0] !== 1'b1 || injected < expected - 2 || injected > expected + 2) begin
      fail($sformatf("%s after %s: status %h then %h over %0d cycles, expected RUNNING 1 and INJECTED up by %0d",
                     injector_name(block), change, first, last, last_cycle - first_cycle, expected));
    end
  endtask

  // PERIOD written while every unit is injected, at several offsets to the
  // bursts. Both the old and the new value inject every unit.
  task automatic test_write_period();
    longint enabled;

    for (int block = 0; block < 2; block++) begin
      for (int offset = 0; offset < 6; offset++) begin
        start_series(block, 1, 2, 0, enabled);
        repeat (40 + offset) step();
        write_word(injector_word(block, PERIOD_WORD), 32'h0);
        expect_every_unit(block, $sformatf("PERIOD 1 to 0 at offset %0d", offset));
        repeat (offset) step();
        write_word(injector_word(block, PERIOD_WORD), 32'h1);
        expect_every_unit(block, $sformatf("PERIOD 0 to 1 at offset %0d", offset));
      end
    end
  endtask

  // BURST 1 to 0 in a series of two bursts 31 units apart, written at every
  // dclk offset from ENABLE through the second burst. Each burst has the old
  // or the new length, so 2 to 4 units are injected and the series ends.
  task automatic test_write_burst();
    longint      enabled;
    logic [31:0] value;
    longint      when;

    for (int block = 0; block < 2; block++) begin
      for (int offset = 0; offset < 36; offset++) begin
        start_series(block, 30, 1, 2, enabled);
        repeat (offset) step();
        write_word(injector_word(block, BURST_WORD), 32'h0);
        wait_until(enabled + 150);
        read_status(block, value, when);
        if (value[0] !== 1'b0 || value[31:16] < 16'd2 || value[31:16] > 16'd4) begin
          fail($sformatf("%s, BURST 1 to 0 at offset %0d: status %h, expected RUNNING 0 and INJECTED 2 to 4",
                         injector_name(block), offset, value));
        end
      end
    end
  endtask

  // Status once the series must have ended
  task automatic expect_series_end(bit block, string change, longint deadline, int low, int high);
    logic [31:0] value;
    longint      when;

    wait_until(deadline);
    read_status(block, value, when);
    if (value[0] !== 1'b0 || int'(value[31:16]) < low || int'(value[31:16]) > high) begin
      fail($sformatf("%s after %s: status %h, expected RUNNING 0 and INJECTED %0d to %0d",
                     injector_name(block), change, value, low, high));
    end
  endtask

  // COUNT written while a series of one-unit bursts runs, 4 units apart
  task automatic test_write_count();
    longint      enabled;
    longint      written;
    logic [31:0] value;
    longint      when;

    for (int block = 0; block < 2; block++) begin
      // A limit set on an unlimited series, and one lowered, at burst 20
      // or so: the series ends after 25 bursts
      start_series(block, 3, 0, 0, enabled);
      wait_until(enabled + 84);
      write_word(injector_word(block, COUNT_WORD), 32'd25);
      expect_series_end(block, "COUNT 0 to 25 at burst 20", enabled + 300, 25, 25);

      start_series(block, 3, 0, 60, enabled);
      wait_until(enabled + 84);
      write_word(injector_word(block, COUNT_WORD), 32'd25);
      expect_series_end(block, "COUNT 60 to 25 at burst 20", enabled + 300, 25, 25);

      // A limit below the bursts already started ends the series after
      // its running burst
      start_series(block, 3, 0, 60, enabled);
      wait_until(enabled + 84);
      write_word(injector_word(block, COUNT_WORD), 32'd10);
      written = ack_cycle;
      expect_series_end(block, "COUNT 60 to 10 at burst 20", written + 60,
                        int'(slots_in(written - 20 - enabled) / 4), int'(slots_in(written + 20 - enabled) / 4));

      // COUNT 0 removes the limit
      start_series(block, 3, 0, 25, enabled);
      wait_until(enabled + 40);
      write_word(injector_word(block, COUNT_WORD), 32'd0);
      wait_until(enabled + 300);
      read_status(block, value, when);
      if (value[0] !== 1'b1 || value[31:16] < 16'd60) begin
        fail($sformatf("%s after COUNT 25 to 0 at burst 10: status %h after %0d cycles, expected RUNNING 1 and INJECTED 60 or more",
                       injector_name(block), value, when - enabled));
      end
    end
  endtask

  // Status read back to back through the end of a series, from every dclk
  // phase of the reads: RUNNING reads 0 only together with the series'
  // full INJECTED. The first series has six units, the second twelve.
  localparam int END_PERIOD[2] = '{1, 7};
  localparam int END_COUNT[2]  = '{2, 3};
  localparam int END_UNITS[2]  = '{6, 12};

  task automatic test_running_end();
    longint      enabled;
    longint      when;
    logic [31:0] value;
    bit          started;
    int          spacing;

    for (int block = 0; block < 2; block++) begin
      spacing = latency_of(injector_word(block, STATUS_WORD)) + 1;
      foreach (END_UNITS[series]) begin
        for (int phase = 0; phase < spacing; phase++) begin
          write_word(injector_word(block, CTRL_WORD), 32'h0);
          write_word(injector_word(block, PERIOD_WORD), 32'(END_PERIOD[series]));
          write_word(injector_word(block, BURST_WORD), 32'd3);
          write_word(injector_word(block, COUNT_WORD), 32'(END_COUNT[series]));
          post(1'b1, injector_word(block, CTRL_WORD), 32'h1);
          wait_ack(value, enabled);
          repeat (phase) step();

          started = 1'b0;
          while (cycle < enabled + 50) begin
            post(1'b0, injector_word(block, STATUS_WORD), 32'h0);
            wait_ack(value, when);
            if (int'(value[31:16]) > END_UNITS[series]) begin
              fail($sformatf("%s read %h in a series of %0d units", injector_name(block), value, END_UNITS[series]));
            end else if (value[0] === 1'b1 || value[31:16] != 16'd0) begin
              started = 1'b1;
            end
            if (started && value[0] === 1'b0 && int'(value[31:16]) != END_UNITS[series]) begin
              fail($sformatf("%s read %h %0d cycles after ENABLE, RUNNING 0 before INJECTED reached %0d",
                             injector_name(block), value, when - enabled, END_UNITS[series]));
            end
          end
          if (value !== {16'(END_UNITS[series]), 16'h0}) begin
            fail($sformatf("%s read %h at the end of a series of %0d units",
                           injector_name(block), value, END_UNITS[series]));
          end
        end
      end
    end
  endtask

  // ==========================================================================
  // Phase FIFO underrun
  // ==========================================================================

  // txclk runs 16 ps short in every period for 600 cycles, which drains the
  // FIFO several times over, then returns to the lclk period. Every such
  // underrun sets FIFO_ERR again after it has been cleared.
  task automatic test_fifo_underrun();
    logic [31:0] value;

    txrst_n = 1'b1;
    repeat (20) step();
    write_word(LANE_STATUS, 32'h7);
    access(1'b0, LANE_STATUS, 32'h0, 1, 1'b0, value);
    if (value[8] !== 1'b1 || value[1] !== 1'b0) begin
      fail($sformatf("LANE_STATUS %h before any underrun, expected TX_RUNNING 1 and FIFO_ERR 0", value));
    end

    for (int underrun = 1; underrun <= 3; underrun++) begin
      tx_short_ps = 16;
      repeat (600) @(posedge txclk);
      tx_short_ps = 0;
      repeat (40) step();
      access(1'b0, LANE_STATUS, 32'h0, 1, 1'b0, value);
      if (value[1] !== 1'b1 || value[8] !== 1'b1) begin
        fail($sformatf("LANE_STATUS %h after underrun %0d, expected FIFO_ERR 1 and TX_RUNNING 1", value, underrun));
      end
      write_word(LANE_STATUS, 32'h2);
      access(1'b0, LANE_STATUS, 32'h0, 1, 1'b0, value);
      if (value[1] !== 1'b0) begin
        fail($sformatf("LANE_STATUS %h after FIFO_ERR was cleared following underrun %0d", value, underrun));
      end
    end
  endtask

  // ==========================================================================
  // Block series through a divider hold
  // ==========================================================================

  // An alignment on the other dclk phase at the lane ports. The task starts
  // on a falling dclk edge E0. The divider holds at E0+3, align_dclk is high
  // from E0+4 to E0+6, align_lclk from E0+5, and slot 0 starts at E0+6.
  task automatic realign_with_hold();
    @(posedge dclk);
    @(negedge dclk);
    #(DRIVE_PS);
    divider_hold = 1'b1;
    step();
    align_dclk = 1'b1;
    @(negedge dclk);
    #(DRIVE_PS);
    align_lclk = 1'b1;
    step();
    align_dclk = 1'b0;
    align_lclk = 1'b0;
  endtask

  // Trigger strobes in the dclk cycle that starts on the next rising edge
  task automatic trigger_strobe();
    step();
    trigger_dclk = 1'b1;
    @(negedge dclk);
    #(DRIVE_PS);
    trigger_lclk = 1'b1;
    step();
    trigger_dclk = 1'b0;
    trigger_lclk = 1'b0;
  endtask

  // Block boundary of the captured line: the number of offsets at which
  // every block has a valid sync header, and the last of them
  function automatic int find_boundary(output int boundary);
    int blocks;
    int found;

    blocks   = line_words.size() * 32 / 66 - 1;
    found    = 0;
    boundary = 0;
    for (int offset = 0; offset < 66; offset++) begin
      bit valid;
      valid = 1'b1;
      for (int block = 0; block < blocks; block++) begin
        int first;
        first = offset + 66 * block;
        if (line_words[first / 32][first % 32] == line_words[(first + 1) / 32][(first + 1) % 32]) begin
          valid = 1'b0;
          break;
        end
      end
      if (valid) begin
        found++;
        boundary = offset;
      end
    end
    return found;
  endfunction

  function automatic logic [63:0] block_payload(int boundary, int block);
    logic [63:0] payload;

    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      int position;
      position = boundary + 66 * block + 2 + bit_index;
      payload[bit_index] = line_words[position / 32][position % 32];
    end
    return payload;
  endfunction

  // Checks every block of the capture. Data entry k puts k + 1 in payload
  // bits 7:0 and block entry k puts it in payload bits 15:8, and the words
  // are zero with the scrambler off, so a block carries the same number in
  // both bytes when its block entry belongs to its word.
  task automatic check_blocks(string where);
    int          blocks;
    int          found;
    int          boundary;
    int          injected;
    int          mismatches;
    logic [63:0] payload;

    blocks = line_words.size() * 32 / 66 - 1;
    found  = find_boundary(boundary);
    if (found != 1) begin
      fail($sformatf("%s: %0d block boundaries with valid sync headers in %0d line words",
                     where, found, line_words.size()));
      return;
    end

    injected   = 0;
    mismatches = 0;
    for (int block = 0; block < blocks; block++) begin
      payload = block_payload(boundary, block);
      if (payload[7:0] != 8'h0) begin
        injected++;
      end
      if (payload[63:16] != '0 || payload[7:0] != payload[15:8]) begin
        mismatches++;
        if (mismatches <= 3) begin
          fail($sformatf("%s: block %0d of the capture has payload %h, so its word and its block took different entries",
                         where, block, payload));
        end
      end
    end
    if (injected < blocks / 2 - 2 || injected > blocks / 2 + 2) begin
      fail($sformatf("%s: %0d of %0d blocks carry a data entry, expected every other block", where, injected, blocks));
    end
  endtask

  // ==========================================================================
  // Entry order
  // ==========================================================================

  // LAST_ENTRY MASK_DEPTH must act as MASK_DEPTH - 1, and MASK_DEPTH - 2
  // must be taken as written, so a clamp that compares with any constant
  // other than MASK_DEPTH or MASK_DEPTH - 1 fails one of the two. The
  // capture is in txclk cycles and holds at least three wraps of both.
  localparam int ORDER_LAST[2] = '{MASK_DEPTH, MASK_DEPTH - 2};
  localparam int ORDER_CAPTURE = 240;

  function automatic logic [31:0] control_word(bit triggered, int last_entry);
    return {19'h0, 5'(last_entry), 6'h0, triggered, 1'b1};
  endfunction

  // The capture starts before both series, so each injector's byte of the
  // payload reads 0 until its series starts. From then on every block must
  // carry entry 0, 1 and so on to last_used, then entry 0 again, and never
  // a zero byte.
  task automatic check_entry_order(int last_entry, int last_used);
    int          blocks;
    int          found;
    int          boundary;
    int          expected;
    int          units;
    int          wraps;
    int          errors;
    logic [63:0] payload;
    logic [7:0]  value;
    string       where;

    where  = $sformatf("LAST_ENTRY %0d", last_entry);
    blocks = line_words.size() * 32 / 66 - 1;
    found  = find_boundary(boundary);
    if (found != 1) begin
      fail($sformatf("%s: %0d block boundaries with valid sync headers in %0d line words",
                     where, found, line_words.size()));
      return;
    end

    errors = 0;
    for (int block = 0; block < blocks; block++) begin
      payload = block_payload(boundary, block);
      if (payload[63:16] != '0) begin
        errors++;
        if (errors <= 3) begin
          fail($sformatf("%s: block %0d of the capture has payload %h, set outside both mask bytes",
                         where, block, payload));
        end
      end
    end

    for (int injector = 0; injector < 2; injector++) begin
      units    = 0;
      wraps    = 0;
      errors   = 0;
      expected = 1;
      for (int block = 0; block < blocks; block++) begin
        payload = block_payload(boundary, block);
        value   = payload[8 * injector +: 8];
        if (units == 0 && value == 8'h0) begin
          continue;
        end

        if (int'(value) != expected) begin
          errors++;
          if (errors <= 3) begin
            fail($sformatf("%s, %s: unit %0d (block %0d of the capture) carried byte 0x%02h, expected 0x%02h for entry %0d",
                           where, injector_name(injector), units, block, value, 8'(expected), expected - 1));
          end
        end
        if (units > 0 && value == 8'h1) begin
          wraps++;
        end
        units++;
        expected = (int'(value) > last_used) ? 1 : int'(value) + 1;
      end

      if (wraps == 0) begin
        fail($sformatf("%s, %s: %0d units in %0d blocks and no return to entry 0",
                       where, injector_name(injector), units, blocks));
      end
    end
  endtask

  // Untriggered series of both injectors with every unit injected
  task automatic test_entry_order();
    int last_used;

    for (int block = 0; block < 2; block++) begin
      write_word(injector_word(block, PERIOD_WORD), 32'd0);
      write_word(injector_word(block, BURST_WORD), 32'd0);
      write_word(injector_word(block, COUNT_WORD), 32'd0);
    end

    foreach (ORDER_LAST[index]) begin
      last_used = (ORDER_LAST[index] >= MASK_DEPTH) ? MASK_DEPTH - 1 : ORDER_LAST[index];
      for (int block = 0; block < 2; block++) begin
        write_word(injector_word(block, CTRL_WORD), 32'h0);
      end
      repeat (QUIET) step();

      line_words.delete();
      line_capture = 1'b1;
      for (int block = 0; block < 2; block++) begin
        write_word(injector_word(block, CTRL_WORD), control_word(1'b0, ORDER_LAST[index]));
      end
      repeat (ORDER_CAPTURE) @(posedge txclk);
      line_capture = 1'b0;
      check_entry_order(ORDER_LAST[index], last_used);
    end
  endtask

  // ==========================================================================
  // Entry order and divider hold
  // ==========================================================================

  // Both tables are loaded once, for the entry order and then for triggered
  // series of both injectors, PERIOD 1, BURST 0, no limit, through all
  // MASK_DEPTH entries. The trigger comes at several distances from a SYSREF
  // alignment that makes the divider hold, including T0 7 lclk cycles
  // before E0, and long before it so that the series runs through the hold.
  // After the next multiblock start every block must carry the block entry
  // of the data entry in its word.
  localparam int TRIGGER_STEPS[12] = '{-40, -12, -6, -5, -4, -3, -2, 0, 1, 2, 3, 6};

  task automatic test_hold_blocks();
    logic [31:0] value;
    longint      when;
    int          trigger_wait;
    int          align_wait;

    txrst_n = 1'b1;
    write_word(LANE_CTRL, 32'h0);
    for (int k = 0; k < MASK_DEPTH; k++) begin
      write_word(DINJ_MASK + 8'(2 * k), 32'(k + 1));
      write_word(DINJ_MASK + 8'(2 * k + 1), 32'h0);
      write_word(BINJ_MASK + 8'(4 * k), 32'(k + 1) << 10);
      write_word(BINJ_MASK + 8'(4 * k + 1), 32'h0);
      write_word(BINJ_MASK + 8'(4 * k + 2), 32'h0);
    end
    test_entry_order();

    foreach (TRIGGER_STEPS[index]) begin
      for (int block = 0; block < 2; block++) begin
        write_word(injector_word(block, CTRL_WORD), 32'h0);
        write_word(injector_word(block, PERIOD_WORD), 32'd1);
        write_word(injector_word(block, BURST_WORD), 32'd0);
        write_word(injector_word(block, COUNT_WORD), 32'd0);
        write_word(injector_word(block, CTRL_WORD), control_word(1'b1, MASK_DEPTH - 1));
      end
      repeat (5 * index) step();

      // T0 lies TRIGGER_STEPS rising dclk edges after E0 + 1, so -4 puts
      // it 7 lclk cycles before E0. The trigger strobes are kept out of the
      // held dclk cycle, which trigger_strobe cannot time.
      align_wait   = 45;
      trigger_wait = align_wait + TRIGGER_STEPS[index] + 1;
      fork
        begin
          repeat (trigger_wait) @(posedge dclk);
          trigger_strobe();
        end
        begin
          repeat (align_wait) @(posedge dclk);
          realign_with_hold();
        end
      join

      repeat (80) step();
      for (int block = 0; block < 2; block++) begin
        read_status(block, value, when);
        if (value[0] !== 1'b1) begin
          fail($sformatf("%s status %h with T0 %0d dclk cycles from E0 + 1, expected a running series",
                         injector_name(block), value, TRIGGER_STEPS[index]));
        end
      end
      line_words.delete();
      line_capture = 1'b1;
      repeat (340) @(posedge txclk);
      line_capture = 1'b0;
      check_blocks($sformatf("T0 %0d dclk cycles from E0 + 1", TRIGGER_STEPS[index]));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    error_count  = 0;
    line_changes = 0;
    tx_rise_ps   = -1;
    line_capture = 1'b0;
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
      "write_period":     test_write_period();
      "write_burst":      test_write_burst();
      "write_count":      test_write_count();
      "running_end":      test_running_end();
      "fifo_underrun":    test_fifo_underrun();
      "hold_blocks":      test_hold_blocks();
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
