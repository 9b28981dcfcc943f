Deliberate test bug: the isolated walk's tile hold leaves out colors_idle, so a tile can start while the tile before still has colors to issue

diff -ruN a/rtl/tlu_tile_control.sv b/rtl/tlu_tile_control.sv
--- a/rtl/tlu_tile_control.sv
+++ b/rtl/tlu_tile_control.sv
@@ -92,7 +92,7 @@
   // next offer from t+2 until that tile's last request has issued. start_isolate takes the walk's value by
   // the cycle of the start pulse, a cycle before the first offer.
   always_ff @(posedge clk) begin
-    isolate_hold_q <= isolate & ~(reads_idle & colors_idle);
+    isolate_hold_q <= isolate & ~reads_idle;
   end
 
   // Step the tile addresses
