# ============================================================================
# 0001_lane_tclk_from_lclk_root.patch
# Lane test clock from the lclk root
# ============================================================================

The top drove each lane's tclk pin straight from its tclk port, while the
lanes' lclk and dclk pins receive tclk in shift through the top's lclk and
dclk trees. The lane's shift constraints take all three pins at one latency,
so shift failed hold on the routed top T10 with lane L13 at SS:

  Flat timing, shift, SS (build/checks_final/flat_timing/shift_slow.log):
    flat_timing: FAIL hold tclk: WNS -406.0 ps, TNS -75939.1 ps, 372 endpoints
    worst at u_lane5/u_regs/u_tx_status_sync/sync_stage1[1]$_DFF_P_/D

  Top sign-off, shift, SS (build/signoff/full_deodar_jtx/timing/shift/SS/sta.tsv):
    output hold -254.8 ps at ser_data5[14], from u_lane5/ser_data[14]

Each lane's tclk pin now takes lclk_root, which is tclk in test mode. In
function the lane's txclk mux selects txclk, so the pin is unused there.

--- a/rtl/top/deodar_jtx.sv
+++ b/rtl/top/deodar_jtx.sv
@@ -322,10 +322,13 @@
   // Lanes
   // --------------------------------------------------------------------------
 
+  // Each lane's tclk pin takes lclk_root, which carries tclk in test mode, so
+  // that the test clock reaches it with the latency of the lane's lclk pin. In
+  // function the lane's txclk mux selects txclk and leaves this pin unused.
   jtx_lane u_lane0 (
     .lclk         (lclk_root),
     .dclk         (dclk_root),
-    .tclk         (tclk),
+    .tclk         (lclk_root),
     .lrst_n       (lane_lrst_n),
     .drst_n       (lane_drst_n),
     .test_mode    (test_mode),
@@ -353,7 +356,7 @@
   jtx_lane u_lane1 (
     .lclk         (lclk_root),
     .dclk         (dclk_root),
-    .tclk         (tclk),
+    .tclk         (lclk_root),
     .lrst_n       (lane_lrst_n),
     .drst_n       (lane_drst_n),
     .test_mode    (test_mode),
@@ -381,7 +384,7 @@
   jtx_lane u_lane2 (
     .lclk         (lclk_root),
     .dclk         (dclk_root),
-    .tclk         (tclk),
+    .tclk         (lclk_root),
     .lrst_n       (lane_lrst_n),
     .drst_n       (lane_drst_n),
     .test_mode    (test_mode),
@@ -409,7 +412,7 @@
   jtx_lane u_lane3 (
     .lclk         (lclk_root),
     .dclk         (dclk_root),
-    .tclk         (tclk),
+    .tclk         (lclk_root),
     .lrst_n       (lane_lrst_n),
     .drst_n       (lane_drst_n),
     .test_mode    (test_mode),
@@ -437,7 +440,7 @@
   jtx_lane u_lane4 (
     .lclk         (lclk_root),
     .dclk         (dclk_root),
-    .tclk         (tclk),
+    .tclk         (lclk_root),
     .lrst_n       (lane_lrst_n),
     .drst_n       (lane_drst_n),
     .test_mode    (test_mode),
@@ -465,7 +468,7 @@
   jtx_lane u_lane5 (
     .lclk         (lclk_root),
     .dclk         (dclk_root),
-    .tclk         (tclk),
+    .tclk         (lclk_root),
     .lrst_n       (lane_lrst_n),
     .drst_n       (lane_drst_n),
     .test_mode    (test_mode),
@@ -493,7 +496,7 @@
   jtx_lane u_lane6 (
     .lclk         (lclk_root),
     .dclk         (dclk_root),
-    .tclk         (tclk),
+    .tclk         (lclk_root),
     .lrst_n       (lane_lrst_n),
     .drst_n       (lane_drst_n),
     .test_mode    (test_mode),
@@ -521,7 +524,7 @@
   jtx_lane u_lane7 (
     .lclk         (lclk_root),
     .dclk         (dclk_root),
-    .tclk         (tclk),
+    .tclk         (lclk_root),
     .lrst_n       (lane_lrst_n),
     .drst_n       (lane_drst_n),
     .test_mode    (test_mode),
