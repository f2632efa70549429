diff --git a/model/aldan_model.py b/model/aldan_model.py
index 6bfd96e..78360bb 100644
--- a/model/aldan_model.py
+++ b/model/aldan_model.py
@@ -24,7 +24,7 @@ COEF_DATA = 0x041
 GAIN_ADDRESS = 0x042
 GAIN_DATA = 0x043
 
-BLOCK_ID = 0x414C4401
+BLOCK_ID = 0x414C4402
 LANES = 4
 COEF_WORDS = 512
 GAIN_WORDS = 1024
@@ -41,10 +41,15 @@ LEAD_MAX = 5
 LEAD_LONG_EXTRA = 1
 RESTART_PAIRS = 8
 
+# CONTROL
+CONTROL_MASK = 0x3FFF
+CONTROL_RESET = 1 << 13
+
 # STATUS bits
 STATUS_RELEASED = 0xF
 STATUS_NOTCH_FILLED = 1 << 16
 STATUS_NOTCH_RESTART = 1 << 18
+STATUS_DAC_CLIP = 1 << 19
 
 PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "aldan_pkg.sv"
 
@@ -163,8 +168,14 @@ def dac_sample(z, gain):
     return saturate(round_bits(z * gain, 6), 14)
 
 
-def pack_dac(earlier, later):
-    return (later & 0x3FFF) << 14 | (earlier & 0x3FFF)
+def pack_dac(earlier, later, offset_binary=False):
+    # offset binary is two's complement with the top bit inverted
+    flip = 0x2000 if offset_binary else 0
+    return ((later & 0x3FFF) ^ flip) << 14 | ((earlier & 0x3FFF) ^ flip)
+
+
+# DAC bus during and after a core reset, zero in offset binary
+DAC_RESET = pack_dac(0, 0, offset_binary=True)
 
 
 def unpack_lane(data):
@@ -180,7 +191,7 @@ class AldanModel:
             raise ModelError(f"EQ_TAPS {self.eq_taps} does not fit a set")
 
         # registers at reset
-        self.control = 0
+        self.control = CONTROL_RESET
         self.lane_trim = [0] * LANES
         self.notch_delay = DELAY_RESET
         self.notch_k = 0
@@ -215,6 +226,11 @@ class AldanModel:
         self.gain_step = 0
         self.gain_in_use = 0x40
 
+        # DAC register, the clip register beside it, and the sticky flag
+        self.dac_data = DAC_RESET
+        self.dac_clip_event = 0
+        self.dac_clip = 0
+
         # stream state
         self.turns = 0
         self.pairs = 0
@@ -273,6 +289,10 @@ class AldanModel:
     def dac_enable(self):
         return self._field(self.control, 12, 1)
 
+    @property
+    def dac_offset_binary(self):
+        return self._field(self.control, 13, 1)
+
     @property
     def tracker_window(self):
         return 1 << self._field(self.tracker_control, 0, 3)
@@ -314,10 +334,12 @@ class AldanModel:
     def write(self, address, data):
         data &= 0xFFFFFFFF
         if address == CONTROL:
-            self.control = data & 0x1FFF
+            self.control = data & CONTROL_MASK
         elif address == STATUS_CLEAR:
             if data & STATUS_NOTCH_RESTART:
                 self.notch_restart = 0
+            if data & STATUS_DAC_CLIP:
+                self.dac_clip = 0
         elif LANE_TRIM <= address < LANE_TRIM + LANES:
             self.lane_trim[address - LANE_TRIM] = data & 0x1FF
         elif address == NOTCH_DELAY:
@@ -399,6 +421,8 @@ class AldanModel:
             value |= STATUS_NOTCH_FILLED
         if self.notch_restart:
             value |= STATUS_NOTCH_RESTART
+        if self.dac_clip:
+            value |= STATUS_DAC_CLIP
         return value
 
     def _memory_word(self, memory, address, name):
@@ -580,15 +604,26 @@ class AldanModel:
 
         # gain and DAC
         samples = []
+        limited = False
         for z in pair_z:
             d = dac_sample(z, self.gain)
             if d != round_bits(z * self.gain, 6):
                 self.events["dac_saturated"] += 1
+                limited = True
             samples.append(d)
         self.pairs += 1
