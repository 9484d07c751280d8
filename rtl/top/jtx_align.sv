// ============================================================================
// jtx_align.sv
// SYSREF and trigger capture, schedule copy, alignment strobes
// ============================================================================

module jtx_align (
  input  logic       lclk_root,
  input  logic       dclk_root,
  input  logic       lrst_sync_n,
  input  logic       drst_lclk_n,
  input  logic       drst_top_n,
  input  logic       lane_drst_n,
  input  logic       sysref,
  input  logic       trigger,
  input  logic       divider,
  input  logic       dclk_rise_next,
  input  logic       link_start,
  input  logic       sysref_enable,
  input  logic [7:0] lane_enable,
  input  logic [7:0] lane_ready,
  output logic       phase_hold_request,
  output logic       align_dclk,
  output logic       align_lclk,
  output logic       trigger_dclk,
  output logic       trigger_lclk,
  output logic       ready_next,
  output logic       sysref_taken,
  output logic       realigned,
  output logic       trigger_seen,
  output logic       schedule_error
);

  logic       sysref_sample;
  logic       sysref_previous;
  logic       sysref_rise;
  logic [5:1] sysref_stage;
  logic [1:0] event_hold;
  logic       sysref_window;
  logic       hold_window;
  logic       align_pending;
  logic       align_from_sysref;
  logic       align_with_hold;
  logic       trigger_sample;
  logic       trigger_previous;
  logic [5:0] slot;
  logic       ready_copy;

  // --------------------------------------------------------------------------
  // SYSREF (lclk)
  // --------------------------------------------------------------------------

  always_ff @(posedge lclk_root) begin
    sysref_sample <= sysref;
  end

  // Edges closer than six cycles to a taken one are ignored, so ARM is
  // already cleared when the next edge is judged
  assign sysref_rise = sysref_sample & ~sysref_previous & sysref_enable & drst_lclk_n
                     & ~(|sysref_stage);

  always_ff @(posedge lclk_root) begin
    if (!lrst_sync_n) begin
      sysref_previous <= 1'b1;
      sysref_stage    <= '0;
      event_hold      <= '0;
      sysref_window   <= 1'b0;
      hold_window     <= 1'b0;
      align_pending   <= 1'b0;
    end else begin
      sysref_previous <= sysref_sample;
      sysref_stage    <= {sysref_stage[4:1], sysref_rise};
      event_hold      <= {event_hold[0], phase_hold_request};
      sysref_window   <= sysref_stage[2] | sysref_stage[3];
      hold_window     <= event_hold[0] | event_hold[1];
      align_pending   <= sysref_stage[2] | sysref_stage[3] | link_start;
    end
  end

  // Hold the divider when the restart edge is not a rising dclk edge
  assign phase_hold_request = sysref_stage[1] & divider;

  // --------------------------------------------------------------------------
  // Alignment strobes
  // --------------------------------------------------------------------------

  // The windows are two lclk cycles wide and change only between rising dclk
  // edges, so each covers exactly one rising edge. This also keeps the RTL
  // simulation free of a race with the flop that generates dclk.
  always_ff @(posedge dclk_root) begin
    if (!drst_top_n) begin
      align_dclk        <= 1'b0;
      align_from_sysref <= 1'b0;
      align_with_hold   <= 1'b0;
    end else begin
      align_dclk        <= align_pending;
      align_from_sysref <= sysref_window;
      align_with_hold   <= hold_window;
    end
  end

  always_ff @(posedge lclk_root) begin
    align_lclk <= drst_lclk_n & align_dclk & dclk_rise_next;
  end

  // --------------------------------------------------------------------------
  // Trigger (dclk)
  // --------------------------------------------------------------------------

  always_ff @(posedge dclk_root) begin
    trigger_sample <= trigger;
  end

  always_ff @(posedge dclk_root) begin
    if (!drst_top_n) begin
      trigger_previous <= 1'b1;
      trigger_dclk     <= 1'b0;
    end else begin
      trigger_previous <= trigger_sample;
      trigger_dclk     <= trigger_sample & ~trigger_previous;
    end
  end

  always_ff @(posedge lclk_root) begin
    trigger_lclk <= drst_lclk_n & trigger_dclk & dclk_rise_next;
  end

  // --------------------------------------------------------------------------
  // Schedule copy
  // --------------------------------------------------------------------------

  // Reset by the lanes' own copy of drst_n, so it counts with them
  always_ff @(posedge dclk_root) begin
    if (!lane_drst_n)
      slot <= 6'd0;
    else if (align_dclk || slot == 6'd32)
      slot <= 6'd0;
    else
      slot <= slot + 6'd1;
  end

  assign ready_next = lane_drst_n & (align_dclk | (slot != 6'd31));

  // Same register as the lanes' in_ready
  always_ff @(posedge dclk_root) begin
    ready_copy <= ready_next;
  end

  // Enabled lanes only
  always_ff @(posedge dclk_root) begin
    if (!drst_top_n)
      schedule_error <= 1'b0;
    else
      schedule_error <= |((lane_ready ^ {8{ready_copy}}) & lane_enable);
  end

  // --------------------------------------------------------------------------
  // Events for the status register
  // --------------------------------------------------------------------------

  assign sysref_taken = align_dclk & align_from_sysref;
  assign realigned    = sysref_taken & (align_with_hold | (slot != 6'd32));
  assign trigger_seen = trigger_dclk;

endmodule
