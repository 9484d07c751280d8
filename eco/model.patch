diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -93,6 +93,11 @@
     ("line_sh0_e1_scr.hex", 0, 0, 0x6B3D1, 1, 2),
 ]
 
+# The scrambled CRC-12 case with LANE_CTRL.INVERT set
+INVERTED_LINE_CASES = [
+    ("line_sh0_e1_inv.hex", 0, 0, 0x6B3D1, 1, 2),
+]
+
 
 def lane_word(k):
     return (k * WORD_STEP + WORD_BASE) & MASK64
@@ -108,8 +113,9 @@
     ]
     counts = {"lane_words.hex": write_case(directory, "lane_words.hex", header, words, 16)}
 
-    for name, sh_mode, emb_len, cmd, scr_en, count in LINE_CASES:
-        config = LaneConfig(sh_mode, scr_en, emb_len, cmd)
+    cases = [case + (0,) for case in LINE_CASES] + [case + (1,) for case in INVERTED_LINE_CASES]
+    for name, sh_mode, emb_len, cmd, scr_en, count, invert in cases:
+        config = LaneConfig(sh_mode, scr_en, emb_len, cmd, invert)
         output = line_stream(words[:32 * (count + 1)], config, scrambler_state=0)
         values = []
         syncs = []
@@ -117,9 +123,11 @@
             assert all(care == 0xFFFFFFFF for care in multiblock.care)
             values += multiblock.words
             syncs.append(f"{multiblock.index}: {multiblock.sync:08x}")
-        lane_ctrl = sh_mode | (scr_en << 4) | (emb_len << 8)
+        lane_ctrl = config.lane_ctrl()
         scrambling = ("scrambler on, state 0 before word 0" if scr_en
                       else "scrambler off")
