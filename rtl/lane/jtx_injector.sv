// ============================================================================
// jtx_injector.sv
// Masked error injector with trigger, period and burst
// ============================================================================

module jtx_injector #(
  parameter int WIDTH         = 64,
  parameter int MASK_DEPTH    = 21,
  parameter bit PREFETCH      = 1'b0,
  parameter int TRIGGER_DELAY = 0
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // Configuration
  input  logic                  enable,
  input  logic                  triggered,
  input  logic [4:0]            last_entry,
  input  logic [15:0]           period,
  input  logic [15:0]           burst,
  input  logic [15:0]           count,

  // Unit timing
  input  logic                  trigger,
  input  logic                  unit_load,

  // Mask table access
  input  logic                  commit,
  input  logic [4:0]            commit_index,
  input  logic [WIDTH-1:0]      commit_entry,
  input  logic [MASK_DEPTH-1:0] read_select,
  output logic [WIDTH-1:0]      read_entry,

  // Mask for the unit loaded last, and status
  output logic [WIDTH-1:0]      mask,
  output logic                  running,
  output logic [15:0]           injected
);

  // ==========================================================================
  // Mask table
  // ==========================================================================

  logic [WIDTH-1:0] table_entry [MASK_DEPTH];
  logic [WIDTH-1:0] entry_write_data;

  // Entries are cleared through their open gates while in reset
  assign entry_write_data = reset_n ? commit_entry : '0;

  for (genvar k = 0; k < MASK_DEPTH; k++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] value;

    jtx_clock_gate u_entry_gate (
      .clk_in      (clk),
      .enable      (!reset_n || (commit && commit_index == 5'(k))),
      .test_enable (scan_en),
      .clk_out     (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= entry_write_data;
    end

    assign table_entry[k] = value;
  end

  // Selects are one-hot, so a read is one AND-OR level with no decoder
  function automatic logic [WIDTH-1:0] select_entry(input logic [MASK_DEPTH-1:0] select);
    logic [WIDTH-1:0] result;
    result = '0;
    for (int k = 0; k < MASK_DEPTH; k++) begin
      result = result | (table_entry[k] & {WIDTH{select[k]}});
    end
    return result;
  endfunction

  // The function reads the table directly, so a continuous assignment
  // would miss a commit into the selected entry
  always_comb begin
    read_entry = select_entry(read_select);
  end

  // ==========================================================================
  // Trigger alignment
  // ==========================================================================

  logic trigger_seen;

  if (TRIGGER_DELAY == 0) begin : g_trigger_direct
    assign trigger_seen = trigger;
  end else begin : g_trigger_delay
    logic [TRIGGER_DELAY-1:0] trigger_pipe;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        trigger_pipe <= '0;
      end else begin
        trigger_pipe <= {trigger_pipe[TRIGGER_DELAY-2:0], trigger};
      end
    end

    assign trigger_seen = trigger_pipe[TRIGGER_DELAY-1];
  end

  // ==========================================================================
  // Configuration copies
  // ==========================================================================

  // PERIOD and BURST are copied beside their zero flags, so that a load
  // always sees both from the same cycle. The count flags compare COUNT with
  // the bursts started and are registered, to keep the compare off the load
  // path.
  logic        enable_previous;
  logic [15:0] period_copy;
  logic        period_zero;
  logic [15:0] burst_copy;
  logic        burst_zero;
  logic [16:0] bursts_started;
  logic        bursts_added;
  logic        count_room;
  logic        count_room_ahead;
  logic [4:0]  last_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_previous  <= 1'b0;
      period_copy      <= '0;
      period_zero      <= 1'b1;
      burst_copy       <= '0;
      burst_zero       <= 1'b1;
      count_room       <= 1'b1;
      count_room_ahead <= 1'b1;
      last_index       <= '0;
    end else begin
      enable_previous  <= enable;
      period_copy      <= period;
      period_zero      <= (period == 16'd0);
      burst_copy       <= burst;
      burst_zero       <= (burst == 16'd0);
      count_room       <= (count == 16'd0) || (bursts_started < {1'b0, count});
      count_room_ahead <= (count == 16'd0) || (bursts_started + 17'd1 < {1'b0, count});
      last_index       <= (last_entry >= 5'(MASK_DEPTH)) ? 5'(MASK_DEPTH - 1) : last_entry;
    end
  end

  // ==========================================================================
  // Series state for the next unit to load
  // ==========================================================================

  logic                  series_running;
  logic                  start_flag;
  logic                  burst_more;
  logic [15:0]           burst_rest;
  logic [15:0]           period_left;
  logic                  period_end;
  logic [4:0]            entry_index;
  logic [MASK_DEPTH-1:0] entry_select;

  logic                  enable_rise;
  logic                  series_start;
  logic                  inject_unit;
  logic                  step;
  logic                  burst_allowed;

  logic                  burst_more_after;
  logic [15:0]           burst_rest_after;
  logic [15:0]           period_left_after;
  logic                  period_end_after;
  logic                  start_after;
  logic                  running_after;
  logic                  bursts_add;
  logic [4:0]            entry_after;
  logic [MASK_DEPTH-1:0] entry_select_after;

  assign enable_rise  = enable && !enable_previous;
  assign series_start = enable && !series_running &&
                        ((enable_rise && !triggered) || (triggered && trigger_seen));
  assign inject_unit  = series_running && (start_flag || burst_more);
  assign step         = unit_load && series_running;

  // The count flags were registered before the last edge, so they are one
  // burst behind when that edge started a burst
  assign burst_allowed = bursts_added ? count_room_ahead : count_room;

  // Burst: this unit and burst_rest more
  assign burst_rest_after = start_flag ? burst_copy : burst_rest - 16'd1;
  assign burst_more_after = start_flag ? !burst_zero : (burst_more && burst_rest != 16'd1);

  // Period position
  assign period_left_after = period_end ? period_copy : period_left - 16'd1;
  assign period_end_after  = period_end ? period_zero : (period_left == 16'd1);

  // Next burst and series end
  assign start_after   = period_end && burst_allowed;
  assign running_after = burst_allowed || burst_more_after;
  assign bursts_add    = series_start || (step && start_after && !bursts_started[16]);

  // Mask entry
  assign entry_after        = (entry_index >= last_index) ? 5'd0 : entry_index + 5'd1;
  assign entry_select_after = (entry_index >= last_index) ? MASK_DEPTH'(1)
                                                          : entry_select << 1;

  always_ff @(posedge clk) begin
    if (!reset_n || !enable) begin
      series_running <= 1'b0;
    end else if (series_start) begin
      series_running <= 1'b1;
    end else if (step) begin
      series_running <= running_after;
    end
  end

  // Bursts started in this series, held at 0 between series and stopped at
  // 0x10000 so that no COUNT can pass it
  always_ff @(posedge clk) begin
    if (!reset_n || !enable || (step && !running_after)) begin
      bursts_started <= '0;
      bursts_added   <= 1'b0;
    end else begin
      bursts_added <= bursts_add;
      if (bursts_add) begin
        bursts_started <= bursts_started + 17'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_flag  <= 1'b0;
      burst_more  <= 1'b0;
      burst_rest  <= '0;
      period_left <= '0;
      period_end  <= 1'b0;
    end else if (series_start) begin
      start_flag  <= 1'b1;
      burst_more  <= 1'b0;
      burst_rest  <= '0;
      period_left <= period_copy;
      period_end  <= period_zero;
    end else if (step) begin
      start_flag  <= start_after;
      burst_more  <= burst_more_after;
      burst_rest  <= burst_rest_after;
      period_left <= period_left_after;
      period_end  <= period_end_after;
    end
  end

  // Back to entry 0 whenever no series runs, so that a prefetched entry is
  // already valid for the first unit of the next series. The one-hot copy
  // drives the table read.
  always_ff @(posedge clk) begin
    if (!reset_n || !enable || series_start) begin
      entry_index  <= '0;
      entry_select <= MASK_DEPTH'(1);
    end else if (step) begin
      if (!running_after) begin
        entry_index  <= '0;
        entry_select <= MASK_DEPTH'(1);
      end else if (inject_unit) begin
        entry_index  <= entry_after;
        entry_select <= entry_select_after;
      end
    end
  end

  // ==========================================================================
  // Mask register
  // ==========================================================================

  logic [WIDTH-1:0] current_entry;

  if (PREFETCH) begin : g_prefetch
    // Table read one cycle ahead; loads are at least two cycles apart
    logic [WIDTH-1:0] entry_buffer;

    always_ff @(posedge clk) begin
      entry_buffer <= select_entry(entry_select);
    end

    assign current_entry = entry_buffer;
  end else begin : g_direct
    always_comb begin
      current_entry = select_entry(entry_select);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mask <= '0;
    end else if (unit_load) begin
      mask <= inject_unit ? current_entry : '0;
    end
  end

  // Counted one cycle after the load to keep the 16-bit increment off the
  // load enable
  logic count_unit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_unit <= 1'b0;
    end else begin
      count_unit <= unit_load && inject_unit;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || enable_rise) begin
      injected <= '0;
    end else if (count_unit && injected != 16'hFFFF) begin
      injected <= injected + 16'd1;
    end
  end

  // RUNNING falls with the edge that counts the last unit
  assign running = series_running || count_unit;

endmodule
