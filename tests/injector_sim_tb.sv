// ============================================================================
// injector_sim_tb.sv
// Mask table commits seen by both injectors in Icarus
// ============================================================================

`timescale 1ns / 1ps

module injector_sim_tb #(
  parameter int MASK_DEPTH = 21
);

  localparam realtime CLOCK_PERIOD = 2.0;

  // Cycles allowed from the commit edge, then cycles held
  localparam int MASK_BOUND  = 6;
  localparam int READ_BOUND  = 2;
  localparam int HOLD_CYCLES = 8;

  // The second entry value is the first one inverted, so a mix of the two shows
  localparam logic [65:0] FIRST_VALUE = 66'h2_A5C3_0F96_5A3C_E187;
  localparam logic [65:0] OTHER_VALUE = 66'h1_3C96_A5F0_0FA5_7E81;

  localparam bit FROM_MASK = 1'b1;
  localparam bit FROM_READ = 1'b0;

  // ==========================================================================
  // Injectors
  // ==========================================================================

  logic clock   = 1'b0;
  logic reset_n = 1'b0;
  int   cycle   = 0;

  always #(CLOCK_PERIOD / 2) clock = !clock;

  always @(posedge clock) begin
    cycle <= cycle + 1;
  end

  // Index 0 is the data injector, 1 the block injector
  logic                  enable       [2];
  logic                  unit_load    [2];
  logic                  commit       [2];
  logic [4:0]            commit_index [2];
  logic [65:0]           commit_entry [2];
  logic [MASK_DEPTH-1:0] read_select  [2];
  logic                  running      [2];
  logic [15:0]           injected     [2];

  logic [63:0] data_read_entry;
  logic [63:0] data_mask;
  logic [65:0] block_read_entry;
  logic [65:0] block_mask;

  jtx_injector #(
    .WIDTH         (64),
    .MASK_DEPTH    (MASK_DEPTH),
    .PREFETCH      (1'b0),
    .TRIGGER_DELAY (0)
  ) u_data_injector (
    .clk          (clock),
    .reset_n      (reset_n),
    .scan_en      (1'b0),
    .enable       (enable[0]),
    .triggered    (1'b0),
    .last_entry   (5'd0),
    .period       (16'd0),
    .burst        (16'd0),
    .count        (16'd0),
    .trigger      (1'b0),
    .unit_load    (unit_load[0]),
    .commit       (commit[0]),
    .commit_index (commit_index[0]),
    .commit_entry (commit_entry[0][63:0]),
    .read_select  (read_select[0]),
    .read_entry   (data_read_entry),
    .mask         (data_mask),
    .running      (running[0]),
    .injected     (injected[0])
  );

  jtx_injector #(
    .WIDTH         (66),
    .MASK_DEPTH    (MASK_DEPTH),
    .PREFETCH      (1'b1),
    .TRIGGER_DELAY (0)
  ) u_block_injector (
    .clk          (clock),
    .reset_n      (reset_n),
    .scan_en      (1'b0),
    .enable       (enable[1]),
    .triggered    (1'b0),
    .last_entry   (5'd0),
    .period       (16'd0),
    .burst        (16'd0),
    .count        (16'd0),
    .trigger      (1'b0),
    .unit_load    (unit_load[1]),
    .commit       (commit[1]),
    .commit_index (commit_index[1]),
    .commit_entry (commit_entry[1]),
    .read_select  (read_select[1]),
    .read_entry   (block_read_entry),
    .mask         (block_mask),
    .running      (running[1]),
    .injected     (injected[1])
  );

  // Blocks come at most every second cycle, as the prefetch requires
  always @(negedge clock) begin
    unit_load[1] <= !unit_load[1];
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int    checks   = 0;
  int    failures = 0;
  string first_failure;

  function automatic string injector_name(input int unit);
    string name;
    if (unit == 0) begin
      name = "data injector (WIDTH 64, PREFETCH 0)";
    end else begin
      name = "block injector (WIDTH 66, PREFETCH 1)";
    end
    return name;
  endfunction

  function automatic logic [65:0] fit(input int unit, input logic [65:0] value);
    return unit == 0 ? {2'b00, value[63:0]} : value;
  endfunction

  function automatic string show(input int unit, input logic [65:0] value);
    string text;
    if (unit == 0) begin
      text = $sformatf("%h", value[63:0]);
    end else begin
      text = $sformatf("%h", value);
    end
    return text;
  endfunction

  function automatic logic [65:0] observed(input int unit, input bit from_mask);
    if (unit == 0) begin
      return from_mask ? {2'b00, data_mask} : {2'b00, data_read_entry};
    end
    return from_mask ? block_mask : block_read_entry;
  endfunction

  task automatic fail(input int unit, input string what, input string reason,
                      input logic [65:0] value, input logic [65:0] expected);
    string message;
    message = $sformatf("%s, %s, cycle %0d, %s, got %s, expected %s", injector_name(unit), what, cycle,
                        reason, show(unit, value), show(unit, expected));
    $display("FAIL %s", message);
    if (failures == 0) begin
      first_failure = message;
    end
    failures++;
  endtask

  // Samples one output at the next negedges. It may show the old entry for
  // up to bound cycles and then the new entry alone.
  task automatic watch(input int unit, input bit from_mask, input string what, input string since,
                       input logic [65:0] old_value, input logic [65:0] new_value, input int bound);
    logic [65:0] value;
    bit          switched;
    string       reason;
    int          after;
    switched = 1'b0;
    reason   = "";
    after    = 0;
    checks++;
    while (reason == "" && after < bound + HOLD_CYCLES) begin
      @(negedge clock);
      after++;
      value = observed(unit, from_mask);
      if (value === new_value) begin
        switched = 1'b1;
      end else if (switched) begin
        reason = "left the new entry";
      end else if (value !== old_value) begin
        reason = "neither the old nor the new entry";
      end else if (after > bound) begin
        reason = $sformatf("still the old entry %0d cycles after %s", after, since);
      end
    end
    if (reason != "") begin
      fail(unit, what, reason, value, new_value);
    end
  endtask

  task automatic expect_read(input int unit, input string what, input logic [65:0] expected);
    logic [65:0] value;
    checks++;
    value = observed(unit, FROM_READ);
    if (value !== expected) begin
      fail(unit, what, "wrong value", value, expected);
    end
  endtask

  // Called at a negedge, returns at the negedge after the commit edge
  task automatic commit_pulse(input int unit, input int index, input logic [65:0] value);
    commit[unit]       = 1'b1;
    commit_index[unit] = 5'(index);
    commit_entry[unit] = value;
    @(negedge clock);
    commit[unit] = 1'b0;
  endtask

  // ==========================================================================
  // Sequence for one injector
  // ==========================================================================

  // The series runs on entry 0 alone, and the last entry is never in use
  task automatic run_injector(input int unit);
    logic [65:0] first;
    logic [65:0] second;
    logic [65:0] other;
    int          last;

    first  = fit(unit, FIRST_VALUE);
    second = fit(unit, ~FIRST_VALUE);
    other  = fit(unit, OTHER_VALUE);
    last   = MASK_DEPTH - 1;

    // Entry 0 before the series
    expect_read(unit, $sformatf("read_entry of entry %0d after reset", last), '0);
    commit_pulse(unit, 0, first);
    read_select[unit] = MASK_DEPTH'(1);
    @(negedge clock);
    expect_read(unit, "read_entry of entry 0 after its select", first);

    // Series start
    enable[unit] = 1'b1;
    watch(unit, FROM_MASK, "mask at the series start", "ENABLE", '0, first, MASK_BOUND);

    // Entry 0 committed again while in use, selects unchanged
    fork
      watch(unit, FROM_MASK, "mask after entry 0 committed while in use", "the commit",
            first, second, MASK_BOUND);
      watch(unit, FROM_READ, "read_entry of entry 0 committed while in use", "the commit",
            first, second, READ_BOUND);
      commit_pulse(unit, 0, second);
    join

    // Entry not in use
    read_select[unit] = MASK_DEPTH'(1) << last;
    @(negedge clock);
    expect_read(unit, $sformatf("read_entry of entry %0d after its select", last), '0);
    fork
      watch(unit, FROM_MASK, $sformatf("mask after entry %0d committed", last), "the commit",
            second, second, 0);
      watch(unit, FROM_READ, $sformatf("read_entry of entry %0d committed while not in use", last),
            "the commit", '0, other, READ_BOUND);
      commit_pulse(unit, last, other);
    join

    // Reads after a change of select
    read_select[unit] = MASK_DEPTH'(1);
    @(negedge clock);
    expect_read(unit, "read_entry of entry 0 selected again", second);
    read_select[unit] = MASK_DEPTH'(1) << last;
    @(negedge clock);
    expect_read(unit, $sformatf("read_entry of entry %0d selected again", last), other);

    enable[unit] = 1'b0;
    repeat (2) @(negedge clock);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    for (int unit = 0; unit < 2; unit++) begin
      enable[unit]       = 1'b0;
      commit[unit]       = 1'b0;
      commit_index[unit] = 5'd0;
      commit_entry[unit] = '0;
      read_select[unit]  = MASK_DEPTH'(1) << (MASK_DEPTH - 1);
    end
    unit_load[0] = 1'b1;
    unit_load[1] = 1'b0;

    if (MASK_DEPTH < 8 || MASK_DEPTH > 24) begin
      $display("INJECTOR SIM FAIL: MASK_DEPTH %0d is outside 8 to 24", MASK_DEPTH);
      $fatal(1);
    end

    repeat (4) @(negedge clock);
    reset_n = 1'b1;
    repeat (2) @(negedge clock);

    run_injector(0);
    run_injector(1);

    if (failures != 0) begin
      $display("INJECTOR SIM FAIL: %s (%0d of %0d checks failed, MASK_DEPTH %0d)",
               first_failure, failures, checks, MASK_DEPTH);
      $fatal(1);
    end
    $display("INJECTOR SIM PASS: data and block injectors, %0d checks, MASK_DEPTH %0d, %0d cycles",
             checks, MASK_DEPTH, cycle);
    $finish;
  end

endmodule
