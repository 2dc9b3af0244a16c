--- a/tests/formatter/tnl_formatter_tb.sv
+++ b/tests/formatter/tnl_formatter_tb.sv
@@ -134,7 +134,7 @@
 
   task automatic expect_vertex(int lane, logic two_sided);
     expected.push_back({1'b1, two_sided, clip_code(stage[lane][0], stage[lane][1], stage[lane][2], stage[lane][3]),
-                        24'd0, stage[lane][4], stage[lane][5], stage[lane][6]});
+                        1'b0, signed'(stage[lane][3]) <= 0, 22'd0, stage[lane][4], stage[lane][5], stage[lane][6]});
     expected.push_back({stage[lane][8], stage[lane][9], stage[lane][10], stage[lane][11]});
     if (two_sided) begin
       expected.push_back({stage[lane][12], stage[lane][13], stage[lane][14], stage[lane][15]});
