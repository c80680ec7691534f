# ============================================================================
# rel14.patch : release 1.4 rate cap on the release 1.3 sources
# ============================================================================

diff --git base/design.json edit/design.json
--- base/design.json
+++ edit/design.json
@@ -1,26 +1,26 @@
 {
   "top": "cps_interp",
   "files": [
-    "build/lowpower/src/rtl/cps_clock_gate.v",
-    "build/lowpower/src/rtl/cps_macro_clock_gate.v",
-    "build/lowpower/src/rtl/cps_reset_sync.v",
-    "build/lowpower/src/rtl/cps_fp_mul.v",
-    "build/lowpower/src/rtl/cps_fp_sum3.v",
-    "build/lowpower/src/rtl/cps_fp_recip.v",
-    "build/lowpower/src/rtl/cps_sram_ratemap.v",
-    "build/lowpower/src/rtl/cps_sram_coeff.v",
-    "build/lowpower/src/rtl/cps_sram_tileq.v",
-    "build/lowpower/src/rtl/cps_sram_staging.v",
-    "build/lowpower/src/rtl/cps_mbist.v",
-    "build/lowpower/src/rtl/cps_packet_decoder.v",
-    "build/lowpower/src/rtl/cps_tile_queue.v",
-    "build/lowpower/src/rtl/cps_rate_combiner.v",
-    "build/lowpower/src/rtl/cps_tile_setup.v",
-    "build/lowpower/src/rtl/cps_coverage_merge.v",
-    "build/lowpower/src/rtl/cps_eval_lane.v",
-    "build/lowpower/src/rtl/cps_derivative.v",
-    "build/lowpower/src/rtl/cps_output_stage.v",
-    "build/lowpower/src/rtl/cps_interp.v"
+    "build/rel14/src/rtl/cps_clock_gate.v",
+    "build/rel14/src/rtl/cps_macro_clock_gate.v",
+    "build/rel14/src/rtl/cps_reset_sync.v",
+    "build/rel14/src/rtl/cps_fp_mul.v",
+    "build/rel14/src/rtl/cps_fp_sum3.v",
+    "build/rel14/src/rtl/cps_fp_recip.v",
+    "build/rel14/src/rtl/cps_sram_ratemap.v",
+    "build/rel14/src/rtl/cps_sram_coeff.v",
+    "build/rel14/src/rtl/cps_sram_tileq.v",
+    "build/rel14/src/rtl/cps_sram_staging.v",
+    "build/rel14/src/rtl/cps_mbist.v",
+    "build/rel14/src/rtl/cps_packet_decoder.v",
+    "build/rel14/src/rtl/cps_tile_queue.v",
+    "build/rel14/src/rtl/cps_rate_combiner.v",
+    "build/rel14/src/rtl/cps_tile_setup.v",
+    "build/rel14/src/rtl/cps_coverage_merge.v",
+    "build/rel14/src/rtl/cps_eval_lane.v",
+    "build/rel14/src/rtl/cps_derivative.v",
+    "build/rel14/src/rtl/cps_output_stage.v",
+    "build/rel14/src/rtl/cps_interp.v"
   ],
   "inc": [],
   "clocks": [
@@ -38,11 +38,11 @@
   "bench": {
     "top": "cps_interp_tb",
     "files": [
-      "build/lowpower/src/tb/cps_interp_tb.sv"
+      "build/rel14/src/tb/cps_interp_tb.sv"
     ],
     "inc": [],
     "data": [
-      "build/lowpower/src/tests/cases"
+      "build/rel14/src/tests/cases"
     ],
     "seconds": 2,
     "plusargs": [
@@ -61,7 +61,7 @@
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "build/lowpower/src/model/cps_model/block.py",
+  "model": "build/rel14/src/model/cps_model/block.py",
   "macros": [
     "fakeram7_256x32",
     "fakeram_256x64",
diff --git base/model/cps_model/block.py edit/model/cps_model/block.py
--- base/model/cps_model/block.py
+++ edit/model/cps_model/block.py
@@ -9,7 +9,7 @@
 from .formats import (KIND_DRAW_STATE, KIND_PLANES, KIND_RATE_MAP, START_OF_PACKET,
                       QuadBeat, Tile, beat_planes, bits)
 from .planes import evaluate, quad_derivatives, rebase
-from .rates import code_in_word, combined_rate, rate_map_address, rate_map_index, size
+from .rates import capped_rate, code_in_word, combined_rate, rate_map_address, rate_map_index, size
 
 SLOTS = 256
 RATE_MAP_WORDS = 512
@@ -26,6 +26,7 @@
     combiner2: int = 0
     half: int = 0
     override: int = 0
+    cap: int = 0
 
 
 @dataclass
@@ -89,7 +90,7 @@
         elif kind == KIND_DRAW_STATE:
             self.draw = DrawState(rate=bits(beat, 3, 0), combiner1=bits(beat, 6, 4),
                                   combiner2=bits(beat, 9, 7), half=bits(beat, 10, 10),
-                                  override=bits(beat, 11, 11))
+                                  override=bits(beat, 11, 11), cap=bits(beat, 12, 12))
         elif kind == KIND_RATE_MAP:
             operations.append(RateMapWrite(half=bits(beat, 41, 41), address=bits(beat, 40, 32),
                                            word=bits(beat, 31, 0), position=position))
@@ -204,7 +205,9 @@
         rate = combined_rate(record.draw.rate, record.primitive_rate, code_in_word(word, position),
                              record.draw.combiner1, record.draw.combiner2)
 
-        # sample-rate override, after the lookup, which is still made
+        # rate cap, then the sample-rate override, after the lookup, which is still made
+        if record.draw.cap:
+            rate = capped_rate(rate)
         if record.draw.override:
             rate = 0x0
         if tile.last:
diff --git base/model/cps_model/formats.py edit/model/cps_model/formats.py
--- base/model/cps_model/formats.py
+++ edit/model/cps_model/formats.py
@@ -30,9 +30,9 @@
     return [first | plane_bits(inverse_w), plane_bits(i_over_w), plane_bits(j_over_w)]
 
 
-def draw_state_beat(rate, combiner1, combiner2, half, override=0):
+def draw_state_beat(rate, combiner1, combiner2, half, override=0, cap=0):
     return (START_OF_PACKET | (KIND_DRAW_STATE << 124)
-            | rate | (combiner1 << 4) | (combiner2 << 7) | (half << 10) | (override << 11))
+            | rate | (combiner1 << 4) | (combiner2 << 7) | (half << 10) | (override << 11) | (cap << 12))
 
 
 def rate_map_beat(half, address, word):
diff --git base/model/cps_model/rates.py edit/model/cps_model/rates.py
--- base/model/cps_model/rates.py
+++ edit/model/cps_model/rates.py
@@ -54,6 +54,12 @@
     return clamp(combine(combiner2, combine(combiner1, draw_rate, primitive_rate), screen_rate))
 
 
+def capped_rate(code):
+    """Release 1.4 rate cap: at most 2 pixels on each axis."""
+    width_log, height_log = split(code)
+    return join(min(width_log, 1), min(height_log, 1))
+
+
 def size(code):
     """Coarse pixel width and height in fine pixels."""
     width_log, height_log = split(code)
diff --git base/model/cps_model/streams.py edit/model/cps_model/streams.py
--- base/model/cps_model/streams.py
+++ edit/model/cps_model/streams.py
@@ -34,8 +34,8 @@
         return [beat for position, beat in enumerate(self.setup)
                 if position not in self.discarded_positions]
 
-    def draw_state(self, rate=0, combiner1=0, combiner2=0, half=0, override=0):
-        self.setup.append(draw_state_beat(rate, combiner1, combiner2, half, override))
+    def draw_state(self, rate=0, combiner1=0, combiner2=0, half=0, override=0, cap=0):
+        self.setup.append(draw_state_beat(rate, combiner1, combiner2, half, override, cap))
 
     def rate_map(self, half, address, word):
         self.setup.append(rate_map_beat(half, address, word))
diff --git base/model/test_block.py edit/model/test_block.py
--- base/model/test_block.py
+++ edit/model/test_block.py
@@ -255,6 +255,45 @@
     assert block.slots[1].draw.override == 0
 
 
+def test_rate_cap_on_every_rate():
+    # every screen code through an override combiner, so the clamped rate is the code's
+    expected = {0x0: 0x0, 0x1: 0x1, 0x2: 0x1, 0x4: 0x4, 0x5: 0x5, 0x6: 0x5, 0x8: 0x4, 0x9: 0x5, 0xA: 0x5}
+    for code, capped in expected.items():
+        for cap, override, rate in ((0, 0, clamp(code)), (1, 0, capped), (1, 1, 0x0), (0, 1, 0x0)):
+            setup = (rate_map_fill(code) + [draw_state_beat(0, 0, 1, 0, override=override, cap=cap)]
+                     + plane_packet(1, 0, PLANES))
+            beats = run(setup, [tile(1)])
+            assert {beat.rate for beat in beats} == {rate}, (code, cap, override)
+            width, height = size(rate)
+            assert len(beats) == 2 * (8 // width) * (8 // height) // 4
+
+
+def test_rate_cap_recorded_at_the_plane_packet():
+    # a draw-state packet after the plane packet reaches only later primitives
+    setup = (rate_map_fill(0xA) + [draw_state_beat(0, 1, 1, 0, cap=1)] + plane_packet(1, 0, PLANES)
+             + [draw_state_beat(0, 1, 1, 0)] + plane_packet(1, 0, PLANES)
+             + [draw_state_beat(0, 1, 1, 0, cap=1)])
+    for seed in (None, 1, 2, 3):
+        beats = Block().run(setup, [tile(1), tile(1)], seed=seed)
+        assert [beat.rate for beat in beats[::2]] == [0x5] * 4 + [0xA]
+
+
+def test_rate_cap_cleared_by_reset():
+    # The reset draw state gives 1x1 with or without the cap, so the record
+    # is read here rather than the beats.
+    block = Block()
+    block.run(rate_map_fill(0xA) + [draw_state_beat(0, 1, 1, 0, cap=1)] + plane_packet(1, 0, PLANES),
+              [tile(1, last=0)])
+    assert block.slots[1].draw.cap == 1
+    block.reset()
+    block.run(plane_packet(1, 0, PLANES), [])
+    assert block.slots[1].draw.cap == 0
+
+
+def test_rate_cap_lookup_still_made():
+    assert raises_stream_error([draw_state_beat(0, 0, 0, 0, cap=1)] + plane_packet(1, 0, PLANES), [tile(1)])
+
+
 def test_unwritten_rate_map():
     assert raises_stream_error(plane_packet(1, 0, PLANES), [tile(1)])
 
diff --git base/rtl/cps_macro_clock_gate.v edit/rtl/cps_macro_clock_gate.v
--- base/rtl/cps_macro_clock_gate.v
+++ edit/rtl/cps_macro_clock_gate.v
@@ -9,10 +9,11 @@
     output wire gated_clk
 );
 
-    // A macro clock pin loads 25 fF and its net has no other sink, so no
-    // buffer follows this gate. ICGx5 in SLVT keeps the edge within the
-    // clock slew limit at TT, and its enable setup is 40 ps shorter than
-    // that of the DC gates of the same drive.
+    // A macro clock pin loads 25 fF and its net has no other sink. The tree
+    // builder still drives the gate's output through a root buffer of its
+    // own (BUFx12f), as it does for every clock net it builds. ICGx5 in SLVT
+    // keeps the edge within the clock slew limit at TT, and its enable setup
+    // is 40 ps shorter than that of the DC gates of the same drive.
     ICGx5_ASAP7_75t_SL u_icg (
         .GCLK (gated_clk),
         .ENA  (enable),
diff --git base/rtl/cps_packet_decoder.v edit/rtl/cps_packet_decoder.v
--- base/rtl/cps_packet_decoder.v
+++ edit/rtl/cps_packet_decoder.v
@@ -126,6 +126,7 @@ module cps_packet_decoder (
     reg [2:0] draw_second_op;
     reg       draw_half;
     reg       draw_override;
+    reg       draw_cap;
 
     always @(posedge clk) begin
         if (reset) begin
@@ -134,12 +135,14 @@ module cps_packet_decoder (
             draw_second_op <= 3'd0;
             draw_half      <= 1'b0;
             draw_override  <= 1'b0;
+            draw_cap       <= 1'b0;
         end else if (draw_state) begin
             draw_rate      <= beat[3:0];
             draw_first_op  <= beat[6:4];
             draw_second_op <= beat[9:7];
             draw_half      <= beat[10];
             draw_override  <= beat[11];
+            draw_cap       <= beat[12];
         end
     end
 
@@ -156,6 +159,7 @@ module cps_packet_decoder (
     reg  [3:0]   plane_rate;
     reg  [10:0]  plane_state;
     reg          plane_override;
+    reg          plane_cap;
     reg  [7:0]   plane_slot;
     reg          plane_full;
 
@@ -193,6 +197,14 @@ module cps_packet_decoder (
         plane_override <= draw_override;
     end
 
+    // The cap runs on the ungated clock, with the beat 2 gate's enable as a
+    // hold select, because the metal-only change that brings it in has only
+    // spare flops on the ungated tree.
+    always @(posedge clk) begin
+        if (plane_load[2] | reset | bist_en)
+            plane_cap <= draw_cap;
+    end
+
     assign plane_word = {plane_state, plane_rate, plane_j, plane_i, plane_inverse_w};
 
     always @(posedge clk) begin
@@ -218,9 +230,9 @@ module cps_packet_decoder (
     assign coef_we    = coef_write_busy;
     assign coef_ce    = coef_write_busy | admit_valid;
     assign coef_addr  = coef_write_busy ? plane_slot : admit_slot;
-    // The override takes word bit 303, a spare data bit of macro 4, so the
-    // 1.0 fields keep their places.
-    assign coef_wdata = {16'd0, plane_override, plane_word};
+    // The override and the cap take word bits 303 and 304, spare data bits
+    // of macro 4, so the 1.0 fields keep their places.
+    assign coef_wdata = {15'd0, plane_cap, plane_override, plane_word};
 
     // ------------------------------------------------------------------------
     // Slot scoreboard
diff --git base/rtl/cps_rate_combiner.v edit/rtl/cps_rate_combiner.v
--- base/rtl/cps_rate_combiner.v
+++ edit/rtl/cps_rate_combiner.v
@@ -87,6 +87,7 @@
     reg [2:0]   first_op;
     reg [2:0]   second_op;
     reg         sample_override;
+    reg         sample_cap;
 
     always @(posedge clk) begin
         if (reset)
@@ -105,9 +106,10 @@
         second_op      <= coef_state[13:11];
     end
 
-    // sample-rate override, coefficient word bit 303
+    // sample-rate override and rate cap, coefficient word bits 303 and 304
     always @(posedge clk) begin
         sample_override <= coef_state[15];
+        sample_cap      <= coef_state[16];
     end
 
     // ------------------------------------------------------------------------
@@ -162,11 +164,15 @@
             out_valid <= combine_valid;
     end
 
-    // The override is applied in cycle 3, on registered inputs, so that the
-    // rate-map read and code select of cycle 2 gain no logic.
+    // rate cap, 4 pixels become 2 on each axis
+    wire [1:0] capped_width  = (sample_cap && clamped_width == 2'd2) ? 2'd1 : clamped_width;
+    wire [1:0] capped_height = (sample_cap && clamped_height == 2'd2) ? 2'd1 : clamped_height;
+
+    // The override and the cap are applied in cycle 3, on registered inputs,
+    // so that the rate-map read and code select of cycle 2 gain no logic.
     always @(posedge clk) begin
         out_tile <= combine_tile;
-        out_rate <= sample_override ? 4'd0 : {clamped_width, clamped_height};
+        out_rate <= sample_override ? 4'd0 : {capped_width, capped_height};
     end
 
     // ------------------------------------------------------------------------
