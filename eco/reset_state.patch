--- a/tb/reset_state_tb.sv
+++ b/tb/reset_state_tb.sv
@@ -10,7 +10,7 @@
   localparam int IDLE_CYCLES = 300;
   localparam int AFTER_READ_CYCLES = 100;
   localparam int ACK_TIMEOUT = 40;
-  localparam logic [31:0] ID_VALUE = 32'h43484501;
+  localparam logic [31:0] ID_VALUE = 32'h43484502;
   localparam int REPORT_LIMIT = 5;
 
   // Ports
