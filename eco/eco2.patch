diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -284,10 +284,10 @@
      - frame buffer bases, 4 KB aligned
    * - 0x09
      - GRAIN
-     - 7:0: GRAIN_SCALE; 13:8: reserved, read 0; others read 0
+     - 7:0: GRAIN_SCALE; 13:8: GRAIN_LIMIT; others read 0
      - 0x00000040
      - read, write
-     - re-injected grain, 64 for unity
+     - re-injected grain, 64 for unity; limit in steps of 8, 0 for none
    * - 0x0A
      - COMMIT
      - 0: COMMITTED
diff -ru a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -173,10 +173,10 @@
 register field (64 is unity, 255 almost four times). The output pixel is
 ``o = clamp(q + n)``. The output decimator works on ``q``, not on ``o``.
 
-Six reserved bits beside ``GRAIN_SCALE`` read as zero in this revision.
-A later revision uses them for a grain limit ``L``: ``n`` is then clamped to
-``-8 L .. 8 L`` pixel steps, and ``L = 0``, the reset value and the value
-that software of this revision writes, means no limit.
+The six bits beside ``GRAIN_SCALE`` hold the grain limit ``L``
+(``GRAIN_LIMIT``). For ``L`` above 0, ``n`` is clamped to ``-8 L .. 8 L``
+pixel steps before the sum. ``L = 0``, the reset value and the value that
+software of the first revision writes, means no limit.
 
 Motion vectors and the first frame
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
diff -ru a/doc/verification.rst b/doc/verification.rst
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -16,6 +16,20 @@
 checks each image against the model with both changes and holds
 ``tile_cycles`` to 256 (run r17).
 
+With the grain limit, the ``commit`` run ends with a check that GRAIN
+writes for other blocks leave the limit alone, and ``+test=grain_passing``
+runs the same check from reset. The ECO binds the limit's pending,
+committed and core-copy flops to spares on ungated clock leaves, with each
+clock gate's enable folded into the load. Without that fold, the pending
+limit would load from any ring frame that shows address 0x09. The check
+starts with the small case's limited frame committed (``GRAIN_SCALE`` 150,
+``GRAIN_LIMIT`` 1) and sends GRAIN writes with limits 42 and 63 for the
+next two blocks (hop counts 1 and 2), which must leave with their hop
+counts less one. After a COMMIT of its own, ``GRAIN`` must still read back
+the first value, and the frame must again match the model with its own
+limit. The check rides in the ``commit`` run because sign-off takes twelve
+runs at most.
+
 Own checks
 ----------
 
diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -165,7 +165,8 @@
             for index, (settings, result) in enumerate(zip(self.frames, self.results)):
                 out.write(f"\nframe {index}: {settings.tiles_x}x{settings.tiles_y} tiles, "
                           f"NO_PRIOR {settings.no_prior}, MATCH_SHIFT {settings.match_shift}, "
-                          f"GRAIN_SCALE {settings.grain_scale}\n")
+                          f"GRAIN_SCALE {settings.grain_scale}, "
+                          f"GRAIN_LIMIT {settings.grain_limit}\n")
                 out.write(tnr.format_vectors(settings, result))
 
 
