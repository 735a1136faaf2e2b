diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -175,12 +175,12 @@
      - address
    * - clean records
      - 0
-     - 16 beats
-     - ``CLEAN_BASE + 512 t + 256 h``, h = 0, 1
+     - 8 beats
+     - ``CLEAN_BASE + 512 t + 128 h``, h = 0 to 3
    * - output pixels
      - 1
-     - 16 beats
-     - ``OUT_BASE + 512 t + 256 h``, h = 0, 1
+     - 8 beats
+     - ``OUT_BASE + 512 t + 128 h``, h = 0 to 3
    * - decimated clean tile
      - 2
      - 2 beats
diff -ru a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -567,7 +567,8 @@
      - 166 of 256 cycles (65%)
 
 The write channel carries 66 beats a tile (32 clean, 32 output and 2
-decimated, in bursts of 16, 16, 16, 16 and 2, IDs 0, 0, 1, 1 and 2), 26% of
+decimated, in four bursts of 8 with ID 0, four of 8 with ID 1 and one of 2
+with ID 2), 26% of
 its capacity. A write burst is issued only when all its beats are staged, so
 a burst once started never waits for the blend. The block sustains one tile
 every 256 cycles for a read latency of up to 48 cycles from AR to the first
diff -ru a/rtl/tnr_axi_wr.v b/rtl/tnr_axi_wr.v
--- a/rtl/tnr_axi_wr.v
+++ b/rtl/tnr_axi_wr.v
@@ -59,7 +59,7 @@
 
     // Burst length and issue threshold in beats, a divisor of the 16 beats
     // of a region.
-    localparam BURST_BEATS = 16;
+    localparam BURST_BEATS = 8;
     localparam [7:0] BURST_LEN = BURST_BEATS - 1;
     localparam [4:0] BEAT_COUNT = BURST_BEATS;
     localparam [4:0] BURSTS_PER_REGION = 5'd16 / BEAT_COUNT;
diff -ru a/tb/apricot_tnr_tb.sv b/tb/apricot_tnr_tb.sv
--- a/tb/apricot_tnr_tb.sv
+++ b/tb/apricot_tnr_tb.sv
@@ -339,10 +339,8 @@
       for (int row = ty - 1; row <= ty + 1; row++)
         if (row >= 0 && row < frame_tiles_y)
           expect_read(4'd3, 8'd1, base_dprior + 32'(4096 * tx + 32 * row));
-      expect_write(4'd0, 8'd15, base_clean + 32'(512 * t));
-      expect_write(4'd0, 8'd15, base_clean + 32'(512 * t + 256));
-      expect_write(4'd1, 8'd15, base_out + 32'(512 * t));
-      expect_write(4'd1, 8'd15, base_out + 32'(512 * t + 256));
+      for (int h = 0; h < 4; h++) expect_write(4'd0, 8'd7, base_clean + 32'(512 * t + 128 * h));
+      for (int h = 0; h < 4; h++) expect_write(4'd1, 8'd7, base_out + 32'(512 * t + 128 * h));
       expect_write(4'd2, 8'd1, base_dclean + 32'(4096 * tx + 32 * ty));
     end
     frame_open = 1;
@@ -454,9 +452,9 @@
         fail($sformatf("AW id %0d len %0d addr %h, expected id %0d len %0d addr %h",
                        m_axi_awid, m_axi_awlen, m_axi_awaddr, burst.id, burst.len, burst.addr));
     end
-    if (aw_taken % 5 == 0) begin
+    if (aw_taken % 9 == 0) begin
       if (aw_taken == 0) tile_first_cycle = cycle;
-      if (trace_tiles) $display("tile %0d first AW at cycle %0d (+%0d)", aw_taken / 5, cycle,
+      if (trace_tiles) $display("tile %0d first AW at cycle %0d (+%0d)", aw_taken / 9, cycle,
                                 cycle - tile_last_cycle);
       tile_last_cycle = cycle;
     end
@@ -567,9 +565,9 @@
 
   // seq_done is taken before this edge's handshakes count
   task automatic check_frame_complete();
-    if (b_taken != 5 * frame_tiles || aw_expected.size() != 0)
+    if (b_taken != 9 * frame_tiles || aw_expected.size() != 0)
       fail($sformatf("frame %0d: seq_done after %0d of %0d write responses", frame_index,
-                     b_taken, 5 * frame_tiles));
+                     b_taken, 9 * frame_tiles));
     if (ar_taken != ar_total || r_taken != r_total)
       fail($sformatf("frame %0d: seq_done after %0d of %0d AR and %0d of %0d R beats",
                      frame_index, ar_taken, ar_total, r_taken, r_total));
@@ -807,7 +805,7 @@
       @(posedge core_clk);
       if (cycle > limit) begin
         fail($sformatf("frame %0d: no seq_done (%0d of %0d AR, %0d of %0d AW, %0d B)",
-                       frame, ar_taken, ar_total, aw_taken, 5 * frame_tiles, b_taken));
+                       frame, ar_taken, ar_total, aw_taken, 9 * frame_tiles, b_taken));
         finish_run();
       end
     end
