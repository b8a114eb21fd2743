diff --git a/rtl/ldpc_apb_regs.sv b/rtl/ldpc_apb_regs.sv
index 8829c5e..6450e9d 100644
--- a/rtl/ldpc_apb_regs.sv
+++ b/rtl/ldpc_apb_regs.sv
@@ -24,12 +24,12 @@ module ldpc_apb_regs (
   // COUNTER HANDSHAKE
   output logic        request,
   output logic [2:0]  select,
-  output logic        clear,
+  output logic [4:0]  clear,          // one bit a counter; 0 for a read
   input  logic        acknowledge,    // asynchronous
   input  logic [31:0] hold            // stable while acknowledge is high
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4C44_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4C44_0101;
   localparam logic [9:0] ID_WORD = 10'h000;
   localparam logic [9:0] CTRL_WORD = 10'h001;
   localparam logic [9:0] STATUS_WORD = 10'h002;
@@ -69,6 +69,7 @@ module ldpc_apb_regs (
   logic       mapped;
   logic       writable;
   logic       read_error;
+  logic [4:0] clear_bits;
 
   assign word = paddr[11:2];
   assign aligned = paddr[1:0] == 2'b00;
@@ -77,7 +78,10 @@ module ldpc_apb_regs (
   assign mapped = aligned && (word <= CLEAR_WORD || counter_access);
   assign writable = aligned && (word == CTRL_WORD || word == CLEAR_WORD);
   assign read_error = !pwrite && clear_access;
-  assign handshake = pwrite ? clear_access && pwdata[0] : counter_access;
+  // CLEAR bit 0 clears all five counters; bits 5:1 clear FRAMES_IN, FRAMES_OUT,
+  // FRAMES_UNCONVERGED, ITERATIONS and FRAMING_ERRORS alone, in the counters' order.
+  assign clear_bits = pwdata[5:1] | {5{pwdata[0]}};
+  assign handshake = pwrite ? clear_access && clear_bits != '0 : counter_access;
 
   // ACCESS STATE
   // Responses are registered because the APB input and output budgets leave no room for a
@@ -144,7 +148,7 @@ module ldpc_apb_regs (
   always_ff @(posedge clk) begin
     if (!request) begin
       select <= 3'(word - FIRST_COUNTER_WORD);
-      clear <= pwrite;
+      clear <= pwrite ? clear_bits : '0;
     end
   end
 
diff --git a/rtl/ldpc_counters.sv b/rtl/ldpc_counters.sv
index eea788b..ebe506a 100644
--- a/rtl/ldpc_counters.sv
+++ b/rtl/ldpc_counters.sv
@@ -13,7 +13,7 @@ module ldpc_counters (
   // HANDSHAKE FROM THE APB DOMAIN
   input  logic        request,        // asynchronous
   input  logic [2:0]  select,         // held while request is high
-  input  logic        clear,          // held while request is high
+  input  logic [4:0]  clear,          // held while request is high; 0 for a read
   output logic        acknowledge,
   output logic [31:0] hold            // stable while acknowledge is high
 );
@@ -89,10 +89,10 @@ module ldpc_counters (
   assign increment[FRAMING_ERRORS] = 32'(framing_error_seen);
 
   always_ff @(posedge clk) begin
-    if (!rst_n || (serve && clear)) begin
-      count <= '0;
-    end else begin
-      for (int index = 0; index < COUNTERS; index++) begin
+    for (int index = 0; index < COUNTERS; index++) begin
+      if (!rst_n || (serve && clear[index])) begin
+        count[index] <= '0;
+      end else begin
         count[index] <= count[index] + increment[index];
       end
     end
@@ -101,7 +101,7 @@ module ldpc_counters (
   // HOLD REGISTER
   // No reset and no load in reset, so a read cut by a core reset never sees a cleared value.
   always_ff @(posedge clk) begin
-    if (serve && !clear) begin
+    if (serve && clear == '0) begin
       hold <= select < 3'(COUNTERS) ? count[select] : '0;
     end
   end
diff --git a/rtl/ldpc_decoder.sv b/rtl/ldpc_decoder.sv
index f27e754..8a0d334 100644
--- a/rtl/ldpc_decoder.sv
+++ b/rtl/ldpc_decoder.sv
@@ -72,7 +72,7 @@ module ldpc_decoder
   logic        core_busy;
   logic        counter_request;
   logic [2:0]  counter_select;
-  logic        counter_clear;
+  logic [4:0]  counter_clear;
   logic        counter_acknowledge;
   logic [31:0] counter_hold;
 
