--- a/rtl/ingest.sv
+++ b/rtl/ingest.sv
@@ -2,8 +2,10 @@
 // register, and a parser then splits them into configuration packets and tiles. Packets are
 // written into the idle one of two configuration banks and switch the newest bank when they are
 // accepted, tiles are counted in beats and handed to the gearbox one record per beat, and the
-// error cases end a tile early (padding) or drop beats. We also count, per bank, the tiles that
-// have not yet left the front end, and keep each tile's error flag until its last pixel leaves.
+// error cases end a tile early (padding) or drop beats. A beat with TUSER high inside a tile ends
+// the tile on its own first and is then parsed again as a packet start, so the end never waits for
+// a bank. We also count, per bank, the tiles that have not yet left the front end, and keep each
+// tile's error flag until its last pixel leaves.
 
 module ingest
   import puu_pkg::*;
@@ -53,6 +55,7 @@
   logic              head_last;
   logic              head_user;
   logic              head_take;
+  logic              head_pop;
 
   // Parser
   parse_state_t      state;
@@ -95,7 +98,7 @@
   assign head_data = buffer_data[buffer_read];
   assign head_last = buffer_last[buffer_read];
   assign head_user = buffer_user[buffer_read];
-  assign buffer_count_next = buffer_count + 2'(input_accept) - 2'(head_take);
+  assign buffer_count_next = buffer_count + 2'(input_accept) - 2'(head_pop);
 
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -116,7 +119,7 @@
       if (input_accept) begin
         buffer_write <= ~buffer_write;
       end
-      if (head_take) begin
+      if (head_pop) begin
         buffer_read <= ~buffer_read;
       end
       buffer_count <= buffer_count_next;
@@ -126,7 +129,7 @@
 
   // Beat classification
   assign idle_bank = ~newest;
-  assign packet_start = head_user & (state != PACKET);
+  assign packet_start = head_user & ((state == IDLE) | (state == DROP));
   assign packet_beat = head_user & (state == PACKET);
   assign tile_start = ~head_user & ((state == IDLE) | (state == PACKET));
   assign tile_beat = ~head_user & (state == TILE);
@@ -146,6 +149,9 @@
   assign record_free = ~beat_valid | beat_ready;
   assign tiles_room = (bank_tiles[newest] != 3'd7) & (error_count != 3'd4);
 
+  // The cutting beat stays at the head after it ends the tile
+  assign head_pop = head_take & ~tile_cut;
+
   always_comb begin
     head_take = head_valid;
     if (record_needed & ~record_free) begin
@@ -195,6 +201,10 @@
         state <= IDLE;
       end
 
+      if (tile_cut) begin
+        state <= IDLE;
+      end
+
       if (packet_start) begin
         packet_index <= 2'd1;
           if (head_last) begin
--- a/rtl/output_mux.sv
+++ b/rtl/output_mux.sv
@@ -1,6 +1,7 @@
 // Output mux from the four engines into the FIFO. We take the engines in tile order, one whole
 // tile at a time, through a two-entry register slice, so unload_ready and the FIFO write depend on
-// flops alone. While the host domain is in reset the slice is emptied, the tile being taken is
+// flops alone. A tile's first beat is taken only once the slice is empty, so the slice never holds
+// two tiles. While the host domain is in reset the slice is emptied, the tile being taken is
 // accepted to its last beat and thrown away, and no further tile starts until the reset ends.
 
 module output_mux (
@@ -42,7 +43,7 @@
   // A tile cut by a host reset is taken to its last beat and thrown away, even when the reset
   // ends first, so that the host stream restarts on a tile boundary.
   assign discard = host_reset_active | dropping;
-  assign take_enable = discard ? tile_started : ~spare_valid;
+  assign take_enable = discard ? tile_started : ~spare_valid & (tile_started | ~output_valid);
   assign input_accept = input_valid & take_enable;
 
   always_comb begin
--- a/rtl/pdv_quality.sv
+++ b/rtl/pdv_quality.sv
@@ -3,8 +3,9 @@
 // add the two columns before into the 3 x 3 window of the pixel at tap 65, which four more stages turn
 // into the variance and the key. Only the mask travels beside the phases, since valid, last and bank
 // follow from the ages of the newest first and last pixels. The line steps with every input pixel,
-// and without one while a finished tile's tail is still inside and the next tile has not begun, so
-// each tile flushes by itself. Tiles that rank by modulation never enter the line.
+// and without one while a finished tile's tail is still inside, so each tile flushes by itself. The
+// quality stage holds the next tile back until that tail has left. Tiles that rank by modulation
+// never enter the line.
 
 module pdv_quality
   import puu_pkg::*;
@@ -129,15 +130,14 @@
   assign tile_first = in_valid & (input_pixel == 10'd0);
   assign tile_open = (input_pixel != 10'd0);
 
-  // Empty steps stop once the next tile starts, because a gap inside a tile would break the
-  // rows apart. Its pixels then push the old tail out. The next value leaves the unit as well,
-  // because the quality unit decides its hold of a bypassed tile from it a cycle ahead.
+  // The next value leaves the unit as well, because the quality unit decides its hold of the next
+  // tile from it a cycle ahead
   always_comb begin
     tail_next = tail_pending;
     if (step) begin
       if (in_valid & in_last) begin
         tail_next = 1'b1;
-      end else if ((last_age == 7'(OUTPUT)) | tile_first) begin
+      end else if (last_age == 7'(OUTPUT)) begin
         tail_next = 1'b0;
       end
     end
--- a/rtl/quality.sv
+++ b/rtl/quality.sv
@@ -145,30 +145,29 @@
   end
 
   // PDV quality in the final revision
-  // A modulation-ranked pixel must not pass the tail of an earlier PDV tile, so the front end is held
-  // while the key stage will hold such a pixel and the line a tail. The hold is decided a cycle ahead
-  // and folded into the advance register, because advance reaches the whole front end. The line
-  // steps on room alone, so it drains while the front end is held.
+  // No pixel may enter or pass the line while it holds the tail of an earlier PDV tile, so the front
+  // end is held while the key stage will hold a pixel and the line a tail. A tile therefore leaves the
+  // line without any later input. The hold is decided a cycle ahead and folded into the advance
+  // register, because advance reaches the whole front end. The line steps on room alone, so it drains
+  // while the front end is held.
   if (puu_revision::PDV_ENABLE) begin : gen_pdv
     logic   room;
     logic   key_bypass;
     logic   next_valid;
-    logic   next_bypass;
     logic   tail_next;
     logic   line_push;
     pixel_t line_pixel;
 
     assign key_bypass = ~bank_config[key_pixel.bank].select;
     assign next_valid = advance ? part_valid : key_valid;
-    assign next_bypass = advance ? ~bank_config[part_bank].select : key_bypass;
-    assign hold_next = tail_next & next_valid & next_bypass;
+    assign hold_next = tail_next & next_valid;
 
     pdv_quality u_pdv_quality (
       .core_clk    (core_clk),
       .rst_n       (rst_n),
       .scan_en     (scan_en),
       .advance     (room),
-      .in_valid    (key_valid & ~key_bypass),
+      .in_valid    (advance & key_valid & ~key_bypass),
       .in_phase    (key_pixel.phase),
       .in_mask     (key_pixel.mask),
       .in_last     (key_pixel.last),
