// ============================================================================
// jtx_lane_crossing.sv
// Registers between the dclk and lclk halves of the lane
// ============================================================================

module jtx_lane_crossing (
  input  logic        dclk,
  input  logic        drst_n,
  input  logic        lclk,
  input  logic        lrst_n,
  input  logic        align_lclk,

  // Data word after scrambling, with its mask (dclk)
  input  logic [63:0] word_data,
  input  logic [63:0] word_mask,
  input  logic        word_valid,
  input  logic        word_first,
  input  logic        word_restart,

  // Trigger strobe in the last lclk cycle of its dclk cycle
  input  logic        trigger_lclk,

  // Half words (lclk)
  output logic [31:0] capture_data,
  output logic        capture_valid,
  output logic        capture_high,
  output logic        capture_low_valid,
  output logic        capture_first,
  output logic        capture_restart,
  output logic        capture_trigger,

  // Register access forwarded to lclk
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        forward_valid,
  output logic        forward_write,
  output logic [7:0]  forward_addr,
  output logic [31:0] forward_wdata,

  // Read data returned to dclk
  input  logic [31:0] lclk_read_data,
  output logic [31:0] readback_data
);

  // ==========================================================================
  // Launch register (dclk)
  // ==========================================================================

  logic [63:0] launch_data;
  logic        launch_valid;
  logic        launch_first;
  logic        launch_restart;
  logic        launch_toggle;

  always_ff @(posedge dclk) begin
    launch_data <= word_data ^ word_mask;
  end

  always_ff @(posedge dclk) begin
    if (!drst_n) begin
      launch_valid   <= 1'b0;
      launch_first   <= 1'b0;
      launch_restart <= 1'b0;
      launch_toggle  <= 1'b0;
    end else begin
      launch_valid   <= word_valid;
      launch_first   <= word_first;
      launch_restart <= word_restart;
      launch_toggle  <= !launch_toggle;
    end
  end

  // ==========================================================================
  // lclk phase inside the dclk cycle
  // ==========================================================================

  // 0 in the first lclk cycle of a dclk cycle; align_lclk marks the second.
  // A divider hold leaves it wrong until the next align_lclk, which only
  // damages line data that the alignment damages anyway.
  logic phase;

  always_ff @(posedge lclk) begin
    if (!lrst_n || align_lclk) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // launch_toggle changes at every rising dclk edge, so it differs from its
  // lclk copy exactly in the first lclk cycle of each dclk cycle, the three
  // lclk cycles of a divider hold included. The word strobes take it, so
  // that the block injector counts every word once.
  logic toggle_seen;
  logic launch_new;

  always_ff @(posedge lclk) begin
    toggle_seen <= launch_toggle;
  end

  assign launch_new = launch_toggle ^ toggle_seen;

  // Trigger delay in dclk cycles
  // trigger_lclk comes with the dclk cycle whose closing edge loads a word
  // into the input register. That word is launched two dclk edges later, so
  // the strobe steps once per dclk cycle and meets its word at the capture,
  // however many lclk cycles a dclk cycle lasts.
  logic trigger_pending;
  logic trigger_next;

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      trigger_pending <= 1'b0;
      trigger_next    <= 1'b0;
    end else begin
      if (trigger_lclk) begin
        trigger_pending <= 1'b1;
      end else if (launch_new) begin
        trigger_pending <= 1'b0;
      end
      if (launch_new) begin
        trigger_next <= trigger_pending;
      end
    end
  end

  // ==========================================================================
  // Capture register (lclk)
  // ==========================================================================

  always_ff @(posedge lclk) begin
    if (phase) begin
      capture_data <= launch_data[63:32];
    end else begin
      capture_data <= launch_data[31:0];
    end
  end

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      capture_valid     <= 1'b0;
      capture_high      <= 1'b0;
      capture_low_valid <= 1'b0;
      capture_first     <= 1'b0;
      capture_restart   <= 1'b0;
      capture_trigger   <= 1'b0;
    end else begin
      capture_valid     <= launch_valid;
      capture_high      <= phase;
      capture_low_valid <= launch_valid && launch_new;
      capture_first     <= launch_first && launch_new;
      capture_restart   <= launch_restart && launch_new;
      capture_trigger   <= trigger_next && launch_new;
    end
  end

  // ==========================================================================
  // Register access (dclk to lclk)
  // ==========================================================================

  // Taken once per dclk cycle, in the first lclk cycle
  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= access_valid && !phase;
    end
  end

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      forward_write <= 1'b0;
      forward_addr  <= '0;
      forward_wdata <= '0;
    end else if (access_valid && !phase) begin
      forward_write <= access_write;
      forward_addr  <= access_addr;
      forward_wdata <= access_wdata;
    end
  end

  // ==========================================================================
  // Read data (lclk to dclk)
  // ==========================================================================

  always_ff @(posedge dclk) begin
    if (!drst_n) begin
      readback_data <= '0;
    end else begin
      readback_data <= lclk_read_data;
    end
  end

endmodule