@@ -188,6 +189,7 @@
         settings = tnr.Settings(tiles_x=tiles_x, tiles_y=tiles_y, no_prior=0,
                                 match_shift=step.get("match_shift", 4),
                                 grain_scale=step.get("grain_scale", 64),
+                                grain_limit=step.get("grain_limit", 0),
                                 grain_table=list(step.get("table", table)),
                                 prior_base=settings.clean_base, clean_base=settings.prior_base,
                                 out_base=settings.out_base, dprior_base=settings.dclean_base,
@@ -197,9 +199,12 @@
     return found
 
 
-def worn_prior_sequence(case, seed, tiles_x, tiles_y, vector):
+def worn_prior_sequence(case, seed, tiles_x, tiles_y, vector, repeat_limits=(), limit=0):
     """A frame whose prior is a clean frame in mid-sequence, with every variance state,
-    strong grain and full re-injection, so that the gains and output clamps all act."""
+    strong grain and full re-injection, so that the gains and output clamps all act.
+
+    That frame runs again once for each grain limit in ``repeat_limits``, and a second
+    frame with grain limit ``limit`` follows on its outputs."""
     rng = np.random.default_rng(seed)
     height, width = 16 * tiles_y, 16 * tiles_x
     margin = 24
@@ -225,9 +230,11 @@
     sigma = rng.uniform(0, 150, size=clean.shape)
     current = np.clip(clean + np.round(rng.standard_normal(clean.shape) * sigma), 0, 4095)
     first = case.add_frame(settings, current.astype(np.int64))
+    for repeat_limit in repeat_limits:
+        case.add_variant(grain_limit=repeat_limit)
 
     settings = tnr.Settings(tiles_x=tiles_x, tiles_y=tiles_y, no_prior=0, match_shift=0,
-                            grain_scale=200, grain_table=table,
+                            grain_scale=200, grain_limit=limit, grain_table=table,
                             prior_base=settings.clean_base, clean_base=settings.prior_base,
                             out_base=settings.out_base, dprior_base=settings.dclean_base,
                             dclean_base=settings.dprior_base)
@@ -298,6 +305,27 @@
     return hits, total
 
 
+def limited_pixels(case, index):
+    """Pixels whose re-injected grain lies above and below the frame's grain limit."""
+    settings, result = case.frames[index], case.results[index]
+    cur = tnr.load_column_frame(case.memory, settings.cur_base, settings.tiles_x, settings.tiles_y)
+    grain = ((cur - (result.clean & 0xFFF)) * settings.grain_scale + 32) >> 6
+    bound = 8 * settings.grain_limit
+    return int((grain > bound).sum()), int((grain < -bound).sum())
+
+
+def check_limit(case, index, least=10):
+    """A limited frame must clip at least ``least`` pixels on each side."""
+    settings = case.frames[index]
+    above, below = limited_pixels(case, index)
+    assert settings.grain_limit > 0
+    assert min(above, below) >= least, \
+        f"{case.name} frame {index}: GRAIN_LIMIT {settings.grain_limit} clips {above} and {below}"
+    pixels = 256 * settings.tiles_x * settings.tiles_y
+    return f"{case.name} frame {index}: GRAIN_LIMIT {settings.grain_limit} clips " \
+        f"{above} high and {below} low of {pixels} pixels"
+
+
 def check_first_frame(case, index):
     settings, result = case.frames[index], case.results[index]
     cur = tnr.load_column_frame(case.memory, settings.cur_base, settings.tiles_x, settings.tiles_y)
@@ -345,7 +373,7 @@
         {"vector": (0, 2)},
         {"vector": (0, 6), "match_shift": 5},
         {"vector": (0, -6), "match_shift": 1},
-        {"vector": (6, -2), "match_shift": 2, "grain_scale": 96},
+        {"vector": (6, -2), "match_shift": 2, "grain_scale": 96, "grain_limit": 1},
     ])
     report.append(("motion", found))
     for hits, total in found:
@@ -369,7 +397,9 @@
         report.append((f"edges {tiles_x}x{tiles_y}", found))
     for index in range(0, len(edges.frames), 2):
         check_first_frame(edges, index)
-    worn_prior_sequence(edges, 67, 3, 2, (1, -2))
+    # The widest limit goes on a repeat of the scale-255 frame, as only that frame's grain
+    # goes past 504 steps.
+    worn_prior_sequence(edges, 67, 3, 2, (1, -2), repeat_limits=(63,), limit=6)
     cases.append(edges)
 
     small = Case("small", 0x2000_0000)
@@ -378,8 +408,8 @@
         {"vector": (-2, 6), "grain_scale": 72},
         {"vector": (1, -4), "match_shift": 4},
     ])
-    # the last frame with another grain scale, for a COMMIT that meets the settings copy
-    small.add_variant(grain_scale=150)
+    # the last frame with another grain scale and limit, for a COMMIT that meets the settings copy
+    small.add_variant(grain_scale=150, grain_limit=1)
     report.append(("small", found))
     cases.append(small)
 
@@ -390,10 +420,16 @@
     report.append(("tiny", found))
     cases.append(tiny)
 
+    limits = []
+    for case in cases:
+        for index, settings in enumerate(case.frames):
+            if settings.grain_limit:
+                limits.append(check_limit(case, index))
+
     os.makedirs(folder, exist_ok=True)
     for case in cases:
         case.write(folder)
-    return report
+    return report, limits
 
 
 def main(argv=None):
@@ -407,9 +443,12 @@
     args = parser.parse_args(argv)
     global COMMAND
     COMMAND = f"python3 model/gen_cases.py --out {args.out}"
-    for name, found in build(args.out):
+    report, limits = build(args.out)
+    for name, found in report:
         scores = ", ".join(f"{hits}/{total}" for hits, total in found)
         print(f"{name}: scene vector found in {scores} tiles")
+    for line in limits:
+        print(line)
     return 0
 
 
