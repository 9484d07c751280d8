// ============================================================================
// jtx_sample_memory.sv
// Sample macros, APB port and read register
// ============================================================================

module jtx_sample_memory (
  input  logic              dclk_root,
  input  logic              drst_top_n,
  input  logic              scan_en,
  input  logic              read_enable,
  input  logic              read_rank,
  input  logic [7:0]        read_row,
  input  logic              macro_rank,
  input  logic              advance,
  output logic [15:0][31:0] read_pairs,
  input  logic              access_request,
  input  logic              access_write,
  input  logic [12:0]       access_address,
  input  logic [31:0]       access_wdata,
  output logic              access_done,
  output logic [31:0]       access_rdata
);

  logic [15:0]       play_select;
  logic [15:0]       apb_select;
  logic [15:0][63:0] read_data;
  logic [63:0]       write_data;
  logic [31:0]       held_low;
  logic              held_clock;
  logic              held_load;
  logic [3:0]        access_macro;
  logic [7:0]        access_row;
  logic              access_high;
  logic              low_write;
  logic              access_live;
  logic              access_granted;
  logic              read_wait;
  logic [63:0]       access_word;
  logic              read_load;
  logic [7:0]        read_clock;
  logic [7:0][63:0]  read_word;

  // Word address, paddr[14:2]
  assign access_macro = access_address[12:9];
  assign access_row   = access_address[8:1];
  assign access_high  = access_address[0];

  // --------------------------------------------------------------------------
  // APB access
  // --------------------------------------------------------------------------

  // A low-half write only fills the holding register
  assign low_write      = access_write & ~access_high;
  assign access_live    = access_request & ~access_done & ~read_wait;
  assign access_granted = access_live & ~low_write & ~play_select[access_macro];

  always_ff @(posedge dclk_root) begin
    if (!drst_top_n) begin
      access_done <= 1'b0;
      read_wait   <= 1'b0;
    end else begin
      access_done <= (access_live & low_write) | (access_granted & access_write) | read_wait;
      read_wait   <= access_granted & ~access_write;
    end
  end

  assign access_word = read_data[access_macro];

  always_ff @(posedge dclk_root) begin
    if (read_wait)
      access_rdata <= access_high ? access_word[63:32] : access_word[31:0];
  end

  // Holding register
  assign held_load = (access_live & low_write) | ~drst_top_n;

  jtx_clock_gate u_held_gate (
    .clk_in      (dclk_root),
    .enable      (held_load),
    .test_enable (scan_en),
    .clk_out     (held_clock)
  );

  always_ff @(posedge held_clock) begin
    if (!drst_top_n)
      held_low <= 32'd0;
    else
      held_low <= access_wdata;
  end

  assign write_data = {access_wdata, held_low};

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  // Playback has the macro whenever it enables it; the APB takes a free cycle
  for (genvar m = 0; m < 16; m++) begin : macro
    assign play_select[m] = read_enable & (read_rank == 1'(m / 8));
    assign apb_select[m]  = access_granted & (access_macro == 4'(m));

    jtx_sram_256x64 u_sram (
      .clk          (dclk_root),
      .chip_enable  (play_select[m] | apb_select[m]),
      .write_enable (apb_select[m] & access_write),
      .address      (apb_select[m] ? access_row : read_row),
      .write_data   (write_data),
      .read_data    (read_data[m])
    );
  end

  // --------------------------------------------------------------------------
  // Read register
  // --------------------------------------------------------------------------

  assign read_load = advance | ~drst_top_n;

  for (genvar c = 0; c < 8; c++) begin : column
    logic [63:0] word;

    jtx_clock_gate u_read_gate (
      .clk_in      (dclk_root),
      .enable      (read_load),
      .test_enable (scan_en),
      .clk_out     (read_clock[c])
    );

    always_ff @(posedge read_clock[c]) begin
      word <= macro_rank ? read_data[c + 8] : read_data[c];
    end

    assign read_word[c] = word;
  end

  assign read_pairs = read_word;

endmodule
