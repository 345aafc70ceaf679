Fourth previous-frame class in stage C

--- a/rtl/menard_context.sv
+++ b/rtl/menard_context.sv
@@ -45,7 +45,7 @@
 
   // Classify the counts
   assign own_class = (in_count > 8'd2) ? 2'd2 : in_count[1:0];
-  assign previous_class = (in_key || in_previous == 8'd0) ? 2'd0 : (in_previous == 8'd1) ? 2'd1 : 2'd2;
+  assign previous_class = in_key ? 2'd0 : (in_previous > 8'd3) ? 2'd3 : in_previous[1:0];
 
   // Take the neighbours from the line buffer.
   // The buffer shifts once a pixel, so its newest entry is the left