diff -ru a/model/tnr_model.py b/model/tnr_model.py
--- a/model/tnr_model.py
+++ b/model/tnr_model.py
@@ -35,6 +35,7 @@
     no_prior: int = 1
     match_shift: int = 2
     grain_scale: int = 64
+    grain_limit: int = 0
     grain_table: list = field(default_factory=lambda: [8] * 64)
     cur_base: int = 0
     prior_base: int = 0
@@ -54,7 +55,7 @@
             REG_OUT_BASE: self.out_base,
             REG_DPRIOR_BASE: self.dprior_base,
             REG_DCLEAN_BASE: self.dclean_base,
-            REG_GRAIN: self.grain_scale & 0xFF,
+            REG_GRAIN: (self.grain_scale & 0xFF) | ((self.grain_limit & 0x3F) << 8),
         }
         for index, value in enumerate(self.grain_table):
             regs[REG_GRAIN_TABLE + index] = value & 0xFF
@@ -66,6 +67,7 @@
                      self.out_base, self.dprior_base, self.dclean_base):
             assert base & 0xFFF == 0 and 0 <= base < 1 << 32
         assert len(self.grain_table) == 64
+        assert 0 <= self.grain_limit <= 63
 
 
 # Memory is a dict of 16-byte beats: beat address -> 128-bit integer.
@@ -230,6 +232,9 @@
 
     r = c - q
     n = (r * settings.grain_scale + 32) >> 6
+    if settings.grain_limit:
+        bound = 8 * settings.grain_limit
+        n = np.clip(n, -bound, bound)
     o = clamp(q + n)
     return (state << 12) | q, q, o
 
diff -ru a/rtl/apricot_tnr.v b/rtl/apricot_tnr.v
--- a/rtl/apricot_tnr.v
+++ b/rtl/apricot_tnr.v
@@ -87,6 +87,7 @@
     wire [19:0]  cfg_dprior_base;
     wire [19:0]  cfg_dclean_base;
     wire [7:0]   cfg_grain_scale;
+    wire [5:0]   cfg_grain_limit;
     wire [511:0] cfg_grain_table;
     wire         status_valid;
     wire         rd_err;
@@ -257,6 +258,7 @@
         .cfg_dprior_base (cfg_dprior_base),
         .cfg_dclean_base (cfg_dclean_base),
         .cfg_grain_scale (cfg_grain_scale),
+        .cfg_grain_limit (cfg_grain_limit),
         .cfg_grain_table (cfg_grain_table),
         .frame_begin     (frame_begin),
         .status_valid    (status_valid),
@@ -500,6 +502,7 @@
         .clk             (core_clk),
         .rst_n           (core_rst_sync_n),
         .cfg_grain_scale (cfg_grain_scale),
+        .cfg_grain_limit (cfg_grain_limit),
         .pix_valid       (pix_valid),
         .pix_x           (pix_x),
         .pix_y           (pix_y),
diff -ru a/rtl/tnr_grain.v b/rtl/tnr_grain.v
--- a/rtl/tnr_grain.v
+++ b/rtl/tnr_grain.v
@@ -3,6 +3,7 @@
     input             clk,
     input             rst_n,
     input      [7:0]  cfg_grain_scale,
+    input      [5:0]  cfg_grain_limit,
 
     input             pix_valid,
     input      [3:0]  pix_x,
@@ -39,11 +40,26 @@
 
     wire signed [8:0]  scale;
     wire signed [20:0] grain;
