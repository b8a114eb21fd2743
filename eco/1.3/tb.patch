diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -34,7 +34,7 @@
     "inc": [],
     "data": ["tests/cases"],
     "seconds": 30,
-    "plusargs": ["+test=workload", "+test=mixed +seed=1", "+test=mixed +seed=2 +ready=30 +gap=50", "+test=startup", "+test=clean", "+test=stall +seed=3", "+test=core_reset +seed=4", "+test=apb_reset,clear_reset +seed=5", "+test=apb,clear_bits,clear_collide +seed=6", "+test=max_iter +seed=7", "+test=framing +seed=8", "+test=scan_mode +seed=9"]
+    "plusargs": ["+test=workload", "+test=mixed +seed=1", "+test=mixed +seed=2 +ready=30 +gap=50", "+test=startup", "+test=clean", "+test=stall +seed=3", "+test=core_reset +seed=4", "+test=apb_reset,clear_reset,error_reset +seed=5", "+test=apb,clear_bits,clear_collide,error_flag +seed=6", "+test=max_iter +seed=7", "+test=framing +seed=8", "+test=scan_mode +seed=9"]
   },
   "spec": "doc/plan.rst",
   "model": "model/decoder.py",
diff -ruN a/tb/ldpc_decoder_tb.sv b/tb/ldpc_decoder_tb.sv
--- a/tb/ldpc_decoder_tb.sv
+++ b/tb/ldpc_decoder_tb.sv
@@ -26,10 +26,11 @@
   localparam logic [11:0] REG_STATUS = 12'h008;
   localparam logic [11:0] REG_CLEAR = 12'h00C;
   localparam logic [11:0] REG_COUNTERS = 12'h010;
-  localparam logic [31:0] ID_VALUE = 32'h4C44_0101;
+  localparam logic [31:0] ID_VALUE = 32'h4C44_0102;
   localparam logic [31:0] CTRL_RESET = 32'h0000_0081;
   localparam logic [31:0] STATUS_IDLE = 32'h0000_0001;
   localparam logic [31:0] STATUS_BUSY = 32'h0000_0003;
+  localparam logic [31:0] STATUS_ERROR = 32'h0000_0004;
 
   // COUNTER INDICES
   localparam int FRAMES_IN = 0;
@@ -219,6 +220,10 @@
   real setup_edge_ns;             // apb_clk edge that sampled the setup phase of the last access
   real complete_edge_ns;          // apb_clk edge where the last access ended
 
+  // ERROR FLAG MODEL
+  bit error_flag_model;           // STATUS.error as the completed accesses leave it
+  int status_reads_checked;
+
   // EVENT LOG
   // Every counted event with its core_clk edge, for counts at a given edge. It restarts at
   // each core reset.
@@ -708,6 +713,25 @@
     end
   end
 
