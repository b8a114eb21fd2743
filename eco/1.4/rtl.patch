--- a/rtl/ldpc_counters.sv
+++ b/rtl/ldpc_counters.sv
@@ -2,6 +2,7 @@
 module ldpc_counters (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        rst_copy_n,     // rst_n taken at each edge
 
   // EVENTS
   input  logic        frame_in,
@@ -36,8 +37,10 @@
     .data_out (request_sync)
   );
 
-  // select and clear are read only in the cycle a new request is served.
-  assign serve = rst_n && request_sync && !answered;
+  // select and clear are read only in the cycle a new request is served. serve reads the reset's
+  // registered copy, because hold and answered have no reset. A request seen at the first edge of a
+  // core reset is served there, with the count from before the reset.
+  assign serve = rst_copy_n && request_sync && !answered;
 
   // A request served before a short core reset is acknowledged again after it, without a reload,
   // because the APB side may still sample hold under the first acknowledge. answered therefore
@@ -50,7 +53,7 @@
     if (!rst_n) begin
       acknowledge <= 1'b0;
     end else begin
-      acknowledge <= request_sync;
+      acknowledge <= request_sync && rst_copy_n;
     end
   end
 
@@ -99,7 +102,7 @@
   end
 
   // HOLD REGISTER
-  // No reset and no load in reset, so a read cut by a core reset never sees a cleared value.
+  // No reset, so a read cut by a core reset never sees a cleared value.
   always_ff @(posedge clk) begin
     if (serve && clear == '0) begin
       hold <= select < 3'(COUNTERS) ? count[select] : '0;
--- a/rtl/ldpc_decoder.sv
+++ b/rtl/ldpc_decoder.sv
@@ -44,6 +44,8 @@
   logic apb_sync_n;
   logic core_rst_n;
   logic apb_rst_n;
+  logic core_copy_n;
+  logic core_rst_copy_n;
 
   ldpc_reset_sync u_core_reset_sync (
     .clk         (core_clk),
@@ -62,9 +64,28 @@
   // The scan bypass is an AND-OR rather than a mux. Synthesis gave the mux a consensus term that
   // kept the raw reset live with scan_mode at 0, so it reached the port gating and every
   // register's reset combinationally. The two forms agree because the synchronizer is cleared
-  // while its reset input is low.
-  assign core_rst_n = core_sync_n || (scan_mode && rst_core_n);
-  assign apb_rst_n = apb_sync_n || (scan_mode && rst_apb_n);
+  // while its reset input is low. The AND terms are kept wires, so that each is one gate whose
+  // output is constant with scan_mode at 0; merged into the registers' logic, the raw reset was
+  // again live there for the clock-domain analysis.
+  (* keep *) logic core_bypass_n;
+  (* keep *) logic apb_bypass_n;
+
+  assign core_bypass_n = scan_mode && rst_core_n;
+  assign apb_bypass_n = scan_mode && rst_apb_n;
+  assign core_rst_n = core_sync_n || core_bypass_n;
+  assign apb_rst_n = apb_sync_n || apb_bypass_n;
+
+  // CORE RESET AS A REGISTER
+  // core_rst_n asserts between core_clk edges, so a register without reset that read it could see
+  // it change at different times in different flops, and no later edge would put them right. The
+  // copy changes only at edges: it asserts at the first edge after core_rst_n does and releases one
+  // edge after it. The counters' hold register, answered flag and acknowledge, and the LLR stager's
+  // write stage, read it.
+  always_ff @(posedge core_clk) begin
+    core_copy_n <= core_sync_n;
+  end
+
+  assign core_rst_copy_n = core_copy_n || core_bypass_n;
 
   // APB REGISTERS
   logic        ctrl_enable;
@@ -179,6 +200,7 @@
   ldpc_llr_stager u_llr_stager (
     .clk            (core_clk),
     .rst_n          (core_rst_n),
+    .rst_copy_n     (core_rst_copy_n),
     .scan_en        (scan_en),
     .enable         (enable_sync),
     .llr_data       (llr_data),
@@ -379,6 +401,7 @@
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
+  input  logic                               rst_copy_n,      // rst_n taken at each edge
   input  logic                               scan_en,
   input  logic                               enable,          // synchronized CTRL field
 
@@ -55,8 +56,11 @@
   logic [BUFFERS-1:0]         full_next;
   logic                       write_buffer_next;
 
+  // The port falls at once in a core reset. The write stage has no reset, so it takes a beat by the
+  // reset's registered copy, and a beat taken at the first edge of a reset goes with the frame that
+  // the reset discards.
   assign llr_ready = rst_n && port_ready;
-  assign accept = llr_valid && llr_ready;
+  assign accept = llr_valid && rst_copy_n && port_ready;
   assign beat_write = accept && (llr_first || receiving);
   assign beat = llr_first ? '0 : beat_count;
   assign frame_complete = beat_write && beat == LAST_BEAT;
