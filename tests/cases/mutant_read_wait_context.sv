// ============================================================================
// mutant_read_wait_context.sv
// Stand-ins and cell models for the read_wait mutant proof
// ============================================================================

// Each stand-in keeps the ports of its RTL. Clocks, resets, alignment and the
// lane bus read free values of the miter, shared by both tops. The miter
// drives the lanes' outputs by hierarchical assignments, since the eight
// instances cannot tell themselves apart.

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

  assign lclk_root      = mutant_read_wait_miter.lclk_root;
  assign dclk_root      = mutant_read_wait_miter.dclk;
  assign pclk_root      = mutant_read_wait_miter.pclk_root;
  assign divider        = mutant_read_wait_miter.divider;
  assign dclk_phase     = mutant_read_wait_miter.dclk_phase;
  assign dclk_rise_next = mutant_read_wait_miter.dclk_rise_next;
  assign lrst_sync_n    = mutant_read_wait_miter.lrst_sync_n;
  assign drst_lclk_n    = mutant_read_wait_miter.drst_lclk_n;
  assign link_start     = mutant_read_wait_miter.link_start;
  assign drst_top_n     = mutant_read_wait_miter.drst_top_n;
  assign lane_lrst_n    = mutant_read_wait_miter.lane_lrst_n;
  assign lane_drst_n    = mutant_read_wait_miter.lane_drst_n;
  assign prst_sync_n    = mutant_read_wait_miter.prst_sync_n;
  assign txrst_dclk_n   = mutant_read_wait_miter.txrst_dclk_n;

endmodule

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

  assign phase_hold_request = mutant_read_wait_miter.phase_hold_request;
  assign align_dclk         = mutant_read_wait_miter.align_dclk;
  assign align_lclk         = mutant_read_wait_miter.align_lclk;
  assign trigger_dclk       = mutant_read_wait_miter.trigger_dclk;
  assign trigger_lclk       = mutant_read_wait_miter.trigger_lclk;
  assign ready_next         = mutant_read_wait_miter.ready_next;
  assign sysref_taken       = mutant_read_wait_miter.sysref_taken;
  assign realigned          = mutant_read_wait_miter.realigned;
  assign trigger_seen       = mutant_read_wait_miter.trigger_seen;
  assign schedule_error     = mutant_read_wait_miter.schedule_error;

endmodule

module jtx_lane_bus (
  input  logic             dclk_root,
  input  logic             drst_top_n,
  input  logic             request,
  input  logic [2:0]       lane,
  input  logic [7:0]       address,
  input  logic             write,
  input  logic [31:0]      wdata,
  output logic             done,
  output logic [31:0]      rdata,
  output logic [7:0]       cfg_req,
  output logic             cfg_write,
  output logic [7:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [7:0]       cfg_ack,
  input  logic [7:0][31:0] cfg_rdata
);

  assign done      = mutant_read_wait_miter.lane_done;
  assign rdata     = mutant_read_wait_miter.lane_rdata;
  assign cfg_req   = mutant_read_wait_miter.cfg_req;
  assign cfg_write = mutant_read_wait_miter.cfg_write;
  assign cfg_addr  = mutant_read_wait_miter.cfg_addr;
  assign cfg_wdata = mutant_read_wait_miter.cfg_wdata;

endmodule

module jtx_lane #(
  parameter int MASK_DEPTH = 21
) (
  input  logic        lclk,
  input  logic        dclk,
  input  logic        tclk,
  input  logic        lrst_n,
  input  logic        drst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output wire  [3:0]  scan_out,
  input  logic [63:0] in_data,
  input  logic        in_valid,
  output wire         in_ready,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        align_dclk,
  input  logic        align_lclk,
  input  logic        trigger_dclk,
  input  logic        trigger_lclk,
  input  logic        txclk,
  input  logic        txrst_n,
  output wire  [31:0] ser_data
);

endmodule

// ============================================================================
// Cells
// ============================================================================

// Sample macro. Its read port is modelled in the miter, which drives rd_out.
module fakeram_256x64 (
  output wire  [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

endmodule

// Latch open while CLK is low, as in the ICG cell
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable;

  always_latch begin
    if (!CLK)
      enable = ENA | SE;
  end

  assign GCLK = CLK & enable;

endmodule
