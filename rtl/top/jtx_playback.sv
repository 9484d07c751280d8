// ============================================================================
// jtx_playback.sv
// Segment table walk, row address and advance enable
// ============================================================================

module jtx_playback (
  input  logic            dclk_root,
  input  logic            drst_top_n,
  input  logic            scan_en,
  input  logic            play,
  input  logic [2:0]      segment_last,
  input  logic [7:0]      lane_enable,
  input  logic [7:0][7:0] segment_start,
  input  logic [7:0]      segment_rank,
  input  logic [7:0][7:0] segment_length,
  input  logic [7:0][7:0] segment_repeat,
  input  logic            txrst_dclk_n,
  input  logic            ready_next,
  input  logic [7:0]      lane_ready,
  output logic            read_enable,
  output logic            read_rank,
  output logic [7:0]      read_row,
  output logic            macro_rank,
  output logic            advance,
  output logic            read_valid,
  output logic            read_first,
  output logic [7:0]      lane_active,
  output logic            playing,
  output logic            tx_hold
);

  logic       state_clock;
  logic       state_enable;
  logic [2:0] segment;
  logic [2:0] segment_next;
  logic [7:0] start_row;
  logic [7:0] length;
  logic [7:0] repeat_count;
  logic [7:0] row_count;
  logic [7:0] pass;
  logic       first_row;
  logic       pass_end;
  logic       segment_end;
  logic       macro_first;
  logic       row_at_macros;
  logic       lanes_ready;
  logic [3:0] tx_hold_count;
  logic       tx_hold_next;

  // --------------------------------------------------------------------------
  // Serializer reset hold
  // --------------------------------------------------------------------------

  always_ff @(posedge dclk_root) begin
    if (!drst_top_n)
      tx_hold_count <= 4'd0;
    else if (!txrst_dclk_n)
      tx_hold_count <= 4'd8;
    else if (tx_hold_count != 4'd0)
      tx_hold_count <= tx_hold_count - 4'd1;
  end

  assign tx_hold_next = ~txrst_dclk_n | (tx_hold_count != 4'd0);

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  // The macros are read only when the next cycle advances. The hold inputs act
  // one cycle later through the copies below, so the prediction is exact.
  assign read_enable = ready_next & play & (|lane_enable) & ~tx_hold_next;

  always_ff @(posedge dclk_root) begin
    if (!drst_top_n) begin
      row_at_macros <= 1'b0;
      lane_active   <= 8'd0;
      tx_hold       <= 1'b0;
      playing       <= 1'b0;
    end else begin
      row_at_macros <= read_enable;
      lane_active   <= lane_enable;
      tx_hold       <= tx_hold_next;
      playing       <= play & (|lane_enable) & ~tx_hold_next;
    end
  end

  always_ff @(posedge dclk_root) begin
    if (read_enable) begin
      macro_rank  <= read_rank;
      macro_first <= first_row;
    end
  end

  assign lanes_ready = &(lane_ready | ~lane_active);
  assign advance     = row_at_macros & play & lanes_ready;

  // --------------------------------------------------------------------------
  // Read stage flags
  // --------------------------------------------------------------------------

  always_ff @(posedge dclk_root) begin
    if (!drst_top_n || !play) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
    end else if (advance) begin
      read_valid <= 1'b1;
      read_first <= macro_first;
    end
  end

  // --------------------------------------------------------------------------
  // Segment walk
  // --------------------------------------------------------------------------

  assign pass_end     = (row_count == length);
  assign segment_end  = pass_end & (pass == repeat_count);
  assign segment_next = (segment >= segment_last) ? 3'd0 : segment + 3'd1;

  assign state_enable = read_enable | ~play | ~drst_top_n;

  jtx_clock_gate u_state_gate (
    .clk_in      (dclk_root),
    .enable      (state_enable),
    .test_enable (scan_en),
    .clk_out     (state_clock)
  );

  // While PLAY is 0 the walk sits at the start of segment 0. The next entry
  // is read as the last row of a segment is issued.
  always_ff @(posedge state_clock) begin
    if (!drst_top_n) begin
      segment      <= 3'd0;
      read_row     <= 8'd0;
      read_rank    <= 1'b0;
      start_row    <= 8'd0;
      length       <= 8'd0;
      repeat_count <= 8'd0;
      row_count    <= 8'd0;
      pass         <= 8'd0;
      first_row    <= 1'b1;
    end else if (!play) begin
      segment      <= 3'd0;
      read_row     <= segment_start[0];
      read_rank    <= segment_rank[0];
      start_row    <= segment_start[0];
      length       <= segment_length[0];
      repeat_count <= segment_repeat[0];
      row_count    <= 8'd0;
      pass         <= 8'd0;
      first_row    <= 1'b1;
    end else if (segment_end) begin
      segment      <= segment_next;
      read_row     <= segment_start[segment_next];
      read_rank    <= segment_rank[segment_next];
      start_row    <= segment_start[segment_next];
      length       <= segment_length[segment_next];
      repeat_count <= segment_repeat[segment_next];
      row_count    <= 8'd0;
      pass         <= 8'd0;
      first_row    <= 1'b1;
    end else if (pass_end) begin
      read_row     <= start_row;
      row_count    <= 8'd0;
      pass         <= pass + 8'd1;
      first_row    <= 1'b1;
    end else begin
      read_row     <= read_row + 8'd1;
      row_count    <= row_count + 8'd1;
      first_row    <= 1'b0;
    end
  end

endmodule
