--- a/tb/puu_tb.sv
+++ b/tb/puu_tb.sv
@@ -9,6 +9,7 @@
   localparam int MAX_SEGMENTS = 64;
   localparam int TILE_BEATS = 512;
   localparam logic [63:0] CLOSING_BEAT = 64'h0100_0000_0100_0000;
+  localparam logic [63:0] QUALITY_BITS = 64'hfe00_0000_fe00_0000;
   localparam real RESET_NS = 160.0;
 
   // Run options
@@ -113,16 +114,33 @@
   int segment_tile [MAX_SEGMENTS + 1];
   bit segment_fresh [MAX_SEGMENTS];
 
+  // Expected tiles carry the quality field in bits 31:25 of every pixel word
   task automatic load_case();
     string path;
+    int reached = 0;
+    int rated = 0;
     path = {"tests/cases/", case_name, ".in.hex"};
     $readmemh(path, in_mem);
-    path = {"tests/cases/", case_name, ".", revision, ".hex"};
+    path = {"tests/cases/eco1/", case_name, ".", revision, ".hex"};
     $readmemh(path, out_mem);
     in_beats = int'(in_mem[0][31:0]);
     out_tiles = int'(out_mem[0][31:0]);
     if (in_beats <= 0 || in_beats >= IN_DEPTH || out_tiles <= 0 || out_tiles > MAX_TILES)
       $fatal(1, "case %s: unreadable files", case_name);
+
+    // A case whose reached pixels all carry quality 0 would let the release 1.0 RTL pass, so we refuse it
+    for (int i = 1; i <= TILE_BEATS * out_tiles; i++)
+      for (int w = 0; w < 2; w++) begin
+        if (!out_mem[i][32 * w + 24]) begin
+          reached++;
+          if (out_mem[i][32 * w + 25 +: 7] != 0)
+            rated++;
+        end else if (out_mem[i][32 * w + 25 +: 7] != 0) begin
+          $fatal(1, "case %s: flagged pixel with a quality in expected line %0d", case_name, i);
+        end
+      end
+    if (reached > 0 && rated == 0)
+      $fatal(1, "case %s: expected tiles without a quality field", case_name);
     for (int i = 1; i <= in_beats; i++) begin
       if (in_mem[i][130]) begin
         segment_start[segment_count] = i;
@@ -135,8 +153,8 @@
       tile_played[t] = 0;
     segment_start[segment_count] = in_beats + 1;
     segment_tile[segment_count] = out_tiles;
-    $display("case %s (%s): %0d beats in %0d segments, %0d tiles expected",
-             case_name, revision, in_beats, segment_count, out_tiles);
+    $display("case %s (%s): %0d beats in %0d segments, %0d tiles expected, %0d of %0d reached pixels rated",
+             case_name, revision, in_beats, segment_count, out_tiles, rated, reached);
   endtask
 
   function automatic logic [64:0] expected_beat(int tile, int beat);
@@ -269,6 +287,10 @@
   int core_floor = 0;
   int owed_floor = 0;
 
+  // quality field counts for the report
+  int quality_failures = 0;
+  int rated_words = 0;
+
   function automatic bit prefix_matches(int tile, int count);
     for (int b = 0; b < count; b++)
       if (partial[b] !== expected_beat(tile, b))
@@ -276,6 +298,18 @@
     return 1;
   endfunction
 
+  // for the report alone: the expected tile that the beats match once the quality fields are left out
+  function automatic int match_without_quality(int count);
+    for (int t = next_candidate; t < out_tiles; t++) begin
+      automatic bit same = tile_played[t];
+      for (int b = 0; b < count && same; b++)
+        same = (partial[b] & ~{1'b0, QUALITY_BITS}) === (expected_beat(t, b) & ~{1'b0, QUALITY_BITS});
+      if (same)
+        return t;
+    end
+    return -1;
+  endfunction
+
   // first played tile at or after next_candidate whose first beat matches
   function automatic int find_tile();
     for (int t = next_candidate; t < out_tiles; t++)
@@ -319,10 +353,13 @@
       return;
     tile = find_tile();
     if (closed_by_host_reset) begin
-      if (tile < 0 || !prefix_matches(tile, count))
+      if (tile < 0 || !prefix_matches(tile, count)) begin
         fail($sformatf("%0d beats cut by the host reset match no expected tile", count));
-      else
+        if (match_without_quality(count) >= 0)
+          quality_failures++;
+      end else begin
         accept_tile(tile, 0);
+      end
       return;
     end
     if (count == TILE_BEATS && tile >= 0 && prefix_matches(tile, TILE_BEATS)) begin
@@ -344,6 +381,11 @@
                      count, partial[0], next_candidate));
     else
       fail($sformatf("tile of %0d beats does not match expected tile %0d", count, tile));
+    tile = match_without_quality(count);
+    if (tile >= 0) begin
+      quality_failures++;
+      $display("[%0t] the %0d beats match expected tile %0d but for the quality field", $time, count, tile);
+    end
   endfunction
 
   // Cut tile after a core reset. We count host edges from the assertion, and a sample at edge k shows
@@ -370,6 +412,15 @@
     end
   endfunction
 
+  // A flagged pixel leaves with quality 0, whatever the expected tiles say
+  function automatic void check_quality(logic [63:0] data);
+    for (int w = 0; w < 2; w++)
+      if (data[32 * w + 24] && data[32 * w + 25 +: 7] !== 7'd0)
+        fail($sformatf("flagged pixel word %h with quality %0d", data[32 * w +: 32], data[32 * w + 25 +: 7]));
+      else if (data[32 * w + 25 +: 7] !== 7'd0)
+        rated_words++;
+  endfunction
+
   function automatic void check_strict(logic [63:0] data, bit last, bit user);
     automatic int tile = out_count / TILE_BEATS;
     automatic int beat = out_count % TILE_BEATS;
@@ -379,6 +430,8 @@
       return;
     end
     expected = expected_beat(tile, beat);
+    if ((data & QUALITY_BITS) !== (expected[63:0] & QUALITY_BITS))
+      quality_failures++;
     if (data !== expected[63:0] || user !== expected[64] || last !== (beat == TILE_BEATS - 1))
       fail($sformatf("tile %0d beat %0d: got %h last %0d user %0d, expected %h last %0d user %0d",
                      tile, beat, data, last, user, expected[63:0], beat == TILE_BEATS - 1, expected[64]));
@@ -416,6 +469,7 @@
         if (cut_watch && $realtime > cut_reset_time)
           check_cut_tile();
         if (taken) begin
+          check_quality(m_axis_tdata);
           if (strict) begin
             check_strict(m_axis_tdata, m_axis_tlast, m_axis_tuser);
             tile_position = (tile_position + 1) % TILE_BEATS;
@@ -538,6 +592,12 @@
   function automatic void finish_run();
     $display("%0d tiles whole, %0d cut tiles closed, %0d beats out, %0d beats in", tiles_whole,
              tiles_closed, out_count, beats_accepted);
+    if (strict)
+      $display("quality field: %0d pixel words rated, %0d beats with a wrong field", rated_words,
+               quality_failures);
+    else
+      $display("quality field: %0d pixel words rated, %0d tiles wrong in the field alone", rated_words,
+               quality_failures);
     if (failures == 0)
       $display("BENCH PASS");
     else