+
+        # A step is one core cycle at the DAC register, so the sticky flag takes
+        # the clip register one step after the clipped pair. A clear written
+        # between those steps falls in the cycle in which the flag sets, and the
+        # flag stays set.
+        self.dac_clip |= self.dac_clip_event
+        self.dac_clip_event = int(bool(self.dac_enable) and limited)
+
         if not self.dac_enable:
-            return 0
-        return pack_dac(*samples)
+            samples = [0, 0]
+        self.dac_data = pack_dac(*samples, offset_binary=self.dac_offset_binary)
+        return self.dac_data
 
     def _apply_lms(self, deltas):
         updated = []
@@ -601,6 +636,12 @@ class AldanModel:
         self.lms_updates += 1
         self._write_back()
 
+    def core_reset(self):
+        """A core reset at any time: registers and pipeline to their reset values, the SRAMs keep their words."""
+        memories = self.coef_memory, self.gain_memory
+        self.__init__(self.eq_taps)
+        self.coef_memory, self.gain_memory = memories
+
     def run(self, stream):
         return [self.step(words) for words in stream]
 
diff --git a/model/test_model.py b/model/test_model.py
index c82dee2..028c3f1 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -410,6 +410,156 @@ def test_dac_packing_earlier_sample_low():
     assert model.pack_dac(0, -8192) == 0x8000000
 
 
