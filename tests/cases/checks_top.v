// ============================================================================
// checks_top.v
// Small top netlist around eight copies of the small lane
// ============================================================================

module deodar_jtx (lclk, rst_n, sysref, dclk_phase, trigger, pclk, presetn, psel, penable, pwrite,
                   paddr, pwdata, pstrb, pprot, pready, pslverr, prdata, irq, tclk, test_mode,
                   scan_en, scan_in, scan_out, txclk0, txclk1, txclk2, txclk3, txclk4, txclk5,
                   txclk6, txclk7, txrst_n, ser_data0, ser_data1, ser_data2, ser_data3, ser_data4,
                   ser_data5, ser_data6, ser_data7);
  input          lclk;
  input          rst_n;
  input          sysref;
  output         dclk_phase;
  input          trigger;
  input          pclk;
  input          presetn;
  input          psel;
  input          penable;
  input          pwrite;
  input  [15:0]  paddr;
  input  [31:0]  pwdata;
  input  [3:0]   pstrb;
  input  [2:0]   pprot;
  output         pready;
  output         pslverr;
  output [31:0]  prdata;
  output         irq;
  input          tclk;
  input          test_mode;
  input          scan_en;
  input  [35:0]  scan_in;
  output [35:0]  scan_out;
  input          txclk0;
  input          txclk1;
  input          txclk2;
  input          txclk3;
  input          txclk4;
  input          txclk5;
  input          txclk6;
  input          txclk7;
  input          txrst_n;
  output [31:0]  ser_data0;
  output [31:0]  ser_data1;
  output [31:0]  ser_data2;
  output [31:0]  ser_data3;
  output [31:0]  ser_data4;
  output [31:0]  ser_data5;
  output [31:0]  ser_data6;
  output [31:0]  ser_data7;

  wire divider_n, dclk, trigger_n;

  // Divider and dclk buffer
  DFFHQNx1_ASAP7_75t_R \u_clock_reset/divider$_DFF_P_  (.CLK(lclk), .D(divider_n), .QN(divider_n));
  BUFx4_ASAP7_75t_R \u_clock_reset/u_dclk_buf  (.A(divider_n), .Y(dclk));

  // One register in each top domain
  DFFHQNx1_ASAP7_75t_R \u_align/sysref_reg  (.CLK(lclk), .D(sysref), .QN(dclk_phase));
  DFFHQNx1_ASAP7_75t_R \u_align/trigger_reg  (.CLK(dclk), .D(trigger), .QN(trigger_n));
  DFFHQNx1_ASAP7_75t_R \u_apb/request_reg  (.CLK(pclk), .D(psel), .QN(pready));

  // Lanes, their tclk pins on the lclk net. Lane 7's txclk mux is not held by
  // test_mode, so lclk reaches its txclk registers too.
  jtx_lane u_lane0 (.lclk(lclk), .dclk(dclk), .tclk(lclk), .test_mode(test_mode), .scan_en(scan_en),
                     .in_valid(trigger_n), .txclk(txclk0), .ser_data(ser_data0));
  jtx_lane u_lane1 (.lclk(lclk), .dclk(dclk), .tclk(lclk), .test_mode(test_mode), .scan_en(scan_en),
                     .in_valid(trigger_n), .txclk(txclk1), .ser_data(ser_data1));
  jtx_lane u_lane2 (.lclk(lclk), .dclk(dclk), .tclk(lclk), .test_mode(test_mode), .scan_en(scan_en),
                     .in_valid(trigger_n), .txclk(txclk2), .ser_data(ser_data2));
  jtx_lane u_lane3 (.lclk(lclk), .dclk(dclk), .tclk(lclk), .test_mode(test_mode), .scan_en(scan_en),
                     .in_valid(trigger_n), .txclk(txclk3), .ser_data(ser_data3));
  jtx_lane u_lane4 (.lclk(lclk), .dclk(dclk), .tclk(lclk), .test_mode(test_mode), .scan_en(scan_en),
                     .in_valid(trigger_n), .txclk(txclk4), .ser_data(ser_data4));
  jtx_lane u_lane5 (.lclk(lclk), .dclk(dclk), .tclk(lclk), .test_mode(test_mode), .scan_en(scan_en),
                     .in_valid(trigger_n), .txclk(txclk5), .ser_data(ser_data5));
  jtx_lane u_lane6 (.lclk(lclk), .dclk(dclk), .tclk(lclk), .test_mode(test_mode), .scan_en(scan_en),
                     .in_valid(trigger_n), .txclk(txclk6), .ser_data(ser_data6));
  jtx_lane u_lane7 (.lclk(lclk), .dclk(dclk), .tclk(lclk), .test_mode(trigger_n), .scan_en(scan_en),
                     .in_valid(trigger_n), .txclk(txclk7), .ser_data(ser_data7));
endmodule
