--- a/rtl/che_readout.sv
+++ b/rtl/che_readout.sv
@@ -19,6 +19,7 @@
   input  logic [7:0]  release_packet,
   input  logic [6:0]  release_segments,
   input  logic [6:0]  release_checked,
+  input  logic        release_full_scale,
   input  logic        discard,
   input  logic        discard_slot,
   input  logic        bist_start,
@@ -49,6 +50,7 @@
   logic [1:0][7:0] slot_packet;
   logic [1:0][6:0] slot_segments;
   logic [1:0][6:0] slot_checked;
+  logic [1:0]      slot_full_scale;
   logic            older_ready;
   logic            overrun;
 
@@ -220,7 +222,7 @@
 
   assign complete = (slot_checked[start_slot] == slot_segments[start_slot]);
   assign header = {slot_packet[start_slot], 1'b0, slot_segments[start_slot], 1'b0, slot_checked[start_slot],
-                   complete, overrun, 6'd0};
+                   complete, overrun, 1'b0, slot_full_scale[start_slot], 4'd0};
 
   // Prefetch buffer entries, each on its own gated clock
   logic [33:0] push_word;
@@ -368,6 +370,7 @@
       slot_packet[release_slot] <= release_packet;
       slot_segments[release_slot] <= release_segments;
       slot_checked[release_slot] <= release_checked;
+      slot_full_scale[release_slot] <= release_full_scale;
     end
   end
 
--- a/rtl/che_registers.sv
+++ b/rtl/che_registers.sv
@@ -383,7 +383,7 @@
 
   always_comb begin
     case (access_addr)
-      ADDR_ID:          read_value = 32'h4348_4501;
+      ADDR_ID:          read_value = 32'h4348_4502;
       ADDR_CONTROL:     read_value = {26'd0, row_position, 3'd0, control_enable};
       ADDR_SEGMENTS:    read_value = {25'd0, segments};
       ADDR_THRESHOLD_A: read_value = {threshold2, threshold1};
--- a/rtl/che_tracking.sv
+++ b/rtl/che_tracking.sv
@@ -25,6 +25,7 @@
   output logic        segment_done,
   output logic [7:0]  latency,
   output logic        busy,
+  output logic        full_scale,
   input  logic        integrity_start,
   input  logic [6:0]  integrity_segments,
   output logic        integrity_done,
@@ -808,6 +809,29 @@
 
   assign latency = cycle_count;
 
+  // Full-scale flag of the packet. A pass 2 write (both SRAMs at once) with
+  // any part at 0x7FFF or 0x8000 sets it, whether or not the sum clipped.
+  // A 16-bit part is at full scale when bits 14 to 0 all differ from bit 15.
+  logic [3:0] part_full;
+  logic       full_scale_write;
+
+  for (genvar p = 0; p < 2; p++) begin : g_part
+    assign part_full[p]     = &(combined_write_data0[16*p+14 -: 15] ^ {15{combined_write_data0[16*p+15]}});
+    assign part_full[p + 2] = &(combined_write_data1[16*p+14 -: 15] ^ {15{combined_write_data1[16*p+15]}});
+  end
+
+  assign full_scale_write = (combined_write == 2'b11) && (part_full != 4'd0);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      full_scale <= 1'b0;
+    end else if (packet_start) begin
+      full_scale <= 1'b0;
+    end else if (full_scale_write) begin
+      full_scale <= 1'b1;
+    end
+  end
+
   // Invariants
   // The assertions are off during reset, which lint takes for a synchronous use of rst_n.
   // verilator lint_off SYNCASYNCNET
--- a/rtl/sts_che.sv
+++ b/rtl/sts_che.sv
@@ -218,6 +218,7 @@
   logic [7:0]  release_packet;
   logic [6:0]  release_segments;
   logic [6:0]  release_checked;
+  logic        full_scale;
   logic        discard;
   logic        discard_slot;
 
@@ -310,6 +311,7 @@
     .segment_done         (segment_done),
     .latency              (latency),
     .busy                 (tracking_busy),
+    .full_scale           (full_scale),
     .integrity_start      (integrity_start),
     .integrity_segments   (integrity_segments),
     .integrity_done       (integrity_done),
@@ -351,6 +353,7 @@
     .release_packet   (release_packet),
     .release_segments (release_segments),
     .release_checked  (release_checked),
+    .release_full_scale (full_scale),
     .discard          (discard),
     .discard_slot     (discard_slot),
     .bist_start       (bist_start),
