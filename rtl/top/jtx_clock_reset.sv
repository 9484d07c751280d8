// ============================================================================
// jtx_clock_reset.sv
// Clock divider, test clock muxes and reset synchronizers
// ============================================================================

module jtx_clock_reset (
  input  logic lclk,
  input  logic pclk,
  input  logic tclk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic presetn,
  input  logic txrst_n,
  input  logic phase_hold_request,
  output logic lclk_root,
  output logic dclk_root,
  output logic pclk_root,
  output logic divider,
  output logic dclk_phase,
  output logic dclk_rise_next,
  output logic lrst_sync_n,
  output logic drst_lclk_n,
  output logic link_start,
  output logic drst_top_n,
  output logic lane_lrst_n,
  output logic lane_drst_n,
  output logic prst_sync_n,
  output logic txrst_dclk_n
);

  logic       lrst_previous_n;
  logic       link_release;
  logic       divider_clear;
  logic       phase_hold;
  logic       phase_hold_next;
  logic       divider_next;
  logic       dclk_divided;
  logic [3:0] release_count;

  // --------------------------------------------------------------------------
  // Clock roots
  // --------------------------------------------------------------------------

  jtx_clock_mux u_lclk_mux (
    .clk_func  (lclk),
    .clk_test  (tclk),
    .test_mode (test_mode),
    .clk_out   (lclk_root)
  );

  jtx_clock_mux u_pclk_mux (
    .clk_func  (pclk),
    .clk_test  (tclk),
    .test_mode (test_mode),
    .clk_out   (pclk_root)
  );

  // --------------------------------------------------------------------------
  // Link reset
  // --------------------------------------------------------------------------

  jtx_sync u_lrst_sync (
    .clk      (lclk_root),
    .async_in (rst_n),
    .sync_out (lrst_sync_n)
  );

  always_ff @(posedge lclk_root) begin
    lrst_previous_n <= lrst_sync_n;
  end

  assign link_release = lrst_sync_n & ~lrst_previous_n;

  // The divider is cleared one cycle after the release is seen, so that the
  // dclk phase output knows of it in advance
  always_ff @(posedge lclk_root) begin
    divider_clear <= link_release;
  end

  // --------------------------------------------------------------------------
  // Divider
  // --------------------------------------------------------------------------

  assign phase_hold_next = lrst_sync_n & phase_hold_request;

  always_ff @(posedge lclk_root) begin
    phase_hold <= phase_hold_next;
  end

  always_comb begin
    if (divider_clear)
      divider_next = 1'b0;
    else if (phase_hold)
      divider_next = divider;
    else
      divider_next = ~divider;
  end

  // Clocked from the lclk port ahead of the test mux and not scanned. It toggles
  // through reset and is cleared at the release, which fixes the dclk phase.
  always_ff @(posedge lclk) begin
    divider <= divider_next;
  end

  BUFx4_ASAP7_75t_R u_dclk_buf (
    .A (divider),
    .Y (dclk_divided)
  );

  jtx_clock_mux u_dclk_mux (
    .clk_func  (dclk_divided),
    .clk_test  (tclk),
    .test_mode (test_mode),
    .clk_out   (dclk_root)
  );

  // --------------------------------------------------------------------------
  // dclk phase output
  // --------------------------------------------------------------------------

  // High in the lclk cycle that ends on a rising dclk edge. The clear and the
  // hold are both known one cycle ahead, so the output is exact around them.
  assign dclk_rise_next = ~divider_next & ~phase_hold_next & ~link_release;

  always_ff @(posedge lclk_root) begin
    dclk_phase <= dclk_rise_next;
  end

  // --------------------------------------------------------------------------
  // dclk reset
  // --------------------------------------------------------------------------

  // Release count in lclk
  always_ff @(posedge lclk_root) begin
    if (!lrst_sync_n)
      release_count <= 4'd0;
    else if (release_count != 4'd12)
      release_count <= release_count + 4'd1;
  end

  // Signals read by dclk flops change only on lclk edges between rising dclk
  // edges. The release fixes that phase, so the dclk reset ends four dclk
  // cycles after it and the start strobe covers exactly one rising dclk edge.
  always_ff @(posedge lclk_root) begin
    if (!lrst_sync_n) begin
      drst_lclk_n <= 1'b0;
      link_start  <= 1'b0;
    end else begin
      drst_lclk_n <= (release_count >= 4'd9);
      link_start  <= (release_count == 4'd10) | (release_count == 4'd11);
    end
  end

  always_ff @(posedge dclk_root) begin
    drst_top_n  <= drst_lclk_n;
    lane_drst_n <= drst_top_n;
  end

  // Lane lclk reset
  // The lanes' lclk logic samples their dclk launch registers, which are
  // reset only once dclk runs from the cleared divider. The lclk reset is
  // held until those registers have seen their reset, ten lclk cycles after
  // the release, an even count so the lanes keep their phase to dclk.
  always_ff @(posedge lclk_root) begin
    if (!lrst_sync_n)
      lane_lrst_n <= 1'b0;
    else
      lane_lrst_n <= (release_count >= 4'd10);
  end

  // --------------------------------------------------------------------------
  // APB and serializer resets
  // --------------------------------------------------------------------------

  jtx_sync u_prst_sync (
    .clk      (pclk_root),
    .async_in (presetn),
    .sync_out (prst_sync_n)
  );

  jtx_sync u_txrst_sync (
    .clk      (dclk_root),
    .async_in (txrst_n),
    .sync_out (txrst_dclk_n)
  );

endmodule
