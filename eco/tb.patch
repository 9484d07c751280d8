diff -ruN a/tb/deodar_jtx_tb.sv b/tb/deodar_jtx_tb.sv
--- a/tb/deodar_jtx_tb.sv
+++ b/tb/deodar_jtx_tb.sv
@@ -249,14 +249,16 @@
   longint      line_time  [NUM_LANES+1][MAX_WORDS];
   int          line_count [NUM_LANES+1];
   bit          capture_on;
+  longint      capture_start_ps;
 
   bit          test_watch;
   int          tclk_changes  [NUM_LANES];
   int          other_changes [NUM_LANES];
 
   initial begin
-    capture_on = 1'b0;
-    test_watch = 1'b0;
+    capture_on       = 1'b0;
+    capture_start_ps = 0;
+    test_watch       = 1'b0;
     /* verilator unroll_disable */
     for (int lane = 0; lane <= NUM_LANES; lane++)
       line_count[lane] = 0;
@@ -1020,6 +1022,280 @@
   endfunction
 
   // ==========================================================================
+  // Line polarity
+  // ==========================================================================
+
+  // Every INVERT change is kept with the span in which its first word may
+  // fall. Inside that span each word's polarity is read from the partner
+  // lane, which carries the same line and is not changing at the time.
+  localparam int POLARITY_OPEN  = 2;
+  localparam int MAX_POLARITY   = 64;
+  localparam int PARTNER_SEARCH = 4;
+  localparam int PARTNER_MARGIN = 8;
+  localparam int LINK_CLEAR_LCLK = 14;
+
+  int         polarity_count;
+  int         polarity_lane    [MAX_POLARITY];
+  longint     polarity_t0      [MAX_POLARITY];
+  longint     polarity_t1      [MAX_POLARITY];
+  bit         polarity_value   [MAX_POLARITY];
+  int         polarity_partner [MAX_POLARITY];
+  bit         lane_inverted    [NUM_LANES];
+  logic [1:0] word_polarity    [NUM_LANES+1][MAX_WORDS];
+
+  // Raw ser_data checks: every word of the span equals the lane's value, or
+  // (IDLE_SOME) one word at least does and none is its complement
+  localparam int IDLE_ALL  = 0;
+  localparam int IDLE_SOME = 1;
+  localparam int MAX_IDLE  = 32;
+
+  int          idle_count;
+  int          idle_kind  [MAX_IDLE];
+  int          idle_lanes [MAX_IDLE];
+  longint      idle_t0    [MAX_IDLE];
+  longint      idle_t1    [MAX_IDLE];
+  logic [31:0] idle_value [MAX_IDLE][NUM_LANES];
+
+  initial begin
+    polarity_count = 0;
+    idle_count     = 0;
+    /* verilator unroll_disable */
+    for (int lane = 0; lane < NUM_LANES; lane++)
+      lane_inverted[lane] = 1'b0;
+  end
+
+  function automatic void note_polarity(int lane, longint t0, longint t1, bit value, int partner);
+    if (polarity_count >= MAX_POLARITY) begin
+      fail("polarity table full");
+      return;
+    end
+    polarity_lane[polarity_count]    = lane;
+    polarity_t0[polarity_count]      = t0;
+    polarity_t1[polarity_count]      = t1;
+    polarity_value[polarity_count]   = value;
+    polarity_partner[polarity_count] = partner;
+    polarity_count++;
+    lane_inverted[lane] = value;
+  endfunction
+
+  // The lanes' own idle word (0, or all ones with INVERT) over a span
+  function automatic void note_idle(int kind, int lanes, longint t0, longint t1);
+    if (idle_count >= MAX_IDLE) begin
+      fail("idle check table full");
+      return;
+    end
+    idle_kind[idle_count]  = kind;
+    idle_lanes[idle_count] = lanes;
+    idle_t0[idle_count]    = t0;
+    idle_t1[idle_count]    = t1;
+    /* verilator unroll_disable */
+    for (int lane = 0; lane < NUM_LANES; lane++)
+      idle_value[idle_count][lane] = lane_inverted[lane] ? 32'hFFFF_FFFF : 32'h0;
+    idle_count++;
+  endfunction
+
+  // A link reset clears INVERT; the line is not judged in its first cycles
+  function automatic void link_reset_polarity(longint t0);
+    /* verilator unroll_disable */
+    for (int lane = 0; lane < NUM_LANES; lane++)
+      if (lane_inverted[lane])
+        note_polarity(lane, t0, t0 + lclk_ps(LINK_CLEAR_LCLK), 1'b0, -1);
+  endfunction
+
+  function automatic void check_idle_words();
+    /* verilator unroll_disable */
+    for (int c = 0; c < idle_count; c++)
+      for (int lane = 0; lane < NUM_LANES; lane++) begin
+        int words;
+        int equal;
+        int opposite;
+        int shown;
+        if (!idle_lanes[c][lane])
+          continue;
+        words    = 0;
+        equal    = 0;
+        opposite = 0;
+        shown    = 0;
+        /* verilator unroll_disable */
+        for (int i = 0; i < line_count[lane]; i++) begin
+          if (line_time[lane][i] < idle_t0[c] || line_time[lane][i] > idle_t1[c])
+            continue;
+          words++;
+          if (line_word[lane][i] === idle_value[c][lane])
+            equal++;
+          else if (line_word[lane][i] === ~idle_value[c][lane])
+            opposite++;
+          if (idle_kind[c] == IDLE_ALL && line_word[lane][i] !== idle_value[c][lane] && shown < 2) begin
+            shown++;
+            fail($sformatf("lane %0d: ser_data 0x%08h at %0t ps, expected 0x%08h", lane,
+                           line_word[lane][i], line_time[lane][i], idle_value[c][lane]));
+          end
+        end
+        if (words == 0)
+          fail($sformatf("lane %0d: no line word captured from %0t to %0t ps", lane, idle_t0[c],
+                         idle_t1[c]));
+        else if (idle_kind[c] == IDLE_SOME && (equal == 0 || opposite != 0))
+          fail($sformatf("lane %0d: %0d words 0x%08h and %0d words 0x%08h from %0t to %0t ps", lane,
+                         equal, idle_value[c][lane], opposite, ~idle_value[c][lane], idle_t0[c],
+                         idle_t1[c]));
+        else
+          info($sformatf("lane %0d: %0d of %0d words 0x%08h from %0t to %0t ps", lane, equal, words,
+                         idle_value[c][lane], idle_t0[c], idle_t1[c]));
+      end
+  endfunction
+
+  // Polarity of every word from the changes alone, open inside a span that
+  // has a partner
+  function automatic void base_polarity(int lane);
+    bit current;
+    int c;
+    current = 1'b0;
+    c       = 0;
+    /* verilator unroll_disable */
+    for (int i = 0; i < line_count[lane]; i++) begin
+      longint t;
+      t = line_time[lane][i];
+      while (c < polarity_count) begin
+        if (polarity_lane[c] != lane || t > polarity_t1[c]) begin
+          if (polarity_lane[c] == lane)
+            current = polarity_value[c];
+          c++;
+        end else
+          break;
+      end
+      if (c < polarity_count && t >= polarity_t0[c])
+        word_polarity[lane][i] = (polarity_partner[c] < 0) ? {1'b0, polarity_value[c]} : 2'(POLARITY_OPEN);
+      else
+        word_polarity[lane][i] = {1'b0, current};
+    end
+  endfunction
+
+  function automatic int word_at(int lane, longint t);
+    int best;
+    best = 0;
+    /* verilator unroll_disable */
+    for (int i = 0; i < line_count[lane]; i++)
+      if (line_time[lane][i] <= t)
+        best = i;
+    return best;
+  endfunction
+
+  // Each word of the span must equal the partner's word or its complement
+  // at one fixed offset, and the words that follow the span must agree
+  // with the new polarity. The polarity may change once, from old to new.
+  function automatic void resolve_window(int c);
+    int     lane;
+    int     partner;
+    int     first;
+    int     last;
+    int     stop;
+    int     origin;
+    int     fits;
+    int     chosen;
+    bit     old_value;
+    bit     seen_new;
+    longint first_new_ps;
+    lane    = polarity_lane[c];
+    partner = polarity_partner[c];
+    first   = -1;
+    last    = -1;
+    /* verilator unroll_disable */
+    for (int i = 0; i < line_count[lane]; i++)
+      if (line_time[lane][i] >= polarity_t0[c] && line_time[lane][i] <= polarity_t1[c]) begin
+        if (first < 0)
+          first = i;
+        last = i;
+      end
+    if (first < 0) begin
+      fail($sformatf("lane %0d: no line word in the INVERT span %0t to %0t ps", lane, polarity_t0[c],
+                     polarity_t1[c]));
+      return;
+    end
+    stop    = (last + PARTNER_MARGIN < line_count[lane]) ? last + PARTNER_MARGIN : line_count[lane] - 1;
+    origin  = word_at(partner, line_time[lane][first]);
+    fits = 0;
+    chosen  = 0;
+    /* verilator unroll_disable */
+    for (int d = -PARTNER_SEARCH; d <= PARTNER_SEARCH; d++) begin
+      bit ok;
+      ok = 1'b1;
+      /* verilator unroll_disable */
+      for (int i = first; i <= stop && ok; i++) begin
+        int          j;
+        logic [31:0] x;
+        j = origin + (i - first) + d;
+        if (j < 0 || j >= line_count[partner] || word_polarity[partner][j] == POLARITY_OPEN) begin
+          ok = 1'b0;
+          break;
+        end
+        x = line_word[lane][i] ^ line_word[partner][j];
+        if (x != 32'h0 && x != 32'hFFFF_FFFF)
+          ok = 1'b0;
+        else if (i > last && ((x != 32'h0) != (word_polarity[lane][i][0] ^ word_polarity[partner][j][0])))
+          ok = 1'b0;
+      end
+      if (ok) begin
+        fits++;
+        chosen = d;
+      end
+    end
+    if (fits != 1) begin
+      fail($sformatf("lane %0d: line words from %0t to %0t ps are not whole copies or complements of lane %0d's line with one polarity change (%0d offsets fit)",
+                     lane, line_time[lane][first], line_time[lane][stop], partner, fits));
+      /* verilator unroll_disable */
+      for (int i = first; i <= last; i++)
+        word_polarity[lane][i] = {1'b0, polarity_value[c]};
+      return;
+    end
+    old_value    = (first > 0) ? word_polarity[lane][first - 1][0] : 1'b0;
+    seen_new     = (old_value == polarity_value[c]);
+    first_new_ps = seen_new ? line_time[lane][first] : 0;
+    /* verilator unroll_disable */
+    for (int i = first; i <= last; i++) begin
+      int j;
+      bit value;
+      j     = origin + (i - first) + chosen;
+      value = word_polarity[partner][j][0] ^ (line_word[lane][i] != line_word[partner][j]);
+      word_polarity[lane][i] = {1'b0, value};
+      if (value == polarity_value[c] && !seen_new) begin
+        seen_new     = 1'b1;
+        first_new_ps = line_time[lane][i];
+      end else if (value != polarity_value[c] && seen_new) begin
+        fail($sformatf("lane %0d: line polarity goes back to %0d at %0t ps", lane, value,
+                       line_time[lane][i]));
+        seen_new = 1'b0;
+      end
+    end
+    if (seen_new)
+      info($sformatf("lane %0d: INVERT %0d from the word at %0t ps, %0d lclk cycles before the span ends",
+                     lane, polarity_value[c], first_new_ps,
+                     (polarity_t1[c] - first_new_ps) / period_ps));
+  endfunction
+
+  function automatic void restore_polarity(int lane);
+    /* verilator unroll_disable */
+    for (int i = 0; i < line_count[lane]; i++)
+      if (word_polarity[lane][i] == 2'd1)
+        line_word[lane][i] = ~line_word[lane][i];
+  endfunction
+
+  // Raw checks first, then every word back to release 1.1's polarity, so
+  // that the receiver below judges the line as before
+  function automatic void apply_polarity();
+    check_idle_words();
+    /* verilator unroll_disable */
+    for (int lane = 0; lane < NUM_LANES; lane++)
+      base_polarity(lane);
+    /* verilator unroll_disable */
+    for (int c = 0; c < polarity_count; c++)
+      if (polarity_partner[c] >= 0)
+        resolve_window(c);
+    /* verilator unroll_disable */
+    for (int lane = 0; lane < NUM_LANES; lane++)
+      restore_polarity(lane);
+  endfunction
+
+  // ==========================================================================
   // Receiver: block lock and decoding
   // ==========================================================================
 
@@ -1290,10 +1566,11 @@
     return 1'b0;
   endfunction
 
+  // Set-ups from before a capture restart have ended, so they are skipped
   function automatic bit lane_has_injector(int lane);
     /* verilator unroll_disable */
     for (int i = 0; i < inj_count; i++)
-      if (inj_lane[i] == lane && !inj_disable[i])
+      if (inj_lane[i] == lane && !inj_disable[i] && inj_time[i] >= capture_start_ps)
         return 1'b1;
     return 1'b0;
   endfunction
@@ -1301,7 +1578,7 @@
   function automatic bit lane_has_block_injector(int lane);
     /* verilator unroll_disable */
     for (int i = 0; i < inj_count; i++)
-      if (inj_lane[i] == lane && inj_kind[i] == INJ_BLOCK && !inj_disable[i])
+      if (inj_lane[i] == lane && inj_kind[i] == INJ_BLOCK && !inj_disable[i] && inj_time[i] >= capture_start_ps)
         return 1'b1;
     return 1'b0;
   endfunction
@@ -1528,6 +1805,17 @@
     return 1'b0;
   endfunction
 
+  function automatic bit emb_held(int lane, longint t0, longint t1);
+    logic [31:0] ctrl;
+    logic [18:0] cmd;
+    lane_config_at(lane, t0, ctrl, cmd);
+    /* verilator unroll_disable */
+    for (int i = 0; i < cfg_count; i++)
+      if (cfg_lane[i] == lane && cfg_time[i] > t0 && cfg_time[i] <= t1 && cfg_ctrl[i][15:8] != ctrl[15:8])
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
   function automatic void check_multiblocks(int lane);
     bit     block_lane;
     int     shown;
@@ -1603,11 +1891,13 @@
         known &= ~parity_bits(mode);
 
       // Extended multiblock phase: counted from the alignment event, and
-      // learned from the first EoEMB after an EMB_LEN change
+      // learned from the first EoEMB after an EMB_LEN change, also one made
+      // before a capture restart
       if (blk_anchor[lane][first] != emb_anchor) begin
         emb_anchor = blk_anchor[lane][first];
         emb_base   = 0;
-        emb_known  = (emb_anchor >= 0);
+        emb_known  = (emb_anchor >= 0)
+                     && (emb == 0 || emb_held(lane, anchor_ps[emb_anchor], mb_time[lane][m]));
         emb_last   = emb;
       end else if (emb != emb_last) begin
         emb_known  = (emb == 0);
@@ -2168,6 +2458,8 @@
   function automatic void analyze_lines();
     capture_on = 1'b0;
     sort_notes();
+    if (polarity_count > 0 || idle_count > 0)
+      apply_polarity();
     /* verilator unroll_disable */
     for (int lane = 0; lane < NUM_LANES; lane++) begin
       if (line_count[lane] >= MAX_WORDS)
@@ -2192,6 +2484,18 @@
     end
   end
 
+  // A run longer than the capture buffer analyses what it has and starts the
+  // capture again from an empty buffer. Notes, anchors and set-ups are kept
+  // and read by time, so playback must be stopped and the injectors idle
+  // across the restart.
+  task automatic restart_capture();
+    /* verilator unroll_disable */
+    for (int lane = 0; lane < NUM_LANES; lane++)
+      line_count[lane] = 0;
+    capture_start_ps = now_ps();
+    capture_on       = 1'b1;
+  endtask
+
   task automatic final_status_checks();
     logic [31:0] data;
     apb_read(REG_STATUS, data);
@@ -2222,7 +2526,7 @@
 
   // Decodes a model line file and checks payload, sync words and parity
   task automatic self_test_line(input string name, input int mbs, input int mode, input int emb,
-                                input logic [18:0] cmd, input bit scrambled);
+                                input logic [18:0] cmd, input bit scrambled, input bit inverted);
     int          words;
     logic [63:0] sent [160];
     logic [63:0] history;
@@ -2240,7 +2544,11 @@
       line_time[SELF_LANE][i] = longint'(i) * period_ps;
     end
     line_count[SELF_LANE] = words;
-    self_ctrl = {16'h0, 8'(emb), 3'h0, scrambled, 2'h0, 2'(mode)};
+    /* verilator unroll_disable */
+    for (int i = 0; i < words; i++)
+      word_polarity[SELF_LANE][i] = {1'b0, inverted};
+    restore_polarity(SELF_LANE);
+    self_ctrl = {16'h0, 8'(emb), 2'h0, inverted, scrambled, 2'h0, 2'(mode)};
     decode_lane(SELF_LANE);
     descramble_lane(SELF_LANE);
     if (mb_count[SELF_LANE] != mbs || blk_count[SELF_LANE] != 32 * mbs) begin
@@ -2337,16 +2645,16 @@
 
     // Receiver on the model's line streams
     /* verilator unroll_disable */
-    for (int i = 0; i < 7; i++) begin
-      string       names [7] = '{"line_sh0_e1.hex", "line_sh0_e4.hex", "line_sh1_e1.hex",
+    for (int i = 0; i < 8; i++) begin
+      string       names [8] = '{"line_sh0_e1.hex", "line_sh0_e4.hex", "line_sh1_e1.hex",
                                  "line_sh1_e4.hex", "line_sh2_e1.hex", "line_sh3_e4.hex",
-                                 "line_sh0_e1_scr.hex"};
-      int          mbs   [7] = '{2, 4, 2, 4, 2, 4, 2};
-      int          modes [7] = '{0, 0, 1, 1, 2, 3, 0};
-      int          embs  [7] = '{0, 3, 0, 3, 0, 3, 0};
-      logic [18:0] cmds  [7] = '{19'h6B3D1, 19'h2C35A, 19'h00000, 19'h7FFFF, 19'h6B3D1, 19'h1E0F5,
-                                 19'h6B3D1};
-      self_test_line(names[i], mbs[i], modes[i], embs[i], cmds[i], i == 6);
+                                 "line_sh0_e1_scr.hex", "line_sh0_e1_inv.hex"};
+      int          mbs   [8] = '{2, 4, 2, 4, 2, 4, 2, 2};
+      int          modes [8] = '{0, 0, 1, 1, 2, 3, 0, 0};
+      int          embs  [8] = '{0, 3, 0, 3, 0, 3, 0, 0};
+      logic [18:0] cmds  [8] = '{19'h6B3D1, 19'h2C35A, 19'h00000, 19'h7FFFF, 19'h6B3D1, 19'h1E0F5,
+                                 19'h6B3D1, 19'h6B3D1};
+      self_test_line(names[i], mbs[i], modes[i], embs[i], cmds[i], i >= 6, i == 7);
     end
 
     // Playback and crossbar expectation on the model's case
@@ -2597,6 +2905,9 @@
                        lane, status[lane][0], status[lane][1], expected[31:16],
                        (lane % 2 == 0) ? "data" : "block"));
     end
+
+    // Whole tables in these sync word formats, data injectors on the even lanes
+    check_whole_tables(0);
   endtask
 
   // ==========================================================================
@@ -2780,6 +3091,9 @@
     for (int k = 0; k < MASK_DEPTH; k++)
       apb_expect(lane_addr(0, BINJ_MASK + 16'(16 * k)), mask_new[0][1][k][31:0], '1);
 
+    // Whole tables, data injectors on the odd lanes
+    check_whole_tables(1);
+
     // The link reset clears the data mask table of lane 2
     @(posedge lclk);
     #(200);
@@ -2793,6 +3107,133 @@
   endtask
 
   // ==========================================================================
+  // Whole mask tables
+  // ==========================================================================
+
+  // Data injectors on the lanes whose number has the given parity and block
+  // injectors on the others, every entry of each table in use. Writing eight
+  // tables takes longer than the line capture holds, so they are written
+  // after the run's own analysis with the capture stopped, and the capture
+  // starts again for the series.
+  task automatic check_whole_tables(input int data_parity);
+    int          kind   [NUM_LANES];
+    int          units  [4] = '{0, 40, 30, 30};
+    logic [31:0] status [NUM_LANES];
+
+    // Injectors still enabled by the run
+    /* verilator unroll_disable */
+    for (int lane = 0; lane < NUM_LANES; lane++) begin
+      if (injector_on[lane][0])
+        stop_injector(lane, INJ_DATA);
+      if (injector_on[lane][1])
+        stop_injector(lane, INJ_BLOCK);
+    end
+
+    // Model masks, each lane in its own order
+    /* verilator unroll_disable */
+    for (int lane = 0; lane < NUM_LANES; lane++) begin
+      kind[lane] = (lane % 2 == data_parity) ? INJ_DATA : INJ_BLOCK;
+      /* verilator unroll_disable */
+      for (int k = 0; k < MASK_DEPTH; k++) begin
+        logic [63:0] payload;
+        payload = case_masks[(k + 5 * lane) % MASK_DEPTH][63:0];
+        write_mask(lane, kind[lane], k, (kind[lane] == INJ_BLOCK) ? {payload, 2'b00} : {2'b00, payload});
+      end
+    end
+
+    /* verilator unroll_disable */
+    for (int row = 40; row < 42; row++)
+      load_row(23, 0, row);
+    write_seg(0, 40, 0, 1, 0);
+    write_lane_en(8'hFF);
+    restart_capture();
+    wait_schedules(2);
+    start_play(0);
+    wait_schedules(2);
+
+    // Model case 2: every unit, LAST_ENTRY 31, no COUNT
+    /* verilator unroll_disable */
+    for (int lane = 0; lane < NUM_LANES; lane++)
+      start_injector(lane, kind[lane], int'(case_injector[64 * 2 + 1]), int'(case_injector[64 * 2 + 2]),
+                     int'(case_injector[64 * 2 + 3]), int'(case_injector[64 * 2][12:8]), 1'b0, 2);
+    wait_schedules(2);
+    /* verilator unroll_disable */
+    for (int lane = 0; lane < NUM_LANES; lane++)
+      stop_injector(lane, kind[lane]);
+    wait_schedules(1);
+
+    // Restart: two in every three units, through the table and back to 0
+    /* verilator unroll_disable */
+    for (int lane = 0; lane < NUM_LANES; lane++)
+      start_injector(lane, kind[lane], 2, 1, 20, MASK_DEPTH - 1, 1'b0, -1);
+    wait_schedules(3);
+
+    // Two triggered series under one ENABLE, the second after the first ends
+    /* verilator unroll_disable */
+    for (int lane = 0; lane < NUM_LANES; lane++)
+      start_injector(lane, kind[lane], 0, 0, 30, MASK_DEPTH - 1, 1'b1, -1);
+    pulse_trigger();
+    wait_schedules(2);
+    pulse_trigger();
+    wait_schedules(2);
+
+    // INJECTED of both triggered series
+    /* verilator unroll_disable */
+    for (int lane = 0; lane < NUM_LANES; lane++)
+      apb_read(lane_addr(lane, injector_addr(kind[lane], DINJ_STATUS)), status[lane]);
+    stop_play();
+    wait_schedules(2);
+    analyze_run();
+
+    // Status and series count
+    /* verilator unroll_disable */
+    for (int lane = 0; lane < NUM_LANES; lane++) begin
+      if (status[lane] != {16'd60, 16'h0})
+        fail($sformatf("lane %0d: injector status 0x%08h after two triggered series, expected INJECTED 60",
+                       lane, status[lane]));
+      if (series_count[lane] != 4) begin
+        fail($sformatf("lane %0d: %0d injector series seen, expected 4", lane, series_count[lane]));
+        continue;
+      end
+
+      // Open series against the model's unit list
+      if (series_units[lane][0] < 40)
+        fail($sformatf("lane %0d: %0d units of the open series seen", lane, series_units[lane][0]));
+      /* verilator unroll_disable */
+      for (int i = 0; i < 40 && i < series_units[lane][0]; i++)
+        if (case_injector[64 * 2 + 16 + i] !== {24'(series_offsets[lane][0][i]),
+                                                 8'(series_entries[lane][0][i])}) begin
+          fail($sformatf("lane %0d: injected unit %0d is unit %0d entry %0d, model line 0x%08h", lane, i,
+                         series_offsets[lane][0][i], series_entries[lane][0][i], case_injector[64 * 2 + 16 + i]));
+          break;
+        end
+
+      // Limited series: whole length, entries in table order from 0
+      /* verilator unroll_disable */
+      for (int s = 1; s < 4; s++) begin
+        int u;
+        if (series_units[lane][s] != units[s])
+          fail($sformatf("lane %0d: series %0d has %0d injected units, expected %0d", lane, s,
+                         series_units[lane][s], units[s]));
+        u = 0;
+        /* verilator unroll_disable */
+        for (int i = 0; i < series_units[lane][s]; i++) begin
+          if (s == 1)
+            while (!unit_injected(u, 2, 1, 20))
+              u++;
+          if (series_entries[lane][s][i] != i % MASK_DEPTH || series_offsets[lane][s][i] != u) begin
+            fail($sformatf("lane %0d: series %0d injected unit %0d is unit %0d entry %0d, expected unit %0d entry %0d",
+                           lane, s, i, series_offsets[lane][s][i], series_entries[lane][s][i], u,
+                           i % MASK_DEPTH));
+            break;
+          end
+          u++;
+        end
+      end
+    end
+  endtask
+
+  // ==========================================================================
   // Test: crossbar permutations and control bits
   // ==========================================================================
 
@@ -2885,7 +3326,7 @@
   endtask
 
   task automatic check_lane_reset_values(input int lane);
-    apb_expect(lane_addr(lane, LANE_CTRL), LANE_CTRL_RESET, 32'hFF13);
+    apb_expect(lane_addr(lane, LANE_CTRL), LANE_CTRL_RESET, LANE_CTRL_CARE);
     apb_expect(lane_addr(lane, LANE_CMD), 32'h0, 32'h7FFFF);
     apb_expect(lane_addr(lane, LANE_STATUS), 32'h0, 32'h2);
     /* verilator unroll_disable */
@@ -2992,7 +3433,7 @@
       if (trial == 0)
         /* verilator unroll_disable */
         for (int lane = 0; lane < NUM_LANES; lane += 2)
-          apb_expect(lane_addr(lane, LANE_CTRL), LANE_CTRL_RESET, 32'hFF13);
+          apb_expect(lane_addr(lane, LANE_CTRL), LANE_CTRL_RESET, LANE_CTRL_CARE);
       program_reset_traffic(trial + 1);
       wait_schedules(2);
       window[trial] = add_note(NOTE_MEASURE, now_ps(), 0, trial);
@@ -3126,6 +3567,59 @@
     penable = 1'b0;
   endtask
 
+  // Read after an idle bus of the given length, so that the access does not
+  // wait for the previous acknowledge to fall
+  task automatic timed_read(input logic [15:0] address, input int idle, output logic [31:0] data,
+                            output int cycles);
+    repeat (idle) @(posedge pclk);
+    apb_read(address, data);
+    cycles = apb_cycles;
+  endtask
+
+  // Unused lane offsets outside the block masks are acknowledged as a
+  // register held in dclk, so they take LANE_CTRL's access phase at every
+  // phase of pclk against dclk. LANE_CMD, held in lclk, takes 6 or 7 cycles
+  // by phase, and must take 7 at least once, which shows that the idle gaps
+  // reach the phases where a remote access's 3 extra dclk cycles add one.
+  task automatic check_unused_timing();
+    localparam int DCLK_REGISTER_PCLK = 6;
+    logic [15:0] unused [4] = '{16'h00C, 16'h024, 16'h044, 16'h1C0};
+    logic [31:0] data;
+    int          cycles;
+    int          remote_longest;
+    remote_longest = 0;
+    /* verilator unroll_disable */
+    for (int lane = 0; lane < NUM_LANES; lane++) begin
+      /* verilator unroll_disable */
+      for (int idle = 4; idle < 6; idle++) begin
+        timed_read(lane_addr(lane, LANE_CTRL), idle, data, cycles);
+        if (cycles != DCLK_REGISTER_PCLK)
+          fail($sformatf("lane %0d: LANE_CTRL read took %0d pclk cycles, expected %0d", lane, cycles,
+                         DCLK_REGISTER_PCLK));
+        timed_read(lane_addr(lane, LANE_CMD), idle, data, cycles);
+        if (cycles < DCLK_REGISTER_PCLK || cycles > DCLK_REGISTER_PCLK + 1)
+          fail($sformatf("lane %0d: LANE_CMD read took %0d pclk cycles, expected %0d or %0d", lane, cycles,
+                         DCLK_REGISTER_PCLK, DCLK_REGISTER_PCLK + 1));
+        if (cycles > remote_longest)
+          remote_longest = cycles;
+        /* verilator unroll_disable */
+        for (int i = 0; i < 4; i++) begin
+          timed_read(lane_addr(lane, unused[i]), idle, data, cycles);
+          if (data != 32'h0)
+            fail($sformatf("lane %0d: unused offset 0x%03h reads 0x%08h", lane, unused[i], data));
+          if (cycles != DCLK_REGISTER_PCLK)
+            fail($sformatf("lane %0d: unused offset 0x%03h read took %0d pclk cycles, expected %0d as a register held in dclk",
+                           lane, unused[i], cycles, DCLK_REGISTER_PCLK));
+        end
+      end
+    end
+    if (remote_longest != DCLK_REGISTER_PCLK + 1)
+      fail($sformatf("LANE_CMD reads took at most %0d pclk cycles, so the timing of unused offsets went unchecked",
+                     remote_longest));
+    info($sformatf("unused lane offsets timed against %0d pclk cycles, LANE_CMD took up to %0d",
+                   DCLK_REGISTER_PCLK, remote_longest));
+  endtask
+
   task automatic test_reset_apb();
     logic [31:0] data;
     bit          error;
@@ -3205,6 +3699,7 @@
     apb_expect(16'hA0FC, 32'h0, '1);
     apb_expect(lane_addr(6, 16'h00C), 32'h0, '1);
     apb_expect(lane_addr(6, 16'h3FC), 32'h0, '1);
+    check_unused_timing();
     apb_read(REG_ID, data);
     base_cycles = apb_cycles;
     info($sformatf("register read takes %0d pclk cycles in the access phase", base_cycles));
@@ -3690,6 +4185,268 @@
   endtask
 
   // ==========================================================================
+  // Tests: line polarity
+  // ==========================================================================
+
+  // Lanes 2n and 2n + 1 take the same sample pairs, so with the same
+  // configuration each sends the other's line
+  localparam logic [31:0] PAIRED_XBAR_SEL0 = 32'h6969_C3C3;
+  localparam logic [31:0] PAIRED_XBAR_SEL1 = 32'h5A5A_F0F0;
+
+  // LANE_CTRL with INVERT changed and the other fields kept
+  task automatic write_invert(input int lane, input bit value, input longint earliest_ps);
+    logic [31:0] ctrl;
+    logic [18:0] cmd;
+    longint      t0;
+    lane_config_at(lane, now_ps(), ctrl, cmd);
+    ctrl = value ? ctrl | LANE_CTRL_INVERT : ctrl & ~LANE_CTRL_INVERT;
+    apb_write(lane_addr(lane, LANE_CTRL), ctrl);
+    note_lane_config(lane, apb_end_ps, ctrl, cmd);
+    t0 = (apb_start_ps > earliest_ps) ? apb_start_ps : earliest_ps;
+    note_polarity(lane, t0, apb_end_ps + lclk_ps(INVERT_SETTLE_LCLK), value, lane ^ 1);
+  endtask
+
+  task automatic expect_lane_ctrl(input int lane);
+    logic [31:0] ctrl;
+    logic [18:0] cmd;
+    lane_config_at(lane, now_ps(), ctrl, cmd);
+    apb_expect(lane_addr(lane, LANE_CTRL), ctrl, LANE_CTRL_CARE);
+  endtask
+
+  task automatic program_paired_traffic(input int first_row);
+    write_seg(0, first_row, 0, 3, 0);
+    write_xbar(PAIRED_XBAR_SEL0, PAIRED_XBAR_SEL1);
+    write_lane_en(8'hFF);
+    start_play(0);
+  endtask
+
+  task automatic forget_link_registers();
+    lanes_to_reset_config(now_ps());
+    shadow_lane_en = '0;
+    shadow_cs      = '0;
+    shadow_xbar0   = XBAR_SEL0_RESET;
+    shadow_xbar1   = XBAR_SEL1_RESET;
+    /* verilator unroll_disable */
+    for (int s = 0; s < 8; s++)
+      shadow_seg[s] = '0;
+  endtask
+
+  // Rows found on every lane, so that a line that never decodes fails
+  task automatic check_rows_seen(input int least);
+    /* verilator unroll_disable */
+    for (int lane = 0; lane < NUM_LANES; lane++) begin
+      int rows;
+      rows = 0;
+      /* verilator unroll_disable */
+      for (int b = 0; b < blk_count[lane]; b++)
+        if (blk_class[lane][b] == CLASS_ROW)
+          rows++;
+      if (rows < least)
+        fail($sformatf("lane %0d: %0d rows found on the line, expected at least %0d", lane, rows,
+                       least));
+    end
+  endtask
+
+  // Serializer reset with INVERT on some lanes: all-ones words meanwhile
+  task automatic invert_tx_reset(input int width, output longint release_ps);
+    longint t0;
+    @(posedge lclk);
+    #(250);
+    txrst_n = 1'b0;
+    t0      = now_ps();
+    repeat (width) @(posedge lclk);
+    txrst_n    = 1'b1;
+    release_ps = now_ps();
+    note_idle(IDLE_ALL, 8'hFF, t0 + lclk_ps(6), release_ps + lclk_ps(2));
+    void'(add_note(NOTE_LINE_DAMAGE, t0, release_ps + lclk_ps(16), width));
+    void'(add_note(NOTE_BREAK_TX, t0, release_ps + lclk_ps(140), width));
+  endtask
+
+  // Link reset in mid-traffic: zero words meanwhile, INVERT cleared
+  task automatic invert_link_reset(output longint release_ps);
+    longint t0;
+    @(posedge lclk);
+    #(200);
+    rst_n = 1'b0;
+    t0    = now_ps();
+    link_reset_polarity(t0);
+    repeat (9) @(posedge lclk);
+    release_rst_n(300);
+    release_ps = now_ps();
+    forget_link_registers();
+    note_idle(IDLE_ALL, 8'hFF, t0 + lclk_ps(LINK_CLEAR_LCLK), release_ps + lclk_ps(8));
+    void'(add_note(NOTE_BREAK_LINK, t0, release_ps + 60_000, 0));
+  endtask
+
+  task automatic test_invert();
+    logic [31:0] data;
+    bit          error;
+    longint      t0;
+    longint      release_ps;
+    /* verilator unroll_disable */
+    for (int row = 80; row < 84; row++)
+      load_row(81, 0, row);
+    program_paired_traffic(80);
+    wait_schedules(2);
+
+    // Set, then cleared, on the even lanes against their odd partners and
+    // then on the odd lanes against the even ones
+    /* verilator unroll_disable */
+    for (int pass = 0; pass < 2; pass++)
+      for (int group = 0; group < 2; group++) begin
+        /* verilator unroll_disable */
+        for (int lane = group; lane < NUM_LANES; lane += 2)
+          write_invert(lane, pass == 0, 0);
+        wait_schedules(1);
+        /* verilator unroll_disable */
+        for (int lane = group; lane < NUM_LANES; lane += 2)
+          expect_lane_ctrl(lane);
+      end
+
+    // APB reset: a LANE_CTRL write, then a read, as the first access after
+    // the release
+    presetn_pulse(2);
+    t0 = now_ps();
+    first_access_after_presetn(1'b1, lane_addr(2, LANE_CTRL), LANE_CTRL_RESET | LANE_CTRL_INVERT,
+                               data, error);
+    if (error)
+      fail("LANE_CTRL write in the first pclk cycle after presetn ended with PSLVERR");
+    note_lane_config(2, now_ps(), LANE_CTRL_RESET | LANE_CTRL_INVERT, 19'h0);
+    note_polarity(2, t0, now_ps() + lclk_ps(INVERT_SETTLE_LCLK), 1'b1, 3);
+    wait_link_ready(40);
+    wait_schedules(1);
+    presetn_pulse(5);
+    first_access_after_presetn(1'b0, lane_addr(2, LANE_CTRL), 32'h0, data, error);
+    if (error || ((data ^ (LANE_CTRL_RESET | LANE_CTRL_INVERT)) & LANE_CTRL_CARE) != 0)
+      fail($sformatf("LANE_CTRL read in the first pclk cycle after presetn: 0x%08h%s", data,
+                     error ? " with PSLVERR" : ""));
+    wait_link_ready(40);
+    wait_schedules(1);
+
+    // Lane 2 runs its phase FIFO empty with INVERT set: all-ones words
+    t0 = now_ps();
+    repeat (16) begin
+      @(posedge txclk[2]);
+      tx_stretch_ps[2] = -TX_DRAIN_PS;
+    end
+    repeat (8) @(posedge lclk);
+    note_idle(IDLE_SOME, 8'h04, t0, now_ps() + lclk_ps(24));
+    void'(add_note(NOTE_LINE_DAMAGE, t0, now_ps() + lclk_ps(16), 5));
+    void'(add_note(NOTE_BREAK_TX, t0, now_ps() + lclk_ps(40), 5));
+    wait_schedules(1);
+    apb_expect(lane_addr(2, LANE_STATUS), 32'h102, 32'h102);
+    apb_write(lane_addr(2, LANE_STATUS), 32'h2);
+    apb_expect(lane_addr(2, LANE_STATUS), 32'h100, 32'h102);
+
+    // Serializer resets keep INVERT: a write and then a read of LANE_CTRL
+    // in the first pclk cycle after the release
+    write_invert(5, 1'b1, 0);
+    write_invert(6, 1'b1, 0);
+    wait_schedules(1);
+    invert_tx_reset(10, release_ps);
+    write_invert(7, 1'b1, release_ps + lclk_ps(20));
+    expect_lane_ctrl(7);
+    wait_schedules(2);
+    invert_tx_reset(8, release_ps);
+    apb_transfer(1'b0, lane_addr(7, LANE_CTRL), 32'h0, 4'h0, data, error);
+    if (error || ((data ^ (LANE_CTRL_RESET | LANE_CTRL_INVERT)) & LANE_CTRL_CARE) != 0)
+      fail($sformatf("LANE_CTRL read in the first pclk cycle after txrst_n: 0x%08h%s", data,
+                     error ? " with PSLVERR" : ""));
+    /* verilator unroll_disable */
+    for (int lane = 0; lane < NUM_LANES; lane++)
+      expect_lane_ctrl(lane);
+    apb_write(REG_STATUS, 32'h1 << STATUS_TX_HOLD_SEEN);
+    wait_schedules(2);
+
+    // Link reset with lanes 2, 5, 6 and 7 inverted; a LANE_CTRL write in the
+    // first pclk cycle after it ends with PSLVERR and does nothing
+    invert_link_reset(release_ps);
+    apb_transfer(1'b1, lane_addr(6, LANE_CTRL), LANE_CTRL_RESET | LANE_CTRL_INVERT, 4'hF, data, error);
+    if (!error)
+      fail("LANE_CTRL write in the first pclk cycle after rst_n ended without PSLVERR");
+    if (now_ps() < release_ps + 60_000)
+      #(release_ps + 60_000 - now_ps());
+    apb_expect(REG_ID, ID_VALUE, '1);
+    /* verilator unroll_disable */
+    for (int lane = 0; lane < NUM_LANES; lane++)
+      apb_expect(lane_addr(lane, LANE_CTRL), LANE_CTRL_RESET, LANE_CTRL_CARE);
+
+    // Again with lanes 0 and 3 inverted, and a read in the first pclk cycle
+    program_paired_traffic(80);
+    wait_schedules(2);
+    write_invert(0, 1'b1, 0);
+    write_invert(3, 1'b1, 0);
+    wait_schedules(1);
+    invert_link_reset(release_ps);
+    apb_transfer(1'b0, lane_addr(0, LANE_CTRL), 32'h0, 4'h0, data, error);
+    if (!error || data !== 32'h0)
+      fail($sformatf("LANE_CTRL read in the first pclk cycle after rst_n: 0x%08h%s", data,
+                     error ? "" : " without PSLVERR"));
+    if (now_ps() < release_ps + 60_000)
+      #(release_ps + 60_000 - now_ps());
+    apb_expect(REG_ID, ID_VALUE, '1);
+    apb_expect(lane_addr(0, LANE_CTRL), LANE_CTRL_RESET, LANE_CTRL_CARE);
+    apb_expect(lane_addr(3, LANE_CTRL), LANE_CTRL_RESET, LANE_CTRL_CARE);
+
+    // Traffic at release 1.1's polarity after the reset, then lane 4 set
+    program_paired_traffic(80);
+    wait_schedules(2);
+    write_invert(4, 1'b1, 0);
+    wait_schedules(2);
+    stop_play();
+    wait_schedules(2);
+    analyze_run();
+    check_rows_seen(600);
+  endtask
+
+  // The workload's rows with INVERT on every lane: each pair of lanes has
+  // its own sync mode, so that every format is sent inverted. EMB_LEN stays
+  // 0, because partners configured in different multiblocks would keep
+  // different extended multiblock phases until the next alignment.
+  task automatic test_invert_sustained();
+    int          sh_modes [4] = '{0, 1, 2, 3};
+    bit          scr_ens  [4] = '{1'b1, 1'b1, 1'b0, 1'b1};
+    int          window;
+    load_row(1, 0, 255);
+    load_row(1, 0, 0);
+    load_row(1, 0, 9);
+    load_row(1, 1, 3);
+    load_row(1, 1, 4);
+    write_seg(0, 255, 0, 1, 2);
+    write_seg(1, 3, 1, 1, 0);
+    write_seg(2, 9, 0, 0, 1);
+    /* verilator unroll_disable */
+    for (int lane = 0; lane < NUM_LANES; lane++)
+      write_lane_config(lane, sh_modes[lane / 2], scr_ens[lane / 2], 0,
+                        19'(sample_hash(9, 2, lane / 2, 7, 0)));
+    write_xbar(PAIRED_XBAR_SEL0, PAIRED_XBAR_SEL1);
+    write_lane_en(8'hFF);
+    start_play(2);
+    wait_schedules(2);
+    /* verilator unroll_disable */
+    for (int group = 0; group < 2; group++) begin
+      /* verilator unroll_disable */
+      for (int lane = group; lane < NUM_LANES; lane += 2)
+        write_invert(lane, 1'b1, 0);
+      wait_schedules(1);
+    end
+    /* verilator unroll_disable */
+    for (int lane = 0; lane < NUM_LANES; lane++)
+      expect_lane_ctrl(lane);
+    wait_schedules(2);
+    window = add_note(NOTE_MEASURE, now_ps(), 0, 0);
+    wait_schedules(20);
+    note_t1[window] = now_ps();
+    wait_schedules(1);
+    stop_play();
+    wait_schedules(2);
+    analyze_run();
+    measure_window(window, 1'b0);
+    check_line_offsets(0, anchor_count - 1);
+    check_rows_seen(20 * BLOCKS_PER_MB);
+  endtask
+
+  // ==========================================================================
   // Test: test clock
   // ==========================================================================
 
@@ -3775,6 +4532,8 @@
       "memory":        test_memory();
       "align_trigger": test_align_trigger();
       "test_clock":    test_test_clock();
+      "invert":        test_invert();
+      "invert_sustained": test_invert_sustained();
       default:         fail($sformatf("unknown test %s", test_name));
     endcase
     if (test_name != "test_clock")
@@ -3788,9 +4547,15 @@
     $finish;
   end
 
+  // The two runs that also fill whole mask tables get a longer limit
   initial begin
+    string  name;
+    longint limit_ps;
+    if (!$value$plusargs("test=%s", name))
+      name = "workload";
+    limit_ps = (name == "injectors" || name == "sync_modes") ? 100_000_000 : 60_000_000;
     wait (clocks_ready);
-    #(60_000_000);
+    #(limit_ps);
     $display("[%0t ps] ERROR watchdog: run did not finish", $time);
     $display("BENCH FAIL");
     $finish;
diff -ruN a/tb/deodar_jtx_tb_pkg.sv b/tb/deodar_jtx_tb_pkg.sv
--- a/tb/deodar_jtx_tb_pkg.sv
+++ b/tb/deodar_jtx_tb_pkg.sv
@@ -58,6 +58,10 @@
   localparam int  MEMORY_WAIT_DCLK      = 33;
   localparam int  CFG_ACK_DCLK          = 8;
 
+  // A LANE_CTRL.INVERT write must show on the line within this many lclk
+  // cycles after PREADY; its first word is free until then
+  localparam int  INVERT_SETTLE_LCLK    = 16;
+
   // --------------------------------------------------------------------------
   // Register map
   // --------------------------------------------------------------------------
@@ -102,7 +106,9 @@
   localparam logic [15:0] DINJ_MASK     = 16'h100;
   localparam logic [15:0] BINJ_MASK     = 16'h200;
 
-  localparam logic [31:0] LANE_CTRL_RESET = 32'h0000_0010;
+  localparam logic [31:0] LANE_CTRL_RESET  = 32'h0000_0010;
+  localparam logic [31:0] LANE_CTRL_CARE   = 32'h0000_FF33;
+  localparam logic [31:0] LANE_CTRL_INVERT = 32'h0000_0020;
 
   localparam int LANE_UNDERFLOW  = 0;
   localparam int LANE_FIFO_ERR   = 1;