+    wire signed [20:0] bound;
+    reg  signed [20:0] limited;
     wire signed [20:0] sum;
 
     assign scale = {1'b0, cfg_grain_scale};
     assign grain = product >>> 6;
-    assign sum = $signed({9'd0, q2}) + grain;
+    assign bound = {12'd0, cfg_grain_limit, 3'd0};
+    assign sum = $signed({9'd0, q2}) + limited;
+
+    // grain limit of 8 L pixel steps either way, none for L = 0
+    always @(*) begin
+        limited = grain;
+        if (cfg_grain_limit != 6'd0) begin
+            if (grain > bound) begin
+                limited = bound;
+            end else if (grain < -bound) begin
+                limited = -bound;
+            end
+        end
+    end
 
     // valid chain
     always @(posedge clk or negedge rst_n) begin
diff -ru a/rtl/tnr_regs.v b/rtl/tnr_regs.v
--- a/rtl/tnr_regs.v
+++ b/rtl/tnr_regs.v
@@ -34,6 +34,7 @@
     output reg [19:0] cfg_dprior_base,
     output reg [19:0] cfg_dclean_base,
     output reg [7:0]  cfg_grain_scale,
+    output reg [5:0]  cfg_grain_limit,
     output reg [511:0] cfg_grain_table,
 
     input             frame_begin,
@@ -64,6 +65,7 @@
     reg  [7:0]  pend_tiles_y;
     reg  [19:0] pend_base [0:5];
     reg  [7:0]  pend_grain_scale;
+    reg  [5:0]  pend_grain_limit;
     reg  [7:0]  pend_table [0:63];
 
     // committed set
@@ -73,6 +75,7 @@
     reg  [7:0]  comm_tiles_y;
     reg  [19:0] comm_base [0:5];
     reg  [7:0]  comm_grain_scale;
+    reg  [5:0]  comm_grain_limit;
     reg  [511:0] comm_table;
     reg         committed;
     reg         commit_wait;
@@ -127,6 +130,7 @@
                 pend_base[i] <= 20'd0;
             end
             pend_grain_scale <= 8'd64;
+            pend_grain_limit <= 6'd0;
             for (i = 0; i < 64; i = i + 1) begin
                 pend_table[i] <= 8'd8;
             end
@@ -149,6 +153,7 @@
 
             if (reg_addr == ADDR_GRAIN) begin
                 pend_grain_scale <= reg_wdata[7:0];
+                pend_grain_limit <= reg_wdata[13:8];
             end
 
             if (reg_addr[6]) begin
@@ -170,7 +175,7 @@
             ADDR_OUT: reg_rdata = {pend_base[3], 12'd0};
             ADDR_DPRIOR: reg_rdata = {pend_base[4], 12'd0};
             ADDR_DCLEAN: reg_rdata = {pend_base[5], 12'd0};
-            ADDR_GRAIN: reg_rdata = {24'd0, pend_grain_scale};
+            ADDR_GRAIN: reg_rdata = {18'd0, pend_grain_limit, pend_grain_scale};
             ADDR_COMMIT: reg_rdata = {31'd0, committed};
             ADDR_STATUS: reg_rdata = {16'd0, status};
             default: begin
@@ -221,6 +226,7 @@
                 comm_base[i] <= pend_base[i];
             end
             comm_grain_scale <= pend_grain_scale;
+            comm_grain_limit <= pend_grain_limit;
             for (i = 0; i < 64; i = i + 1) begin
                 comm_table[8*i +: 8] <= pend_table[i];
             end
@@ -297,6 +303,7 @@
             cfg_dprior_base <= 20'd0;
             cfg_dclean_base <= 20'd0;
             cfg_grain_scale <= 8'd64;
+            cfg_grain_limit <= 6'd0;
         end else if (load) begin
             cfg_no_prior <= comm_no_prior;
             cfg_match_shift <= comm_match_shift;
@@ -309,6 +316,7 @@
             cfg_dprior_base <= comm_base[4];
             cfg_dclean_base <= comm_base[5];
             cfg_grain_scale <= comm_grain_scale;
+            cfg_grain_limit <= comm_grain_limit;
         end
     end
 
diff -ru a/tb/apricot_tnr_tb.sv b/tb/apricot_tnr_tb.sv
--- a/tb/apricot_tnr_tb.sv
+++ b/tb/apricot_tnr_tb.sv
@@ -23,6 +23,7 @@
   string test_name = "workload";
   int unsigned seed = 1;
   int read_latency = 48;
+  string cases_dir = "tests/cases/";
 
   logic core_clk = 1'b0;
   logic ring_clk = 1'b0;
@@ -170,8 +171,8 @@
 
   task automatic load_case(input string name);
     int tag;
-    $readmemh({"tests/cases/", name, "_cfg.hex"}, cfg_words);
-    $readmemh({"tests/cases/", name, "_image.hex"}, image_entries);
+    $readmemh({cases_dir, name, "_cfg.hex"}, cfg_words);
+    $readmemh({cases_dir, name, "_image.hex"}, image_entries);
     frame_total = int'(cfg_words[0]);
     image_total = int'(cfg_words[1]);
     if (frame_total < 1 || frame_total > 31 || image_total < 1 || image_total > IMAGE_DEPTH)
@@ -188,7 +189,8 @@
         expected_last[tag-1] = i;
       end
     end
-    $display("case %s: %0d frames, %0d image entries", name, frame_total, image_total);
+    $display("case %s from %s: %0d frames, %0d image entries", name, cases_dir, frame_total,
+             image_total);
   endtask
 
   function automatic logic [6:0] cfg_address(input int word);
@@ -705,7 +707,7 @@
     if (address == REG_CONTROL) return 32'h0000_0071;
     if (address == REG_FRAME) return 32'h00FF_00FF;
     if (address >= REG_CUR_BASE && address <= REG_DCLEAN_BASE) return 32'hFFFF_F000;
-    if (address == REG_GRAIN) return 32'h0000_00FF;
+    if (address == REG_GRAIN) return 32'h0000_3FFF;
     if (address >= REG_GRAIN_TABLE) return 32'h0000_00FF;
     return 32'h0;
   endfunction
@@ -1078,6 +1080,15 @@
     ring_read(REG_FRAME);
     ring_wait_idle();
 
+    // grain limit beside the scale, with the bits above it set
+    ring_write(REG_GRAIN, 32'hFFFF_EA5A);
+    ring_read(REG_GRAIN);
+    ring_write(REG_GRAIN, 32'h0000_1540);
+    ring_read(REG_GRAIN);
+    ring_write(REG_GRAIN, 32'hFFFF_C0C3);
+    ring_read(REG_GRAIN);
+    ring_wait_idle();
+
     // a mix of executed and passed frames with no gap beyond the idle cycle
     for (int i = 0; i < 24; i++) begin
       address = 7'(REG_GRAIN_TABLE + random_below(64));
@@ -1165,7 +1176,7 @@
       ring_rst_n = 1'b0;
       reset_pending();
       repeat (5) @(posedge ring_clk);
-      ring_push(ring_bytes(1'b0, 7'd0, 1'b1, REG_GRAIN, 32'(8'h10 + k)), 6, 8);
+      ring_push(ring_bytes(1'b0, 7'd0, 1'b1, REG_GRAIN, 32'h0000_2A10 + 32'(k)), 6, 8);
       // release half a ring cycle after byte k goes out
       do @(negedge ring_clk); while (ring_shown != k);
       ring_rst_n = 1'b1;
@@ -1249,10 +1260,11 @@
     finish_frame(3);
     check_status(1'b0, 1'b0, 4'h0);
     test_commit_meets_copy(3, 4);
+    grain_passing_check(4);
   endtask
 
   // A COMMIT swept across the settings copy of a frame start. The two frames differ in
-  // GRAIN_SCALE alone, and each start must take one set whole.
+  // GRAIN_SCALE and GRAIN_LIMIT alone, and each start must take one set whole.
   task automatic test_commit_meets_copy(input int old_frame, input int new_frame);
     bit took_new, first_new, last_new;
     int switched;
@@ -1282,6 +1294,37 @@
     if (first_new || !last_new) fail("the COMMIT sweep did not bracket the settings copy");
   endtask
 
+  // GRAIN writes for the other nodes pass through this node with address 0x09 in view. The
+  // grain limit's flops sit on ungated clocks with the write strobe folded into their load,
+  // so a broken fold would carry a passing frame's limit into this node's next COMMIT. The
+  // frame given must be the committed one, carry a grain limit and have its prior in place.
+  task automatic grain_passing_check(input int frame);
+    logic [31:0] grain;
+    grain = cfg_value(frame, 8);
+    if (grain[13:8] == 6'd0) fail($sformatf("case frame %0d has no grain limit", frame));
+    ring_read(REG_GRAIN);
+
+    // writes for the next two nodes, then an own COMMIT
+    ring_forward(1'b0, 7'd1, 1'b1, REG_GRAIN, 32'h0000_2A20);
+    ring_forward(1'b0, 7'd2, 1'b1, REG_GRAIN, 32'h0000_3FFF);
+    ring_write(REG_COMMIT, 32'h1);
+    ring_read(REG_GRAIN);
+    ring_wait_idle();
+
+    // the limit in use, from the images
+    scrub_images(frame);
+    start_frame(frame);
+    finish_frame(frame);
+    check_status(1'b0, 1'b0, 4'h0);
+  endtask
+
+  // the same from reset, frames 0 to 2 giving frame 4 its prior
+  task automatic test_grain_passing();
+    for (int f = 0; f < 3; f++) run_frame(f);
+    run_frame(4);
+    grain_passing_check(4);
+  endtask
+
   // ------------------------------------------------------------------
   // main
   // ------------------------------------------------------------------
@@ -1314,6 +1357,7 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("latency=%d", read_latency));
+    void'($value$plusargs("cases=%s", cases_dir));
     trace_tiles = $test$plusargs("trace_tiles");
     random_state = seed * 32'h9E37_79B9 + 32'h1234_5677;
     if (random_state == 0) random_state = 1;
@@ -1364,6 +1408,7 @@
       "ring_reset": test_ring_reset();
       "both_resets": test_both_resets();
       "commit": test_commit();
+      "grain_passing": test_grain_passing();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     ring_wait_idle();
