diff -ruN a/tb/deodar_jtx_tb.sv b/tb/deodar_jtx_tb.sv
--- a/tb/deodar_jtx_tb.sv
+++ b/tb/deodar_jtx_tb.sv
@@ -1020,6 +1020,280 @@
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
 
@@ -2168,6 +2442,8 @@
   function automatic void analyze_lines();
     capture_on = 1'b0;
     sort_notes();
+    if (polarity_count > 0 || idle_count > 0)
+      apply_polarity();
     /* verilator unroll_disable */
     for (int lane = 0; lane < NUM_LANES; lane++) begin
       if (line_count[lane] >= MAX_WORDS)
@@ -2222,7 +2498,7 @@
 
   // Decodes a model line file and checks payload, sync words and parity
   task automatic self_test_line(input string name, input int mbs, input int mode, input int emb,
-                                input logic [18:0] cmd, input bit scrambled);
+                                input logic [18:0] cmd, input bit scrambled, input bit inverted);
     int          words;
     logic [63:0] sent [160];
     logic [63:0] history;
@@ -2240,7 +2516,11 @@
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
@@ -2337,16 +2617,16 @@
 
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
@@ -2885,7 +3165,7 @@
   endtask
 
   task automatic check_lane_reset_values(input int lane);
-    apb_expect(lane_addr(lane, LANE_CTRL), LANE_CTRL_RESET, 32'hFF13);
+    apb_expect(lane_addr(lane, LANE_CTRL), LANE_CTRL_RESET, LANE_CTRL_CARE);
     apb_expect(lane_addr(lane, LANE_CMD), 32'h0, 32'h7FFFF);
     apb_expect(lane_addr(lane, LANE_STATUS), 32'h0, 32'h2);
     /* verilator unroll_disable */
@@ -2992,7 +3272,7 @@
       if (trial == 0)
         /* verilator unroll_disable */
         for (int lane = 0; lane < NUM_LANES; lane += 2)
-          apb_expect(lane_addr(lane, LANE_CTRL), LANE_CTRL_RESET, 32'hFF13);
+          apb_expect(lane_addr(lane, LANE_CTRL), LANE_CTRL_RESET, LANE_CTRL_CARE);
       program_reset_traffic(trial + 1);
       wait_schedules(2);
       window[trial] = add_note(NOTE_MEASURE, now_ps(), 0, trial);
@@ -3690,6 +3970,268 @@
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
 
@@ -3775,6 +4317,8 @@
       "memory":        test_memory();
       "align_trigger": test_align_trigger();
       "test_clock":    test_test_clock();
+      "invert":        test_invert();
+      "invert_sustained": test_invert_sustained();
       default:         fail($sformatf("unknown test %s", test_name));
     endcase
     if (test_name != "test_clock")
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
