// ============================================================================
// jtx_apb.sv
// APB4 slave, dclk handshake and top registers
// ============================================================================

module jtx_apb (
  input  logic             pclk_root,
  input  logic             prst_sync_n,
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  input  logic [15:0]      paddr,
  input  logic [31:0]      pwdata,
  input  logic [3:0]       pstrb,
  output logic             pready,
  output logic             pslverr,
  output logic [31:0]      prdata,
  output logic             irq,
  input  logic             drst_lclk_n,
  input  logic             dclk_root,
  input  logic             drst_top_n,
  input  logic             scan_en,
  output logic [14:2]      access_address,
  output logic             access_write,
  output logic [31:0]      access_wdata,
  output logic             memory_request,
  input  logic             memory_done,
  input  logic [31:0]      memory_rdata,
  output logic             lane_request,
  input  logic             lane_done,
  input  logic [31:0]      lane_rdata,
  output logic [7:0]       lane_enable,
  output logic             play,
  output logic [2:0]       segment_last,
  output logic [7:0][7:0]  segment_start,
  output logic [7:0]       segment_rank,
  output logic [7:0][7:0]  segment_length,
  output logic [7:0][7:0]  segment_repeat,
  output logic             sysref_enable,
  output logic             select_low_write,
  output logic             select_high_write,
  output logic             control_write,
  input  logic [15:0][3:0] select,
  input  logic [15:0]      control_enable,
  input  logic             schedule_error,
  input  logic             sysref_taken,
  input  logic             realigned,
  input  logic             trigger_seen,
  input  logic             tx_hold,
  input  logic             playing
);

  localparam logic [31:0] ID_VALUE = 32'h4A54_5801;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    MEMORY,
    LANE,
    ACKNOWLEDGE
  } link_state_t;

  // pclk half
  logic        request;
  logic [15:2] request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge_pclk;
  logic        link_idle_pclk;
  logic        link_up_pclk;
  logic        link_settled;
  logic        irq_pclk;
  logic        access_phase;
  logic        transfer_error;

  // dclk half
  link_state_t link_state;
  logic        memory_window;
  logic        request_dclk;
  logic        pclk_up_dclk;
  logic        request_idle_seen;
  logic        request_start;
  logic        acknowledge;
  logic        link_idle;
  logic [31:0] response;
  logic        memory_target;
  logic        lane_target;
  logic        top_target;
  logic [5:0]  offset;
  logic        register_write;
  logic [31:0] register_rdata;
  logic [31:0] select_low_word;
  logic [31:0] select_high_word;
  logic [31:0] segment_word;
  logic        irq_dclk;

  // Top registers
  logic        sysref_arm;
  logic        sysref_continuous;
  logic [4:0]  status;
  logic [4:0]  status_events;
  logic [4:0]  status_clear;
  logic [4:0]  irq_enable;
  logic        lane_enable_write;
  logic        play_write;
  logic        sysref_write;
  logic        status_write;
  logic        irq_enable_write;
  logic        lane_enable_clock;
  logic        play_clock;
  logic        irq_enable_clock;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  jtx_sync u_acknowledge_sync (
    .clk      (pclk_root),
    .async_in (acknowledge),
    .sync_out (acknowledge_pclk)
  );

  // The dclk reset is taken from its lclk source, which is defined while
  // dclk is not yet running
  jtx_sync u_link_state_sync (
    .clk      (pclk_root),
    .async_in (drst_lclk_n),
    .sync_out (link_up_pclk)
  );

  // The acknowledge alone does not show an access that the dclk half still
  // performs for a request withdrawn by the APB reset
  jtx_sync u_link_idle_sync (
    .clk      (pclk_root),
    .async_in (link_idle),
    .sync_out (link_idle_pclk)
  );

  jtx_sync u_irq_sync (
    .clk      (pclk_root),
    .async_in (irq_dclk),
    .sync_out (irq_pclk)
  );

  jtx_sync u_request_sync (
    .clk      (dclk_root),
    .async_in (request),
    .sync_out (request_dclk)
  );

  jtx_sync u_pclk_state_sync (
    .clk      (dclk_root),
    .async_in (prst_sync_n),
    .sync_out (pclk_up_dclk)
  );

  // --------------------------------------------------------------------------
  // pclk half
  // --------------------------------------------------------------------------

  assign access_phase   = psel & penable & ~pready;
  assign transfer_error = (pwrite & (pstrb != 4'hF)) | (paddr >= 16'hA100) | ~link_up_pclk
                        | ~link_settled;

  // After a link reset the acknowledge must be seen low once before any
  // access; after an APB reset the slave only waits for it
  always_ff @(posedge pclk_root) begin
    if (!prst_sync_n)
      link_settled <= 1'b1;
    else if (!link_up_pclk)
      link_settled <= 1'b0;
    else if (!acknowledge_pclk)
      link_settled <= 1'b1;
  end

  always_ff @(posedge pclk_root) begin
    if (!prst_sync_n) begin
      request <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'd0;
      irq     <= 1'b0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      irq     <= link_up_pclk & irq_pclk;
      if (!request) begin
        if (access_phase && transfer_error) begin
          pready  <= 1'b1;
          pslverr <= 1'b1;
          prdata  <= 32'd0;
        end else if (access_phase && !acknowledge_pclk && link_idle_pclk) begin
          request <= 1'b1;
        end
      end else if (!link_up_pclk) begin
        request <= 1'b0;
        pready  <= 1'b1;
        pslverr <= 1'b1;
        prdata  <= 32'd0;
      end else if (acknowledge_pclk) begin
        request <= 1'b0;
        pready  <= 1'b1;
        prdata  <= request_write ? 32'd0 : response;
      end
    end
  end

  // Held while the request is up
  always_ff @(posedge pclk_root) begin
    if (!request && access_phase && !transfer_error && !acknowledge_pclk && link_idle_pclk) begin
      request_address <= paddr[15:2];
      request_write   <= pwrite;
      request_wdata   <= pwdata;
    end
  end

  // --------------------------------------------------------------------------
  // dclk half
  // --------------------------------------------------------------------------

  assign request_start = (link_state == IDLE) & request_dclk & request_idle_seen & pclk_up_dclk;

  always_ff @(posedge dclk_root) begin
    if (request_start) begin
      memory_window  <= ~request_address[15];
      access_address <= request_address[14:2];
      access_write   <= request_write;
      access_wdata   <= request_wdata;
    end
  end

  assign memory_target = memory_window;
  assign lane_target   = ~memory_window & (access_address[14:13] == 2'b00);
  assign top_target    = ~memory_window & (access_address[14:8] == 7'h20);

  always_ff @(posedge dclk_root) begin
    if (!drst_top_n) begin
      link_state        <= IDLE;
      acknowledge       <= 1'b0;
      link_idle         <= 1'b1;
      request_idle_seen <= 1'b0;
    end else begin
      if (!request_dclk)
        request_idle_seen <= 1'b1;
      case (link_state)
        IDLE: begin
          if (request_start) begin
            link_state <= DECODE;
            link_idle  <= 1'b0;
          end
        end
        DECODE: begin
          if (memory_target) begin
            link_state <= MEMORY;
          end else if (lane_target) begin
            link_state <= LANE;
          end else begin
            link_state  <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end
        MEMORY: begin
          if (memory_done) begin
            link_state  <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end
        LANE: begin
          if (lane_done) begin
            link_state  <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end
        ACKNOWLEDGE: begin
          if (!request_dclk) begin
            link_state  <= IDLE;
            acknowledge <= 1'b0;
            link_idle   <= 1'b1;
          end
        end
        default: begin
          link_state  <= IDLE;
          acknowledge <= 1'b0;
          link_idle   <= 1'b1;
        end
      endcase
    end
  end

  assign memory_request = (link_state == MEMORY);
  assign lane_request   = (link_state == LANE);

  // Stable while the acknowledge is up
  always_ff @(posedge dclk_root) begin
    if (link_state == DECODE && !memory_target && !lane_target)
      response <= register_rdata;
    else if (memory_request && memory_done)
      response <= memory_rdata;
    else if (lane_request && lane_done)
      response <= lane_rdata;
  end

  // --------------------------------------------------------------------------
  // Top register writes
  // --------------------------------------------------------------------------

  assign offset         = access_address[7:2];
  assign register_write = (link_state == DECODE) & top_target & access_write;

  assign lane_enable_write = register_write & (offset == 6'h01);
  assign play_write        = register_write & (offset == 6'h02);
  assign control_write     = register_write & (offset == 6'h03);
  assign select_low_write  = register_write & (offset == 6'h04);
  assign select_high_write = register_write & (offset == 6'h05);
  assign sysref_write      = register_write & (offset == 6'h06);
  assign status_write      = register_write & (offset == 6'h07);
  assign irq_enable_write  = register_write & (offset == 6'h08);

  // LANE_EN
  jtx_clock_gate u_lane_enable_gate (
    .clk_in      (dclk_root),
    .enable      (lane_enable_write | ~drst_top_n),
    .test_enable (scan_en),
    .clk_out     (lane_enable_clock)
  );

  always_ff @(posedge lane_enable_clock) begin
    if (!drst_top_n)
      lane_enable <= 8'd0;
    else
      lane_enable <= access_wdata[7:0];
  end

  // PLAY_CTRL
  jtx_clock_gate u_play_gate (
    .clk_in      (dclk_root),
    .enable      (play_write | ~drst_top_n),
    .test_enable (scan_en),
    .clk_out     (play_clock)
  );

  always_ff @(posedge play_clock) begin
    if (!drst_top_n) begin
      play         <= 1'b0;
      segment_last <= 3'd0;
    end else begin
      play         <= access_wdata[0];
      segment_last <= access_wdata[6:4];
    end
  end

  // IRQ_EN
  jtx_clock_gate u_irq_enable_gate (
    .clk_in      (dclk_root),
    .enable      (irq_enable_write | ~drst_top_n),
    .test_enable (scan_en),
    .clk_out     (irq_enable_clock)
  );

  always_ff @(posedge irq_enable_clock) begin
    if (!drst_top_n)
      irq_enable <= 5'd0;
    else
      irq_enable <= access_wdata[4:0];
  end

  // SEG0 to SEG7
  for (genvar s = 0; s < 8; s++) begin : segment
    logic       write_strobe;
    logic       entry_clock;
    logic [7:0] entry_start;
    logic       entry_rank;
    logic [7:0] entry_length;
    logic [7:0] entry_repeat;

    assign write_strobe = register_write & (offset == 6'(16 + s));

    jtx_clock_gate u_segment_gate (
      .clk_in      (dclk_root),
      .enable      (write_strobe | ~drst_top_n),
      .test_enable (scan_en),
      .clk_out     (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (!drst_top_n) begin
        entry_start  <= 8'd0;
        entry_rank   <= 1'b0;
        entry_length <= 8'd0;
        entry_repeat <= 8'd0;
      end else begin
        entry_start  <= access_wdata[7:0];
        entry_rank   <= access_wdata[8];
        entry_length <= access_wdata[23:16];
        entry_repeat <= access_wdata[31:24];
      end
    end

    assign segment_start[s]  = entry_start;
    assign segment_rank[s]   = entry_rank;
    assign segment_length[s] = entry_length;
    assign segment_repeat[s] = entry_repeat;
  end

  // SYSREF_CTRL, ARM cleared when an edge is taken
  always_ff @(posedge dclk_root) begin
    if (!drst_top_n) begin
      sysref_arm        <= 1'b0;
      sysref_continuous <= 1'b0;
    end else if (sysref_write) begin
      sysref_arm        <= access_wdata[0];
      sysref_continuous <= access_wdata[1];
    end else if (sysref_taken) begin
      sysref_arm        <= 1'b0;
    end
  end

  assign sysref_enable = sysref_arm | sysref_continuous;

  // STATUS, a new event wins over a clear in the same cycle
  assign status_events = {tx_hold, trigger_seen, realigned, sysref_taken, schedule_error};
  assign status_clear  = status_write ? access_wdata[4:0] : 5'd0;

  always_ff @(posedge dclk_root) begin
    if (!drst_top_n) begin
      status   <= 5'd0;
      irq_dclk <= 1'b0;
    end else begin
      status   <= (status & ~status_clear) | status_events;
      irq_dclk <= |(status & irq_enable);
    end
  end

  // --------------------------------------------------------------------------
  // Top register reads
  // --------------------------------------------------------------------------

  assign select_low_word  = select[7:0];
  assign select_high_word = select[15:8];
  assign segment_word     = {segment_repeat[offset[2:0]], segment_length[offset[2:0]], 7'd0,
                             segment_rank[offset[2:0]], segment_start[offset[2:0]]};

  always_comb begin
    register_rdata = 32'd0;
    if (top_target) begin
      case (offset)
        6'h00: register_rdata = ID_VALUE;
        6'h01: register_rdata = {24'd0, lane_enable};
        6'h02: register_rdata = {25'd0, segment_last, 3'd0, play};
        6'h03: register_rdata = {16'd0, control_enable};
        6'h04: register_rdata = select_low_word;
        6'h05: register_rdata = select_high_word;
        6'h06: register_rdata = {30'd0, sysref_continuous, sysref_arm};
        6'h07: register_rdata = {22'd0, tx_hold, playing, 3'd0, status};
        6'h08: register_rdata = {27'd0, irq_enable};
        6'h10, 6'h11, 6'h12, 6'h13, 6'h14, 6'h15, 6'h16, 6'h17: register_rdata = segment_word;
        default: register_rdata = 32'd0;
      endcase
    end
  end

endmodule
