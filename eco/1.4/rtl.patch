--- a/rtl/ldpc_counters.sv
+++ b/rtl/ldpc_counters.sv
@@ -2,6 +2,7 @@
 module ldpc_counters (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        rst_copy_n,     // rst_n as a register: asserts at the first edge after it
 
   // EVENTS
   input  logic        frame_in,
@@ -36,8 +37,11 @@
     .data_out (request_sync)
   );
 
-  // select and clear are read only in the cycle a new request is served.
-  assign serve = rst_n && request_sync && !answered;
+  // select and clear are read only in the cycle a new request is served. serve reads the reset's
+  // registered copy, because hold and answered have no reset: the synchronizer's output asserts
+  // between edges and would reach their flops at different times. A request seen at the first
+  // edge of a core reset is served there, with the count from before the reset.
+  assign serve = rst_copy_n && request_sync && !answered;
 
   // A request served before a short core reset is acknowledged again after it, without a reload,
   // because the APB side may still sample hold under the first acknowledge. answered therefore
@@ -99,7 +103,7 @@
   end
 
   // HOLD REGISTER
-  // No reset and no load in reset, so a read cut by a core reset never sees a cleared value.
+  // No reset, so a read cut by a core reset never sees a cleared value.
   always_ff @(posedge clk) begin
     if (serve && clear == '0) begin
       hold <= select < 3'(COUNTERS) ? count[select] : '0;
--- a/rtl/ldpc_decoder.sv
+++ b/rtl/ldpc_decoder.sv
@@ -44,19 +44,24 @@
   logic apb_sync_n;
   logic core_rst_n;
   logic apb_rst_n;
+  logic core_stage_n;
+  logic core_copy_n;
+  logic core_rst_copy_n;
 
   ldpc_reset_sync u_core_reset_sync (
     .clk         (core_clk),
     .reset_in_n  (rst_core_n),
     .scan_mode   (1'b0),
-    .reset_out_n (core_sync_n)
+    .reset_out_n (core_sync_n),
+    .stage_n     (core_stage_n)
   );
 
   ldpc_reset_sync u_apb_reset_sync (
     .clk         (apb_clk),
     .reset_in_n  (rst_apb_n),
     .scan_mode   (1'b0),
-    .reset_out_n (apb_sync_n)
+    .reset_out_n (apb_sync_n),
+    .stage_n     ()
   );
 
   // The scan bypass is an AND-OR rather than a mux. Synthesis gave the mux a consensus term that
@@ -66,6 +71,19 @@
   assign core_rst_n = core_sync_n || (scan_mode && rst_core_n);
   assign apb_rst_n = apb_sync_n || (scan_mode && rst_apb_n);
 
+  // CORE RESET AS A REGISTER
+  // core_rst_n asserts between core_clk edges. A register without reset must not read it, since
+  // its flops would see the change at different times and no later edge puts them right. The copy
+  // takes the synchronizer's first stage at each edge, as the synchronizer's output stage does, but
+  // has no asynchronous clear: it releases at the same edge as core_rst_n and asserts at the first
+  // edge after rst_core_n does. The counters' hold register and answered flag and the LLR stager's
+  // write stage read it.
+  always_ff @(posedge core_clk) begin
+    core_copy_n <= core_stage_n;
+  end
+
+  assign core_rst_copy_n = core_copy_n || (scan_mode && rst_core_n);
+
   // APB REGISTERS
   logic        ctrl_enable;
   logic [3:0]  ctrl_max_iterations;
@@ -179,6 +197,7 @@
   ldpc_llr_stager u_llr_stager (
     .clk            (core_clk),
     .rst_n          (core_rst_n),
+    .rst_copy_n     (core_rst_copy_n),
     .scan_en        (scan_en),
     .enable         (enable_sync),
     .llr_data       (llr_data),
@@ -379,6 +398,7 @@
   ldpc_counters u_counters (
     .clk               (core_clk),
     .rst_n             (core_rst_n),
+    .rst_copy_n        (core_rst_copy_n),
     .frame_in          (frame_accepted),
     .framing_error     (framing_error),
     .frame_out         (frame_sent),
--- a/rtl/ldpc_llr_stager.sv
+++ b/rtl/ldpc_llr_stager.sv
@@ -4,6 +4,7 @@
 (
   input  logic                               clk,
   input  logic                               rst_n,
+  input  logic                               rst_copy_n,      // rst_n as a register
   input  logic                               scan_en,
   input  logic                               enable,          // synchronized CTRL field
 
@@ -55,8 +56,11 @@
   logic [BUFFERS-1:0]         full_next;
   logic                       write_buffer_next;
 
+  // The port falls at once in a core reset. The write stage has no reset, so the beat it takes is
+  // decided from the reset's registered copy, and a beat taken at the first edge of a reset goes
+  // with the frame that the reset discards.
   assign llr_ready = rst_n && port_ready;
-  assign accept = llr_valid && llr_ready;
+  assign accept = llr_valid && rst_copy_n && port_ready;
   assign beat_write = accept && (llr_first || receiving);
   assign beat = llr_first ? '0 : beat_count;
   assign frame_complete = beat_write && beat == LAST_BEAT;
--- a/rtl/ldpc_reset_sync.sv
+++ b/rtl/ldpc_reset_sync.sv
@@ -3,7 +3,8 @@
   input  logic clk,
   input  logic reset_in_n,
   input  logic scan_mode,
-  output logic reset_out_n
+  output logic reset_out_n,
+  output logic stage_n              // the first stage, for a copy of the output taken on clk edges
 );
 
   logic meta_n;
@@ -21,5 +22,6 @@
   end
 
   assign reset_out_n = scan_mode ? reset_in_n : sync_n;
+  assign stage_n = meta_n;
 
 endmodule
