diff --git a/design.json b/design.json
index 3b3d9d5..df373f5 100644
--- a/design.json
+++ b/design.json
@@ -34,7 +34,7 @@
     "inc": [],
     "data": ["tests/cases"],
     "seconds": 30,
-    "plusargs": ["+test=workload", "+test=mixed +seed=1", "+test=mixed +seed=2 +ready=30 +gap=50", "+test=startup", "+test=clean", "+test=stall +seed=3", "+test=core_reset +seed=4", "+test=apb_reset +seed=5", "+test=apb +seed=6", "+test=max_iter +seed=7", "+test=framing +seed=8", "+test=scan_mode +seed=9"]
+    "plusargs": ["+test=workload", "+test=mixed +seed=1", "+test=mixed +seed=2 +ready=30 +gap=50", "+test=startup", "+test=clean", "+test=stall +seed=3", "+test=core_reset +seed=4", "+test=apb_reset,clear_reset +seed=5", "+test=apb,clear_bits,clear_collide +seed=6", "+test=max_iter +seed=7", "+test=framing +seed=8", "+test=scan_mode +seed=9"]
   },
   "spec": "doc/plan.rst",
   "model": "model/decoder.py",
diff --git a/tb/ldpc_decoder_tb.sv b/tb/ldpc_decoder_tb.sv
index 827536f..b73cfb6 100644
--- a/tb/ldpc_decoder_tb.sv
+++ b/tb/ldpc_decoder_tb.sv
@@ -26,7 +26,7 @@ module ldpc_decoder_tb;
   localparam logic [11:0] REG_STATUS = 12'h008;
   localparam logic [11:0] REG_CLEAR = 12'h00C;
   localparam logic [11:0] REG_COUNTERS = 12'h010;
-  localparam logic [31:0] ID_VALUE = 32'h4C44_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4C44_0101;
   localparam logic [31:0] CTRL_RESET = 32'h0000_0081;
   localparam logic [31:0] STATUS_IDLE = 32'h0000_0001;
   localparam logic [31:0] STATUS_BUSY = 32'h0000_0003;
@@ -42,6 +42,7 @@ module ldpc_decoder_tb;
   localparam int READY_ALWAYS = 0;
   localparam int READY_RANDOM = 1;
   localparam int READY_STALLS = 2;
