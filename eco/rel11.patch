# ============================================================================
# rel11.patch : release 1.1 sample-rate override on the 1.0 sources
# ============================================================================

diff --git base/design.json edit/design.json
index c7c8d7a..1e36c9a 100644
--- base/design.json
+++ edit/design.json
@@ -1,25 +1,25 @@
 {
   "top": "cps_interp",
   "files": [
-    "rtl/cps_clock_gate.v",
-    "rtl/cps_reset_sync.v",
-    "rtl/cps_fp_mul.v",
-    "rtl/cps_fp_sum3.v",
-    "rtl/cps_fp_recip.v",
-    "rtl/cps_sram_ratemap.v",
-    "rtl/cps_sram_coeff.v",
-    "rtl/cps_sram_tileq.v",
-    "rtl/cps_sram_staging.v",
-    "rtl/cps_mbist.v",
-    "rtl/cps_packet_decoder.v",
-    "rtl/cps_tile_queue.v",
-    "rtl/cps_rate_combiner.v",
-    "rtl/cps_tile_setup.v",
-    "rtl/cps_coverage_merge.v",
-    "rtl/cps_eval_lane.v",
-    "rtl/cps_derivative.v",
-    "rtl/cps_output_stage.v",
-    "rtl/cps_interp.v"
+    "build/eco/src/rtl/cps_clock_gate.v",
+    "build/eco/src/rtl/cps_reset_sync.v",
+    "build/eco/src/rtl/cps_fp_mul.v",
+    "build/eco/src/rtl/cps_fp_sum3.v",
+    "build/eco/src/rtl/cps_fp_recip.v",
+    "build/eco/src/rtl/cps_sram_ratemap.v",
+    "build/eco/src/rtl/cps_sram_coeff.v",
+    "build/eco/src/rtl/cps_sram_tileq.v",
+    "build/eco/src/rtl/cps_sram_staging.v",
+    "build/eco/src/rtl/cps_mbist.v",
+    "build/eco/src/rtl/cps_packet_decoder.v",
+    "build/eco/src/rtl/cps_tile_queue.v",
+    "build/eco/src/rtl/cps_rate_combiner.v",
+    "build/eco/src/rtl/cps_tile_setup.v",
+    "build/eco/src/rtl/cps_coverage_merge.v",
+    "build/eco/src/rtl/cps_eval_lane.v",
+    "build/eco/src/rtl/cps_derivative.v",
+    "build/eco/src/rtl/cps_output_stage.v",
+    "build/eco/src/rtl/cps_interp.v"
   ],
   "inc": [],
   "clocks": [
@@ -37,11 +37,11 @@
   "bench": {
     "top": "cps_interp_tb",
     "files": [
-      "tb/cps_interp_tb.sv"
+      "build/eco/src/tb/cps_interp_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco/src/tests/cases"
     ],
     "seconds": 2,
     "plusargs": [
@@ -57,7 +57,7 @@
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/cps_model/block.py",
+  "model": "build/eco/src/model/cps_model/block.py",
   "macros": [
     "fakeram7_256x32",
     "fakeram_256x64",
diff --git base/model/cps_model/block.py edit/model/cps_model/block.py
index 0aa08ca..40c747c 100644
--- base/model/cps_model/block.py
+++ edit/model/cps_model/block.py
@@ -25,6 +25,7 @@ class DrawState:
     combiner1: int = 0
     combiner2: int = 0
     half: int = 0
+    override: int = 0
 
 
 @dataclass
@@ -87,7 +88,8 @@ class PacketDecoder:
             self.plane_beats = [beat]
         elif kind == KIND_DRAW_STATE:
             self.draw = DrawState(rate=bits(beat, 3, 0), combiner1=bits(beat, 6, 4),
-                                  combiner2=bits(beat, 9, 7), half=bits(beat, 10, 10))
+                                  combiner2=bits(beat, 9, 7), half=bits(beat, 10, 10),
+                                  override=bits(beat, 11, 11))
         elif kind == KIND_RATE_MAP:
             operations.append(RateMapWrite(half=bits(beat, 41, 41), address=bits(beat, 40, 32),
                                            word=bits(beat, 31, 0), position=position))
@@ -201,6 +203,10 @@ class Block:
                               % (tile.tile_x, tile.tile_y, address, record.draw.half))
         rate = combined_rate(record.draw.rate, record.primitive_rate, code_in_word(word, position),
                              record.draw.combiner1, record.draw.combiner2)
+
+        # sample-rate override, after the lookup, which is still made
+        if record.draw.override:
+            rate = 0x0
         if tile.last:
             self.slots[tile.slot] = None
         return tile_beats(tile, record.planes, rate)
diff --git base/model/cps_model/formats.py edit/model/cps_model/formats.py
index c8a5af0..dd67ed0 100644
--- base/model/cps_model/formats.py
+++ edit/model/cps_model/formats.py
@@ -30,9 +30,9 @@ def plane_packet(slot, rate, planes):
     return [first | plane_bits(inverse_w), plane_bits(i_over_w), plane_bits(j_over_w)]
 
 
-def draw_state_beat(rate, combiner1, combiner2, half):
+def draw_state_beat(rate, combiner1, combiner2, half, override=0):
     return (START_OF_PACKET | (KIND_DRAW_STATE << 124)
-            | rate | (combiner1 << 4) | (combiner2 << 7) | (half << 10))
+            | rate | (combiner1 << 4) | (combiner2 << 7) | (half << 10) | (override << 11))
 
 
 def rate_map_beat(half, address, word):
diff --git base/model/cps_model/streams.py edit/model/cps_model/streams.py
index 125da69..b8fa370 100644
--- base/model/cps_model/streams.py
+++ edit/model/cps_model/streams.py
@@ -34,8 +34,8 @@ class CaseBuilder:
         return [beat for position, beat in enumerate(self.setup)
                 if position not in self.discarded_positions]
 
-    def draw_state(self, rate=0, combiner1=0, combiner2=0, half=0):
-        self.setup.append(draw_state_beat(rate, combiner1, combiner2, half))
+    def draw_state(self, rate=0, combiner1=0, combiner2=0, half=0, override=0):
+        self.setup.append(draw_state_beat(rate, combiner1, combiner2, half, override))
 
     def rate_map(self, half, address, word):
         self.setup.append(rate_map_beat(half, address, word))
diff --git base/model/test_block.py edit/model/test_block.py
index 39d720e..28e3075 100644
--- base/model/test_block.py
+++ edit/model/test_block.py
@@ -223,6 +223,38 @@ def test_rate_map_write_waits_for_its_half():
         assert beats[0].rate == 0xA and all(beat.rate == 0x0 for beat in beats[2:])
 
 
+def test_sample_rate_override():
+    setup = (rate_map_fill(0xA) + [draw_state_beat(0x5, 4, 3, 0, override=1)] + plane_packet(1, 0xA, PLANES)
+             + [draw_state_beat(0x5, 4, 3, 0)] + plane_packet(2, 0xA, PLANES))
+    beats = run(setup, [tile(1), tile(2)])
+    # 16 quads at 1x1 with the override, then one at 4x4 without it
+    assert [beat.rate for beat in beats[::2]] == [0x0] * 16 + [0xA]
+    # the lookup is still made, so an unwritten word still stops the stream
+    assert raises_stream_error([draw_state_beat(0, 0, 0, 0, override=1)] + plane_packet(1, 0, PLANES), [tile(1)])
+
+
+def test_override_recorded_at_the_plane_packet():
+    # a draw-state packet after the plane packet reaches only later primitives
+    setup = (rate_map_fill(0xA) + [draw_state_beat(0, 1, 1, 0, override=1)] + plane_packet(1, 0, PLANES)
+             + [draw_state_beat(0, 1, 1, 0)] + plane_packet(1, 0, PLANES)
+             + [draw_state_beat(0, 1, 1, 0, override=1)])
+    for seed in (None, 1, 2, 3):
+        beats = Block().run(setup, [tile(1), tile(1)], seed=seed)
+        assert [beat.rate for beat in beats[::2]] == [0x0] * 16 + [0xA]
+
+
+def test_override_cleared_by_reset():
+    # The reset draw state gives 1x1 with or without the override, so the
+    # record is read here rather than the beats.
+    block = Block()
+    block.run(rate_map_fill(0xA) + [draw_state_beat(0, 1, 1, 0, override=1)] + plane_packet(1, 0, PLANES),
+              [tile(1, last=0)])
+    assert block.slots[1].draw.override == 1
+    block.reset()
+    block.run(plane_packet(1, 0, PLANES), [])
+    assert block.slots[1].draw.override == 0
+
+
 def test_unwritten_rate_map():
     assert raises_stream_error(plane_packet(1, 0, PLANES), [tile(1)])
 
diff --git base/rtl/cps_packet_decoder.v edit/rtl/cps_packet_decoder.v
index c414dbe..3d22326 100644
--- base/rtl/cps_packet_decoder.v
+++ edit/rtl/cps_packet_decoder.v
@@ -125,6 +125,7 @@ module cps_packet_decoder (
     reg [2:0] draw_first_op;
     reg [2:0] draw_second_op;
     reg       draw_half;
+    reg       draw_override;
 
     always @(posedge clk) begin
         if (reset) begin
@@ -132,11 +133,13 @@ module cps_packet_decoder (
             draw_first_op  <= 3'd0;
             draw_second_op <= 3'd0;
             draw_half      <= 1'b0;
+            draw_override  <= 1'b0;
         end else if (draw_state) begin
             draw_rate      <= beat[3:0];
             draw_first_op  <= beat[6:4];
             draw_second_op <= beat[9:7];
             draw_half      <= beat[10];
+            draw_override  <= beat[11];
         end
     end
 
@@ -152,6 +155,7 @@ module cps_packet_decoder (
     reg  [95:0]  plane_j;
     reg  [3:0]   plane_rate;
     reg  [10:0]  plane_state;
+    reg          plane_override;
     reg  [7:0]   plane_slot;
     reg          plane_full;
 
@@ -184,8 +188,9 @@ module cps_packet_decoder (
     end
 
     always @(posedge plane_clk[2]) begin
-        plane_j     <= beat[95:0];
-        plane_state <= {draw_half, draw_second_op, draw_first_op, draw_rate};
+        plane_j        <= beat[95:0];
+        plane_state    <= {draw_half, draw_second_op, draw_first_op, draw_rate};
+        plane_override <= draw_override;
     end
 
     assign plane_word = {plane_state, plane_rate, plane_j, plane_i, plane_inverse_w};
@@ -213,7 +218,9 @@ module cps_packet_decoder (
     assign coef_we    = coef_write_busy;
     assign coef_ce    = coef_write_busy | admit_valid;
     assign coef_addr  = coef_write_busy ? plane_slot : admit_slot;
-    assign coef_wdata = {17'd0, plane_word};
+    // The override takes word bit 303, a spare data bit of macro 4, so the
+    // 1.0 fields keep their places.
+    assign coef_wdata = {16'd0, plane_override, plane_word};
 
     // ------------------------------------------------------------------------
     // Slot scoreboard
diff --git base/rtl/cps_rate_combiner.v edit/rtl/cps_rate_combiner.v
index 75e613a..afbccad 100644
--- base/rtl/cps_rate_combiner.v
+++ edit/rtl/cps_rate_combiner.v
@@ -86,6 +86,7 @@ module cps_rate_combiner (
     reg [3:0]   draw_rate;
     reg [2:0]   first_op;
     reg [2:0]   second_op;
+    reg         sample_override;
 
     always @(posedge clk) begin
         if (reset)
@@ -104,6 +105,11 @@ module cps_rate_combiner (
         second_op      <= coef_state[13:11];
     end
 
+    // sample-rate override, coefficient word bit 303
+    always @(posedge clk) begin
+        sample_override <= coef_state[15];
+    end
+
     // ------------------------------------------------------------------------
     // Cycle 3: combiners and clamp
     // ------------------------------------------------------------------------
@@ -156,9 +162,11 @@ module cps_rate_combiner (
             out_valid <= combine_valid;
     end
 
+    // The override is applied in cycle 3, on registered inputs, so that the
+    // rate-map read and code select of cycle 2 gain no logic.
     always @(posedge clk) begin
         out_tile <= combine_tile;
-        out_rate <= {clamped_width, clamped_height};
+        out_rate <= sample_override ? 4'd0 : {clamped_width, clamped_height};
     end
 
     // ------------------------------------------------------------------------
diff --git base/tb/cps_interp_tb.sv edit/tb/cps_interp_tb.sv
index 1f8da61..e378d53 100644
--- base/tb/cps_interp_tb.sv
+++ edit/tb/cps_interp_tb.sv
@@ -309,7 +309,8 @@ module cps_interp_tb;
     task automatic load_case(string name);
         string directory;
 
-        directory = {"tests/cases/", name, "/"};
+        // the patched copy's own cases, read from the project's root
+        directory = {"build/eco/src/tests/cases/", name, "/"};
         need_file({directory, "counts.hex"});
         need_file({directory, "setup.hex"});
         need_file({directory, "tiles.hex"});
diff --git base/tests/unit/cps_packet_decoder/cps_packet_decoder_tb.sv edit/tests/unit/cps_packet_decoder/cps_packet_decoder_tb.sv
index 42d7434..c1ab467 100644
--- base/tests/unit/cps_packet_decoder/cps_packet_decoder_tb.sv
+++ edit/tests/unit/cps_packet_decoder/cps_packet_decoder_tb.sv
@@ -90,13 +90,13 @@ module cps_packet_decoder_tb;
     reg [95:0]  model_plane1;
     reg [7:0]   model_slot;
     reg [3:0]   model_prim_rate;
-    reg [10:0]  model_draw      = 11'd0;
+    reg [11:0]  model_draw      = 12'd0;
     integer     generated_beats = 0;
 
     task automatic model_reset;
         begin
             model_expect = 0;
-            model_draw   = 11'd0;
+            model_draw   = 12'd0;
         end
     endtask
 
@@ -121,7 +121,7 @@ module cps_packet_decoder_tb;
                         model_slot      = seen[119:112];
                         model_prim_rate = seen[111:108];
                     end
-                    3'd1: model_draw = seen[10:0];
+                    3'd1: model_draw = seen[11:0];
                     3'd2: rate_queue.push_back(seen[41:0]);
                     default: ;
                 endcase
@@ -129,7 +129,7 @@ module cps_packet_decoder_tb;
                 model_plane1 = seen[95:0];
                 model_expect = 2;
             end else if (model_expect == 2) begin
-                word = {17'd0, model_draw[10], model_draw[9:7], model_draw[6:4],
+                word = {16'd0, model_draw[11], model_draw[10], model_draw[9:7], model_draw[6:4],
                         model_draw[3:0], model_prim_rate, seen[95:0], model_plane1, model_plane0};
                 plane_queue.push_back({model_slot, word});
                 prim_slot.push_back(model_slot);
diff --git base/tests/unit/cps_rate_combiner/cps_rate_combiner_tb.sv edit/tests/unit/cps_rate_combiner/cps_rate_combiner_tb.sv
index 367ad7d..d85d293 100644
--- base/tests/unit/cps_rate_combiner/cps_rate_combiner_tb.sv
+++ edit/tests/unit/cps_rate_combiner/cps_rate_combiner_tb.sv
@@ -23,7 +23,7 @@ module cps_rate_combiner_tb;
     reg         in_valid      = 1'b0;
     reg [287:0] in_tile       = 288'd0;
     reg [2:0]   in_code_sel   = 3'd0;
-    reg [13:0]  in_state      = 14'd0;
+    reg [15:0]  in_state      = 16'd0;
     reg [31:0]  coef_state    = 32'd0;
 
     wire [3:0]   rm_ce;
@@ -75,7 +75,7 @@ module cps_rate_combiner_tb;
 
     // coefficient memory stand-in, word ready in the cycle after the read
     always @(posedge clk) begin
-        coef_state <= in_valid ? {18'd0, in_state} : 32'hxxxxxxxx;
+        coef_state <= in_valid ? {16'd0, in_state} : 32'hxxxxxxxx;
     end
 
     // ------------------------------------------------------------------------
@@ -216,7 +216,7 @@ module cps_rate_combiner_tb;
     endtask
 
     // one lookup of index bits 11:0 of a half
-    task automatic lookup(input half, input [11:0] index, input [13:0] state);
+    task automatic lookup(input half, input [11:0] index, input [15:0] state);
         reg [31:0]  word;
         reg [287:0] tile;
         begin
@@ -230,8 +230,9 @@ module cps_rate_combiner_tb;
             in_tile       = tile;
             in_code_sel   = index[2:0];
             in_state      = state;
-            expect_queue.push_back({reference_rate(state[7:4], state[3:0], state[10:8],
-                                                   state[13:11], word[4*index[2:0] +: 4]),
+            expect_queue.push_back({state[15] ? 4'h0
+                                              : reference_rate(state[7:4], state[3:0], state[10:8],
+                                                               state[13:11], word[4*index[2:0] +: 4]),
                                     tile});
         end
     endtask
@@ -289,9 +290,21 @@ module cps_rate_combiner_tb;
                             @(negedge clk);
                             idle();
                             lookup(1'b1, 12'hFF0 + screen_code,
-                                   {op2[2:0], op1[2:0], draw_code[3:0], primitive_code[3:0]});
+                                   {2'b00, op2[2:0], op1[2:0], draw_code[3:0], primitive_code[3:0]});
                         end
 
+        // the sample-rate override over every combiner pair and screen code,
+        // alternating with the same lookup without it
+        for (op1 = 0; op1 < 8; op1 = op1 + 1)
+            for (op2 = 0; op2 < 8; op2 = op2 + 1)
+                for (screen_code = 0; screen_code < 16; screen_code = screen_code + 1)
+                    for (i = 0; i < 2; i = i + 1) begin
+                        @(negedge clk);
+                        idle();
+                        lookup(1'b1, 12'hFF0 + screen_code,
+                               {~i[0], 1'b0, op2[2:0], op1[2:0], 4'hA, screen_code[3:0]});
+                    end
+
         // writes to one half while the other is read
         for (i = 0; i < 4000; i = i + 1) begin
             @(negedge clk);
