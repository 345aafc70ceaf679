Four-class setting of both testbenches and the ECO's case directory

--- a/tb/menard_lane_tb.sv
+++ b/tb/menard_lane_tb.sv
@@ -75,8 +75,8 @@
   int unsigned random_state = 32'h1234_5678;
 
   // Case data
-  localparam int PREV_CLASSES = 3;
-  localparam string CASES_DIR = "tests/cases/";
+  localparam int PREV_CLASSES = 4;
+  localparam string CASES_DIR = "build/eco/src/tests/cases/";
   logic [7:0] class_words [1];
   logic [43:0] config_words [MAX_CONFIG];
   logic [8:0] pixels [MAX_PIXELS];
--- a/tb/menard_top_tb.sv
+++ b/tb/menard_top_tb.sv
@@ -143,8 +143,8 @@
 
   // Case data
 
-  localparam int PREV_CLASSES = 3;
-  localparam string CASES_DIR = "tests/cases/";
+  localparam int PREV_CLASSES = 4;
+  localparam string CASES_DIR = "build/eco/src/tests/cases/";
   logic [7:0] class_words [1];
   logic [43:0] config_words [MAX_CONFIG];
   logic [8:0] pixel_file [MAX_PIXELS];
