// ============================================================================
// jtx_block_builder.sv
// 64b/66b half-blocks with sync header stream
// ============================================================================

module jtx_block_builder (
  input  logic        lclk,
  input  logic        lrst_n,

  // Configuration
  input  logic [1:0]  sync_mode,
  input  logic [7:0]  emb_length,
  input  logic [18:0] command,

  // Captured half words
  input  logic [31:0] capture_data,
  input  logic        capture_valid,
  input  logic        capture_high,
  input  logic        capture_low_valid,
  input  logic        capture_first,
  input  logic        capture_restart,

  // Block injector
  input  logic [65:0] block_mask,
  output logic        unit_load,

  // Half-blocks to the gearbox
  output logic [32:0] block_data,
  output logic        block_valid,
  output logic        next_first
);

  // ==========================================================================
  // Sync word layout
  // ==========================================================================

  // Bit k goes into the header of block k; bit 26 (EoEMB) is filled in later
  function automatic logic [31:0] compose(
    input logic [1:0]  mode,
    input logic [11:0] crc_value,
    input logic [25:0] fec_value,
    input logic [18:0] command_value
  );
    logic [31:0] word;
    logic [18:0] fields;
    word = '0;
    if (mode == 2'd1) begin
      for (int k = 0; k < 26; k++) begin
        word[k] = fec_value[25-k];
      end
    end else begin
      fields = command_value;
      if (mode == 2'd0) begin
        fields[18:7] = crc_value;
      end
      for (int g = 0; g < 6; g++) begin
        for (int j = 0; j < 3; j++) begin
          word[4*g+j] = fields[18-3*g-j];
        end
        word[4*g+3] = 1'b1;
      end
      word[24] = fields[0];
      word[25] = 1'b1;
    end
    word[31] = 1'b1;
    return word;
  endfunction

  // ==========================================================================
  // CRC-12 and FEC parity over the payload
  // ==========================================================================

  logic [11:0] crc;
  logic [25:0] fec;
  logic [11:0] crc_start;
  logic [25:0] fec_start;
  logic [11:0] crc_next;
  logic [25:0] fec_next;

  assign crc_start = capture_first ? '0 : crc;
  assign fec_start = capture_first ? '0 : fec;

  jtx_parity_step #(
    .STATE_WIDTH (12),
    .DATA_WIDTH  (32),
    .POLYNOMIAL  (32'h0000_030D)
  ) u_crc_step (
    .state_in  (crc_start),
    .data_in   (capture_data),
    .state_out (crc_next)
  );

  jtx_parity_step #(
    .STATE_WIDTH (26),
    .DATA_WIDTH  (32),
    .POLYNOMIAL  (32'h0022_0211)
  ) u_fec_step (
    .state_in  (fec_start),
    .data_in   (capture_data),
    .state_out (fec_next)
  );

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      crc <= '0;
      fec <= '0;
    end else if (capture_valid) begin
      crc <= crc_next;
      fec <= fec_next;
    end
  end

  // ==========================================================================
  // Extended multiblock count
  // ==========================================================================

  logic [7:0] emb_index;
  logic [7:0] emb_following;
  logic [7:0] emb_length_used;
  logic       eoemb_following;
  logic       emb_length_zero;
  logic       eoemb;

  // emb_length_used is the length that emb_following was counted with, so
  // that an EMB_LEN write between the two steps cannot mix old and new
  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      emb_following   <= '0;
      emb_length_used <= '0;
      eoemb_following <= 1'b0;
      emb_length_zero <= 1'b1;
    end else begin
      emb_following   <= (emb_index >= emb_length) ? 8'd0 : emb_index + 8'd1;
      emb_length_used <= emb_length;
      eoemb_following <= (emb_following == emb_length_used);
      emb_length_zero <= (emb_length == 8'd0);
    end
  end

  assign eoemb = capture_restart ? emb_length_zero : eoemb_following;

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      emb_index <= '0;
    end else if (capture_first) begin
      emb_index <= capture_restart ? 8'd0 : emb_following;
    end
  end

  // ==========================================================================
  // Sync header bits
  // ==========================================================================

  // The sync word is taken at block 0, two bubble cycles after the last
  // payload bit of the previous multiblock, so the registered copy is final
  logic [31:0] sync_compose;
  logic [30:0] sync_shift;
  logic        sync_bit;
  logic        first_half;

  // Own register rather than capture_valid && !capture_high, because it
  // enables the block injector's counters in the same lclk cycle
  assign first_half = capture_low_valid;
  assign sync_bit   = capture_first ? sync_compose[0] : sync_shift[0];

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      sync_compose <= '0;
      sync_shift   <= '0;
    end else begin
      sync_compose <= compose(sync_mode, crc, fec, command);
      if (capture_first) begin
        sync_shift <= {sync_compose[31:27], sync_compose[26] | eoemb, sync_compose[25:1]};
      end else if (first_half) begin
        sync_shift <= {1'b0, sync_shift[30:1]};
      end
    end
  end

  // ==========================================================================
  // Half-block assembly
  // ==========================================================================

  logic        low_bit31;
  logic [32:0] half_data;
  logic        half_valid;
  logic        half_high;

  always_ff @(posedge lclk) begin
    if (first_half) begin
      low_bit31 <= capture_data[31];
    end
  end

  always_ff @(posedge lclk) begin
    if (capture_high) begin
      half_data <= {capture_data, low_bit31};
    end else begin
      half_data <= {capture_data[30:0], ~sync_bit, sync_bit};
    end
  end

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      half_valid <= 1'b0;
      half_high  <= 1'b0;
      next_first <= 1'b0;
    end else begin
      half_valid <= capture_valid;
      half_high  <= capture_high;
      next_first <= capture_first;
    end
  end

  assign unit_load = first_half;

  // ==========================================================================
  // Block injection
  // ==========================================================================

  always_ff @(posedge lclk) begin
    if (half_high) begin
      block_data <= half_data ^ block_mask[65:33];
    end else begin
      block_data <= half_data ^ block_mask[32:0];
    end
  end

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= half_valid;
    end
  end

endmodule
