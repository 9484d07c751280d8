// ============================================================================
// jtx_phase_fifo.sv
// Eight-word phase FIFO from lclk to txclk
// ============================================================================

module jtx_phase_fifo #(
  parameter int START_LEVEL = 2
) (
  // Write side
  input  logic        lclk,
  input  logic        lrst_n,
  input  logic        scan_en,
  input  logic [31:0] write_data,

  // Read side
  input  logic        txclk,
  input  logic        txrst_n,
  input  logic        line_invert,
  output logic [31:0] ser_data,

  // Read side state, txclk registers
  output logic        read_reset,
  output logic        underrun_toggle,
  output logic        read_running
);

  // ==========================================================================
  // Write side (lclk)
  // ==========================================================================

  logic [3:0]  write_pointer;
  logic [3:0]  write_pointer_next;
  logic [3:0]  write_gray;
  logic [31:0] entry [8];

  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // One clock gate per entry, opened in its write cycle
  for (genvar k = 0; k < 8; k++) begin : g_entry
    logic        entry_clock;
    logic [31:0] value;

    jtx_clock_gate u_entry_gate (
      .clk_in      (lclk),
      .enable      (!lrst_n || write_pointer[2:0] == 3'(k)),
      .test_enable (scan_en),
      .clk_out     (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= write_data;
    end

    assign entry[k] = value;
  end

  // ==========================================================================
  // Read side reset (txclk)
  // ==========================================================================

  logic       txrst_sync_n;
  logic       lrst_sync_n;
  logic       reset_request;
  logic [1:0] reset_hold;

  jtx_sync #(
    .WIDTH (2)
  ) u_reset_sync (
    .clk      (txclk),
    .async_in ({txrst_n, lrst_n}),
    .sync_out ({txrst_sync_n, lrst_sync_n})
  );

  assign reset_request = !txrst_sync_n || !lrst_sync_n;

  // Held for at least four cycles so that the dclk status sync sees it
  always_ff @(posedge txclk) begin
    if (reset_request) begin
      reset_hold <= 2'd3;
    end else if (reset_hold != 2'd0) begin
      reset_hold <= reset_hold - 2'd1;
    end
  end

  always_ff @(posedge txclk) begin
    read_reset <= reset_request || reset_hold != 2'd0;
  end

  // ==========================================================================
  // Read side (txclk)
  // ==========================================================================

  logic [3:0] write_gray_sync;
  logic [3:0] write_binary_sync;
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [3:0] read_gray;
  logic [3:0] level;
  logic       empty;
  logic       underrun;
  logic       invert_sync;

  jtx_sync #(
    .WIDTH (4)
  ) u_pointer_sync (
    .clk      (txclk),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  // The polarity bit is static in use, and every bit of a line word takes
  // the same synchronized value, so a change applies from a whole word.
  jtx_sync #(
    .WIDTH (1)
  ) u_invert_sync (
    .clk      (txclk),
    .async_in (line_invert),
    .sync_out (invert_sync)
  );

  assign write_binary_sync[3] = write_gray_sync[3];
  assign write_binary_sync[2] = write_binary_sync[3] ^ write_gray_sync[2];
  assign write_binary_sync[1] = write_binary_sync[2] ^ write_gray_sync[1];
  assign write_binary_sync[0] = write_binary_sync[1] ^ write_gray_sync[0];

  assign level             = write_binary_sync - read_pointer;
  assign empty             = (write_gray_sync == read_gray);
  assign underrun          = !read_reset && read_running && empty;
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge txclk) begin
    if (read_reset) begin
      read_pointer <= write_binary_sync;
      read_gray    <= write_gray_sync;
      read_running <= 1'b0;
      ser_data     <= {32{invert_sync}};
    end else if (!read_running) begin
      read_running <= (level >= 4'(START_LEVEL));
      ser_data     <= {32{invert_sync}};
    end else if (empty) begin
      // Underrun: wait for the start level again
      read_running <= 1'b0;
      ser_data     <= {32{invert_sync}};
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
      ser_data     <= entry[read_pointer[2:0]] ^ {32{invert_sync}};
    end
  end

  // Every underrun flips the toggle, and the dclk status takes each change
  // as one event. Only the lclk reset clears it, because the link reset also
  // clears the dclk status, and a serializer reset alone must not look like
  // an underrun.
  always_ff @(posedge txclk) begin
    if (!lrst_sync_n) begin
      underrun_toggle <= 1'b0;
    end else if (underrun) begin
      underrun_toggle <= !underrun_toggle;
    end
  end

endmodule
