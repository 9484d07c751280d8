// ============================================================================
// jtx_crossbar.sv
// Sample pair crossbar, control bits and lane handshake
// ============================================================================

module jtx_crossbar (
  input  logic              dclk_root,
  input  logic              drst_top_n,
  input  logic              scan_en,
  input  logic [31:0]       config_wdata,
  input  logic              select_low_write,
  input  logic              select_high_write,
  input  logic              control_write,
  output logic [15:0][3:0]  select,
  output logic [15:0]       control_enable,
  input  logic [15:0][31:0] read_pairs,
  input  logic              read_valid,
  input  logic              read_first,
  input  logic              advance,
  input  logic              play,
  input  logic [7:0]        lane_active,
  output logic [7:0][63:0]  lane_data,
  output logic [7:0]        lane_valid
);

  localparam logic [63:0] SELECT_RESET = 64'hFEDC_BA98_7654_3210;

  logic [127:0]      choice_low;
  logic [127:0]      choice_high;
  logic [255:0]      choice;
  logic [255:0]      choice_next;
  logic [255:0]      choice_reset;
  logic [511:0]      pairs;
  logic              select_low_clock;
  logic              select_high_clock;
  logic              control_clock;
  logic              output_load;
  logic [15:0]       output_clock;
  logic [511:0]      output_word;
  logic              output_valid;

  assign pairs = read_pairs;

  // --------------------------------------------------------------------------
  // Select and control registers
  // --------------------------------------------------------------------------

  // XBAR_SEL0, XBAR_SEL1 and CS_EN live here, beside the multiplexers they
  // drive. Each select is held one-hot so that an output is one AND-OR level.
  for (genvar n = 0; n < 16; n++) begin : select_decode
    logic [3:0] code;

    assign choice_next[16*n +: 16]  = 16'd1 << config_wdata[4*(n%8) +: 4];
    assign choice_reset[16*n +: 16] = 16'd1 << SELECT_RESET[4*n +: 4];

    // Read back as the 4-bit select
    always_comb begin
      code = 4'd0;
      for (int i = 0; i < 16; i++)
        if (choice[16*n + i])
          code = code | 4'(i);
    end

    assign select[n] = code;
  end

  jtx_clock_gate u_select_low_gate (
    .clk_in      (dclk_root),
    .enable      (select_low_write | ~drst_top_n),
    .test_enable (scan_en),
    .clk_out     (select_low_clock)
  );

  jtx_clock_gate u_select_high_gate (
    .clk_in      (dclk_root),
    .enable      (select_high_write | ~drst_top_n),
    .test_enable (scan_en),
    .clk_out     (select_high_clock)
  );

  jtx_clock_gate u_control_gate (
    .clk_in      (dclk_root),
    .enable      (control_write | ~drst_top_n),
    .test_enable (scan_en),
    .clk_out     (control_clock)
  );

  always_ff @(posedge select_low_clock) begin
    if (!drst_top_n)
      choice_low <= choice_reset[127:0];
    else
      choice_low <= choice_next[127:0];
  end

  always_ff @(posedge select_high_clock) begin
    if (!drst_top_n)
      choice_high <= choice_reset[255:128];
    else
      choice_high <= choice_next[255:128];
  end

  assign choice = {choice_high, choice_low};

  always_ff @(posedge control_clock) begin
    if (!drst_top_n)
      control_enable <= 16'd0;
    else
      control_enable <= config_wdata[15:0];
  end

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------

  // One AND-OR level between the read register and the output register
  assign output_load = advance | ~drst_top_n;

  for (genvar n = 0; n < 16; n++) begin : output_register
    logic [31:0] selected;
    logic [31:0] marked;
    logic [31:0] word;

    always_comb begin
      selected = 32'd0;
      for (int i = 0; i < 16; i++)
        selected = selected | (pairs[32*i +: 32] & {32{choice[16*n + i]}});
    end

    // Marker in the LSB of both samples
    assign marked = control_enable[n] ? {selected[31:17], read_first, selected[15:1], read_first}
                                      : selected;

    jtx_clock_gate u_output_gate (
      .clk_in      (dclk_root),
      .enable      (output_load),
      .test_enable (scan_en),
      .clk_out     (output_clock[n])
    );

    always_ff @(posedge output_clock[n]) begin
      word <= marked;
    end

    assign output_word[32*n +: 32] = word;
  end

  always_ff @(posedge dclk_root) begin
    if (!drst_top_n || !play)
      output_valid <= 1'b0;
    else if (advance)
      output_valid <= read_valid;
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  // Output N feeds lane N / 2, even outputs in the low half
  assign lane_data  = output_word;
  assign lane_valid = {8{output_valid & advance}} & lane_active;

endmodule
