--- a/rtl/pipe/flow_state.sv
+++ b/rtl/pipe/flow_state.sv
@@ -140,7 +140,8 @@
       if (way_hit[w])
         target_way = WAY_BITS'(w);
 
-    path_change = compare_path_enable && |(way_hit & way_changed);
+    // a miss reports too, so that a collector learns the path of a new flow
+    path_change = compare_path_enable && (|(way_hit & way_changed) || !(|way_hit));
 
     old_signature = '0;
     old_baseline = '0;
