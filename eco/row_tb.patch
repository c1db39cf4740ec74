--- a/tb/sts_che_row_tb.sv
+++ b/tb/sts_che_row_tb.sv
@@ -11,7 +11,7 @@
   localparam int AccessLimit = 4000;
   localparam int LongestFrame = 1 + 64 + 64;
   localparam real WatchdogNs = 1.0e6;
-  localparam logic [31:0] IdValue = 32'h4348_4501;
+  localparam logic [31:0] IdValue = 32'h4348_4502;
 
   localparam logic [7:0] RegId = 8'h00;
   localparam logic [7:0] RegControl = 8'h01;
@@ -189,7 +189,7 @@
     int start;
     bit ended;
 
-    base = "tests/cases/row";
+    base = "build/eco1_src/tests/cases/row";
     if (!file_exists({base, ".stim"}) || !file_exists({base, ".regs"}) || !file_exists({base, ".counts"}) ||
         !file_exists({base, ".frames0"}) || !file_exists({base, ".frames1"}) ||
         !file_exists({base, ".frames2"}) || !file_exists({base, ".frames3"})) begin
