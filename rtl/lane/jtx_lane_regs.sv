// ============================================================================
// jtx_lane_regs.sv
// Lane configuration and status registers
// ============================================================================

module jtx_lane_regs #(
  parameter int MASK_DEPTH = 21
) (
  input  logic                  dclk,
  input  logic                  drst_n,
  input  logic                  lclk,
  input  logic                  lrst_n,

  // Configuration port (dclk)
  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [7:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,

  // Accepted access (dclk), forwarded access (lclk), read data
  output logic                  access_valid,
  output logic                  access_write,
  output logic [7:0]            access_addr,
  output logic [31:0]           access_wdata,
  input  logic                  forward_valid,
  input  logic                  forward_write,
  input  logic [7:0]            forward_addr,
  input  logic [31:0]           forward_wdata,
  output logic [31:0]           lclk_read_data,
  input  logic [31:0]           readback_data,

  // Scrambler and data injector (dclk)
  output logic                  scramble_enable,
  output logic                  data_enable,
  output logic                  data_triggered,
  output logic [4:0]            data_last_entry,
  output logic [15:0]           data_period,
  output logic [15:0]           data_burst,
  output logic [15:0]           data_count,
  output logic                  data_commit,
  output logic [4:0]            data_commit_index,
  output logic [63:0]           data_commit_entry,
  output logic [MASK_DEPTH-1:0] data_read_select,
  input  logic [63:0]           data_read_entry,
  input  logic                  data_running,
  input  logic [15:0]           data_injected,

  // Lane status sources
  input  logic                  underflow,
  input  logic                  tx_reset,
  input  logic                  tx_underrun_toggle,
  input  logic                  tx_running,

  // Block builder and block injector (lclk)
  output logic [1:0]            sync_mode,
  output logic [7:0]            emb_length,
  output logic                  line_invert,
  output logic [18:0]           command,
  output logic                  block_enable,
  output logic                  block_triggered,
  output logic [4:0]            block_last_entry,
  output logic [15:0]           block_period,
  output logic [15:0]           block_burst,
  output logic [15:0]           block_count,
  output logic                  block_commit,
  output logic [4:0]            block_commit_index,
  output logic [65:0]           block_commit_entry,
  output logic [MASK_DEPTH-1:0] block_read_select,
  input  logic [65:0]           block_read_entry,
  input  logic                  block_running,
  input  logic [15:0]           block_injected
);

  // ==========================================================================
  // Word addresses
  // ==========================================================================

  localparam logic [7:0] ADDR_LANE_CTRL   = 8'h00;
  localparam logic [7:0] ADDR_LANE_CMD    = 8'h01;
  localparam logic [7:0] ADDR_LANE_STATUS = 8'h02;
  localparam logic [7:0] ADDR_DINJ_CTRL   = 8'h04;
  localparam logic [7:0] ADDR_DINJ_PERIOD = 8'h05;
  localparam logic [7:0] ADDR_DINJ_BURST  = 8'h06;
  localparam logic [7:0] ADDR_DINJ_COUNT  = 8'h07;
  localparam logic [7:0] ADDR_DINJ_STATUS = 8'h08;
  localparam logic [7:0] ADDR_BINJ_CTRL   = 8'h0C;
  localparam logic [7:0] ADDR_BINJ_PERIOD = 8'h0D;
  localparam logic [7:0] ADDR_BINJ_BURST  = 8'h0E;
  localparam logic [7:0] ADDR_BINJ_COUNT  = 8'h0F;
  localparam logic [7:0] ADDR_BINJ_STATUS = 8'h10;

  // Registers held in lclk, read through the crossing
  function automatic logic is_remote(input logic [7:0] addr);
    return addr == ADDR_LANE_CMD || addr[7] ||
           (addr >= ADDR_BINJ_CTRL && addr <= ADDR_BINJ_STATUS);
  endfunction

  // ==========================================================================
  // Access sequence (dclk)
  // ==========================================================================

  // One access per rising edge of cfg_req. A local access is acknowledged
  // in the second cycle after cfg_req, a remote one in the fifth.
  logic       request_armed;
  logic       busy;
  logic       access_remote;
  logic [1:0] access_step;
  logic       accept;
  logic       finish_local;
  logic       finish_remote;
  logic [31:0] local_read_data;

  assign accept        = cfg_req && request_armed && !busy;
  assign finish_local  = busy && !access_remote && access_step == 2'd0;
  assign finish_remote = busy && access_remote && access_step == 2'd3;

  always_ff @(posedge dclk) begin
    if (!drst_n) begin
      request_armed <= 1'b1;
      busy          <= 1'b0;
      access_valid  <= 1'b0;
      access_step   <= '0;
    end else begin
      request_armed <= !cfg_req || (request_armed && !accept);
      access_valid  <= accept;
      if (accept) begin
        busy        <= 1'b1;
        access_step <= '0;
      end else if (finish_local || finish_remote) begin
        busy        <= 1'b0;
      end else if (busy) begin
        access_step <= access_step + 2'd1;
      end
    end
  end

  always_ff @(posedge dclk) begin
    if (!drst_n) begin
      access_write  <= 1'b0;
      access_remote <= 1'b0;
      access_addr   <= '0;
      access_wdata  <= '0;
    end else if (accept) begin
      access_write  <= cfg_write;
      access_remote <= is_remote(cfg_addr);
      access_addr   <= cfg_addr;
      access_wdata  <= cfg_wdata;
    end
  end

  always_ff @(posedge dclk) begin
    if (!drst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= finish_local || finish_remote;
      if (finish_local && !access_write) begin
        cfg_rdata <= local_read_data;
      end else if (finish_remote && !access_write) begin
        cfg_rdata <= readback_data;
      end else begin
        cfg_rdata <= '0;
      end
    end
  end

  // ==========================================================================
  // Local registers (dclk)
  // ==========================================================================

  logic        local_write;
  logic        data_mask_access;
  logic        data_entry_present;
  logic [1:0]  local_sync_mode;
  logic [7:0]  local_emb_length;
  logic        local_invert;
  logic [31:0] data_stage;

  assign local_write        = access_valid && access_write && !access_remote;
  assign data_mask_access   = access_addr[7:6] == 2'b01;
  assign data_entry_present = data_mask_access && access_addr[5:1] < 5'(MASK_DEPTH);

  for (genvar k = 0; k < MASK_DEPTH; k++) begin : g_data_read_select
    assign data_read_select[k] = access_addr[5:1] == 5'(k);
  end

  always_ff @(posedge dclk) begin
    if (!drst_n) begin
      local_sync_mode  <= '0;
      scramble_enable  <= 1'b1;
      local_invert     <= 1'b0;
      local_emb_length <= '0;
    end else if (local_write && access_addr == ADDR_LANE_CTRL) begin
      local_sync_mode  <= access_wdata[1:0];
      scramble_enable  <= access_wdata[4];
      local_invert     <= access_wdata[5];
      local_emb_length <= access_wdata[15:8];
    end
  end

  always_ff @(posedge dclk) begin
    if (!drst_n) begin
      data_enable     <= 1'b0;
      data_triggered  <= 1'b0;
      data_last_entry <= '0;
    end else if (local_write && access_addr == ADDR_DINJ_CTRL) begin
      data_enable     <= access_wdata[0];
      data_triggered  <= access_wdata[1];
      data_last_entry <= access_wdata[12:8];
    end
  end

  always_ff @(posedge dclk) begin
    if (!drst_n) begin
      data_period <= '0;
    end else if (local_write && access_addr == ADDR_DINJ_PERIOD) begin
      data_period <= access_wdata[15:0];
    end
  end

  always_ff @(posedge dclk) begin
    if (!drst_n) begin
      data_burst <= '0;
    end else if (local_write && access_addr == ADDR_DINJ_BURST) begin
      data_burst <= access_wdata[15:0];
    end
  end

  always_ff @(posedge dclk) begin
    if (!drst_n) begin
      data_count <= '0;
    end else if (local_write && access_addr == ADDR_DINJ_COUNT) begin
      data_count <= access_wdata[15:0];
    end
  end

  // Low word staged, high word commits the whole entry
  always_ff @(posedge dclk) begin
    if (!drst_n) begin
      data_stage <= '0;
    end else if (local_write && data_entry_present && !access_addr[0]) begin
      data_stage <= access_wdata;
    end
  end

  assign data_commit       = local_write && data_entry_present && access_addr[0];
  assign data_commit_index = access_addr[5:1];
  assign data_commit_entry = {access_wdata, data_stage};

  // ==========================================================================
  // Lane status (dclk)
  // ==========================================================================

  logic [2:0] tx_status_sync;
  logic       tx_reset_sync;
  logic       tx_underrun_sync;
  logic       tx_running_sync;
  logic       tx_underrun_previous;
  logic       underrun_event;
  logic       status_clear;
  logic       status_underflow;
  logic       status_fifo_error;
  logic       status_tx_reset;

  jtx_sync #(
    .WIDTH (3)
  ) u_tx_status_sync (
    .clk      (dclk),
    .async_in ({tx_running, tx_underrun_toggle, tx_reset}),
    .sync_out (tx_status_sync)
  );

  assign {tx_running_sync, tx_underrun_sync, tx_reset_sync} = tx_status_sync;
  assign status_clear   = local_write && access_addr == ADDR_LANE_STATUS;
  assign underrun_event = tx_underrun_sync != tx_underrun_previous;

  // Follows the toggle through the dclk reset too, so that a reset leaves no
  // edge behind
  always_ff @(posedge dclk) begin
    tx_underrun_previous <= tx_underrun_sync;
  end

  // Setting wins over a write-one-to-clear in the same cycle
  always_ff @(posedge dclk) begin
    if (!drst_n) begin
      status_underflow  <= 1'b0;
      status_fifo_error <= 1'b0;
      status_tx_reset   <= 1'b0;
    end else begin
      status_underflow  <= underflow ||
                           (status_underflow && !(status_clear && access_wdata[0]));
      status_fifo_error <= underrun_event ||
                           (status_fifo_error && !(status_clear && access_wdata[1]));
      status_tx_reset   <= tx_reset_sync ||
                           (status_tx_reset && !(status_clear && access_wdata[2]));
    end
  end

  // ==========================================================================
  // Local read data (dclk)
  // ==========================================================================

  logic [31:0] data_read_word;

  assign data_read_word = access_addr[0] ? data_read_entry[63:32] : data_read_entry[31:0];

  always_comb begin
    local_read_data = '0;
    case (access_addr)
      ADDR_LANE_CTRL:   local_read_data = {16'd0, local_emb_length, 2'd0, local_invert,
                                           scramble_enable, 2'd0, local_sync_mode};
      ADDR_LANE_STATUS: local_read_data = {23'd0, tx_running_sync, 5'd0, status_tx_reset,
                                           status_fifo_error, status_underflow};
      ADDR_DINJ_CTRL:   local_read_data = {19'd0, data_last_entry, 6'd0, data_triggered,
                                           data_enable};
      ADDR_DINJ_PERIOD: local_read_data = {16'd0, data_period};
      ADDR_DINJ_BURST:  local_read_data = {16'd0, data_burst};
      ADDR_DINJ_COUNT:  local_read_data = {16'd0, data_count};
      ADDR_DINJ_STATUS: local_read_data = {data_injected, 15'd0, data_running};
      default: begin
        if (data_entry_present) begin
          local_read_data = data_read_word;
        end
      end
    endcase
  end

  // ==========================================================================
  // Remote registers (lclk)
  // ==========================================================================

  logic        remote_write;
  logic        block_mask_access;
  logic        block_entry_present;
  logic [31:0] block_stage_low;
  logic [31:0] block_stage_high;

  assign remote_write        = forward_valid && forward_write;
  assign block_mask_access   = forward_addr[7];
  assign block_entry_present = block_mask_access && forward_addr[6:2] < 5'(MASK_DEPTH);

  // lclk copy of the LANE_CTRL fields that the builder and the phase FIFO use
  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      sync_mode   <= '0;
      emb_length  <= '0;
      line_invert <= 1'b0;
    end else if (remote_write && forward_addr == ADDR_LANE_CTRL) begin
      sync_mode   <= forward_wdata[1:0];
      emb_length  <= forward_wdata[15:8];
      line_invert <= forward_wdata[5];
    end
  end

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      command <= '0;
    end else if (remote_write && forward_addr == ADDR_LANE_CMD) begin
      command <= forward_wdata[18:0];
    end
  end

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      block_enable     <= 1'b0;
      block_triggered  <= 1'b0;
      block_last_entry <= '0;
    end else if (remote_write && forward_addr == ADDR_BINJ_CTRL) begin
      block_enable     <= forward_wdata[0];
      block_triggered  <= forward_wdata[1];
      block_last_entry <= forward_wdata[12:8];
    end
  end

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      block_period <= '0;
    end else if (remote_write && forward_addr == ADDR_BINJ_PERIOD) begin
      block_period <= forward_wdata[15:0];
    end
  end

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      block_burst <= '0;
    end else if (remote_write && forward_addr == ADDR_BINJ_BURST) begin
      block_burst <= forward_wdata[15:0];
    end
  end

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      block_count <= '0;
    end else if (remote_write && forward_addr == ADDR_BINJ_COUNT) begin
      block_count <= forward_wdata[15:0];
    end
  end

  // Words 0 and 1 staged, word 2 commits all 66 bits
  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      block_stage_low  <= '0;
      block_stage_high <= '0;
    end else if (remote_write && block_entry_present) begin
      if (forward_addr[1:0] == 2'd0) begin
        block_stage_low <= forward_wdata;
      end
      if (forward_addr[1:0] == 2'd1) begin
        block_stage_high <= forward_wdata;
      end
    end
  end

  assign block_commit       = remote_write && block_entry_present && forward_addr[1:0] == 2'd2;
  assign block_commit_index = forward_addr[6:2];
  assign block_commit_entry = {forward_wdata[1:0], block_stage_high, block_stage_low};

  // ==========================================================================
  // Remote read data (lclk)
  // ==========================================================================

  // Two stages: entry select, word select and register word, then the
  // selected entry word ORed with the register word
  logic [1:0]  read_word_index;
  logic [31:0] read_entry_word;
  logic [31:0] read_register_word;

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      block_read_select  <= '0;
      read_word_index    <= '0;
      read_register_word <= '0;
      lclk_read_data     <= '0;
    end else begin
      for (int k = 0; k < MASK_DEPTH; k++) begin
        block_read_select[k] <= block_mask_access && forward_addr[6:2] == 5'(k);
      end
      read_word_index <= forward_addr[1:0];
      case (forward_addr)
        ADDR_LANE_CMD:    read_register_word <= {13'd0, command};
        ADDR_BINJ_CTRL:   read_register_word <= {19'd0, block_last_entry, 6'd0, block_triggered,
                                                 block_enable};
        ADDR_BINJ_PERIOD: read_register_word <= {16'd0, block_period};
        ADDR_BINJ_BURST:  read_register_word <= {16'd0, block_burst};
        ADDR_BINJ_COUNT:  read_register_word <= {16'd0, block_count};
        ADDR_BINJ_STATUS: read_register_word <= {block_injected, 15'd0, block_running};
        default:          read_register_word <= '0;
      endcase
      lclk_read_data <= read_entry_word | read_register_word;
    end
  end

  assign read_entry_word = (read_word_index == 2'd0) ? block_read_entry[31:0]
                         : (read_word_index == 2'd1) ? block_read_entry[63:32]
                         : (read_word_index == 2'd2) ? {30'd0, block_read_entry[65:64]}
                         : 32'd0;

endmodule
