--- a/tb/prs_model.sv
+++ b/tb/prs_model.sv
@@ -147,6 +147,10 @@
     walk.error |= error;
     walk.state = next;
     walk.ended = (error != 0) || (next == 0) || f.last;
+
+    // a stage that sets an error writes tag 0 and keeps its fields
+    if (error != 0)
+      slice[64 +: 8] = 8'h00;
     return slice;
   endfunction
 