+# DAC format and clip flag
+
+OFFSET_ZERO = 0x2000 << 14 | 0x2000
+DAC_CLIP = 1 << 19
+FULL_GAIN = 0xFF
+
+
+def clipped_stream(pairs):
+    # four lanes at +-1100 and a gain of 255/64 give +-17531, past full scale
+    words = idle_turns(3)
+    for pair, half, value in pairs:
+        for lane in range(model.LANES):
+            put_sample(words, lane, 2 * pair + half, value)
+    return words
+
+
+def test_id_of_release_1_3():
+    assert model.AldanModel(8).read(model.ID) == 0x414C4402
+
+
+def test_control_resets_to_offset_binary_and_reads_back():
+    aldan = model.AldanModel(8)
+    assert aldan.read(model.CONTROL) == 0x2000
+    aldan.write(model.CONTROL, 0x1FFF)
+    assert aldan.read(model.CONTROL) == 0x1FFF
+    aldan.write(model.CONTROL, 0xFFFFFFFF)
+    assert aldan.read(model.CONTROL) == 0x3FFF
+
+
+def test_dac_samples_in_both_formats():
+    words = idle_turns(3)
+    put_sample(words, 0, 300, 1234)
+    put_sample(words, 0, 301, -1234)
+
+    # two's complement, then offset binary (the code plus 8192)
+    for control, earlier, later, zero in ((0x1001, 1234, 0x3B2E, 0), (0x3001, 0x24D2, 0x1B2E, OFFSET_ZERO)):
+        expected = block([(model.CONTROL, control)]).run(words)
+        assert expected[150] == later << 14 | earlier
+        assert expected[149] == zero and expected[151] == zero
+
+
+def test_full_scale_codes_in_offset_binary():
+    words = clipped_stream([(150, 0, 1100), (150, 1, -1100)])
+    expected = block([(model.GAIN_FIXED, FULL_GAIN), (model.CONTROL, 0x300F)]).run(words)
+    assert expected[150] == 0x0000 << 14 | 0x3FFF
+
+
+def test_disabled_dac_holds_the_format_zero():
+    words = idle_turns(3)
+    put_sample(words, 0, 300, 1234)
+    assert set(block([(model.CONTROL, 0x2001)]).run(words)) == {OFFSET_ZERO}
+    assert set(block([(model.CONTROL, 0x0001)]).run(words)) == {0}
+
+
+def test_dac_bus_after_reset():
+    # the DAC is disabled in offset binary, with data on the lanes
+    words = idle_turns(3)
+    put_sample(words, 0, 300, 1234)
+    assert set(model.AldanModel(8).run(words)) == {OFFSET_ZERO}
+
+
+def test_dac_bus_during_and_after_a_reset_in_traffic():
+    aldan = model.AldanModel(8)
+    assert aldan.dac_data == OFFSET_ZERO
+    words = idle_turns(3)
+    put_sample(words, 0, 2 * (2 * TURN + 5), -2000)
+    aldan.run(words[:2 * TURN])
+
+    # two's complement traffic, and a reset in mid-turn
+    aldan.write(model.GAIN_ADDRESS, 0)
+    aldan.write(model.GAIN_DATA, 77)
+    aldan.write(model.CONTROL, 0x1001)
+    traffic = aldan.run(words[2 * TURN:2 * TURN + 10])
+    assert traffic[5] == 0x4000 - 2000
+    aldan.core_reset()
+    assert aldan.dac_data == OFFSET_ZERO
+    assert aldan.read(model.CONTROL) == 0x2000
+    assert set(aldan.run(idle_turns(1))) == {OFFSET_ZERO}
+    assert aldan.read(model.GAIN_DATA) == 77
+
+
+def test_format_switch_at_a_pair_boundary():
+    words = idle_turns(3)
+    for n in range(4 * TURN, 6 * TURN):
+        put_sample(words, 0, n, 1000)
+    aldan = block([(model.CONTROL, 0x1001)])
+    before = aldan.run(words[:140])
+    aldan.write(model.CONTROL, 0x3001)
+    offset = aldan.run(words[140:160])
+    aldan.write(model.CONTROL, 0x1001)
+    after = aldan.run(words[160:])
+    assert before[-1] == 1000 << 14 | 1000
+    assert set(offset) == {9192 << 14 | 9192}
+    assert after[0] == 1000 << 14 | 1000
+
+
+@pytest.mark.parametrize("half", (0, 1))
+@pytest.mark.parametrize("value", (1100, -1100))
+def test_clip_flag_sets_a_cycle_after_the_clipped_sample(half, value):
+    words = clipped_stream([(150, half, value)])
+    aldan = block([(model.GAIN_FIXED, FULL_GAIN), (model.CONTROL, 0x300F)])
+    expected = aldan.run(words[:151])
+    code = 0x3FFF if value > 0 else 0x0000
+    assert expected[150] >> (14 * half) & 0x3FFF == code
+    assert not aldan.read(model.STATUS) & DAC_CLIP
+
+    aldan.step(words[151])
+    assert aldan.read(model.STATUS) & DAC_CLIP
+    aldan.run(words[152:])
+    assert aldan.read(model.STATUS) & DAC_CLIP
+
+
+def test_clip_flag_needs_dac_enable():
+    words = clipped_stream([(150, 0, 1100), (170, 1, -1100)])
+    aldan = block([(model.GAIN_FIXED, FULL_GAIN), (model.CONTROL, 0x200F)])
+    aldan.run(words[:160])
+    assert aldan.events["dac_saturated"] == 1
+    assert not aldan.read(model.STATUS) & DAC_CLIP
+    aldan.write(model.CONTROL, 0x300F)
+    aldan.run(words[160:])
+    assert aldan.read(model.STATUS) & DAC_CLIP
+
+
+def test_clip_flag_clear_rule():
+    words = clipped_stream([(150, 0, 1100), (160, 0, 1100)])
+    aldan = block([(model.GAIN_FIXED, FULL_GAIN), (model.CONTROL, 0x300F)])
+    aldan.run(words[:152])
+    assert aldan.read(model.STATUS) & DAC_CLIP
+
+    # only bit 19 clears it, and it clears nothing else
+    aldan.notch_restart = 1
+    aldan.write(model.STATUS_CLEAR, 0xFFFFFFFF & ~DAC_CLIP)
+    assert aldan.read(model.STATUS) & DAC_CLIP
+    aldan.notch_restart = 1
+    aldan.write(model.STATUS_CLEAR, DAC_CLIP)
+    assert aldan.read(model.STATUS) & (DAC_CLIP | model.STATUS_NOTCH_RESTART) == model.STATUS_NOTCH_RESTART
+
+    # a clear in the cycle in which the clip of pair 160 sets the flag leaves it set
+    aldan.run(words[152:161])
+    assert not aldan.read(model.STATUS) & DAC_CLIP
+    aldan.write(model.STATUS_CLEAR, DAC_CLIP)
+    aldan.step(words[161])
+    assert aldan.read(model.STATUS) & DAC_CLIP
+
+    # a cycle later it clears
+    aldan.write(model.STATUS_CLEAR, DAC_CLIP)
+    aldan.run(words[162:])
+    assert not aldan.read(model.STATUS) & DAC_CLIP
+
+
 # generated cases
 
 def test_cases_match_the_model():
