// ============================================================================
// checks_lane.v
// Small lane netlist that breaks every lane check
// ============================================================================

module jtx_lane (lclk, dclk, tclk, lrst_n, drst_n, test_mode, scan_en, scan_in, scan_out,
                 in_data, in_valid, in_ready, cfg_req, cfg_write, cfg_addr, cfg_wdata, cfg_ack,
                 cfg_rdata, align_dclk, align_lclk, trigger_dclk, trigger_lclk, txclk, txrst_n,
                 ser_data);
  input         lclk;
  input         dclk;
  input         tclk;
  input         lrst_n;
  input         drst_n;
  input         test_mode;
  input         scan_en;
  input  [3:0]  scan_in;
  output [3:0]  scan_out;
  input  [63:0] in_data;
  input         in_valid;
  output        in_ready;
  input         cfg_req;
  input         cfg_write;
  input  [7:0]  cfg_addr;
  input  [31:0] cfg_wdata;
  output        cfg_ack;
  output [31:0] cfg_rdata;
  input         align_dclk;
  input         align_lclk;
  input         trigger_dclk;
  input         trigger_lclk;
  input         txclk;
  input         txrst_n;
  output [31:0] ser_data;

  wire [40:0] lclk_delay;
  wire [30:0] hold_chain;
  wire [8:0]  delay_chain;
  wire [40:0] slvt_chain;
  wire [10:0] txclk_delay;
  wire launch_n, capture_n, early_n, late_n, test_mode_n, txclk_root;

  // lclk of the late registers, 40 buffers behind the pin
  BUFx2_ASAP7_75t_R lclk_delay_0 (.A(lclk), .Y(lclk_delay[1]));
  BUFx2_ASAP7_75t_R lclk_delay_1 (.A(lclk_delay[1]), .Y(lclk_delay[2]));
  BUFx2_ASAP7_75t_R lclk_delay_2 (.A(lclk_delay[2]), .Y(lclk_delay[3]));
  BUFx2_ASAP7_75t_R lclk_delay_3 (.A(lclk_delay[3]), .Y(lclk_delay[4]));
  BUFx2_ASAP7_75t_R lclk_delay_4 (.A(lclk_delay[4]), .Y(lclk_delay[5]));
  BUFx2_ASAP7_75t_R lclk_delay_5 (.A(lclk_delay[5]), .Y(lclk_delay[6]));
  BUFx2_ASAP7_75t_R lclk_delay_6 (.A(lclk_delay[6]), .Y(lclk_delay[7]));
  BUFx2_ASAP7_75t_R lclk_delay_7 (.A(lclk_delay[7]), .Y(lclk_delay[8]));
  BUFx2_ASAP7_75t_R lclk_delay_8 (.A(lclk_delay[8]), .Y(lclk_delay[9]));
  BUFx2_ASAP7_75t_R lclk_delay_9 (.A(lclk_delay[9]), .Y(lclk_delay[10]));
  BUFx2_ASAP7_75t_R lclk_delay_10 (.A(lclk_delay[10]), .Y(lclk_delay[11]));
  BUFx2_ASAP7_75t_R lclk_delay_11 (.A(lclk_delay[11]), .Y(lclk_delay[12]));
  BUFx2_ASAP7_75t_R lclk_delay_12 (.A(lclk_delay[12]), .Y(lclk_delay[13]));
  BUFx2_ASAP7_75t_R lclk_delay_13 (.A(lclk_delay[13]), .Y(lclk_delay[14]));
  BUFx2_ASAP7_75t_R lclk_delay_14 (.A(lclk_delay[14]), .Y(lclk_delay[15]));
  BUFx2_ASAP7_75t_R lclk_delay_15 (.A(lclk_delay[15]), .Y(lclk_delay[16]));
  BUFx2_ASAP7_75t_R lclk_delay_16 (.A(lclk_delay[16]), .Y(lclk_delay[17]));
  BUFx2_ASAP7_75t_R lclk_delay_17 (.A(lclk_delay[17]), .Y(lclk_delay[18]));
  BUFx2_ASAP7_75t_R lclk_delay_18 (.A(lclk_delay[18]), .Y(lclk_delay[19]));
  BUFx2_ASAP7_75t_R lclk_delay_19 (.A(lclk_delay[19]), .Y(lclk_delay[20]));
  BUFx2_ASAP7_75t_R lclk_delay_20 (.A(lclk_delay[20]), .Y(lclk_delay[21]));
  BUFx2_ASAP7_75t_R lclk_delay_21 (.A(lclk_delay[21]), .Y(lclk_delay[22]));
  BUFx2_ASAP7_75t_R lclk_delay_22 (.A(lclk_delay[22]), .Y(lclk_delay[23]));
  BUFx2_ASAP7_75t_R lclk_delay_23 (.A(lclk_delay[23]), .Y(lclk_delay[24]));
  BUFx2_ASAP7_75t_R lclk_delay_24 (.A(lclk_delay[24]), .Y(lclk_delay[25]));
  BUFx2_ASAP7_75t_R lclk_delay_25 (.A(lclk_delay[25]), .Y(lclk_delay[26]));
  BUFx2_ASAP7_75t_R lclk_delay_26 (.A(lclk_delay[26]), .Y(lclk_delay[27]));
  BUFx2_ASAP7_75t_R lclk_delay_27 (.A(lclk_delay[27]), .Y(lclk_delay[28]));
  BUFx2_ASAP7_75t_R lclk_delay_28 (.A(lclk_delay[28]), .Y(lclk_delay[29]));
  BUFx2_ASAP7_75t_R lclk_delay_29 (.A(lclk_delay[29]), .Y(lclk_delay[30]));
  BUFx2_ASAP7_75t_R lclk_delay_30 (.A(lclk_delay[30]), .Y(lclk_delay[31]));
  BUFx2_ASAP7_75t_R lclk_delay_31 (.A(lclk_delay[31]), .Y(lclk_delay[32]));
  BUFx2_ASAP7_75t_R lclk_delay_32 (.A(lclk_delay[32]), .Y(lclk_delay[33]));
  BUFx2_ASAP7_75t_R lclk_delay_33 (.A(lclk_delay[33]), .Y(lclk_delay[34]));
  BUFx2_ASAP7_75t_R lclk_delay_34 (.A(lclk_delay[34]), .Y(lclk_delay[35]));
  BUFx2_ASAP7_75t_R lclk_delay_35 (.A(lclk_delay[35]), .Y(lclk_delay[36]));
  BUFx2_ASAP7_75t_R lclk_delay_36 (.A(lclk_delay[36]), .Y(lclk_delay[37]));
  BUFx2_ASAP7_75t_R lclk_delay_37 (.A(lclk_delay[37]), .Y(lclk_delay[38]));
  BUFx2_ASAP7_75t_R lclk_delay_38 (.A(lclk_delay[38]), .Y(lclk_delay[39]));
  BUFx2_ASAP7_75t_R lclk_delay_39 (.A(lclk_delay[39]), .Y(lclk_delay[40]));

  // Crossing pair far apart, and a hold miss from the early to the late register
  DFFHQNx1_ASAP7_75t_L \u_crossing/launch_reg  (.CLK(dclk), .D(in_valid), .QN(launch_n));
  DFFHQNx1_ASAP7_75t_L \u_crossing/capture_reg  (.CLK(lclk_delay[40]), .D(launch_n), .QN(capture_n));
  DFFHQNx1_ASAP7_75t_L \u_block/early_reg  (.CLK(lclk), .D(capture_n), .QN(early_n));
  DFFHQNx1_ASAP7_75t_L \u_block/late_reg  (.CLK(lclk_delay[40]), .D(early_n), .QN(late_n));
  DFFHQNx1_ASAP7_75t_L \u_block/dclk_reg  (.CLK(dclk), .D(late_n), .QN(in_ready));
  DFFHQNx1_ASAP7_75t_L \u_phase_fifo/out_reg  (.CLK(txclk_root), .D(late_n), .QN(ser_data[0]));

  // txclk root mux as the lane builds it, its tclk input on the lclk net at the top
  INVx1_ASAP7_75t_R \u_txclk_mux/u_sel_inv  (.A(test_mode), .Y(test_mode_n));
  AO22x2_ASAP7_75t_R \u_txclk_mux/u_mux  (.A1(txclk), .A2(test_mode_n), .B1(tclk), .B2(test_mode), .Y(txclk_root));

  // txclk of the late register, 10 buffers behind the root
  BUFx2_ASAP7_75t_R txclk_delay_0 (.A(txclk_root), .Y(txclk_delay[1]));
  BUFx2_ASAP7_75t_R txclk_delay_1 (.A(txclk_delay[1]), .Y(txclk_delay[2]));
  BUFx2_ASAP7_75t_R txclk_delay_2 (.A(txclk_delay[2]), .Y(txclk_delay[3]));
  BUFx2_ASAP7_75t_R txclk_delay_3 (.A(txclk_delay[3]), .Y(txclk_delay[4]));
  BUFx2_ASAP7_75t_R txclk_delay_4 (.A(txclk_delay[4]), .Y(txclk_delay[5]));
  BUFx2_ASAP7_75t_R txclk_delay_5 (.A(txclk_delay[5]), .Y(txclk_delay[6]));
  BUFx2_ASAP7_75t_R txclk_delay_6 (.A(txclk_delay[6]), .Y(txclk_delay[7]));
  BUFx2_ASAP7_75t_R txclk_delay_7 (.A(txclk_delay[7]), .Y(txclk_delay[8]));
  BUFx2_ASAP7_75t_R txclk_delay_8 (.A(txclk_delay[8]), .Y(txclk_delay[9]));
  BUFx2_ASAP7_75t_R txclk_delay_9 (.A(txclk_delay[9]), .Y(txclk_delay[10]));
  DFFHQNx1_ASAP7_75t_L \u_phase_fifo/late_reg  (.CLK(txclk_delay[10]), .D(late_n), .QN(ser_data[1]));

  // Hold buffers as the repair names them
  BUFx2_ASAP7_75t_R hold1 (.A(align_lclk), .Y(hold_chain[1]));
  BUFx2_ASAP7_75t_R hold2 (.A(hold_chain[1]), .Y(hold_chain[2]));
  BUFx2_ASAP7_75t_R hold3 (.A(hold_chain[2]), .Y(hold_chain[3]));
  BUFx2_ASAP7_75t_R hold4 (.A(hold_chain[3]), .Y(hold_chain[4]));
  BUFx2_ASAP7_75t_R hold5 (.A(hold_chain[4]), .Y(hold_chain[5]));
  BUFx2_ASAP7_75t_R hold6 (.A(hold_chain[5]), .Y(hold_chain[6]));
  BUFx2_ASAP7_75t_R hold7 (.A(hold_chain[6]), .Y(hold_chain[7]));
  BUFx2_ASAP7_75t_R hold8 (.A(hold_chain[7]), .Y(hold_chain[8]));
  BUFx2_ASAP7_75t_R hold9 (.A(hold_chain[8]), .Y(hold_chain[9]));
  BUFx2_ASAP7_75t_R hold10 (.A(hold_chain[9]), .Y(hold_chain[10]));
  BUFx2_ASAP7_75t_R hold11 (.A(hold_chain[10]), .Y(hold_chain[11]));
  BUFx2_ASAP7_75t_R hold12 (.A(hold_chain[11]), .Y(hold_chain[12]));
  BUFx2_ASAP7_75t_R hold13 (.A(hold_chain[12]), .Y(hold_chain[13]));
  BUFx2_ASAP7_75t_R hold14 (.A(hold_chain[13]), .Y(hold_chain[14]));
  BUFx2_ASAP7_75t_R hold15 (.A(hold_chain[14]), .Y(hold_chain[15]));
  BUFx2_ASAP7_75t_R hold16 (.A(hold_chain[15]), .Y(hold_chain[16]));
  BUFx2_ASAP7_75t_R hold17 (.A(hold_chain[16]), .Y(hold_chain[17]));
  BUFx2_ASAP7_75t_R hold18 (.A(hold_chain[17]), .Y(hold_chain[18]));
  BUFx2_ASAP7_75t_R hold19 (.A(hold_chain[18]), .Y(hold_chain[19]));
  BUFx2_ASAP7_75t_R hold20 (.A(hold_chain[19]), .Y(hold_chain[20]));
  BUFx2_ASAP7_75t_R hold21 (.A(hold_chain[20]), .Y(hold_chain[21]));
  BUFx2_ASAP7_75t_R hold22 (.A(hold_chain[21]), .Y(hold_chain[22]));
  BUFx2_ASAP7_75t_R hold23 (.A(hold_chain[22]), .Y(hold_chain[23]));
  BUFx2_ASAP7_75t_R hold24 (.A(hold_chain[23]), .Y(hold_chain[24]));
  BUFx2_ASAP7_75t_R hold25 (.A(hold_chain[24]), .Y(hold_chain[25]));
  BUFx2_ASAP7_75t_R hold26 (.A(hold_chain[25]), .Y(hold_chain[26]));
  BUFx2_ASAP7_75t_R hold27 (.A(hold_chain[26]), .Y(hold_chain[27]));
  BUFx2_ASAP7_75t_R hold28 (.A(hold_chain[27]), .Y(hold_chain[28]));
  BUFx2_ASAP7_75t_R hold29 (.A(hold_chain[28]), .Y(hold_chain[29]));
  BUFx2_ASAP7_75t_R hold30 (.A(hold_chain[29]), .Y(cfg_ack));

  // Delay cells
  HB1xp67_ASAP7_75t_R delay_0 (.A(trigger_lclk), .Y(delay_chain[1]));
  HB1xp67_ASAP7_75t_R delay_1 (.A(delay_chain[1]), .Y(delay_chain[2]));
  HB1xp67_ASAP7_75t_R delay_2 (.A(delay_chain[2]), .Y(delay_chain[3]));
  HB1xp67_ASAP7_75t_R delay_3 (.A(delay_chain[3]), .Y(delay_chain[4]));
  HB1xp67_ASAP7_75t_R delay_4 (.A(delay_chain[4]), .Y(delay_chain[5]));
  HB1xp67_ASAP7_75t_R delay_5 (.A(delay_chain[5]), .Y(delay_chain[6]));
  HB1xp67_ASAP7_75t_R delay_6 (.A(delay_chain[6]), .Y(delay_chain[7]));
  HB1xp67_ASAP7_75t_R delay_7 (.A(delay_chain[7]), .Y(cfg_rdata[0]));

  // SLVT cells
  INVx1_ASAP7_75t_SL slvt_0 (.A(trigger_dclk), .Y(slvt_chain[1]));
  INVx1_ASAP7_75t_SL slvt_1 (.A(slvt_chain[1]), .Y(slvt_chain[2]));
  INVx1_ASAP7_75t_SL slvt_2 (.A(slvt_chain[2]), .Y(slvt_chain[3]));
  INVx1_ASAP7_75t_SL slvt_3 (.A(slvt_chain[3]), .Y(slvt_chain[4]));
  INVx1_ASAP7_75t_SL slvt_4 (.A(slvt_chain[4]), .Y(slvt_chain[5]));
  INVx1_ASAP7_75t_SL slvt_5 (.A(slvt_chain[5]), .Y(slvt_chain[6]));
  INVx1_ASAP7_75t_SL slvt_6 (.A(slvt_chain[6]), .Y(slvt_chain[7]));
  INVx1_ASAP7_75t_SL slvt_7 (.A(slvt_chain[7]), .Y(slvt_chain[8]));
  INVx1_ASAP7_75t_SL slvt_8 (.A(slvt_chain[8]), .Y(slvt_chain[9]));
  INVx1_ASAP7_75t_SL slvt_9 (.A(slvt_chain[9]), .Y(slvt_chain[10]));
  INVx1_ASAP7_75t_SL slvt_10 (.A(slvt_chain[10]), .Y(slvt_chain[11]));
  INVx1_ASAP7_75t_SL slvt_11 (.A(slvt_chain[11]), .Y(slvt_chain[12]));
  INVx1_ASAP7_75t_SL slvt_12 (.A(slvt_chain[12]), .Y(slvt_chain[13]));
  INVx1_ASAP7_75t_SL slvt_13 (.A(slvt_chain[13]), .Y(slvt_chain[14]));
  INVx1_ASAP7_75t_SL slvt_14 (.A(slvt_chain[14]), .Y(slvt_chain[15]));
  INVx1_ASAP7_75t_SL slvt_15 (.A(slvt_chain[15]), .Y(slvt_chain[16]));
  INVx1_ASAP7_75t_SL slvt_16 (.A(slvt_chain[16]), .Y(slvt_chain[17]));
  INVx1_ASAP7_75t_SL slvt_17 (.A(slvt_chain[17]), .Y(slvt_chain[18]));
  INVx1_ASAP7_75t_SL slvt_18 (.A(slvt_chain[18]), .Y(slvt_chain[19]));
  INVx1_ASAP7_75t_SL slvt_19 (.A(slvt_chain[19]), .Y(slvt_chain[20]));
  INVx1_ASAP7_75t_SL slvt_20 (.A(slvt_chain[20]), .Y(slvt_chain[21]));
  INVx1_ASAP7_75t_SL slvt_21 (.A(slvt_chain[21]), .Y(slvt_chain[22]));
  INVx1_ASAP7_75t_SL slvt_22 (.A(slvt_chain[22]), .Y(slvt_chain[23]));
  INVx1_ASAP7_75t_SL slvt_23 (.A(slvt_chain[23]), .Y(slvt_chain[24]));
  INVx1_ASAP7_75t_SL slvt_24 (.A(slvt_chain[24]), .Y(slvt_chain[25]));
  INVx1_ASAP7_75t_SL slvt_25 (.A(slvt_chain[25]), .Y(slvt_chain[26]));
  INVx1_ASAP7_75t_SL slvt_26 (.A(slvt_chain[26]), .Y(slvt_chain[27]));
  INVx1_ASAP7_75t_SL slvt_27 (.A(slvt_chain[27]), .Y(slvt_chain[28]));
  INVx1_ASAP7_75t_SL slvt_28 (.A(slvt_chain[28]), .Y(slvt_chain[29]));
  INVx1_ASAP7_75t_SL slvt_29 (.A(slvt_chain[29]), .Y(slvt_chain[30]));
  INVx1_ASAP7_75t_SL slvt_30 (.A(slvt_chain[30]), .Y(slvt_chain[31]));
  INVx1_ASAP7_75t_SL slvt_31 (.A(slvt_chain[31]), .Y(slvt_chain[32]));
  INVx1_ASAP7_75t_SL slvt_32 (.A(slvt_chain[32]), .Y(slvt_chain[33]));
  INVx1_ASAP7_75t_SL slvt_33 (.A(slvt_chain[33]), .Y(slvt_chain[34]));
  INVx1_ASAP7_75t_SL slvt_34 (.A(slvt_chain[34]), .Y(slvt_chain[35]));
  INVx1_ASAP7_75t_SL slvt_35 (.A(slvt_chain[35]), .Y(slvt_chain[36]));
  INVx1_ASAP7_75t_SL slvt_36 (.A(slvt_chain[36]), .Y(slvt_chain[37]));
  INVx1_ASAP7_75t_SL slvt_37 (.A(slvt_chain[37]), .Y(slvt_chain[38]));
  INVx1_ASAP7_75t_SL slvt_38 (.A(slvt_chain[38]), .Y(slvt_chain[39]));
  INVx1_ASAP7_75t_SL slvt_39 (.A(slvt_chain[39]), .Y(cfg_rdata[1]));
endmodule