+  localparam int READY_HOLD_LAST = 3;      // every beat but pay_last, which the test releases
 
   // FILE SENTINELS
   localparam logic [255:0] LLR_SENTINEL = {16{16'hA5C3}};
@@ -215,6 +216,26 @@ module ldpc_decoder_tb;
 
   // APB MASTER STATE
   int access_waits;               // wait states of the last access
+  real setup_edge_ns;             // apb_clk edge that sampled the setup phase of the last access
+  real complete_edge_ns;          // apb_clk edge where the last access ended
+
+  // EVENT LOG
+  // Every counted event with its core_clk edge, for counts at a given edge. It restarts at
+  // each core reset.
+  int  log_index [$];
+  real log_time [$];
+  int  log_amount [$];
+  int  exact_base [COUNTERS];     // logged count through the serve edge of the last clear
+  int  reference_waits;           // wait states of a counter read from idle
+  int  serve_edges;               // core_clk edges from the setup edge to the serve edge
+
+  // CORE EDGE HISTORY
+  localparam int EDGE_HISTORY = 1024;
+  real core_edge_ns [EDGE_HISTORY];
+  int  core_edge_count;
+
+  // SEQUENCES
+  int watchdog_generation;
 
   // REPORTING
   function automatic real now_ns();
@@ -340,9 +361,16 @@ module ldpc_decoder_tb;
     return result;
   endfunction
 
+  function automatic void log_event(input int index, input int amount);
+    log_index.push_back(index);
+    log_time.push_back(now_ns());
+    log_amount.push_back(amount);
+  endfunction
+
   function automatic void count_event(input int index, input int amount);
     counter_late[index] += amount;
     counter_early[index] += amount;
+    log_event(index, amount);
   endfunction
 
   function automatic void accept_frame();
@@ -533,6 +561,9 @@ module ldpc_decoder_tb;
       counter_early[FRAMES_OUT]++;
       counter_late[FRAMES_UNCONVERGED] += entry.status[0] ? 0 : 1;
       counter_late[ITERATIONS] += int'(entry.status[4:1]);
+      log_event(FRAMES_OUT, 1);
+      log_event(FRAMES_UNCONVERGED, entry.status[0] ? 0 : 1);
+      log_event(ITERATIONS, int'(entry.status[4:1]));
     end
   endfunction
 
@@ -549,6 +580,9 @@ module ldpc_decoder_tb;
         ready_phase_left--;
         return ready_phase_high;
       end
+      READY_HOLD_LAST: begin
+        return output_beat != PAYLOAD_BEATS - 1;
+      end
       default: begin
         return 1'b1;
       end
@@ -706,6 +740,7 @@ module ldpc_decoder_tb;
         error = apb_pslverr;
         done = 1'b1;
         finished = 1'b1;
+        complete_edge_ns = now_ns();
       end else begin
         waits++;
         if (waits > APB_WAIT_LIMIT) begin
@@ -734,6 +769,7 @@ module ldpc_decoder_tb;
     apb_paddr = address;
     apb_pwdata = write ? write_data : $urandom();
     @(posedge apb_clk);
+    setup_edge_ns = now_ns();
     apb_settle();
     apb_penable = 1'b1;
     apb_complete(read_data, error, done);
@@ -839,7 +875,11 @@ module ldpc_decoder_tb;
       counter_early[index] = 0;
       clear_base_low[index] = 0;
       clear_base_high[index] = 0;
+      exact_base[index] = 0;
     end
+    log_index.delete();
+    log_time.delete();
+    log_amount.delete();
     if (source_reset) begin
       send_queue.delete();
       send_position = 0;
@@ -918,13 +958,18 @@ module ldpc_decoder_tb;
     end
   endtask
 
+  // A test of a list replaces the watchdog of the test before it.
   task automatic start_watchdog(input int core_cycles);
+    watchdog_generation++;
     fork
       begin
+        automatic int generation = watchdog_generation;
         #(core_period_ns * core_cycles * 1ns);
-        fail($sformatf("watchdog: run %s not finished after %0d core cycles (%0d frames out, %0d outstanding, %0d queued)",
-                       test_name, core_cycles, frames_out_total, expect_queue.size(), send_queue.size()));
-        end_run();
+        if (generation == watchdog_generation) begin
+          fail($sformatf("watchdog: run %s not finished after %0d core cycles (%0d frames out, %0d outstanding, %0d queued)",
+                         test_name, core_cycles, frames_out_total, expect_queue.size(), send_queue.size()));
+          end_run();
+        end
       end
     join_none
   endtask
@@ -1738,6 +1783,782 @@ module ldpc_decoder_tb;
     expect_read(REG_STATUS, STATUS_IDLE, "STATUS");
   endtask
 
+  // CORE EDGE TIMES
+  always @(posedge core_clk) begin
+    core_edge_ns[core_edge_count % EDGE_HISTORY] = now_ns();
+    core_edge_count++;
+  end
+
+  // Nth core_clk edge after a time, or -1 where it is no longer in the history
+  function automatic real core_edge_after(input real time_ns, input int count);
+    int oldest;
+    oldest = core_edge_count > EDGE_HISTORY ? core_edge_count - EDGE_HISTORY : 0;
+    for (int position = oldest; position < core_edge_count; position++) begin
+      if (core_edge_ns[position % EDGE_HISTORY] > time_ns + 0.001) begin
+        if (position == oldest || position + count - 1 >= core_edge_count) begin
+          return -1.0;
+        end
+        return core_edge_ns[(position + count - 1) % EDGE_HISTORY];
+      end
+    end
+    return -1.0;
+  endfunction
+
+  // Nth core_clk edge after a time still to come
+  function automatic real future_core_edge(input real time_ns, input int count);
+    real edge_ns;
+    edge_ns = core_edge_ns[(core_edge_count - 1) % EDGE_HISTORY];
+    while (edge_ns < time_ns + 0.001) begin
+      edge_ns += core_period_ns;
+    end
+    return edge_ns + (count - 1) * core_period_ns;
+  endfunction
+
+  // EXACT COUNTS
+  function automatic int logged_until(input int index, input real time_ns, input bit inclusive);
+    int total;
+    total = 0;
+    foreach (log_index[position]) begin
+      if (log_index[position] == index &&
+          (inclusive ? log_time[position] < time_ns + 0.001 : log_time[position] < time_ns - 0.001)) begin
+        total += log_amount[position];
+      end
+    end
+    return total;
+  endfunction
+
+  function automatic int logged_total(input int index);
+    return logged_until(index, now_ns() + 1000.0, 1'b1);
+  endfunction
+
+  function automatic real last_event_ns(input int index);
+    for (int position = log_index.size() - 1; position >= 0; position--) begin
+      if (log_index[position] == index) begin
+        return log_time[position];
+      end
+    end
+    return -1.0;
+  endfunction
+
+  function automatic int expected_count(input int index);
+    return logged_total(index) - exact_base[index];
+  endfunction
+
+  // Counts with no event due
+  task automatic check_counts_exact(input string what);
+    logic [31:0] value;
+    logic error;
+    bit done;
+    for (int index = 0; index < COUNTERS; index++) begin
+      apb_access(1'b0, counter_address(index), '0, value, error, done);
+      if (!done || error !== 1'b0 || value !== 32'(expected_count(index))) begin
+        fail($sformatf("%s: %s expected %0d, got %0d pslverr %b completed %0b", what, counter_name(index),
+                       expected_count(index), value, error, done));
+      end
+    end
+  endtask
+
+  // One counter read during traffic. The core serves it no earlier than serve_edges core_clk
+  // edges after the setup edge and before the access completes.
+  task automatic check_count_window(input int index, input bit back_to_back, input string what);
+    logic [31:0] value;
+    logic error;
+    bit done;
+    int low;
+    int high;
+    if (back_to_back) begin
+      apb_access_now(1'b0, counter_address(index), '0, value, error, done);
+    end else begin
+      apb_access(1'b0, counter_address(index), '0, value, error, done);
+    end
+    low = logged_until(index, core_edge_after(setup_edge_ns, serve_edges), 1'b0) - exact_base[index];
+    high = logged_until(index, complete_edge_ns, 1'b1) - exact_base[index];
+    if (low < 0) begin
+      low = 0;
+    end
+    if (!done || error !== 1'b0 || $isunknown(value) || int'(value) < low || int'(value) > high) begin
+      fail($sformatf("%s: %s expected %0d..%0d, got %0d pslverr %b completed %0b", what, counter_name(index),
+                     low, high, value, error, done));
+    end
+  endtask
+
+  // CLEAR MODEL
+  localparam int IDLE_EDGES = 3;           // lets the acknowledge of the access before return to 0
+
+  function automatic logic [COUNTERS-1:0] clear_selection(input logic [31:0] value);
+    return value[0] ? '1 : value[COUNTERS:1];
+  endfunction
+
+  // Selected counters restart after the serve edge
+  function automatic void apply_clear(input logic [31:0] value, input int base_low [COUNTERS], input real serve_ns);
+    logic [COUNTERS-1:0] selected;
+    selected = clear_selection(value);
+    for (int index = 0; index < COUNTERS; index++) begin
+      if (selected[index]) begin
+        exact_base[index] = logged_until(index, serve_ns, 1'b1);
+        clear_base_low[index] = base_low[index];
+        clear_base_high[index] = counter_early[index];
+      end
+    end
+  endfunction
+
+  // A clearing write waits as long as a counter read from idle, and a write with none of bits
+  // 5:0 set completes at once. Both return pslverr 0 and prdata 0.
+  function automatic void check_clear_response(input logic [31:0] value, input logic [31:0] read_data, input logic error,
+                                               input bit done, input string what);
+    if (!done || error !== 1'b0 || read_data !== '0) begin
+      fail($sformatf("%s: CLEAR = %08h ended with pslverr %b prdata %08h completed %0b", what, value, error, read_data, done));
+    end else if (value[5:0] == '0 && access_waits != 0) begin
+      fail($sformatf("%s: CLEAR = %08h with no clearing bit took %0d wait states", what, value, access_waits));
+    end else if (value[5:0] != '0 && access_waits != reference_waits) begin
+      fail($sformatf("%s: CLEAR = %08h took %0d wait states, a counter read from idle %0d", what, value, access_waits,
+                     reference_waits));
+    end
+  endfunction
+
+  // A counter read from idle gives the wait states that a clearing write must match, and the
+  // serve edge: a stray beat is placed on each core_clk edge after the setup edge in turn, and
+  // the first edge whose beat the read leaves out is the edge of the core cycle in which the
+  // request is seen. A clear in that cycle must win over the increment on that edge.
+  task automatic measure_handshake();
+    logic [31:0] value;
+    logic error;
+    bit done;
+    int prior;
+    bit included;
+    serve_edges = 0;
+    for (int count = 1; count <= 6; count++) begin
+      repeat (IDLE_EDGES) @(posedge apb_clk);
+      prior = expected_count(FRAMING_ERRORS);
+      fork
+        apb_access(1'b0, counter_address(FRAMING_ERRORS), '0, value, error, done);
+        begin
+          real target_ns;
+          @(posedge apb_clk);
+          target_ns = future_core_edge(now_ns() + APB_PERIOD_NS, count);
+          #((target_ns - 1.5 * core_period_ns - now_ns()) * 1ns);
+          send_beats(2, 1, -1);
+        end
+      join
+      if (last_event_ns(FRAMING_ERRORS) != core_edge_after(setup_edge_ns, count)) begin
+        fail($sformatf("bench sequence error: stray beat at %0.3f ns, not on core_clk edge %0d after the setup edge", last_event_ns(FRAMING_ERRORS), count));
+      end
+      if (!done || error !== 1'b0 || (value !== 32'(prior) && value !== 32'(prior + 1))) begin
+        fail($sformatf("read of FRAMING_ERRORS with a stray beat on core_clk edge %0d after the setup edge: expected %0d or %0d, got %0d pslverr %b",
+                       count, prior, prior + 1, value, error));
+      end
+      included = value === 32'(prior + 1);
+      if (serve_edges == 0 && !included) begin
+        serve_edges = count;
+        reference_waits = access_waits;
+      end else if (serve_edges != 0 && included) begin
+        fail($sformatf("read of FRAMING_ERRORS includes a stray beat on core_clk edge %0d after the setup edge, but not one on edge %0d",
+                       count, serve_edges));
+      end
+      wait_drained();
+    end
+    if (serve_edges == 0) begin
+      fail("a counter read includes stray beats up to 6 core_clk edges after its setup edge");
+      serve_edges = 6;
+    end else if (reference_waits < 2) begin
+      fail($sformatf("counter read from idle took %0d wait states, fewer than two", reference_waits));
+    end
+    note($sformatf("a counter read from idle takes %0d wait states and is served on core_clk edge %0d after its setup edge",
+                   reference_waits, serve_edges));
+  endtask
+
+  task automatic timed_clear(input logic [31:0] value, input string what);
+    logic [31:0] read_data;
+    logic error;
+    bit done;
+    int base_low [COUNTERS];
+    repeat (IDLE_EDGES) @(posedge apb_clk);
+    for (int index = 0; index < COUNTERS; index++) begin
+      base_low[index] = counter_late[index];
+    end
+    apb_access(1'b1, REG_CLEAR, value, read_data, error, done);
+    check_clear_response(value, read_data, error, done, what);
+    if (done && error === 1'b0) begin
+      apply_clear(value, base_low, core_edge_after(setup_edge_ns, serve_edges));
+    end
+  endtask
+
+  // An unconverged frame, a frame converged after two iterations and stray beats
+  task automatic fill_counters(input int strays);
+    send_frame(0);
+    send_frame(5);
+    send_beats(1, strays, -1);
+    wait_drained();
+  endtask
+
+  task automatic wait_core_ready(input string what);
+    logic [31:0] value;
+    logic error;
+    bit done;
+    int polls;
+    polls = 0;
+    do begin
+      apb_access(1'b0, REG_STATUS, '0, value, error, done);
+      polls++;
+    end while (value[0] !== 1'b1 && polls < 8);
+    if (value[0] !== 1'b1) begin
+      fail($sformatf("%s: STATUS.core_ready still 0 after %0d reads", what, polls));
+    end
+  endtask
+
+  // CLEAR BITS
+  task automatic run_clear_bits();
+    const logic [31:0] combinations [12] = '{
+      32'h0000_0006, 32'h0000_0018, 32'h0000_0022, 32'h0000_002A, 32'h0000_0015, 32'h0000_003E,
+      32'h0000_0003, 32'h0000_0021, 32'h0000_003F, 32'h0000_0041, 32'hFFFF_FFC8, 32'h8000_0030};
+    const logic [31:0] empty_values [5] = '{32'h0000_0000, 32'h0000_0040, 32'hFFFF_FFC0, 32'h8000_0000, 32'h1234_5680};
+    logic [31:0] value;
+    logic [31:0] read_data;
+    logic error;
+    bit done;
+    load_set("mixed");
+    start_watchdog(200000);
+    start_bench();
+    expect_read(REG_ID, ID_VALUE, "ID");
+    measure_handshake();
+
+    // SINGLE BITS
+    for (int bit_index = 1; bit_index <= COUNTERS; bit_index++) begin
+      fill_counters(bit_index + 2);
+      timed_clear(32'(1) << bit_index, $sformatf("bit %0d", bit_index));
+      check_counts_exact($sformatf("after CLEAR bit %0d", bit_index));
+    end
+
+    // COMBINATIONS
+    foreach (combinations[position]) begin
+      fill_counters(position % 4 + 1);
+      timed_clear(combinations[position], $sformatf("combination %08h", combinations[position]));
+      check_counts_exact($sformatf("after CLEAR = %08h", combinations[position]));
+    end
+    for (int trial = 0; trial < 4; trial++) begin
+      do begin
+        value = $urandom();
+      end while (value[5:0] == '0);
+      fill_counters(trial + 1);
+      timed_clear(value, $sformatf("random value %08h", value));
+      check_counts_exact($sformatf("after CLEAR = %08h", value));
+    end
+
+    // NO CLEARING BIT
+    fill_counters(3);
+    foreach (empty_values[position]) begin
+      repeat (IDLE_EDGES) @(posedge apb_clk);
+      apb_access(1'b1, REG_CLEAR, empty_values[position], read_data, error, done);
+      check_clear_response(empty_values[position], read_data, error, done, "no clearing bit");
+      check_count_window(position % COUNTERS, 1'b1, $sformatf("read right after CLEAR = %08h", empty_values[position]));
+      check_counts_exact($sformatf("after CLEAR = %08h", empty_values[position]));
+    end
+    expect_error(1'b0, REG_CLEAR, "read of CLEAR");
+    expect_read(REG_ID, ID_VALUE, "ID");
+    expect_read(REG_STATUS, STATUS_IDLE, "STATUS");
+  endtask
+
+  // CLEAR MEETING A COUNT
+  // With the serve edge known, an LLR event and the held last payload beat of a frame are lined
+  // up with it or with the edge before or after. The LLR event completes a frame (FRAMES_IN) or
+  // is a stray beat (FRAMING_ERRORS), and the payload beat counts FRAMES_OUT, FRAMES_UNCONVERGED
+  // and ITERATIONS. The access starts its setup phase after the next apb_clk edge.
+  task automatic line_up_events(input int offset, input bit frame_end);
+    real target_ns;
+    @(posedge apb_clk);
+    target_ns = future_core_edge(now_ns() + APB_PERIOD_NS, serve_edges + offset);
+    #((target_ns - 1.5 * core_period_ns - now_ns()) * 1ns);
+    if (frame_end) begin
+      send_rest(0, LLR_BEATS - 1);
+    end else begin
+      send_beats(2, 1, -1);
+    end
+    #(core_period_ns * 0.8ns);
+    pay_ready = 1'b1;
+  endtask
+
+  task automatic wait_payload_held(input string what);
+    int cycles;
+    if (expect_queue.size() == 0) begin
+      send_frame(0);
+    end
+    cycles = 0;
+    while (!(output_beat == PAYLOAD_BEATS - 1 && pay_valid === 1'b1 && pay_ready === 1'b0) && cycles < 5000) begin
+      @(posedge core_clk);
+      cycles++;
+    end
+    #(core_period_ns * 0.3ns);
+    if (!(output_beat == PAYLOAD_BEATS - 1 && pay_valid === 1'b1)) begin
+      fail($sformatf("bench sequence error: %s: no last payload beat held after %0d cycles", what, cycles));
+    end
+  endtask
+
+  task automatic clear_collide();
+    const logic [31:0] values [10] = '{
+      32'h0000_0002, 32'h0000_0004, 32'h0000_0008, 32'h0000_0010, 32'h0000_0020,
+      32'h0000_0001, 32'h0000_000C, 32'h0000_0032, 32'hFFFF_FFD6, 32'h0000_0014};
+    logic [31:0] read_data;
+    logic error;
+    bit done;
+    bit frame_end;
+    int base_low [COUNTERS];
+    int cycles;
+    real serve_ns;
+    real target_ns;
+    string what;
+    llr_gap_percent = 0;
+    ready_mode = READY_HOLD_LAST;
+    send_frame(0);
+    send_beats(1, 9, -1);
+    wait_payload_held("first frame");
+
+    foreach (values[position]) begin
+      for (int offset = -1; offset <= 1; offset++) begin
+        // A selected FRAMING_ERRORS takes a stray beat, else the LLR event ends a frame.
+        frame_end = !values[position][5] || (values[position][0] && offset == 0);
+        what = $sformatf("CLEAR = %08h with events at serve edge %0d", values[position], offset);
+        wait_payload_held(what);
+        if (frame_end) begin
+          send_beats(0, LLR_BEATS - 1, 0);
+          cycles = 0;
+          while ((send_queue.size() != 0 || beat_pending || receive_count != LLR_BEATS - 1) && cycles < 2000) begin
+            @(posedge core_clk);
+            cycles++;
+          end
+          if (receive_count != LLR_BEATS - 1) begin
+            fail($sformatf("bench sequence error: %s: %0d beats of the partial frame taken", what, receive_count));
+          end
+        end
+        check_counts_exact($sformatf("before %s", what));
+
+        repeat (IDLE_EDGES) @(posedge apb_clk);
+        for (int index = 0; index < COUNTERS; index++) begin
+          base_low[index] = counter_late[index];
+        end
+        fork
+          apb_access(1'b1, REG_CLEAR, values[position], read_data, error, done);
+          line_up_events(offset, frame_end);
+        join
+        check_clear_response(values[position], read_data, error, done, what);
+        serve_ns = core_edge_after(setup_edge_ns, serve_edges);
+        target_ns = core_edge_after(setup_edge_ns, serve_edges + offset);
+        if (target_ns < 0.0 || last_event_ns(FRAMES_OUT) != target_ns ||
+            last_event_ns(frame_end ? FRAMES_IN : FRAMING_ERRORS) != target_ns) begin
+          fail($sformatf("bench sequence error: %s: events at %0.3f and %0.3f ns, not at %0.3f ns", what,
+                         last_event_ns(FRAMES_OUT), last_event_ns(frame_end ? FRAMES_IN : FRAMING_ERRORS), target_ns));
+        end
+        apply_clear(values[position], base_low, serve_ns);
+        wait_core_cycles(10);
+        check_counts_exact($sformatf("after %s", what));
+      end
+    end
+    ready_mode = READY_ALWAYS;
+    wait_drained();
+    check_counts_exact("after the collisions");
+  endtask
+
+  // CLEAR DURING TRAFFIC
+  // Each clear is followed back to back by reads of all five counters. A selected counter
+  // returns only events after the serve edge and the others their full count.
+  task automatic clear_traffic();
+    logic [31:0] value;
+    int round;
+    llr_gap_percent = 20;
+    ready_mode = READY_RANDOM;
+    ready_percent = 70;
+    for (int frame = 0; frame < 14; frame++) begin
+      send_frame(frame % set_frames);
+      send_beats(3, 1 + frame % 3, -1);
+    end
+    round = 0;
+    while ((send_queue.size() != 0 || expect_queue.size() != 0) && round < 12) begin
+      do begin
+        value = $urandom();
+      end while (value[5:0] == '0);
+      timed_clear(value, $sformatf("clear %0d during traffic", round));
+      for (int step = 0; step < COUNTERS; step++) begin
+        check_count_window((round + step) % COUNTERS, 1'b1, $sformatf("read %0d after CLEAR = %08h during traffic", step, value));
+      end
+      wait_core_cycles(150 + $urandom_range(300));
+      round++;
+    end
+    note($sformatf("%0d clears during traffic", round));
+    wait_drained();
+    check_counts_exact("after the traffic");
+  endtask
+
+  task automatic run_clear_collide();
+    load_set("mixed");
+    start_watchdog(200000);
+    start_bench();
+    measure_handshake();
+    clear_collide();
+    clear_traffic();
+    expect_read(REG_STATUS, STATUS_IDLE, "STATUS");
+  endtask
+
+  // RESETS DURING A CLEAR
+  // The first clearing write after a core release retries while it ends with the error that
+  // STATUS.core_ready allows for a setup phase sampled within CORE_READY_EDGES apb_clk edges.
+  task automatic clear_after_core_release(input logic [31:0] value, input string what);
+    logic [31:0] read_data;
+    logic error;
+    bit done;
+    int setup_edge;
+    int attempts;
+    int base_low [COUNTERS];
+    attempts = 0;
+    do begin
+      for (int index = 0; index < COUNTERS; index++) begin
+        base_low[index] = counter_late[index];
+      end
+      setup_edge = apb_edges_since_core_release + 1;
+      apb_access_now(1'b1, REG_CLEAR, value, read_data, error, done);
+      attempts++;
+      if (!done) begin
+        fail($sformatf("%s: CLEAR = %08h did not complete", what, value));
+        return;
+      end
+      if (error === 1'b1 && (value[5:0] == '0 || setup_edge > CORE_READY_EDGES || access_waits != 0 || read_data !== '0)) begin
+        fail($sformatf("%s: CLEAR = %08h set up at apb_clk edge %0d after the core release ended with pslverr after %0d wait states",
+                       what, value, setup_edge, access_waits));
+        return;
+      end
+    end while (error === 1'b1 && attempts < 8);
+    check_clear_response(value, read_data, error, done, what);
+    apply_clear(value, base_low, core_edge_after(setup_edge_ns, serve_edges));
+    note($sformatf("%s: CLEAR = %08h completed after %0d accesses", what, value, attempts));
+  endtask
+
+  // STATUS.core_ready returns to 1 two to three apb_clk cycles after the core reset
+  // synchronizer releases, and a STATUS read may take it at its setup edge or at its last edge.
+  task automatic poll_status_after_core_release(input real release_ns, input string what);
+    logic [31:0] value;
+    logic error;
+    bit done;
+    real synchronizer_ns;
+    bit seen_ready;
+    seen_ready = 1'b0;
+    for (int poll = 0; poll < 6; poll++) begin
+      apb_access_now(1'b0, REG_STATUS, '0, value, error, done);
+      synchronizer_ns = core_edge_after(release_ns, 2);
+      if (!done || error !== 1'b0 || value[31:2] !== '0) begin
+        fail($sformatf("%s: STATUS read %08h pslverr %b completed %0b", what, value, error, done));
+      end else if (complete_edge_ns < synchronizer_ns + 2.0 * APB_PERIOD_NS - 0.001 && value[0] !== 1'b0) begin
+        fail($sformatf("%s: STATUS.core_ready is 1 at %0.3f ns, less than two apb_clk cycles after the synchronizer released at %0.3f ns",
+                       what, complete_edge_ns, synchronizer_ns));
+      end else if ((setup_edge_ns > synchronizer_ns + 3.0 * APB_PERIOD_NS || seen_ready) && value[0] !== 1'b1) begin
+        fail($sformatf("%s: STATUS.core_ready is 0 at %0.3f ns, more than three apb_clk cycles after the synchronizer released at %0.3f ns",
+                       what, setup_edge_ns, synchronizer_ns));
+      end
+      seen_ready = seen_ready || value[0] === 1'b1;
+    end
+  endtask
+
+  task automatic clear_core_reset_long();
+    // Cut points in core_clk cycles after the setup edge: before the serve edge, just after it,
+    // just after the acknowledge rises, and twice while it crosses to apb_clk.
+    const real cut_cycles [5] = '{0.6, 1.4, 2.4, 12.0, 21.0};
+    const real release_phases [5] = '{0.25, 0.95, 0.6, 0.25, 0.95};
+    const logic [31:0] cut_values [5] = '{32'h0000_0008, 32'h0000_0002, 32'h0000_0024, 32'h0000_0001, 32'hFFFF_FFD8};
+    const logic [31:0] first_values [5] = '{32'h0000_0014, 32'h0000_0020, 32'hFFFF_FFC0, 32'h0000_0032, 32'h0000_003F};
+    logic [31:0] read_data;
+    logic error;
+    bit done;
+    real reset_ns;
+    string what;
+    for (int round = 0; round < 5; round++) begin
+      what = $sformatf("core reset %0.1f core cycles into CLEAR = %08h", cut_cycles[round], cut_values[round]);
+      fill_counters(round + 3);
+      check_counts_exact($sformatf("before %s", what));
+      repeat (IDLE_EDGES) @(posedge apb_clk);
+      fork
+        apb_access(1'b1, REG_CLEAR, cut_values[round], read_data, error, done);
+        begin
+          @(posedge apb_clk);
+          #((APB_PERIOD_NS + cut_cycles[round] * core_period_ns) * 1ns);
+          rst_core_n = 1'b0;
+          reset_ns = now_ns();
+          core_domain_lost();
+        end
+      join
+      if (!done) begin
+        fail($sformatf("%s: the write did not complete", what));
+      end else if (error === 1'b1 && read_data !== '0) begin
+        fail($sformatf("%s: ended with pslverr and prdata %08h", what, read_data));
+      end else if (error !== 1'b1 && complete_edge_ns > reset_ns + CORE_READY_EDGES * APB_PERIOD_NS) begin
+        fail($sformatf("%s: completed with pslverr 0 at %0.3f ns, after STATUS.core_ready had fallen", what, complete_edge_ns));
+      end else if (error !== 1'b1) begin
+        note($sformatf("%s: completed with pslverr 0 at %0.3f ns, %0.3f ns after the reset", what, complete_edge_ns,
+                       complete_edge_ns - reset_ns));
+      end
+
+      // ACCESSES IN THE RESET
+      repeat (5) @(posedge apb_clk);
+      expect_error(1'b1, REG_CLEAR, "CLEAR = FFFFFFFF during core reset");
+      for (int bit_index = 0; bit_index <= COUNTERS; bit_index++) begin
+        logic [31:0] value;
+        value = 32'(1) << bit_index;
+        apb_access(1'b1, REG_CLEAR, value, read_data, error, done);
+        if (!done || error !== 1'b1 || access_waits != 0) begin
+          fail($sformatf("CLEAR = %08h during core reset: pslverr %b after %0d wait states, completed %0b", value, error, access_waits, done));
+        end
+      end
+      apb_access(1'b1, REG_CLEAR, 32'hFFFF_FFC0, read_data, error, done);
+      check_clear_response(32'hFFFF_FFC0, read_data, error, done, "CLEAR with no clearing bit during core reset");
+      expect_read(REG_STATUS, 32'h0, "STATUS during core reset");
+
+      // FIRST ACCESS AFTER THE RELEASE
+      // Stray beats wait at the LLR port, so FRAMING_ERRORS counts from the release on.
+      send_beats(2, 150, -1);
+      @(posedge apb_clk);
+      #(APB_PERIOD_NS * release_phases[round] * 1ns);
+      rst_core_n = 1'b1;
+      release_cycle = core_cycle;
+      if (round % 2 == 1) begin
+        poll_status_after_core_release(now_ns(), what);
+      end
+      clear_after_core_release(first_values[round], $sformatf("first CLEAR after %s", what));
+      wait_drained();
+      check_counts_exact($sformatf("after %s", what));
+    end
+  endtask
+
+  // Pulses shorter than two apb_clk cycles fall at steps across the wait. The write completes,
+  // and all five counters are 0 afterwards, whatever it selected.
+  task automatic clear_core_reset_short();
+    const real pulse_widths [4] = '{0.26, 0.61, 1.17, 1.83};
+    const logic [31:0] values [6] = '{32'h0000_0004, 32'h0000_0028, 32'h0000_0001, 32'h0000_0012, 32'hFFFF_FFE0, 32'h0000_000E};
+    logic [31:0] read_data;
+    logic error;
+    bit done;
+    real offset_ns;
+    real width_ns;
+    real reset_ns;
+    real release_ns;
+    int outcomes [3];
+    outcomes = '{0, 0, 0};
+    for (int trial = 0; trial < 24; trial++) begin
+      send_frame(5);
+      send_beats(0, 4 + trial, -1);
+      wait_drained();
+      offset_ns = -2.0 + 1.1 * real'(trial);
+      width_ns = APB_PERIOD_NS * pulse_widths[trial % 4];
+      repeat (IDLE_EDGES) @(posedge apb_clk);
+      fork
+        apb_access(1'b1, REG_CLEAR, values[trial % 6], read_data, error, done);
+        begin
+          @(posedge apb_clk);
+          #((APB_PERIOD_NS + offset_ns) * 1ns);
+          rst_core_n = 1'b0;
+          reset_ns = now_ns();
+          core_domain_lost();
+          #(width_ns * 1ns);
+          rst_core_n = 1'b1;
+          release_ns = now_ns();
+          release_cycle = core_cycle;
+        end
+      join
+      if (!done) begin
+        fail($sformatf("CLEAR = %08h with a %0.2f ns core reset %0.2f ns after its setup did not complete", values[trial % 6], width_ns, offset_ns));
+      end else if (error === 1'b1) begin
+        outcomes[0]++;
+        if (read_data !== '0) begin
+          fail($sformatf("CLEAR with a short core reset ended with pslverr and prdata %08h", read_data));
+        end
+      end else begin
+        outcomes[complete_edge_ns < release_ns ? 2 : 1]++;
+        if (complete_edge_ns < release_ns && complete_edge_ns > reset_ns + CORE_READY_EDGES * APB_PERIOD_NS) begin
+          fail($sformatf("CLEAR = %08h with a %0.2f ns core reset %0.2f ns after its setup completed with pslverr 0 during it",
+                         values[trial % 6], width_ns, offset_ns));
+        end
+      end
+      repeat (2) @(posedge apb_clk);
+      wait_core_ready("after a short core reset");
+      check_counts_exact($sformatf("after a %0.2f ns core reset %0.2f ns into CLEAR = %08h", width_ns, offset_ns, values[trial % 6]));
+    end
+    note($sformatf("CLEAR with short core resets: %0d errors, %0d completed after the release, %0d during the reset",
+                   outcomes[0], outcomes[1], outcomes[2]));
+    fill_counters(5);
+    check_counts_exact("events after the short core resets");
+  endtask
+
+  // The APB reset falls at steps across a clearing write. The selected counters are then all
+  // cleared or none, and the others never. The first access, set up in the apb_clk cycle of
+  // the release, is another CLEAR, a CLEAR with no clearing bit or an ID read.
+  task automatic clear_apb_reset();
+    const logic [31:0] cut_values [5] = '{32'h0000_0016, 32'h0000_0028, 32'h0000_0001, 32'h0000_0004, 32'hFFFF_FFEA};
+    const logic [31:0] first_values [5] = '{32'h0000_0020, 32'h0000_0002, 32'h0000_0010, 32'h0000_0008, 32'h0000_0040};
+    logic [31:0] cut_value;
+    logic [31:0] first_value;
+    logic [31:0] read_data;
+    logic [31:0] counts [COUNTERS];
+    logic error;
+    bit done;
+    bit cut_done;
+    logic [COUNTERS-1:0] cut_selected;
+    logic [COUNTERS-1:0] first_selected;
+    int full [COUNTERS];
+    int cleared;
+    int kept;
+    int outcomes [3];
+    real offset_ns;
+    string what;
+    outcomes = '{0, 0, 0};
+    for (int trial = 0; trial < 20; trial++) begin
+      cut_value = cut_values[trial % 5];
+      first_value = first_values[(trial + trial / 5) % 5];
+      offset_ns = -3.0 + 2.3 * real'(trial);
+      what = $sformatf("APB reset %0.1f ns into CLEAR = %08h", offset_ns, cut_value);
+      fill_counters(trial % 3 + 1);
+      for (int index = 0; index < COUNTERS; index++) begin
+        full[index] = expected_count(index);
+      end
+      repeat (IDLE_EDGES) @(posedge apb_clk);
+      fork
+        apb_access(1'b1, REG_CLEAR, cut_value, read_data, error, done);
+        begin
+          @(posedge apb_clk);
+          #((APB_PERIOD_NS + offset_ns) * 1ns);
+          rst_apb_n = 1'b0;
+          apb_psel = 1'b0;
+          apb_penable = 1'b0;
+        end
+      join
+      cut_done = done;
+      if (done) begin
+        check_clear_response(cut_value, read_data, error, done, $sformatf("%s, completed before it", what));
+      end
+      repeat (2 + trial % 2) @(posedge apb_clk);
+
+      // FIRST ACCESS AFTER THE RELEASE
+      #(APB_PERIOD_NS * 0.2ns);
+      rst_apb_n = 1'b1;
+      first_selected = '0;
+      case (trial % 3)
+        0: begin
+          apb_access_now(1'b1, REG_CLEAR, first_value, read_data, error, done);
+          if (!done || error !== 1'b0 || read_data !== '0) begin
+            fail($sformatf("first access after %s, CLEAR = %08h: pslverr %b prdata %08h completed %0b", what, first_value, error, read_data, done));
+          end
+          first_selected = first_value[5:0] == '0 ? '0 : clear_selection(first_value);
+        end
+        1: begin
+          apb_access_now(1'b1, REG_CLEAR, 32'hFFFF_FF80, read_data, error, done);
+          if (!done || error !== 1'b0 || read_data !== '0) begin
+            fail($sformatf("first access after %s, CLEAR with no clearing bit: pslverr %b prdata %08h completed %0b", what, error, read_data, done));
+          end
+        end
+        default: begin
+          apb_access_now(1'b0, REG_ID, '0, read_data, error, done);
+          if (!done || error !== 1'b0 || read_data !== ID_VALUE) begin
+            fail($sformatf("first access after %s, ID: %08h pslverr %b completed %0b", what, read_data, error, done));
+          end
+        end
+      endcase
+
+      // ALL OR NONE
+      cut_selected = clear_selection(cut_value);
+      for (int index = 0; index < COUNTERS; index++) begin
+        apb_access(1'b0, counter_address(index), '0, counts[index], error, done);
+        if (!done || error !== 1'b0) begin
+          fail($sformatf("after %s: read of %s pslverr %b completed %0b", what, counter_name(index), error, done));
+        end
+      end
+      cleared = 0;
+      kept = 0;
+      for (int index = 0; index < COUNTERS; index++) begin
+        if (full[index] == 0) begin
+          fail($sformatf("bench sequence error: %s holds 0 before %s", counter_name(index), what));
+        end
+        if (first_selected[index]) begin
+          if (counts[index] !== '0) begin
+            fail($sformatf("after %s: %s not cleared by the CLEAR after the release, reads %0d", what, counter_name(index), counts[index]));
+          end
+        end else if (!cut_selected[index]) begin
+          if (counts[index] !== 32'(full[index])) begin
+            fail($sformatf("after %s: %s is not selected and reads %0d, expected %0d", what, counter_name(index), counts[index], full[index]));
+          end
+        end else if (counts[index] === '0) begin
+          cleared++;
+        end else if (counts[index] === 32'(full[index])) begin
+          kept++;
+        end else begin
+          fail($sformatf("after %s: %s reads %0d, neither 0 nor %0d", what, counter_name(index), counts[index], full[index]));
+        end
+      end
+      if (cleared != 0 && kept != 0) begin
+        fail($sformatf("after %s: %0d selected counters cleared and %0d kept", what, cleared, kept));
+      end else if (cut_done && kept != 0) begin
+        fail($sformatf("after %s: the write completed but %0d selected counters kept their counts", what, kept));
+      end
+      outcomes[cut_done ? 2 : (cleared != 0 ? 1 : 0)]++;
+      for (int index = 0; index < COUNTERS; index++) begin
+        if (first_selected[index] || (cut_selected[index] && cleared != 0)) begin
+          exact_base[index] = logged_total(index);
+          clear_base_low[index] = counter_late[index];
+          clear_base_high[index] = counter_early[index];
+        end
+      end
+    end
+    note($sformatf("CLEAR cut by the APB reset: %0d cleared nothing, %0d cleared their counters, %0d completed before it",
+                   outcomes[0], outcomes[1], outcomes[2]));
+    fill_counters(2);
+    check_counts_exact("after the APB resets");
+    expect_read(REG_CTRL, CTRL_RESET, "CTRL");
+  endtask
+
+  task automatic run_clear_reset();
+    load_set("mixed");
+    start_watchdog(400000);
+    start_bench();
+    measure_handshake();
+    clear_core_reset_long();
+    clear_core_reset_short();
+    clear_apb_reset();
+    send_set(4);
+    wait_drained();
+    check_counts_exact("at the end");
+    expect_read(REG_STATUS, STATUS_IDLE, "STATUS");
+  endtask
+
+  // TEST LIST
+  task automatic run_test(input string name);
+    case (name)
+      "workload": run_workload();
+      "mixed": run_mixed();
+      "startup": run_startup();
+      "clean": run_clean();
+      "stall": run_stall();
+      "scan_mode": run_scan_mode();
+      "core_reset": run_core_reset();
+      "apb_reset": run_apb_reset();
+      "apb": run_apb();
+      "max_iter": run_max_iter();
+      "framing": run_framing();
+      "clear_bits": run_clear_bits();
+      "clear_collide": run_clear_collide();
+      "clear_reset": run_clear_reset();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // SETTINGS OF A NEW RUN
+  task automatic next_test();
+    wait_drained();
+    core_domain_lost();
+    llr_gap_percent = 0;
+    ready_mode = READY_ALWAYS;
+    ready_percent = 100;
+    scan_mode = 1'b0;
+    enable_off_check = 1'b0;
+    max_iter_model = FULL_ITERATIONS;
+    max_iter_next = FULL_ITERATIONS;
+    max_iter_changing = 1'b0;
+    reference_waits = -1;
+    serve_edges = 0;
+  endtask
+
   // MAIN
   initial begin
     int seed;
@@ -1800,6 +2621,12 @@ module ldpc_decoder_tb;
     checks_armed = 1'b0;
     apb_edges_since_core_release = 0;
     access_waits = 0;
+    setup_edge_ns = 0.0;
+    complete_edge_ns = 0.0;
+    reference_waits = -1;
+    serve_edges = 0;
+    core_edge_count = 0;
+    watchdog_generation = 0;
     sink_beat = 0;
     sink_cut_frames = 0;
     sink_restarted = 1'b1;
@@ -1808,6 +2635,7 @@ module ldpc_decoder_tb;
       counter_early[index] = 0;
       clear_base_low[index] = 0;
       clear_base_high[index] = 0;
+      exact_base[index] = 0;
     end
 
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -1827,20 +2655,25 @@ module ldpc_decoder_tb;
     checks_armed = 1'b1;
     note($sformatf("run %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period_ns));
 
-    case (test_name)
-      "workload": run_workload();
-      "mixed": run_mixed();
-      "startup": run_startup();
-      "clean": run_clean();
-      "stall": run_stall();
-      "scan_mode": run_scan_mode();
-      "core_reset": run_core_reset();
-      "apb_reset": run_apb_reset();
-      "apb": run_apb();
-      "max_iter": run_max_iter();
-      "framing": run_framing();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    // Tests listed with commas run in turn, each from both resets.
+    begin
+      string names [$];
+      int start;
+      start = 0;
+      for (int position = 0; position <= test_name.len(); position++) begin
+        if (position == test_name.len() || test_name[position] == ",") begin
+          names.push_back(test_name.substr(start, position - 1));
+          start = position + 1;
+        end
+      end
+      foreach (names[position]) begin
+        if (position > 0) begin
+          next_test();
+        end
+        note($sformatf("test %s", names[position]));
+        run_test(names[position]);
+      end
+    end
 
     if (expect_queue.size() != 0 || send_queue.size() != 0) begin
       fail($sformatf("%0d frames still expected and %0d sends queued at the end", expect_queue.size(), send_queue.size()));