+        if invert:
+            scrambling += ", INVERT set (every line bit complemented)"
         header = [
             f"Line words of lane words 0..{32 * (count + 1) - 1} (lane_words.hex), "
             f"SH_MODE {sh_mode}, EMB_LEN {emb_len} (E = {emb_len + 1}),",
diff -ruN a/model/jtx_lane_model.py b/model/jtx_lane_model.py
--- a/model/jtx_lane_model.py
+++ b/model/jtx_lane_model.py
@@ -273,16 +273,69 @@
 # Lane
 # ----------------------------------------------------------------------------
 
+LANE_CTRL_RESET = 0x0000_0010
+LANE_CTRL_FIELDS = 0x0000_FF33
+LANE_CMD_FIELDS = 0x0007_FFFF
+
+
 class LaneConfig:
-    def __init__(self, sh_mode=0, scr_en=1, emb_len=0, cmd=0):
+    def __init__(self, sh_mode=0, scr_en=1, emb_len=0, cmd=0, invert=0):
         self.sh_mode = sh_mode
         self.scr_en = scr_en
         self.emb_len = emb_len
         self.cmd = cmd
+        self.invert = invert
 
     @classmethod
     def from_registers(cls, lane_ctrl, lane_cmd):
-        return cls(lane_ctrl & 3, (lane_ctrl >> 4) & 1, (lane_ctrl >> 8) & 0xFF, lane_cmd & 0x7FFFF)
+        return cls(lane_ctrl & 3, (lane_ctrl >> 4) & 1, (lane_ctrl >> 8) & 0xFF, lane_cmd & 0x7FFFF,
+                   (lane_ctrl >> 5) & 1)
+
+    def lane_ctrl(self):
+        return ((self.sh_mode & 3) | ((self.scr_en & 1) << 4) | ((self.invert & 1) << 5)
+                | ((self.emb_len & 0xFF) << 8))
+
+
+# LANE_CTRL and LANE_CMD as software sees them. Only the link reset clears
+# them; the serializer reset leaves INVERT set.
+class LaneRegisters:
+    def __init__(self):
+        self.link_reset()
+
+    def link_reset(self):
+        self.ctrl = LANE_CTRL_RESET
+        self.cmd = 0
+
+    def serializer_reset(self):
+        pass
+
+    def write_ctrl(self, value):
+        self.ctrl = value & LANE_CTRL_FIELDS
+
+    def write_cmd(self, value):
+        self.cmd = value & LANE_CMD_FIELDS
+
+    def read_ctrl(self):
+        return self.ctrl
+
+    def read_cmd(self):
+        return self.cmd
+
+    def config(self):
+        return LaneConfig.from_registers(self.ctrl, self.cmd)
+
+
+# Word on ser_data while the phase FIFO read side is in reset, waits for its
+# start level or has run empty
+def idle_line_word(invert=0):
+    return MASK32 if invert else 0
+
+
+# INVERT complements every line bit behind the gearbox and nothing ahead of it
+def polarity(line_words, invert):
+    if not invert:
+        return list(line_words)
+    return [word ^ MASK32 for word in line_words]
 
 
 class LineMultiblock:
@@ -343,7 +396,7 @@
 
         if self.block == BLOCKS_PER_MULTIBLOCK:
             if self.complete:
-                line = gearbox(self.blocks)
+                line = polarity(gearbox(self.blocks), self.config.invert)
                 self.output.append(LineMultiblock(self.multiblock, line, self._care_mask(),
                                                   sync, list(self.payload)))
                 self.previous_payload = list(self.payload)
@@ -401,7 +454,9 @@
 
 # Line words must begin at a multiblock boundary; `multiblock` is the index
 # of that first multiblock counted from the alignment. Without a known
-# descrambler state the first 58 data bits are not reliable.
+# descrambler state the first 58 data bits are not reliable. With INVERT in
+# the configuration the receiver complements the line first, as one with its
+# own polarity inversion does.
 class Receiver:
     def __init__(self, config, descrambler_state=0, multiblock=0):
         self.config = config
@@ -416,7 +471,9 @@
         for start in range(0, len(line_words) - LINE_WORDS_PER_MULTIBLOCK + 1,
                            LINE_WORDS_PER_MULTIBLOCK):
             report = MultiblockReport(self.multiblock)
-            blocks = ungearbox(line_words[start:start + LINE_WORDS_PER_MULTIBLOCK])
+            words = polarity(line_words[start:start + LINE_WORDS_PER_MULTIBLOCK],
+                             config.invert)
+            blocks = ungearbox(words)
             for k, block in enumerate(blocks):
                 if (block & 1) == ((block >> 1) & 1):
                     report.header_errors.append(k)
diff -ruN a/model/jtx_model.py b/model/jtx_model.py
--- a/model/jtx_model.py
+++ b/model/jtx_model.py
@@ -7,10 +7,11 @@
 import argparse
 import sys
 
-from jtx_lane_model import (Injector, Lane, LaneConfig, LineMultiblock, Receiver,  # noqa: F401
-                            build_block, crc12, descramble_word, fec26, find_multiblock_start,
-                            gearbox, half_blocks, line_stream, multiblock_parity, parse_sync_word,
-                            scramble_word, sync_word, ungearbox)
+from jtx_lane_model import (LANE_CTRL_FIELDS, LANE_CTRL_RESET, Injector, Lane,  # noqa: F401
+                            LaneConfig, LaneRegisters, LineMultiblock, Receiver, build_block,
+                            crc12, descramble_word, fec26, find_multiblock_start, gearbox,
+                            half_blocks, idle_line_word, line_stream, multiblock_parity,
+                            parse_sync_word, polarity, scramble_word, sync_word, ungearbox)
 from jtx_top_model import (Playback, SampleMemory, Segment, Top, crossbar,  # noqa: F401
                            lane_words_of, selects_from_registers, selects_to_registers)
 
@@ -48,6 +49,7 @@
     parser.add_argument("--scr-en", type=int, default=1)
     parser.add_argument("--emb-len", type=int, default=0)
     parser.add_argument("--cmd", type=lambda text: int(text, 0), default=0)
+    parser.add_argument("--invert", type=int, default=0, help="LANE_CTRL.INVERT")
     parser.add_argument("--state", type=lambda text: int(text, 0), default=0,
                         help="scrambler state before the first word")
     parser.add_argument("--block", type=int, default=0, help="block index of the first word")
@@ -55,7 +57,8 @@
                         help="multiblock index of the first word")
     arguments = parser.parse_args(argv)
 
