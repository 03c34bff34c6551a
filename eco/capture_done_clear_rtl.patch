# ---------------------------------------------------------------------------
# capture_done_clear_rtl.patch : STATE write clears CAPTURE_DONE
# ---------------------------------------------------------------------------

diff --git a/rtl/dpd_actuator.sv b/rtl/dpd_actuator.sv
index d4456ca..d1ccf7e 100644
--- a/rtl/dpd_actuator.sv
+++ b/rtl/dpd_actuator.sv
@@ -79,6 +79,7 @@ module dpd_actuator #(
   logic [1:0]              pending_set;
   logic [15:0]             swap_vector;
   logic                    capture_arm;
+  logic                    capture_clear;
   logic                    memory_read;
   logic                    memory_output;
   logic [7:0]              memory_row;
@@ -403,6 +404,7 @@ module dpd_actuator #(
     .a1_data     (a1_data),
     .o1_data     (out_data),
     .arm         (capture_arm),
+    .clear       (capture_clear),
     .read_start  (memory_read),
     .read_output (memory_output),
     .read_row    (memory_row),
@@ -467,6 +469,7 @@ module dpd_actuator #(
     .pending_set      (pending_set),
     .swap_vector      (swap_vector),
     .capture_arm      (capture_arm),
+    .capture_clear    (capture_clear),
     .memory_read      (memory_read),
     .memory_output    (memory_output),
     .memory_row       (memory_row),
diff --git a/rtl/dsp_regs.sv b/rtl/dsp_regs.sv
index caee61b..dc56695 100644
--- a/rtl/dsp_regs.sv
+++ b/rtl/dsp_regs.sv
@@ -37,6 +37,7 @@ module dsp_regs #(
 
   // Capture
   output logic        capture_arm,
+  output logic        capture_clear,
   output logic        memory_read,
   output logic        memory_output,
   output logic [7:0]  memory_row,
@@ -130,7 +131,9 @@ module dsp_regs #(
 
   // Refusals
   always_comb begin
-    if (is_state || is_swap_vector)
+    if (is_state)
+      refused = 1'b0;
+    else if (is_swap_vector)
       refused = command_write;
     else if (is_swap)
       refused = !command_write || swap_pending || swap_target == active_set;
@@ -151,6 +154,9 @@ module dsp_regs #(
   assign capture_arm  = execute & is_capture & ~refused;
   assign memory_read  = execute & is_memory & ~refused;
 
+  // A write to STATE with bit 6 set clears CAPTURE_DONE; its other bits are ignored
+  assign capture_clear = execute & is_state & command_write & command_data[6];
+
   // Register read data
   always_comb begin
     if (is_state)
diff --git a/rtl/top_capture.sv b/rtl/top_capture.sv
index 1e81d22..5e20662 100644
--- a/rtl/top_capture.sv
+++ b/rtl/top_capture.sv
@@ -12,6 +12,7 @@ module top_capture (
   input  logic [191:0] a1_data,
   input  logic [223:0] o1_data,
   input  logic         arm,
+  input  logic         clear,
   input  logic         read_start,
   input  logic         read_output,
   input  logic [7:0]   read_row,
@@ -68,7 +69,8 @@ module top_capture (
       if (capture_end) begin
         busy <= 1'b0;
         done <= 1'b1;
-      end
+      end else if (clear)
+        done <= 1'b0;
     end
   end
 
