// ============================================================================
// deodar_jtx.sv
// Deodar-JTX top level with eight lanes
// ============================================================================

module deodar_jtx (
  input  logic        lclk,
  input  logic        rst_n,
  input  logic        sysref,
  output logic        dclk_phase,
  input  logic        trigger,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  output logic        pready,
  output logic        pslverr,
  output logic [31:0] prdata,
  output logic        irq,
  input  logic        tclk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out,
  input  logic        txclk0,
  input  logic        txclk1,
  input  logic        txclk2,
  input  logic        txclk3,
  input  logic        txclk4,
  input  logic        txclk5,
  input  logic        txclk6,
  input  logic        txclk7,
  input  logic        txrst_n,
  output logic [31:0] ser_data0,
  output logic [31:0] ser_data1,
  output logic [31:0] ser_data2,
  output logic [31:0] ser_data3,
  output logic [31:0] ser_data4,
  output logic [31:0] ser_data5,
  output logic [31:0] ser_data6,
  output logic [31:0] ser_data7
);

  // Clocks and resets
  logic              lclk_root;
  logic              dclk_root;
  logic              pclk_root;
  logic              divider;
  logic              dclk_rise_next;
  logic              phase_hold_request;
  logic              lrst_sync_n;
  logic              drst_lclk_n;
  logic              drst_top_n;
  logic              link_start;
  logic              lane_lrst_n;
  logic              lane_drst_n;
  logic              prst_sync_n;
  logic              txrst_dclk_n;

  // Alignment and schedule
  logic              align_dclk;
  logic              align_lclk;
  logic              trigger_dclk;
  logic              trigger_lclk;
  logic              ready_next;
  logic              sysref_taken;
  logic              realigned;
  logic              trigger_seen;
  logic              schedule_error;

  // Registers
  logic [14:2]       access_address;
  logic              access_write;
  logic [31:0]       access_wdata;
  logic              memory_request;
  logic              memory_done;
  logic [31:0]       memory_rdata;
  logic              lane_request;
  logic              lane_done;
  logic [31:0]       lane_rdata;
  logic [7:0]        lane_enable;
  logic              play;
  logic [2:0]        segment_last;
  logic [7:0][7:0]   segment_start;
  logic [7:0]        segment_rank;
  logic [7:0][7:0]   segment_length;
  logic [7:0][7:0]   segment_repeat;
  logic              sysref_enable;
  logic              select_low_write;
  logic              select_high_write;
  logic              control_write;
  logic [15:0][3:0]  select;
  logic [15:0]       control_enable;

  // Playback
  logic              read_enable;
  logic              read_rank;
  logic [7:0]        read_row;
  logic              macro_rank;
  logic              advance;
  logic              read_valid;
  logic              read_first;
  logic [15:0][31:0] read_pairs;
  logic [7:0]        lane_active;
  logic              playing;
  logic              tx_hold;

  // Lanes
  logic [7:0][63:0]  lane_data;
  logic [7:0]        lane_valid;
  logic [7:0]        lane_ready;
  logic [7:0]        cfg_req;
  logic              cfg_write;
  logic [7:0]        cfg_addr;
  logic [31:0]       cfg_wdata;
  logic [7:0]        cfg_ack;
  logic [7:0][31:0]  cfg_rdata;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  jtx_clock_reset u_clock_reset (
    .lclk               (lclk),
    .pclk               (pclk),
    .tclk               (tclk),
    .test_mode          (test_mode),
    .rst_n              (rst_n),
    .presetn            (presetn),
    .txrst_n            (txrst_n),
    .phase_hold_request (phase_hold_request),
    .lclk_root          (lclk_root),
    .dclk_root          (dclk_root),
    .pclk_root          (pclk_root),
    .divider            (divider),
    .dclk_phase         (dclk_phase),
    .dclk_rise_next     (dclk_rise_next),
    .lrst_sync_n        (lrst_sync_n),
    .drst_lclk_n        (drst_lclk_n),
    .link_start         (link_start),
    .drst_top_n         (drst_top_n),
    .lane_lrst_n        (lane_lrst_n),
    .lane_drst_n        (lane_drst_n),
    .prst_sync_n        (prst_sync_n),
    .txrst_dclk_n       (txrst_dclk_n)
  );

  // --------------------------------------------------------------------------
  // Alignment, trigger and schedule
  // --------------------------------------------------------------------------

  jtx_align u_align (
    .lclk_root          (lclk_root),
    .dclk_root          (dclk_root),
    .lrst_sync_n        (lrst_sync_n),
    .drst_lclk_n        (drst_lclk_n),
    .drst_top_n         (drst_top_n),
    .lane_drst_n        (lane_drst_n),
    .sysref             (sysref),
    .trigger            (trigger),
    .divider            (divider),
    .dclk_rise_next     (dclk_rise_next),
    .link_start         (link_start),
    .sysref_enable      (sysref_enable),
    .lane_enable        (lane_active),
    .lane_ready         (lane_ready),
    .phase_hold_request (phase_hold_request),
    .align_dclk         (align_dclk),
    .align_lclk         (align_lclk),
    .trigger_dclk       (trigger_dclk),
    .trigger_lclk       (trigger_lclk),
    .ready_next         (ready_next),
    .sysref_taken       (sysref_taken),
    .realigned          (realigned),
    .trigger_seen       (trigger_seen),
    .schedule_error     (schedule_error)
  );

  // --------------------------------------------------------------------------
  // APB and top registers
  // --------------------------------------------------------------------------

  jtx_apb u_apb (
    .pclk_root         (pclk_root),
    .prst_sync_n       (prst_sync_n),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .pstrb             (pstrb),
    .pready            (pready),
    .pslverr           (pslverr),
    .prdata            (prdata),
    .irq               (irq),
    .drst_lclk_n       (drst_lclk_n),
    .dclk_root         (dclk_root),
    .drst_top_n        (drst_top_n),
    .scan_en           (scan_en),
    .access_address    (access_address),
    .access_write      (access_write),
    .access_wdata      (access_wdata),
    .memory_request    (memory_request),
    .memory_done       (memory_done),
    .memory_rdata      (memory_rdata),
    .lane_request      (lane_request),
    .lane_done         (lane_done),
    .lane_rdata        (lane_rdata),
    .lane_enable       (lane_enable),
    .play              (play),
    .segment_last      (segment_last),
    .segment_start     (segment_start),
    .segment_rank      (segment_rank),
    .segment_length    (segment_length),
    .segment_repeat    (segment_repeat),
    .sysref_enable     (sysref_enable),
    .select_low_write  (select_low_write),
    .select_high_write (select_high_write),
    .control_write     (control_write),
    .select            (select),
    .control_enable    (control_enable),
    .schedule_error    (schedule_error),
    .sysref_taken      (sysref_taken),
    .realigned         (realigned),
    .trigger_seen      (trigger_seen),
    .tx_hold           (tx_hold),
    .playing           (playing)
  );

  jtx_lane_bus u_lane_bus (
    .dclk_root  (dclk_root),
    .drst_top_n (drst_top_n),
    .request    (lane_request),
    .lane       (access_address[12:10]),
    .address    (access_address[9:2]),
    .write      (access_write),
    .wdata      (access_wdata),
    .done       (lane_done),
    .rdata      (lane_rdata),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata)
  );

  // --------------------------------------------------------------------------
  // Sample path
  // --------------------------------------------------------------------------

  jtx_playback u_playback (
    .dclk_root      (dclk_root),
    .drst_top_n     (drst_top_n),
    .scan_en        (scan_en),
    .play           (play),
    .segment_last   (segment_last),
    .lane_enable    (lane_enable),
    .segment_start  (segment_start),
    .segment_rank   (segment_rank),
    .segment_length (segment_length),
    .segment_repeat (segment_repeat),
    .txrst_dclk_n   (txrst_dclk_n),
    .ready_next     (ready_next),
    .lane_ready     (lane_ready),
    .read_enable    (read_enable),
    .read_rank      (read_rank),
    .read_row       (read_row),
    .macro_rank     (macro_rank),
    .advance        (advance),
    .read_valid     (read_valid),
    .read_first     (read_first),
    .lane_active    (lane_active),
    .playing        (playing),
    .tx_hold        (tx_hold)
  );

  jtx_sample_memory u_sample_memory (
    .dclk_root      (dclk_root),
    .drst_top_n     (drst_top_n),
    .scan_en        (scan_en),
    .read_enable    (read_enable),
    .read_rank      (read_rank),
    .read_row       (read_row),
    .macro_rank     (macro_rank),
    .advance        (advance),
    .read_pairs     (read_pairs),
    .access_request (memory_request),
    .access_write   (access_write),
    .access_address (access_address[14:2]),
    .access_wdata   (access_wdata),
    .access_done    (memory_done),
    .access_rdata   (memory_rdata)
  );

  jtx_crossbar u_crossbar (
    .dclk_root         (dclk_root),
    .drst_top_n        (drst_top_n),
    .scan_en           (scan_en),
    .config_wdata      (access_wdata),
    .select_low_write  (select_low_write),
    .select_high_write (select_high_write),
    .control_write     (control_write),
    .select            (select),
    .control_enable    (control_enable),
    .read_pairs        (read_pairs),
    .read_valid        (read_valid),
    .read_first        (read_first),
    .advance           (advance),
    .play              (play),
    .lane_active       (lane_active),
    .lane_data         (lane_data),
    .lane_valid        (lane_valid)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  // Each lane's tclk pin takes lclk_root, which carries tclk in test mode, so
  // that the test clock reaches it with the latency of the lane's lclk pin. In
  // function the lane's txclk mux selects txclk and leaves this pin unused.
  jtx_lane u_lane0 (
    .lclk         (lclk_root),
    .dclk         (dclk_root),
    .tclk         (lclk_root),
    .lrst_n       (lane_lrst_n),
    .drst_n       (lane_drst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .in_data      (lane_data[0]),
    .in_valid     (lane_valid[0]),
    .in_ready     (lane_ready[0]),
    .cfg_req      (cfg_req[0]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[0]),
    .cfg_rdata    (cfg_rdata[0]),
    .align_dclk   (align_dclk),
    .align_lclk   (align_lclk),
    .trigger_dclk (trigger_dclk),
    .trigger_lclk (trigger_lclk),
    .txclk        (txclk0),
    .txrst_n      (txrst_n),
    .ser_data     (ser_data0)
  );

  jtx_lane u_lane1 (
    .lclk         (lclk_root),
    .dclk         (dclk_root),
    .tclk         (lclk_root),
    .lrst_n       (lane_lrst_n),
    .drst_n       (lane_drst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .in_data      (lane_data[1]),
    .in_valid     (lane_valid[1]),
    .in_ready     (lane_ready[1]),
    .cfg_req      (cfg_req[1]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[1]),
    .cfg_rdata    (cfg_rdata[1]),
    .align_dclk   (align_dclk),
    .align_lclk   (align_lclk),
    .trigger_dclk (trigger_dclk),
    .trigger_lclk (trigger_lclk),
    .txclk        (txclk1),
    .txrst_n      (txrst_n),
    .ser_data     (ser_data1)
  );

  jtx_lane u_lane2 (
    .lclk         (lclk_root),
    .dclk         (dclk_root),
    .tclk         (lclk_root),
    .lrst_n       (lane_lrst_n),
    .drst_n       (lane_drst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .in_data      (lane_data[2]),
    .in_valid     (lane_valid[2]),
    .in_ready     (lane_ready[2]),
    .cfg_req      (cfg_req[2]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[2]),
    .cfg_rdata    (cfg_rdata[2]),
    .align_dclk   (align_dclk),
    .align_lclk   (align_lclk),
    .trigger_dclk (trigger_dclk),
    .trigger_lclk (trigger_lclk),
    .txclk        (txclk2),
    .txrst_n      (txrst_n),
    .ser_data     (ser_data2)
  );

  jtx_lane u_lane3 (
    .lclk         (lclk_root),
    .dclk         (dclk_root),
    .tclk         (lclk_root),
    .lrst_n       (lane_lrst_n),
    .drst_n       (lane_drst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .in_data      (lane_data[3]),
    .in_valid     (lane_valid[3]),
    .in_ready     (lane_ready[3]),
    .cfg_req      (cfg_req[3]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[3]),
    .cfg_rdata    (cfg_rdata[3]),
    .align_dclk   (align_dclk),
    .align_lclk   (align_lclk),
    .trigger_dclk (trigger_dclk),
    .trigger_lclk (trigger_lclk),
    .txclk        (txclk3),
    .txrst_n      (txrst_n),
    .ser_data     (ser_data3)
  );

  jtx_lane u_lane4 (
    .lclk         (lclk_root),
    .dclk         (dclk_root),
    .tclk         (lclk_root),
    .lrst_n       (lane_lrst_n),
    .drst_n       (lane_drst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16]),
    .in_data      (lane_data[4]),
    .in_valid     (lane_valid[4]),
    .in_ready     (lane_ready[4]),
    .cfg_req      (cfg_req[4]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[4]),
    .cfg_rdata    (cfg_rdata[4]),
    .align_dclk   (align_dclk),
    .align_lclk   (align_lclk),
    .trigger_dclk (trigger_dclk),
    .trigger_lclk (trigger_lclk),
    .txclk        (txclk4),
    .txrst_n      (txrst_n),
    .ser_data     (ser_data4)
  );

  jtx_lane u_lane5 (
    .lclk         (lclk_root),
    .dclk         (dclk_root),
    .tclk         (lclk_root),
    .lrst_n       (lane_lrst_n),
    .drst_n       (lane_drst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (scan_out[23:20]),
    .in_data      (lane_data[5]),
    .in_valid     (lane_valid[5]),
    .in_ready     (lane_ready[5]),
    .cfg_req      (cfg_req[5]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[5]),
    .cfg_rdata    (cfg_rdata[5]),
    .align_dclk   (align_dclk),
    .align_lclk   (align_lclk),
    .trigger_dclk (trigger_dclk),
    .trigger_lclk (trigger_lclk),
    .txclk        (txclk5),
    .txrst_n      (txrst_n),
    .ser_data     (ser_data5)
  );

  jtx_lane u_lane6 (
    .lclk         (lclk_root),
    .dclk         (dclk_root),
    .tclk         (lclk_root),
    .lrst_n       (lane_lrst_n),
    .drst_n       (lane_drst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (scan_out[27:24]),
    .in_data      (lane_data[6]),
    .in_valid     (lane_valid[6]),
    .in_ready     (lane_ready[6]),
    .cfg_req      (cfg_req[6]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[6]),
    .cfg_rdata    (cfg_rdata[6]),
    .align_dclk   (align_dclk),
    .align_lclk   (align_lclk),
    .trigger_dclk (trigger_dclk),
    .trigger_lclk (trigger_lclk),
    .txclk        (txclk6),
    .txrst_n      (txrst_n),
    .ser_data     (ser_data6)
  );

  jtx_lane u_lane7 (
    .lclk         (lclk_root),
    .dclk         (dclk_root),
    .tclk         (lclk_root),
    .lrst_n       (lane_lrst_n),
    .drst_n       (lane_drst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (scan_out[31:28]),
    .in_data      (lane_data[7]),
    .in_valid     (lane_valid[7]),
    .in_ready     (lane_ready[7]),
    .cfg_req      (cfg_req[7]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[7]),
    .cfg_rdata    (cfg_rdata[7]),
    .align_dclk   (align_dclk),
    .align_lclk   (align_lclk),
    .trigger_dclk (trigger_dclk),
    .trigger_lclk (trigger_lclk),
    .txclk        (txclk7),
    .txrst_n      (txrst_n),
    .ser_data     (ser_data7)
  );

  // The top's own chains are stitched by the flow
  assign scan_out[35:32] = 4'd0;

endmodule