+  // ERROR FLAG MONITOR
+  // The flag is predicted from the completions seen on the bus, and the STATUS reads of all tests
+  // are checked against it. An unaligned address in STATUS's word is an error and not a STATUS read.
+  always @(posedge apb_clk) begin
+    if (rst_apb_n !== 1'b1) begin
+      error_flag_model = 1'b0;
+    end else if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
+      if (apb_pslverr === 1'b1) begin
+        error_flag_model = 1'b1;
+      end else if (apb_pwrite === 1'b0 && apb_paddr === REG_STATUS) begin
+        status_reads_checked++;
+        if (apb_prdata[2] !== error_flag_model || apb_prdata[31:3] !== '0) begin
+          fail($sformatf("STATUS read %08h: error flag expected %0b and bits 31:3 expected 0", apb_prdata, error_flag_model));
+        end
+        error_flag_model = 1'b0;
+      end
+    end
+  end
+
   // APB MASTER
   // The bus is driven a quarter period after the edge with blocking assignments. A nonblocking
   // assignment made by a task at the edge was seen by the design's registers at that same edge
@@ -1091,6 +1115,10 @@
 
   // With the reset synchronizers bypassed the outputs may rise in the first cycle after release.
   task automatic run_scan_mode();
+    logic [31:0] value;
+    logic error;
+    bit done;
+    int edges;
     load_set("clean");
     start_watchdog(set_frames * 1000 + 20000);
     scan_mode = 1'b1;
@@ -1101,6 +1129,34 @@
     wait_drained();
     check_counters();
     expect_read(REG_STATUS, STATUS_IDLE, "STATUS");
+
+    // RELEASES WITHOUT THE SYNCHRONIZERS
+    // llr_ready rises before the second core_clk edge after the release, and an access set up in
+    // the apb_clk cycle of the release has no wait states.
+    @(posedge core_clk);
+    #(core_period_ns * 0.3ns);
+    rst_core_n = 1'b0;
+    core_domain_lost();
+    wait_core_cycles(10);
+    release_core_reset();
+    edges = 0;
+    do begin
+      @(posedge core_clk);
+      edges++;
+    end while (llr_ready !== 1'b1 && edges < 16);
+    if (edges > 2) begin
+      fail($sformatf("scan mode: llr_ready rose at core_clk edge %0d after the core release", edges));
+    end
+    assert_apb_reset();
+    repeat (3) @(posedge apb_clk);
+    #(APB_PERIOD_NS * 0.2ns);
+    rst_apb_n = 1'b1;
+    apb_access_now(1'b0, REG_CTRL, '0, value, error, done);
+    if (!done || error !== 1'b0 || value !== CTRL_RESET || access_waits != 0) begin
+      fail($sformatf("scan mode: CTRL read set up at the APB release: %08h pslverr %b after %0d wait states, completed %0b",
+                     value, error, access_waits, done));
+    end
+    wait_core_ready("scan mode");
   endtask
 
   // The deep set gives the payload checks other ceiling frames than the workload run's.
@@ -1181,7 +1237,7 @@
     send_set(requeued);
 
     repeat (4) @(posedge apb_clk);
-    expect_read(REG_STATUS, 32'h0, "STATUS during core reset");
+    expect_read(REG_STATUS, error === 1'b1 ? STATUS_ERROR : 32'h0, "STATUS during core reset");
     expect_error(1'b0, REG_COUNTERS + 12'(4 * FRAMES_IN), "read FRAMES_IN during core reset");
     expect_error(1'b0, REG_COUNTERS + 12'(4 * ITERATIONS), "read ITERATIONS during core reset");
     expect_read(REG_CTRL, 32'h0000_00F1, "CTRL during core reset");
@@ -1201,7 +1257,7 @@
     end
     check_counters();
     expect_read(REG_CTRL, 32'h0000_00F1, "CTRL");
-    expect_read(REG_STATUS, STATUS_IDLE, "STATUS");
+    expect_read(REG_STATUS, STATUS_IDLE | STATUS_ERROR, "STATUS");
   endtask
 
   // APB RESET IN TRAFFIC
@@ -1306,7 +1362,7 @@
     while (frames_accepted_total < 1) begin
       @(posedge core_clk);
     end
-    expect_read(REG_STATUS, STATUS_BUSY, "STATUS during traffic");
+    expect_read(REG_STATUS, STATUS_BUSY | STATUS_ERROR, "STATUS during traffic");
     check_counters();
     wait_frames_out(3);
     check_counters();
@@ -1590,7 +1646,7 @@
         expect_error(1'b0, counter_address(index), $sformatf("read %s during core reset", counter_name(index)));
       end
       expect_error(1'b1, REG_CLEAR, "CLEAR during core reset");
-      expect_read(REG_STATUS, 32'h0, "STATUS during core reset");
+      expect_read(REG_STATUS, STATUS_ERROR, "STATUS during core reset");
 
       // The first access is set up in the apb_clk cycle of the release.
       @(posedge apb_clk);
@@ -1680,7 +1736,7 @@
     send_set(4);
     wait_drained();
     check_counters();
-    expect_read(REG_STATUS, STATUS_IDLE, "STATUS");
+    expect_read(REG_STATUS, outcomes[0] != 0 ? STATUS_IDLE | STATUS_ERROR : STATUS_IDLE, "STATUS");
   endtask
 
   // APB RESET DURING A COUNTER READ
@@ -2055,7 +2111,7 @@
     end
     expect_error(1'b0, REG_CLEAR, "read of CLEAR");
     expect_read(REG_ID, ID_VALUE, "ID");
-    expect_read(REG_STATUS, STATUS_IDLE, "STATUS");
+    expect_read(REG_STATUS, STATUS_IDLE | STATUS_ERROR, "STATUS");
   endtask
 
   // CLEAR MEETING A COUNT
@@ -2242,7 +2298,7 @@
     for (int poll = 0; poll < 6; poll++) begin
       apb_access_now(1'b0, REG_STATUS, '0, value, error, done);
       synchronizer_ns = core_edge_after(release_ns, 2);
-      if (!done || error !== 1'b0 || value[31:2] !== '0) begin
+      if (!done || error !== 1'b0 || value[31:3] !== '0) begin
         fail($sformatf("%s: STATUS read %08h pslverr %b completed %0b", what, value, error, done));
       end else if (complete_edge_ns < synchronizer_ns + 2.0 * APB_PERIOD_NS - 0.001 && value[0] !== 1'b0) begin
         fail($sformatf("%s: STATUS.core_ready is 1 at %0.3f ns, less than two apb_clk cycles after the synchronizer released at %0.3f ns",
@@ -2306,7 +2362,7 @@
       end
       apb_access(1'b1, REG_CLEAR, 32'hFFFF_FFC0, read_data, error, done);
       check_clear_response(32'hFFFF_FFC0, read_data, error, done, "CLEAR with no clearing bit during core reset");
-      expect_read(REG_STATUS, 32'h0, "STATUS during core reset");
+      expect_read(REG_STATUS, STATUS_ERROR, "STATUS during core reset");
 
       // FIRST ACCESS AFTER THE RELEASE
       // Stray beats wait at the LLR port, so FRAMING_ERRORS counts from the release on.
@@ -2522,6 +2578,565 @@
     expect_read(REG_STATUS, STATUS_IDLE, "STATUS");
   endtask
 
+  // ERROR FLAG
+  function automatic string access_name(input bit write, input logic [11:0] address);
+    string kind;
+    kind = write ? "write" : "read";
+    if (address[1:0] != 2'b00) begin
+      return $sformatf("unaligned %s at %03h", kind, address);
+    end
+    case (address)
+      REG_ID: return write ? "write to ID" : "read of ID";
+      REG_CTRL: return write ? "write to CTRL" : "read of CTRL";
+      REG_STATUS: return write ? "write to STATUS" : "read of STATUS";
+      REG_CLEAR: return write ? "write to CLEAR" : "read of CLEAR";
+      default: begin
+        if (address >= REG_COUNTERS && address < REG_COUNTERS + 12'(4 * COUNTERS)) begin
+          return $sformatf("%s %s", write ? "write to" : "read of", counter_name(int'(address - REG_COUNTERS) / 4));
+        end
+      end
+    endcase
+    return $sformatf("%s of unmapped %03h", kind, address);
+  endfunction
+
+  // One access that the register map refuses, of a random kind
+  function automatic void random_error(output bit write, output logic [11:0] address);
+    int target;
+    write = 1'($urandom());
+    case ($urandom_range(3))
+      0: begin
+        address = 12'($urandom());
+        if (address[1:0] == 2'b00) begin
+          address[1:0] = 2'($urandom_range(3, 1));
+        end
+      end
+      1: begin
+        address = {10'($urandom_range(1023, 9)), 2'b00};
+      end
+      2: begin
+        target = $urandom_range(COUNTERS + 1);
+        write = 1'b1;
+        address = target == 0 ? REG_ID : target == 1 ? REG_STATUS : counter_address(target - 2);
+      end
+      default: begin
+        write = 1'b0;
+        address = REG_CLEAR;
+      end
+    endcase
+  endfunction
+
+  task automatic error_access(input bit write, input logic [11:0] address, input logic [31:0] data, input bit back_to_back,
+                              input string what);
+    logic [31:0] value;
+    logic error;
+    bit done;
+    if (back_to_back) begin
+      apb_access_now(write, address, data, value, error, done);
+    end else begin
+      apb_access(write, address, data, value, error, done);
+    end
+    if (!done || error !== 1'b1 || value !== '0 || access_waits != 0) begin
+      fail($sformatf("%s: expected pslverr 1 and prdata 0 without wait states, got pslverr %b prdata %08h after %0d wait states, completed %0b",
+                     what, error, value, access_waits, done));
+    end
+  endtask
+
+  // STATUS read that checks bit 2 and the bits above it
+  task automatic check_error_flag(input bit flag, input bit back_to_back, input string what);
+    logic [31:0] value;
+    logic error;
+    bit done;
+    if (back_to_back) begin
+      apb_access_now(1'b0, REG_STATUS, '0, value, error, done);
+    end else begin
+      apb_access(1'b0, REG_STATUS, '0, value, error, done);
+    end
+    if (!done || error !== 1'b0 || value[2] !== flag || value[31:3] !== '0) begin
+      fail($sformatf("%s: STATUS.error expected %0b, read STATUS = %08h pslverr %b completed %0b", what, flag, value, error, done));
+    end
+  endtask
+
+  // Accesses that complete without error, none of them a STATUS read. The clearing write needs
+  // the LLR port idle for its bookkeeping.
+  task automatic clean_accesses(input bit back_to_back, input string what);
+    logic [31:0] value;
+    logic [31:0] data;
+    logic [31:0] expected;
+    logic error;
+    bit done;
+    bit write;
+    logic [11:0] address;
+    int base_low [COUNTERS];
+    for (int step = 0; step < 6; step++) begin
+      write = step == 2 || step >= 4;
+      case (step)
+        0: address = REG_ID;
+        1, 2: address = REG_CTRL;
+        3: address = counter_address(FRAMES_OUT);
+        default: address = REG_CLEAR;
+      endcase
+      case (step)
+        2: data = {24'($urandom()), 4'h8, 3'($urandom()), 1'b1};
+        4: data = {26'($urandom()), 6'h00};
+        5: data = 32'h0000_003F;
+        default: data = '0;
+      endcase
+      case (step)
+        0: expected = ID_VALUE;
+        1: expected = CTRL_RESET;
+        3: expected = 32'(counter_late[FRAMES_OUT] - clear_base_high[FRAMES_OUT]);
+        default: expected = '0;
+      endcase
+      for (int index = 0; index < COUNTERS; index++) begin
+        base_low[index] = counter_late[index];
+      end
+      if (back_to_back) begin
+        apb_access_now(write, address, data, value, error, done);
+      end else begin
+        apb_access(write, address, data, value, error, done);
+      end
+      if (!done || error !== 1'b0 || value !== expected) begin
+        fail($sformatf("%s: %s (data %08h): expected %08h, got %08h pslverr %b completed %0b", what, access_name(write, address),
+                       data, expected, value, error, done));
+      end
+      if (step == 5) begin
+        for (int index = 0; index < COUNTERS; index++) begin
+          exact_base[index] = logged_total(index);
+          clear_base_low[index] = base_low[index];
+          clear_base_high[index] = counter_early[index];
+        end
+      end
+    end
+  endtask
+
+  // STATUS.busy lags the core by two to three apb_clk cycles. Beat 0 of a frame is lined up to
+  // transfer 17 to 18 ns before the setup edge of a STATUS read, which must still show busy at 0.
+  // The read after it, set up 10 ns later, may show either, and the next one must show 1.
+  task automatic check_busy_lag();
+    logic [31:0] value;
+    logic error;
+    bit done;
+    real transfer_ns;
+    for (int trial = 0; trial < 3; trial++) begin
+      wait_drained();
+      fork
+        begin
+          @(posedge apb_clk);
+          apb_settle();
+          @(posedge apb_clk);
+          apb_settle();
+          apb_access_now(1'b0, REG_STATUS, '0, value, error, done);
+        end
+        begin
+          real target_ns;
+          @(posedge apb_clk);
+          target_ns = future_core_edge(now_ns() + 2.0, 1);
+          #((target_ns - 1.5 * core_period_ns - now_ns()) * 1ns);
+          send_frame(trial);
+          do begin
+            @(posedge core_clk);
+            #(core_period_ns * 0.3ns);
+          end while (receive_count == 0);
+          transfer_ns = now_ns() - core_period_ns * 0.3;
+        end
+      join
+      if (setup_edge_ns - transfer_ns < 17.0 || setup_edge_ns - transfer_ns > 18.0) begin
+        fail($sformatf("bench sequence error: beat 0 transferred %0.3f ns before the setup edge of the STATUS read",
+                       setup_edge_ns - transfer_ns));
+      end else if (!done || error !== 1'b0 || value[1] !== 1'b0) begin
+        fail($sformatf("STATUS set up %0.3f ns after beat 0 transferred: %08h pslverr %b completed %0b, busy expected 0",
+                       setup_edge_ns - transfer_ns, value, error, done));
+      end
+      apb_access_now(1'b0, REG_STATUS, '0, value, error, done);
+      apb_access_now(1'b0, REG_STATUS, '0, value, error, done);
+      if (!done || error !== 1'b0 || value[1] !== 1'b1) begin
+        fail($sformatf("STATUS set up %0.3f ns after beat 0 transferred: %08h pslverr %b completed %0b, busy expected 1",
+                       setup_edge_ns - transfer_ns, value, error, done));
+      end
+    end
+    wait_drained();
+  endtask
+
+  task automatic run_error_flag();
+    const bit case_writes [28] = '{
+      1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1,
+      1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0,
+      1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0};
+    const logic [11:0] case_addresses [28] = '{
+      12'h024, 12'h028, 12'h03C, 12'h100, 12'h800, 12'h808, 12'h408, 12'h048, 12'hFFC, 12'hFF8,
+      12'h001, 12'h002, 12'h007, 12'h009, 12'h00A, 12'h00B, 12'h00D, 12'h00E, 12'h011, 12'h023,
+      12'h000, 12'h008, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h00C};
+    logic [31:0] value;
+    logic [31:0] data;
+    logic error;
+    bit done;
+    bit flag;
+    bit write;
+    bit back_to_back;
+    logic [11:0] address;
+    string what;
+    load_set("mixed");
+    start_watchdog(set_frames * 3000 + 60000);
+    start_bench();
+
+    // AFTER RESET
+    expect_read(REG_ID, ID_VALUE, "ID");
+    expect_read(REG_STATUS, STATUS_IDLE, "STATUS after reset");
+    check_error_flag(1'b0, 1'b1, "second STATUS after reset");
+
+    // EVERY KIND OF ERROR
+    // Each sets the flag, the STATUS read after it returns 1, and the next one 0.
+    foreach (case_addresses[position]) begin
+      what = access_name(case_writes[position], case_addresses[position]);
+      error_access(case_writes[position], case_addresses[position], $urandom(), 1'b0, what);
+      check_error_flag(1'b1, 1'b0, {"STATUS after ", what});
+      check_error_flag(1'b0, 1'b0, {"second STATUS after ", what});
+    end
+
+    // BACK TO BACK
+    // The flag set as an access ends is seen in the setup phase of the next, and a STATUS read
+    // clears it as it completes.
+    error_access(1'b1, REG_ID, 32'hFFFF_FFFF, 1'b0, "write to ID");
+    check_error_flag(1'b1, 1'b1, "STATUS right after a write to ID");
+    check_error_flag(1'b0, 1'b1, "STATUS right after a STATUS read");
+    check_error_flag(1'b0, 1'b1, "third STATUS read in a row");
+    error_access(1'b0, REG_CLEAR, '0, 1'b1, "read of CLEAR right after a STATUS read");
+    error_access(1'b0, 12'h009, '0, 1'b1, "unaligned read at 009 right after an error");
+    check_error_flag(1'b1, 1'b1, "STATUS right after two errors");
+    error_access(1'b1, REG_STATUS, '0, 1'b1, "write to STATUS right after a STATUS read");
+    check_error_flag(1'b1, 1'b1, "STATUS right after a write to STATUS");
+    check_error_flag(1'b0, 1'b1, "STATUS after STATUS");
+
+    // ACCESSES WITHOUT ERROR
+    // They leave the flag as it is, set or clear.
+    for (int round = 0; round < 4; round++) begin
+      back_to_back = round[0];
+      flag = round[1];
+      if (flag) begin
+        random_error(write, address);
+        error_access(write, address, $urandom(), 1'b0, access_name(write, address));
+      end
+      clean_accesses(back_to_back, $sformatf("accesses without error, flag %0b", flag));
+      check_error_flag(flag, back_to_back, $sformatf("STATUS after accesses without error, flag %0b", flag));
+      check_error_flag(1'b0, back_to_back, "STATUS after STATUS");
+    end
+
+    // WRITES TO STATUS
+    // A write to STATUS sets the flag and does not clear it. Unaligned reads in STATUS's word and
+    // a read of 808 (STATUS's offset with bit 11 set) are errors that leave a set flag set.
+    foreach (case_addresses[position]) begin
+      if (position % 3 == 0) begin
+        error_access(1'b1, REG_STATUS, position % 2 == 0 ? 32'h0000_0004 : '0, 1'b0, "write to STATUS with the flag clear");
+        check_error_flag(1'b1, 1'b0, "STATUS after a write to STATUS");
+      end
+      error_access(case_writes[position], case_addresses[position], 32'hFFFF_FFFF, 1'b0, access_name(case_writes[position], case_addresses[position]));
+      error_access(1'b1, REG_STATUS, 32'hFFFF_FFFF, 1'b1, "write to STATUS with the flag set");
+      error_access(1'b0, 12'h00A, '0, 1'b1, "unaligned read at 00A with the flag set");
+      error_access(1'b0, 12'h808, '0, 1'b1, "read of unmapped 808 with the flag set");
+      check_error_flag(1'b1, position % 2 == 1, "STATUS after writes to STATUS");
+      check_error_flag(1'b0, 1'b1, "STATUS after STATUS");
+    end
+
+    // STATUS.core_ready LOW
+    // Counter reads and clearing writes end with the error and set the flag, a write with no
+    // clearing bit does neither, and the flag reads back in STATUS beside core_ready = 0.
+    @(posedge apb_clk);
+    #(APB_PERIOD_NS * 0.41ns);
+    rst_core_n = 1'b0;
+    core_domain_lost();
+    repeat (5) @(posedge apb_clk);
+    expect_read(REG_STATUS, 32'h0, "STATUS during core reset");
+    for (int index = 0; index < COUNTERS; index++) begin
+      what = $sformatf("read of %s during core reset", counter_name(index));
+      error_access(1'b0, counter_address(index), '0, index % 2 == 1, what);
+      expect_read(REG_STATUS, STATUS_ERROR, {"STATUS after ", what});
+      expect_read(REG_STATUS, 32'h0, {"second STATUS after ", what});
+    end
+    for (int bit_index = 0; bit_index <= COUNTERS + 1; bit_index++) begin
+      data = bit_index > COUNTERS ? 32'hFFFF_FFFF : 32'(1) << bit_index;
+      what = $sformatf("CLEAR = %08h during core reset", data);
+      error_access(1'b1, REG_CLEAR, data, bit_index % 2 == 1, what);
+      expect_read(REG_STATUS, STATUS_ERROR, {"STATUS after ", what});
+      expect_read(REG_STATUS, 32'h0, {"second STATUS after ", what});
+    end
+    apb_access(1'b1, REG_CLEAR, 32'hFFFF_FFC0, value, error, done);
+    if (!done || error !== 1'b0 || access_waits != 0) begin
+      fail($sformatf("CLEAR with no clearing bit during core reset: pslverr %b after %0d wait states, completed %0b", error, access_waits, done));
+    end
+    expect_read(REG_STATUS, 32'h0, "STATUS after CLEAR with no clearing bit during core reset");
+    release_core_reset();
+    wait_core_ready("after the core reset");
+    check_busy_lag();
+
+    // RANDOM ACCESSES IN TRAFFIC
+    // Between accesses the bus may carry an access's address, direction and data with psel low,
+    // which must neither write CTRL nor set or clear the flag.
+    llr_gap_percent = 20;
+    ready_mode = READY_RANDOM;
+    ready_percent = 70;
+    send_set(set_frames);
+    flag = 1'b0;
+    for (int step = 0; step < 400; step++) begin
+      back_to_back = 1'($urandom());
+      case ($urandom_range(10))
+        0, 1: begin
+          check_error_flag(flag, back_to_back, $sformatf("STATUS at random access %0d", step));
+          flag = 1'b0;
+        end
+        2, 3, 4: begin
+          random_error(write, address);
+          error_access(write, address, $urandom(), back_to_back, $sformatf("%s at random access %0d", access_name(write, address), step));
+          flag = 1'b1;
+        end
+        5: begin
+          apb_access_now(1'b0, REG_ID, '0, value, error, done);
+          if (!done || error !== 1'b0 || value !== ID_VALUE) begin
+            fail($sformatf("ID at random access %0d: %08h pslverr %b completed %0b", step, value, error, done));
+          end
+        end
+        6: begin
+          data = {24'($urandom()), 4'h8, 3'($urandom()), 1'b1};
+          apb_access(1'b1, REG_CTRL, data, value, error, done);
+          if (!done || error !== 1'b0) begin
+            fail($sformatf("CTRL = %08h at random access %0d: pslverr %b completed %0b", data, step, error, done));
+          end
+          expect_read(REG_CTRL, CTRL_RESET, "CTRL");
+        end
+        7: begin
+          check_counter($urandom_range(COUNTERS - 1));
+        end
+        8: begin
+          data = {26'($urandom()), 6'h00};
+          apb_access_now(1'b1, REG_CLEAR, data, value, error, done);
+          if (!done || error !== 1'b0 || access_waits != 0) begin
+            fail($sformatf("CLEAR = %08h at random access %0d: pslverr %b after %0d wait states, completed %0b",
+                           data, step, error, access_waits, done));
+          end
+        end
+        9: begin
+          repeat ($urandom_range(20)) @(posedge apb_clk);
+          apb_settle();
+        end
+        default: begin
+          apb_pwrite = 1'($urandom());
+          apb_pwdata = $urandom();
+          case ($urandom_range(3))
+            0, 1: begin
+              apb_paddr = REG_CTRL;
+              apb_pwrite = 1'b1;
+            end
+            2: apb_paddr = REG_STATUS;
+            default: random_error(write, apb_paddr);
+          endcase
+          repeat ($urandom_range(4, 1)) @(posedge apb_clk);
+          apb_settle();
+          expect_read(REG_CTRL, CTRL_RESET, $sformatf("CTRL after idle cycles with %s on the bus", access_name(apb_pwrite, apb_paddr)));
+        end
+      endcase
+    end
+    apb_idle();
+    wait_drained();
+    check_counters();
+    expect_read(REG_CTRL, CTRL_RESET, "CTRL after the random accesses");
+    check_error_flag(flag, 1'b0, "STATUS after the random accesses");
+    expect_read(REG_STATUS, STATUS_IDLE, "STATUS");
+    note($sformatf("%0d STATUS reads checked against the error flag model", status_reads_checked));
+  endtask
+
+  // The APB reset falls in traffic and clears the flag whatever it cuts. The first access, set
+  // up in the apb_clk cycle of the release, is a STATUS read, an error or a CTRL read.
+  task automatic error_apb_reset();
+    logic [31:0] value;
+    logic error;
+    bit done;
+    bit write;
+    logic [11:0] address;
+    string what;
+    send_set(set_frames);
+    wait_frames_out(1);
+    for (int trial = 0; trial < 12; trial++) begin
+      what = $sformatf("APB reset %0d", trial);
+      random_error(write, address);
+      error_access(write, address, $urandom(), 1'b0, $sformatf("%s before %s", access_name(write, address), what));
+
+      // CUT ACCESS
+      // A reset in the first cycle of the access phase cuts a counter read, which has at least
+      // two wait states, and an error access, which would complete at the end of that cycle.
+      case (trial % 4)
+        0: begin
+          assert_apb_reset();
+          done = 1'b0;
+        end
+        1: begin
+          fork
+            apb_access(1'b0, counter_address(FRAMES_OUT), '0, value, error, done);
+            begin
+              repeat (3) @(posedge apb_clk);
+              #(APB_PERIOD_NS * 0.41ns);
+              rst_apb_n = 1'b0;
+              apb_psel = 1'b0;
+              apb_penable = 1'b0;
+            end
+          join
+        end
+        default: begin
+          fork
+            apb_access(trial % 4 == 2, trial % 4 == 2 ? REG_STATUS : 12'h030, '0, value, error, done);
+            begin
+              repeat (2) @(posedge apb_clk);
+              #(APB_PERIOD_NS * 0.41ns);
+              rst_apb_n = 1'b0;
+              apb_psel = 1'b0;
+              apb_penable = 1'b0;
+            end
+          join
+        end
+      endcase
+      if (done) begin
+        fail($sformatf("%s: the access in its access phase completed", what));
+      end
+
+      // ACCESS HELD IN THE RESET
+      if (trial % 2 == 1) begin
+        @(posedge apb_clk);
+        apb_settle();
+        apb_psel = 1'b1;
+        apb_pwrite = 1'b1;
+        apb_paddr = REG_ID;
+        apb_pwdata = $urandom();
+        @(posedge apb_clk);
+        apb_settle();
+        apb_penable = 1'b1;
+      end else begin
+        repeat (2) @(posedge apb_clk);
+      end
+      @(posedge apb_clk);
+      #(APB_PERIOD_NS * 0.2ns);
+      apb_psel = 1'b0;
+      apb_penable = 1'b0;
+      rst_apb_n = 1'b1;
+
+      // FIRST ACCESS
+      case (trial % 3)
+        0: begin
+          apb_access_now(1'b0, REG_STATUS, '0, value, error, done);
+          if (!done || error !== 1'b0 || value[31:2] !== '0 || value[0] !== 1'b1) begin
+            fail($sformatf("first access after %s, STATUS: %08h pslverr %b completed %0b", what, value, error, done));
+          end
+        end
+        1: begin
+          apb_access_now(1'b1, REG_ID, $urandom(), value, error, done);
+          if (!done || error !== 1'b1 || value !== '0) begin
+            fail($sformatf("first access after %s, write to ID: prdata %08h pslverr %b completed %0b", what, value, error, done));
+          end
+          check_error_flag(1'b1, 1'b1, $sformatf("STATUS after an error as the first access after %s", what));
+        end
+        default: begin
+          apb_access_now(1'b0, REG_CTRL, '0, value, error, done);
+          if (!done || error !== 1'b0 || value !== CTRL_RESET) begin
+            fail($sformatf("first access after %s, CTRL: %08h pslverr %b completed %0b", what, value, error, done));
+          end
+        end
+      endcase
+      check_error_flag(1'b0, 1'b1, $sformatf("STATUS after %s", what));
+      wait_core_cycles($urandom_range(200, 50));
+    end
+    wait_drained();
+    if (frames_out_total != frames_accepted_total - frames_lost_total) begin
+      fail($sformatf("%0d frames out, %0d accepted after the APB resets", frames_out_total, frames_accepted_total));
+    end
+    check_counters();
+  endtask
+
+  // A core reset in traffic keeps the flag, and an access that it ends with the error sets it.
+  task automatic error_core_reset();
+    // Cut points in core_clk cycles after the setup edge. The first falls before the core can
+    // see the request, so the access must end with the error once STATUS.core_ready falls.
+    const real cut_cycles [4] = '{0.6, 1.4, 2.4, 12.0};
+    logic [31:0] value;
+    logic error;
+    bit done;
+    bit write;
+    logic [11:0] address;
+    string what;
+    int outcomes [2];
+
+    // FLAG KEPT
+    for (int trial = 0; trial < 3; trial++) begin
+      send_set(6);
+      wait_frames_out(frames_out_total + 1);
+      wait_mid_frame(20, 170, 2000);
+      if (trial < 2) begin
+        random_error(write, address);
+        error_access(write, address, $urandom(), 1'b0, access_name(write, address));
+      end
+      @(posedge core_clk);
+      #(core_period_ns * 0.3ns);
+      rst_core_n = 1'b0;
+      core_domain_lost();
+      repeat (5) @(posedge apb_clk);
+      what = $sformatf("core reset %0d in traffic", trial);
+      if (trial == 0) begin
+        expect_read(REG_STATUS, STATUS_ERROR, {"STATUS during ", what});
+        expect_read(REG_STATUS, 32'h0, {"second STATUS during ", what});
+      end else if (trial == 2) begin
+        expect_read(REG_STATUS, 32'h0, {"STATUS during ", what});
+      end
+      release_core_reset();
+      repeat (8) @(posedge apb_clk);
+      expect_read(REG_STATUS, trial == 1 ? STATUS_IDLE | STATUS_ERROR : STATUS_IDLE, {"STATUS after ", what});
+      expect_read(REG_STATUS, STATUS_IDLE, {"second STATUS after ", what});
+    end
+
+    // ACCESSES ENDED BY THE RESET
+    outcomes = '{0, 0};
+    for (int trial = 0; trial < 8; trial++) begin
+      write = trial >= 4;
+      what = $sformatf("%s cut by a core reset %0.1f core cycles after its setup", write ? "CLEAR" : "read of ITERATIONS",
+                       cut_cycles[trial % 4]);
+      send_set(2);
+      wait_frames_out(frames_out_total + 1);
+      fork
+        apb_access(write, write ? REG_CLEAR : counter_address(ITERATIONS), 32'h0000_0012, value, error, done);
+        begin
+          @(posedge apb_clk);
+          #((APB_PERIOD_NS + cut_cycles[trial % 4] * core_period_ns) * 1ns);
+          rst_core_n = 1'b0;
+          core_domain_lost();
+        end
+      join
+      if (!done) begin
+        fail($sformatf("%s did not complete", what));
+      end else if (error === 1'b1 && value !== '0) begin
+        fail($sformatf("%s ended with pslverr and prdata %08h", what, value));
+      end else if (trial % 4 == 0 && error !== 1'b1) begin
+        fail($sformatf("%s completed without the error", what));
+      end
+      outcomes[error === 1'b1 ? 0 : 1]++;
+      repeat (5) @(posedge apb_clk);
+      check_error_flag(error === 1'b1, 1'b0, $sformatf("STATUS during the core reset after the %s", what));
+      release_core_reset();
+      repeat (8) @(posedge apb_clk);
+      check_error_flag(1'b0, 1'b0, $sformatf("STATUS after the release after the %s", what));
+    end
+    note($sformatf("accesses cut by a core reset: %0d ended with the error, %0d completed", outcomes[0], outcomes[1]));
+    send_set(set_frames);
+    wait_drained();
+    check_counters();
+    expect_read(REG_STATUS, STATUS_IDLE, "STATUS");
+  endtask
+
+  task automatic run_error_reset();
+    load_set("mixed");
+    start_watchdog(set_frames * 4000 + 100000);
+    llr_gap_percent = 10;
+    ready_mode = READY_RANDOM;
+    ready_percent = 80;
+    start_bench();
+    error_apb_reset();
+    error_core_reset();
+  endtask
+
   // TEST LIST
   task automatic run_test(input string name);
     case (name)
@@ -2539,6 +3154,8 @@
       "clear_bits": run_clear_bits();
       "clear_collide": run_clear_collide();
       "clear_reset": run_clear_reset();
+      "error_flag": run_error_flag();
+      "error_reset": run_error_reset();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -2623,6 +3240,8 @@
     access_waits = 0;
     setup_edge_ns = 0.0;
     complete_edge_ns = 0.0;
+    error_flag_model = 1'b0;
+    status_reads_checked = 0;
     reference_waits = -1;
     serve_edges = 0;
     core_edge_count = 0;
