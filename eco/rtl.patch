--- a/rtl/lane/jtx_lane.sv
+++ b/rtl/lane/jtx_lane.sv
@@ -88,6 +88,7 @@
   logic [31:0]           readback_data;
 
   logic                  scramble_enable;
+  logic                  line_invert;
   logic                  data_enable;
   logic                  data_triggered;
   logic [4:0]            data_last_entry;
@@ -161,6 +162,7 @@
     .data_read_entry    (data_read_entry),
     .data_running       (data_running),
     .data_injected      (data_injected),
+    .line_invert        (line_invert),
     .underflow          (underflow),
     .tx_reset           (read_reset),
     .tx_error           (read_error),
@@ -365,6 +367,7 @@
     .write_data   (line_word),
     .txclk        (txclk_root),
     .txrst_n      (txrst_n),
+    .line_invert  (line_invert),
     .ser_data     (ser_data),
     .read_reset   (read_reset),
     .read_error   (read_error),
--- a/rtl/lane/jtx_lane_regs.sv
+++ b/rtl/lane/jtx_lane_regs.sv
@@ -56,6 +56,7 @@
   // Block builder and block injector (lclk)
   output logic [1:0]            sync_mode,
   output logic [7:0]            emb_length,
+  output logic                  line_invert,
   output logic [18:0]           command,
   output logic                  block_enable,
   output logic                  block_triggered,
@@ -174,6 +175,7 @@
   logic        data_entry_present;
   logic [1:0]  local_sync_mode;
   logic [7:0]  local_emb_length;
+  logic        local_invert;
   logic [31:0] data_stage;
 
   assign local_write        = access_valid && access_write && !access_remote;
@@ -188,10 +190,12 @@
     if (!drst_n) begin
       local_sync_mode  <= '0;
       scramble_enable  <= 1'b1;
+      local_invert     <= 1'b0;
       local_emb_length <= '0;
     end else if (local_write && access_addr == ADDR_LANE_CTRL) begin
       local_sync_mode  <= access_wdata[1:0];
       scramble_enable  <= access_wdata[4];
+      local_invert     <= access_wdata[5];
       local_emb_length <= access_wdata[15:8];
     end
   end
@@ -299,8 +303,8 @@
   always_comb begin
     local_read_data = '0;
     case (access_addr)
-      ADDR_LANE_CTRL:   local_read_data = {16'd0, local_emb_length, 3'd0, scramble_enable,
-                                           2'd0, local_sync_mode};
+      ADDR_LANE_CTRL:   local_read_data = {16'd0, local_emb_length, 2'd0, local_invert,
+                                           scramble_enable, 2'd0, local_sync_mode};
       ADDR_LANE_STATUS: local_read_data = {23'd0, tx_running_sync, 5'd0, status_tx_reset,
                                            status_fifo_error, status_underflow};
       ADDR_DINJ_CTRL:   local_read_data = {19'd0, data_last_entry, 6'd0, data_triggered,
@@ -331,14 +335,16 @@
   assign block_mask_access   = forward_addr[7];
   assign block_entry_present = block_mask_access && forward_addr[6:2] < 5'(MASK_DEPTH);
 
-  // lclk copy of the LANE_CTRL fields that the builder uses
+  // lclk copy of the LANE_CTRL fields that the builder and the phase FIFO use
   always_ff @(posedge lclk) begin
     if (!lrst_n) begin
-      sync_mode  <= '0;
-      emb_length <= '0;
+      sync_mode   <= '0;
+      emb_length  <= '0;
+      line_invert <= 1'b0;
     end else if (remote_write && forward_addr == ADDR_LANE_CTRL) begin
-      sync_mode  <= forward_wdata[1:0];
-      emb_length <= forward_wdata[15:8];
+      sync_mode   <= forward_wdata[1:0];
+      emb_length  <= forward_wdata[15:8];
+      line_invert <= forward_wdata[5];
     end
   end
 
--- a/rtl/lane/jtx_phase_fifo.sv
+++ b/rtl/lane/jtx_phase_fifo.sv
@@ -15,6 +15,7 @@
   // Read side
   input  logic        txclk,
   input  logic        txrst_n,
+  input  logic        line_invert,
   output logic [31:0] ser_data,
 
   // Read side state, txclk registers
@@ -106,6 +107,7 @@
   logic [3:0] read_gray;
   logic [3:0] level;
   logic       empty;
+  logic       invert_sync;
 
   jtx_sync #(
     .WIDTH (4)
@@ -115,6 +117,16 @@
     .sync_out (write_gray_sync)
   );
 
+  // The polarity bit is static in use, and every bit of a line word takes
+  // the same synchronized value, so a change applies from a whole word.
+  jtx_sync #(
+    .WIDTH (1)
+  ) u_invert_sync (
+    .clk      (txclk),
+    .async_in (line_invert),
+    .sync_out (invert_sync)
+  );
+
   assign write_binary_sync[3] = write_gray_sync[3];
   assign write_binary_sync[2] = write_binary_sync[3] ^ write_gray_sync[2];
   assign write_binary_sync[1] = write_binary_sync[2] ^ write_gray_sync[1];
@@ -130,19 +142,19 @@
       read_gray    <= write_gray_sync;
       read_running <= 1'b0;
       read_error   <= 1'b0;
-      ser_data     <= '0;
+      ser_data     <= {32{invert_sync}};
     end else if (!read_running) begin
       read_running <= (level >= 4'(START_LEVEL));
-      ser_data     <= '0;
+      ser_data     <= {32{invert_sync}};
     end else if (empty) begin
       // Underrun: flag it and wait for the start level again
       read_running <= 1'b0;
       read_error   <= 1'b1;
-      ser_data     <= '0;
+      ser_data     <= {32{invert_sync}};
     end else begin
       read_pointer <= read_pointer_next;
       read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
-      ser_data     <= entry[read_pointer[2:0]];
+      ser_data     <= entry[read_pointer[2:0]] ^ {32{invert_sync}};
     end
   end
 