-    config = LaneConfig(arguments.sh_mode, arguments.scr_en, arguments.emb_len, arguments.cmd)
+    config = LaneConfig(arguments.sh_mode, arguments.scr_en, arguments.emb_len, arguments.cmd,
+                        arguments.invert)
     output = line_stream(read_hex(arguments.words), config, arguments.state, arguments.block,
                          arguments.multiblock)
     for multiblock in output:
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -14,9 +14,10 @@
 sys.path.insert(0, os.path.join(ROOT, "model"))
 
 import gen_cases  # noqa: E402
-from jtx_model import (Injector, Lane, LaneConfig, Receiver, build_block, crc12,  # noqa: E402
-                       descramble_word, fec26, gearbox, line_stream, parse_sync_word, read_hex,
-                       scramble_word, sync_word, ungearbox)
+from jtx_model import (LANE_CTRL_RESET, Injector, Lane, LaneConfig, LaneRegisters,  # noqa: E402
+                       Receiver, build_block, crc12, descramble_word, fec26, gearbox,
+                       idle_line_word, line_stream, parse_sync_word, read_hex, scramble_word,
+                       sync_word, ungearbox)
 from jtx_top_model import Playback, Segment  # noqa: E402
 
 MASK64 = (1 << 64) - 1
@@ -229,6 +230,54 @@
         self.assertEqual([entry for _, entry in injector.log], [0, 1, 2, 3, 4, 5, 6, 7, 0, 1])
 
 
+class InvertTest(unittest.TestCase):
+    def test_lane_ctrl_fields(self):
+        registers = LaneRegisters()
+        self.assertEqual(registers.read_ctrl(), LANE_CTRL_RESET)
+        self.assertEqual(registers.config().invert, 0)
+        registers.write_ctrl(0xFFFF_FFFF)
+        self.assertEqual(registers.read_ctrl(), 0x0000_FF33)
+        registers.write_ctrl(0x0000_0320)
+        config = registers.config()
+        self.assertEqual((config.sh_mode, config.scr_en, config.invert, config.emb_len),
+                         (0, 0, 1, 3))
+        self.assertEqual(config.lane_ctrl(), 0x0000_0320)
+        registers.serializer_reset()
+        self.assertEqual(registers.read_ctrl(), 0x0000_0320)
+        registers.link_reset()
+        self.assertEqual(registers.read_ctrl(), LANE_CTRL_RESET)
+
+    def test_line_complemented(self):
+        words = random_words(random.Random(8), 32 * 4)
+        for sh_mode in (0, 1, 2):
+            plain = LaneConfig(sh_mode, 1, 1, 0x2C35A)
+            inverted = LaneConfig(sh_mode, 1, 1, 0x2C35A, invert=1)
+            straight = line_stream(words, plain)
+            flipped = line_stream(words, inverted)
+            self.assertEqual(len(straight), len(flipped))
+            for a, b in zip(straight, flipped):
+                self.assertEqual(a.sync, b.sync)
+                self.assertEqual(a.payload, b.payload)
+                self.assertEqual([x ^ y for x, y in zip(a.words, b.words)], [0xFFFFFFFF] * 66)
+            line = [word for multiblock in flipped for word in multiblock.words]
+            reports = Receiver(inverted).receive(line)
+            self.assertEqual([report.errors() for report in reports], [[]] * 4)
+            self.assertEqual([word for report in reports for word in report.data], words)
+            reports = Receiver(plain).receive(line)
+            self.assertTrue(all(report.errors() for report in reports))
+
+    def test_idle_word(self):
+        self.assertEqual(idle_line_word(0), 0)
+        self.assertEqual(idle_line_word(1), 0xFFFFFFFF)
+
+    def test_inverted_case_file(self):
+        directory = os.path.join(ROOT, "tests", "cases")
+        plain = read_hex(os.path.join(directory, "line_sh0_e1_scr.hex"))
+        inverted = read_hex(os.path.join(directory, "line_sh0_e1_inv.hex"))
+        self.assertEqual(len(inverted), 132)
+        self.assertEqual([a ^ b for a, b in zip(plain, inverted)], [0xFFFFFFFF] * 132)
+
+
 # ----------------------------------------------------------------------------
 # Top and cases
 # ----------------------------------------------------------------------------
