diff --git a/rtl/ldpc_apb_regs.sv b/rtl/ldpc_apb_regs.sv
index 6450e9d..81938f6 100644
--- a/rtl/ldpc_apb_regs.sv
+++ b/rtl/ldpc_apb_regs.sv
@@ -29,7 +29,7 @@ module ldpc_apb_regs (
   input  logic [31:0] hold            // stable while acknowledge is high
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4C44_0101;
+  localparam logic [31:0] ID_VALUE = 32'h4C44_0102;
   localparam logic [9:0] ID_WORD = 10'h000;
   localparam logic [9:0] CTRL_WORD = 10'h001;
   localparam logic [9:0] STATUS_WORD = 10'h002;
@@ -89,6 +89,7 @@ module ldpc_apb_regs (
   logic        respond;
   logic [31:0] read_value;
   logic        bad_access;
+  logic        error_flag;
 
   assign bad_access = !mapped || (pwrite && !writable) || read_error;
 
@@ -96,7 +97,7 @@ module ldpc_apb_regs (
     case (word)
       ID_WORD:     read_value = ID_VALUE;
       CTRL_WORD:   read_value = {24'd0, max_iterations, 3'd0, enable};
-      STATUS_WORD: read_value = {30'd0, core_busy_sync, core_ready_sync};
+      STATUS_WORD: read_value = {29'd0, error_flag, core_busy_sync, core_ready_sync};
       default:     read_value = '0;
     endcase
   end
@@ -144,6 +145,25 @@ module ldpc_apb_regs (
 
   assign pready = rst_n && respond;
 
+  // ERROR FLAG
+  // The flag follows the registered response as an access completes, so it crosses no clock domain.
+  // Set takes priority over the clear of a STATUS read, although such a read never ends in an error.
+  logic status_read;
+
+  assign status_read = !pwrite && aligned && word == STATUS_WORD;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      error_flag <= 1'b0;
+    end else if (respond && penable) begin
+      if (pslverr) begin
+        error_flag <= 1'b1;
+      end else if (status_read) begin
+        error_flag <= 1'b0;
+      end
+    end
+  end
+
   // The held request fields change only while no request is outstanding.
   always_ff @(posedge clk) begin
     if (!request) begin
