--- a/rtl/unwrap_engine.sv
+++ b/rtl/unwrap_engine.sv
@@ -683,9 +683,12 @@
   logic [31:0] word_even;
   logic [31:0] word_odd;
 
+  // A reached pixel carries the upper seven bits of its key, a flagged one zeros
   function automatic logic [31:0] pixel_word(input logic [1:0] lane, input logic visited, input logic [47:0] link,
                                               input logic [63:0] quality, input logic [63:0] phase);
-    return {7'd0, link[12 * lane + 11] || !visited, quality[16 * lane +: 8], phase[16 * lane +: 16]};
+    logic flagged;
+    flagged = link[12 * lane + 11] || !visited;
+    return {flagged ? 7'd0 : quality[16 * lane + 9 +: 7], flagged, quality[16 * lane +: 8], phase[16 * lane +: 16]};
   endfunction
 
   assign word_even = pixel_word({beat_row, 1'b0}, beat_visited[0], link_data, quality_data, phase_data);
