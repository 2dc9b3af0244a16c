--- a/rtl/tnl_formatter.sv	2026-12-27 05:03:21.539075661 +0000
+++ b/rtl/tnl_formatter.sv	2026-12-27 05:03:21.733365891 +0000
@@ -61,6 +61,8 @@
   logic [7:0]   slot_addr [2];
   logic [1:0]   header_write;
   logic [31:0]  header [2];
+  logic [1:0]   w_flag;
+  logic [1:0]   header_flag;
   logic         write;
   logic         read_ok;
   logic         read_issue;
@@ -115,8 +117,12 @@
       assign z_high = w - z;
 
       assign clip_now[index] = {z_high[32], z_low[32], y_high[32], y_low[32], x_high[32], x_low[32]};
+
+      // release 1.3.1: clip-space w is zero or negative
+      assign w_flag[index] = clip[index][3][31] | (clip[index][3][30:0] == 31'd0);
     end else begin : g_none
       assign clip_now[index] = 6'd0;
+      assign w_flag[index]   = 1'b0;
     end
   end
 
@@ -161,6 +167,13 @@
   // lower one, so each macro takes at most one header in the hand-over cycle.
   assign header_write = {first, second};
 
+  // Release 1.3.1: bit 118 of beat 0, the w flag, is bit 22 of the header word,
+  // whose bits 22:0 are otherwise zero. It is ORed into the upper word's write
+  // data of the macro that takes the header, in the cycle that writes it, so
+  // the data mux below is that of release 1.3. A header never meets a staging
+  // write to the same macro, so no staged word takes the flag.
+  assign header_flag = {header_write[1] & w_flag[0], header_write[0] & w_flag[1]};
+
   assign header_base = write_pointer[7:0] + {6'd0, pair_entries};
 
   // Slot positions. Slots 4, 8, 9, 12 and 13 lie in bits 127:64 of their beat,
@@ -223,7 +236,7 @@
 
     assign obuf_we[side]               = header_write[side] | slot_write[0][side] | slot_write[1][side];
     assign obuf_en[side]               = obuf_we[side] | read_issue;
-    assign obuf_wdata[64 * side +: 64] = {data, data};
+    assign obuf_wdata[64 * side +: 64] = {data | {9'd0, header_flag[side], 22'd0}, data};
     assign obuf_wmask[2 * side +: 2]   = {upper, ~upper};
   end
 
