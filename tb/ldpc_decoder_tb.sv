module ldpc_decoder_tb;

  // Delays are in nanoseconds with picosecond steps whatever the simulator's default timescale.
  timeunit 1ns;
  timeprecision 1ps;

  // SIZES
  localparam int LLR_BEATS = 192;
  localparam int PAYLOAD_BEATS = 180;
  localparam int MAX_FRAMES = 64;
  localparam int COUNTERS = 5;
  localparam int FULL_ITERATIONS = 8;
  localparam int ERROR_LIMIT = 40;
  localparam int APB_WAIT_LIMIT = 200;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_PHASE_NS = 3.37;     // keeps the two clock domains from sharing edges

  // SCHEDULE
  localparam int PASS_CYCLES = 120;
  localparam int DECIDE_TP = 100;
  localparam int RELEASE_EDGES = 3;        // t = 0 at the first issue edge after the synchronizer releases

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CLEAR = 12'h00C;
  localparam logic [11:0] REG_COUNTERS = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4C44_0100;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0081;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0001;
  localparam logic [31:0] STATUS_BUSY = 32'h0000_0003;

  // COUNTER INDICES
  localparam int FRAMES_IN = 0;
  localparam int FRAMES_OUT = 1;
  localparam int FRAMES_UNCONVERGED = 2;
  localparam int ITERATIONS = 3;
  localparam int FRAMING_ERRORS = 4;

  // PAYLOAD READY PATTERNS
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;

  // FILE SENTINELS
  localparam logic [255:0] LLR_SENTINEL = {16{16'hA5C3}};
  localparam logic [63:0] PAYLOAD_SENTINEL = 64'h5A5A_C3C3_A5A5_3C3C;
  localparam logic [7:0] STATUS_SENTINEL = 8'hFF;

  // TYPES
  typedef struct packed {
    logic [15:0] frame;
    logic [7:0]  status;
    logic        check_payload;
    logic        either_limit;     // init pass may fall before or after an iteration limit change
    logic [7:0]  other_status;
    logic        other_check_payload;
  } expect_t;

  typedef struct packed {
    logic [15:0] frame;
    logic [8:0]  start_beat;
    logic [8:0]  beats;
    logic [8:0]  first_beat;
    logic        with_first;
  } send_t;

  // CLOCKS AND RESETS
  logic core_clk;
  logic apb_clk;
  logic rst_core_n;
  logic rst_apb_n;

  // LLR PORT
  logic [255:0] llr_data;
  logic         llr_first;
  logic         llr_valid;
  logic         llr_ready;

  // PAYLOAD PORT
  logic [63:0]  pay_data;
  logic         pay_first;
  logic         pay_last;
  logic [7:0]   pay_status;
  logic         pay_valid;
  logic         pay_ready;

  // APB PORT
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // SCAN
  logic         scan_en;
  logic         scan_mode;
  logic [20:0]  scan_in;
  logic [20:0]  scan_out;

  // DESIGN UNDER TEST
  ldpc_decoder dut (
    .core_clk    (core_clk),
    .apb_clk     (apb_clk),
    .rst_core_n  (rst_core_n),
    .rst_apb_n   (rst_apb_n),
    .llr_data    (llr_data),
    .llr_first   (llr_first),
    .llr_valid   (llr_valid),
    .llr_ready   (llr_ready),
    .pay_data    (pay_data),
    .pay_first   (pay_first),
    .pay_last    (pay_last),
    .pay_status  (pay_status),
    .pay_valid   (pay_valid),
    .pay_ready   (pay_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN STATE
  string test_name;
  real   core_period_ns;
  int    error_count;
  bit    run_ended;

  // TEST DATA
  logic [31:0]  count_file [0:0];
  logic [255:0] llr_file [0:MAX_FRAMES*LLR_BEATS-1];
  logic [63:0]  payload_file [0:MAX_FRAMES*PAYLOAD_BEATS-1];
  logic [7:0]   status_file [0:MAX_FRAMES-1];
  int           set_frames;

  // LLR DRIVER STATE
  send_t send_queue [$];
  int    send_position;
  bit    beat_pending;
  int    pending_frame;
  int    pending_beat;
  bit    pending_first;
  int    llr_gap_percent;
  int    llr_wait;
  int    llr_wait_longest;

  // FRAMING MODEL
  int receive_count;
  int receive_frame;
  bit receive_clean;
  int sequence_model;
  int max_iter_model;
  int max_iter_next;
  bit max_iter_changing;
  bit max_iter_change_seen;

  // OUTPUT MODEL
  expect_t expect_queue [$];
  int      output_beat;
  int      frame_mismatches;
  bit      status_mismatch;
  int      frame_start_cycles [$];
  int      frames_accepted_total;
  int      frames_lost_total;
  int      frames_out_total;
  int      core_cycle;
  int      release_cycle;

  // PAYLOAD READY STATE
  int ready_mode;
  int ready_percent;
  int ready_phase_left;
  bit ready_phase_high;
  int stall_min;
  int stall_max;
  int burst_min;
  int burst_max;

  // COUNTER MODEL
  // Counts at the end of an output frame and at its start bound the two points where the
  // decoder may count FRAMES_UNCONVERGED and ITERATIONS.
  int counter_late [COUNTERS];
  int counter_early [COUNTERS];
  int clear_base_low [COUNTERS];
  int clear_base_high [COUNTERS];

  // MONITOR STATE
  int           core_edges_since_release;
  int           apb_edges_since_release;
  bit           payload_stalled;
  logic [63:0]  held_data;
  logic         held_first;
  logic         held_last;
  logic [7:0]   held_status;
  bit           enable_off_check;
  bit           checks_armed;     // set once the resets have reached the design at time zero
  int           apb_edges_since_core_release;

  // PAYLOAD SINK STATE
  int sink_beat;                  // beats taken of the open frame, 0 with none open
  int sink_cut_frames;            // frames left open by a core reset
  bit sink_restarted;             // no beat taken since the last core reset

  // APB MASTER STATE
  int access_waits;               // wait states of the last access

  // REPORTING
  function automatic real now_ns();
    return $realtime / 1.0ns;
  endfunction

  function automatic void end_run();
    if (run_ended) begin
      return;
    end
    run_ended = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in run %s", error_count, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Nothing is printed once the result line is out, because a process can still run on
  // after $finish in the same time step.
  function automatic void note(input string message);
    if (!run_ended) begin
      $display("%s", message);
    end
  endfunction

  function automatic void fail(input string message);
    if (run_ended) begin
      return;
    end
    error_count++;
    if (error_count <= 10) begin
      $display("ERROR at %0.3f ns: %s", now_ns(), message);
    end
    if (error_count == 10) begin
      $display("further errors are counted but not printed");
    end
    if (error_count >= ERROR_LIMIT) begin
      end_run();
    end
  endfunction

  // CLOCK GENERATION
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.0;
    end
    forever begin
      #(core_period_ns * 0.5ns);
      core_clk = ~core_clk;
    end
  end

  initial begin
    apb_clk = 1'b0;
    #(APB_PHASE_NS * 1ns);
    forever begin
      #(APB_PERIOD_NS * 0.5ns);
      apb_clk = ~apb_clk;
    end
  end

  // TEST DATA LOADING
  task automatic load_set(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    count_file[0] = '0;
    $readmemh({folder, "frames.hex"}, count_file);
    set_frames = int'(count_file[0]);
    if (set_frames < 1 || set_frames > MAX_FRAMES) begin
      fail($sformatf("set %s: frame count %0d is not in 1..%0d", name, set_frames, MAX_FRAMES));
      end_run();
      return;
    end

    llr_file[set_frames*LLR_BEATS-1] = LLR_SENTINEL;
    payload_file[set_frames*PAYLOAD_BEATS-1] = PAYLOAD_SENTINEL;
    status_file[set_frames-1] = STATUS_SENTINEL;
    $readmemh({folder, "llr.hex"}, llr_file, 0, set_frames*LLR_BEATS-1);
    $readmemh({folder, "payload.hex"}, payload_file, 0, set_frames*PAYLOAD_BEATS-1);
    $readmemh({folder, "status.hex"}, status_file, 0, set_frames-1);
    if (llr_file[set_frames*LLR_BEATS-1] === LLR_SENTINEL) begin
      fail($sformatf("set %s: llr.hex holds fewer than %0d beats", name, set_frames*LLR_BEATS));
    end
    if (payload_file[set_frames*PAYLOAD_BEATS-1] === PAYLOAD_SENTINEL) begin
      fail($sformatf("set %s: payload.hex holds fewer than %0d beats", name, set_frames*PAYLOAD_BEATS));
    end
    for (int frame = 0; frame < set_frames; frame++) begin
      if ($isunknown(status_file[frame]) || int'(status_file[frame][4:1]) > FULL_ITERATIONS) begin
        fail($sformatf("set %s: status.hex line %0d is %02h", name, frame, status_file[frame]));
      end
    end
    if (error_count != 0) begin
      end_run();
      return;
    end
    note($sformatf("set %s: %0d frames", name, set_frames));
  endtask

  // FRAMING AND EXPECTED OUTPUT
  function automatic logic [7:0] predicted_status(input int frame, input int limit, input int sequence_number);
    logic [7:0] status;
    status = status_file[frame];
    // A lower iteration limit repeats the first passes of the full decoding, so only frames
    // that converged within the limit keep their status and payload.
    if (limit < FULL_ITERATIONS && !(status[0] && int'(status[4:1]) <= limit)) begin
      status[4:1] = 4'(limit);
      status[0] = 1'b0;
    end
    status[7:5] = 3'(sequence_number);
    return status;
  endfunction

  function automatic expect_t allow_other_limit(input expect_t entry);
    expect_t result;
    result = entry;
    result.either_limit = 1'b1;
    result.other_status = predicted_status(int'(entry.frame), max_iter_next, int'(entry.status[7:5]));
    result.other_check_payload = result.other_status[0] || max_iter_next >= FULL_ITERATIONS;
    return result;
  endfunction

  function automatic void count_event(input int index, input int amount);
    counter_late[index] += amount;
    counter_early[index] += amount;
  endfunction

  function automatic void accept_frame();
    expect_t entry;
    if (!receive_clean) begin
      fail($sformatf("bench sequence error: an accepted frame does not hold beats 0..191 of set frame %0d", receive_frame));
    end
    entry.frame = 16'(receive_frame);
    entry.status = predicted_status(receive_frame, max_iter_model, sequence_model);
    entry.check_payload = entry.status[0] || max_iter_model >= FULL_ITERATIONS;
    entry.either_limit = 1'b0;
    entry.other_status = entry.status;
    entry.other_check_payload = entry.check_payload;
    if (max_iter_changing) begin
      entry = allow_other_limit(entry);
    end
    expect_queue.push_back(entry);
    sequence_model++;
    frames_accepted_total++;
    count_event(FRAMES_IN, 1);
  endfunction

  function automatic void take_beat(input int frame, input int beat, input bit first);
    if (first) begin
      if (receive_count != 0) begin
        count_event(FRAMING_ERRORS, 1);
      end
      receive_count = 1;
      receive_frame = frame;
      receive_clean = (beat == 0);
    end else if (receive_count == 0) begin
      count_event(FRAMING_ERRORS, 1);
    end else begin
      if (frame != receive_frame || beat != receive_count) begin
        receive_clean = 1'b0;
      end
      receive_count++;
    end
    if (receive_count == LLR_BEATS) begin
      accept_frame();
      receive_count = 0;
    end
  endfunction

  // LLR DRIVER
  // A beat is held on the port until it is taken and gaps fall only between beats. The data and
  // llr_first carry random values while llr_valid is low.
  always @(posedge core_clk) begin
    send_t item;
    if (rst_core_n === 1'b1 && llr_valid === 1'b1 && llr_ready === 1'b1) begin
      take_beat(pending_frame, pending_beat, pending_first);
      beat_pending = 1'b0;
    end

    if (rst_core_n === 1'b1 && llr_valid === 1'b1 && llr_ready !== 1'b1) begin
      llr_wait++;
      if (llr_wait > llr_wait_longest) begin
        llr_wait_longest = llr_wait;
      end
    end else begin
      llr_wait = 0;
    end

    if (!beat_pending && send_queue.size() != 0 && $urandom_range(99) >= llr_gap_percent) begin
      item = send_queue[0];
      pending_frame = int'(item.frame);
      pending_beat = int'(item.start_beat) + send_position;
      pending_first = item.with_first && (send_position == int'(item.first_beat));
      beat_pending = 1'b1;
      send_position++;
      if (send_position == int'(item.beats)) begin
        void'(send_queue.pop_front());
        send_position = 0;
      end
    end

    if (beat_pending) begin
      llr_valid <= 1'b1;
      llr_first <= pending_first;
      llr_data <= llr_file[pending_frame*LLR_BEATS+pending_beat];
    end else begin
      llr_valid <= 1'b0;
      llr_first <= 1'($urandom());
      llr_data <= {8{$urandom()}};
    end
  end

  function automatic void send_frame(input int frame);
    send_t item;
    item.frame = 16'(frame);
    item.start_beat = '0;
    item.beats = 9'(LLR_BEATS);
    item.first_beat = '0;
    item.with_first = 1'b1;
    send_queue.push_back(item);
  endfunction

  function automatic void send_beats(input int frame, input int beats, input int first_beat);
    send_t item;
    item.frame = 16'(frame);
    item.start_beat = '0;
    item.beats = 9'(beats);
    item.first_beat = 9'(first_beat < 0 ? 0 : first_beat);
    item.with_first = first_beat >= 0;
    send_queue.push_back(item);
  endfunction

  // Beats start_beat to 191 of a frame, none with llr_first
  function automatic void send_rest(input int frame, input int start_beat);
    send_t item;
    item.frame = 16'(frame);
    item.start_beat = 9'(start_beat);
    item.beats = 9'(LLR_BEATS - start_beat);
    item.first_beat = '0;
    item.with_first = 1'b0;
    send_queue.push_back(item);
  endfunction

  function automatic void send_set(input int count);
    for (int frame = 0; frame < count; frame++) begin
      send_frame(frame % set_frames);
    end
  endfunction

  // PAYLOAD CHECK
  function automatic void check_output_beat();
    expect_t entry;
    logic [63:0] expected;
    if (expect_queue.size() == 0) begin
      fail($sformatf("payload beat with no frame outstanding (beat %0d, first %0b, last %0b, status %02h, data %016h)",
                     output_beat, pay_first, pay_last, pay_status, pay_data));
      return;
    end
    entry = expect_queue[0];
    expected = payload_file[int'(entry.frame)*PAYLOAD_BEATS+output_beat];

    // Frames take the limit in arrival order, so once one frame shows the new limit every
    // later frame must show it too.
    if (output_beat == 0 && entry.either_limit) begin
      if (pay_status === entry.other_status && pay_status !== entry.status) begin
        entry.status = entry.other_status;
        entry.check_payload = entry.other_check_payload;
        max_iter_change_seen = 1'b1;
      end else if (pay_status === entry.status && pay_status !== entry.other_status && max_iter_change_seen) begin
        fail($sformatf("output frame %0d (set frame %0d) used the old iteration limit after an earlier frame used the new one",
                       frames_out_total, entry.frame));
      end
      entry.either_limit = 1'b0;
      expect_queue[0] = entry;
    end

    if (pay_first !== (output_beat == 0)) begin
      fail($sformatf("output frame %0d (set frame %0d) beat %0d: pay_first is %b", frames_out_total, entry.frame, output_beat, pay_first));
    end
    if (pay_last !== (output_beat == PAYLOAD_BEATS - 1)) begin
      fail($sformatf("output frame %0d (set frame %0d) beat %0d: pay_last is %b", frames_out_total, entry.frame, output_beat, pay_last));
    end
    if (pay_status !== entry.status) begin
      if (!status_mismatch) begin
        fail($sformatf("output frame %0d (set frame %0d) beat %0d: status expected %02h got %02h", frames_out_total, entry.frame, output_beat, entry.status, pay_status));
      end
      status_mismatch = 1'b1;
    end
    if (entry.check_payload && pay_data !== expected) begin
      if (frame_mismatches == 0) begin
        fail($sformatf("output frame %0d (set frame %0d) beat %0d: payload expected %016h got %016h", frames_out_total, entry.frame, output_beat, expected, pay_data));
      end
      frame_mismatches++;
    end

    if (output_beat == 0) begin
      frame_start_cycles.push_back(core_cycle);
      counter_early[FRAMES_UNCONVERGED] += entry.status[0] ? 0 : 1;
      counter_early[ITERATIONS] += int'(entry.status[4:1]);
    end

    output_beat++;
    if (output_beat == PAYLOAD_BEATS) begin
      if (frame_mismatches > 1) begin
        note($sformatf("output frame %0d (set frame %0d): %0d of %0d payload beats differ", frames_out_total, entry.frame, frame_mismatches, PAYLOAD_BEATS));
      end
      void'(expect_queue.pop_front());
      output_beat = 0;
      frame_mismatches = 0;
      status_mismatch = 1'b0;
      frames_out_total++;
      counter_late[FRAMES_OUT]++;
      counter_early[FRAMES_OUT]++;
      counter_late[FRAMES_UNCONVERGED] += entry.status[0] ? 0 : 1;
      counter_late[ITERATIONS] += int'(entry.status[4:1]);
    end
  endfunction

  function automatic logic next_pay_ready();
    case (ready_mode)
      READY_RANDOM: begin
        return $urandom_range(99) < ready_percent;
      end
      READY_STALLS: begin
        if (ready_phase_left == 0) begin
          ready_phase_high = !ready_phase_high;
          ready_phase_left = ready_phase_high ? $urandom_range(burst_max, burst_min) : $urandom_range(stall_max, stall_min);
        end
        ready_phase_left--;
        return ready_phase_high;
      end
      default: begin
        return 1'b1;
      end
    endcase
  endfunction

  // PAYLOAD SINK
  // The sink counts beats on its own and restarts on pay_first, so a frame joined from two
  // halves shows here whatever data the frames carry.
  function automatic void check_sink_beat();
    if (pay_first === 1'b1) begin
      if (sink_beat != 0) begin
        fail($sformatf("pay_first on beat %0d of an open payload frame", sink_beat));
      end
      sink_beat = 0;
    end else if (sink_beat == 0) begin
      if (sink_restarted) begin
        fail("first payload beat after the core reset lacks pay_first");
      end else begin
        fail("payload beat without pay_first while no frame is open");
      end
    end
    sink_beat++;
    sink_restarted = 1'b0;
    if (pay_last === 1'b1) begin
      if (sink_beat != PAYLOAD_BEATS) begin
        fail($sformatf("pay_last on beat %0d of a payload frame", sink_beat - 1));
      end
      sink_beat = 0;
    end else if (sink_beat == PAYLOAD_BEATS) begin
      fail($sformatf("no pay_last on beat %0d of a payload frame", PAYLOAD_BEATS - 1));
      sink_beat = 0;
    end
  endfunction

  // CORE DOMAIN MONITOR
  always @(posedge core_clk) begin
    core_cycle++;
    if (rst_core_n !== 1'b1) begin
      if (llr_ready !== 1'b0 || pay_valid !== 1'b0) begin
        fail($sformatf("core reset asserted but llr_ready %b pay_valid %b", llr_ready, pay_valid));
      end
      core_edges_since_release = 0;
      payload_stalled = 1'b0;
      if (sink_beat != 0) begin
        sink_cut_frames++;
        sink_beat = 0;
      end
      sink_restarted = 1'b1;
    end else begin
      if (core_edges_since_release < 2 && !scan_mode && (llr_ready !== 1'b0 || pay_valid !== 1'b0)) begin
        fail($sformatf("edge %0d after core reset release: llr_ready %b pay_valid %b before the synchronizer released",
                       core_edges_since_release + 1, llr_ready, pay_valid));
      end
      if (core_edges_since_release >= 4 && $isunknown({llr_ready, pay_valid, pay_first, pay_last, pay_status, pay_data, scan_out})) begin
        fail($sformatf("X or Z on a core output: llr_ready %b pay_valid %b pay_first %b pay_last %b pay_status %b pay_data %h scan_out %h",
                       llr_ready, pay_valid, pay_first, pay_last, pay_status, pay_data, scan_out));
      end
      if (core_edges_since_release < 1000) begin
        core_edges_since_release++;
      end

      if (payload_stalled) begin
        if (pay_valid !== 1'b1) begin
          fail("pay_valid fell while pay_ready was low");
        end else if (pay_data !== held_data || pay_first !== held_first || pay_last !== held_last || pay_status !== held_status) begin
          fail($sformatf("payload beat changed while stalled: data %016h -> %016h first %b -> %b last %b -> %b status %02h -> %02h",
                         held_data, pay_data, held_first, pay_first, held_last, pay_last, held_status, pay_status));
        end
      end
      if (pay_valid === 1'b1 && pay_ready === 1'b1) begin
        check_output_beat();
        check_sink_beat();
      end
      payload_stalled = pay_valid === 1'b1 && pay_ready !== 1'b1;
      held_data = pay_data;
      held_first = pay_first;
      held_last = pay_last;
      held_status = pay_status;

      if (enable_off_check && llr_ready !== 1'b0) begin
        fail("llr_ready is high while CTRL.enable is 0");
      end
    end
    pay_ready <= next_pay_ready();
  end

  always @(llr_ready or pay_valid) begin
    if (checks_armed && rst_core_n === 1'b0 && (llr_ready === 1'b1 || pay_valid === 1'b1)) begin
      fail($sformatf("llr_ready %b pay_valid %b rose during core reset", llr_ready, pay_valid));
    end
  end

  // APB DOMAIN MONITOR
  always @(posedge apb_clk) begin
    if (rst_apb_n !== 1'b1) begin
      if (apb_pready !== 1'b0) begin
        fail("apb_pready high during APB reset");
      end
      apb_edges_since_release = 0;
    end else begin
      if (apb_edges_since_release < 2 && !scan_mode && apb_pready !== 1'b0) begin
        fail($sformatf("edge %0d after APB reset release: apb_pready high before the synchronizer released", apb_edges_since_release + 1));
      end
      if (apb_edges_since_release >= 3 && $isunknown({apb_pready, apb_pslverr, apb_prdata})) begin
        fail($sformatf("X or Z on an APB output: pready %b pslverr %b prdata %h", apb_pready, apb_pslverr, apb_prdata));
      end
      if (apb_edges_since_release < 1000) begin
        apb_edges_since_release++;
      end
    end

    if (rst_core_n !== 1'b1) begin
      apb_edges_since_core_release = 0;
    end else if (apb_edges_since_core_release < 1000) begin
      apb_edges_since_core_release++;
    end
  end

  always @(apb_pready) begin
    if (checks_armed && rst_apb_n === 1'b0 && apb_pready === 1'b1) begin
      fail("apb_pready rose during APB reset");
    end
  end

  // APB MASTER
  // The bus is driven a quarter period after the edge with blocking assignments. A nonblocking
  // assignment made by a task at the edge was seen by the design's registers at that same edge
  // in Verilator.
  task automatic apb_settle();
    #(APB_PERIOD_NS * 0.25ns);
  endtask

  task automatic apb_idle();
    apb_settle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_complete(output logic [31:0] read_data, output logic error, output bit done);
    int waits;
    bit finished;
    waits = 0;
    finished = 1'b0;
    done = 1'b0;
    read_data = '0;
    error = 1'b0;
    while (!finished) begin
      @(posedge apb_clk);
      if (rst_apb_n !== 1'b1) begin
        finished = 1'b1;
      end else if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        done = 1'b1;
        finished = 1'b1;
      end else begin
        waits++;
        if (waits > APB_WAIT_LIMIT) begin
          fail($sformatf("APB access to %03h still waiting after %0d cycles", apb_paddr, waits));
          finished = 1'b1;
        end
      end
    end
    access_waits = waits;
    apb_idle();
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error, output bit done);
    @(posedge apb_clk);
    apb_settle();
    apb_access_now(write, address, write_data, read_data, error, done);
  endtask

  // The setup phase starts at once. Called as an access ends, it gives back-to-back accesses.
  task automatic apb_access_now(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                output logic [31:0] read_data, output logic error, output bit done);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : $urandom();
    @(posedge apb_clk);
    apb_settle();
    apb_penable = 1'b1;
    apb_complete(read_data, error, done);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    logic error;
    bit done;
    apb_access(1'b0, address, '0, value, error, done);
    if (!done || error !== 1'b0 || value !== expected) begin
      fail($sformatf("read %s (%03h): expected %08h, got %08h pslverr %b completed %0b", name, address, expected, value, error, done));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input string name);
    logic [31:0] value;
    logic error;
    bit done;
    apb_access(1'b1, address, data, value, error, done);
    if (!done || error !== 1'b0) begin
      fail($sformatf("write %s (%03h) = %08h: pslverr %b completed %0b", name, address, data, error, done));
    end
  endtask

  // Each caller expects an error that is known in the setup phase, which comes without wait states.
  task automatic expect_error(input bit write, input logic [11:0] address, input string what);
    logic [31:0] value;
    logic error;
    bit done;
    apb_access(write, address, 32'hFFFF_FFFF, value, error, done);
    if (!done || error !== 1'b1 || (!write && value !== '0)) begin
      fail($sformatf("%s (%03h): expected pslverr 1 and prdata 0, got pslverr %b prdata %08h completed %0b", what, address, error, value, done));
    end else if (access_waits != 0) begin
      fail($sformatf("%s (%03h): error response after %0d wait states", what, address, access_waits));
    end
  endtask

  function automatic string counter_name(input int index);
    case (index)
      FRAMES_IN: return "FRAMES_IN";
      FRAMES_OUT: return "FRAMES_OUT";
      FRAMES_UNCONVERGED: return "FRAMES_UNCONVERGED";
      ITERATIONS: return "ITERATIONS";
      default: return "FRAMING_ERRORS";
    endcase
  endfunction

  // The value is taken in some core cycle between the start and the end of the access. It is
  // checked against the bench's counts at both ends, less the count removed by the last CLEAR.
  task automatic check_counter(input int index);
    int low;
    int high;
    logic [31:0] value;
    logic error;
    bit done;
    low = counter_late[index] - clear_base_high[index];
    apb_access(1'b0, REG_COUNTERS + 12'(4 * index), '0, value, error, done);
    high = counter_early[index] - clear_base_low[index];
    if (low < 0) begin
      low = 0;
    end
    if (!done || error !== 1'b0) begin
      fail($sformatf("read %s: pslverr %b completed %0b", counter_name(index), error, done));
    end else if ($isunknown(value) || int'(value) < low || int'(value) > high) begin
      if (low == high) begin
        fail($sformatf("read %s: expected %0d, got %0d", counter_name(index), low, value));
      end else begin
        fail($sformatf("read %s: expected %0d..%0d, got %0d", counter_name(index), low, high, value));
      end
    end
  endtask

  task automatic check_counters();
    for (int index = 0; index < COUNTERS; index++) begin
      check_counter(index);
    end
  endtask

  task automatic clear_counters();
    int base_low [COUNTERS];
    for (int index = 0; index < COUNTERS; index++) begin
      base_low[index] = counter_late[index];
    end
    write_register(REG_CLEAR, 32'h1, "CLEAR");
    for (int index = 0; index < COUNTERS; index++) begin
      clear_base_low[index] = base_low[index];
      clear_base_high[index] = counter_early[index];
    end
  endtask

  // RESETS
  function automatic void core_domain_lost(input bit source_reset = 1'b1);
    frames_lost_total += expect_queue.size();
    expect_queue.delete();
    output_beat = 0;
    frame_mismatches = 0;
    status_mismatch = 1'b0;
    receive_count = 0;
    sequence_model = 0;
    for (int index = 0; index < COUNTERS; index++) begin
      counter_late[index] = 0;
      counter_early[index] = 0;
      clear_base_low[index] = 0;
      clear_base_high[index] = 0;
    end
    if (source_reset) begin
      send_queue.delete();
      send_position = 0;
      beat_pending = 1'b0;
    end
  endfunction

  task automatic release_core_reset();
    @(posedge core_clk);
    #(core_period_ns * 0.3ns);
    rst_core_n = 1'b1;
    release_cycle = core_cycle;
  endtask

  // Pass time t of the core edge counted last, from the release of the last core reset
  function automatic int pass_time();
    return core_cycle - release_cycle - RELEASE_EDGES;
  endfunction

  task automatic assert_apb_reset();
    @(posedge apb_clk);
    #(APB_PERIOD_NS * 0.41ns);
    rst_apb_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic start_bench();
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    repeat (3) @(posedge apb_clk);
    #(APB_PERIOD_NS * 0.3ns);
    rst_apb_n = 1'b1;
    repeat (10) begin
      @(posedge core_clk);
    end
    release_core_reset();
    repeat (3) @(posedge apb_clk);
  endtask

  // Both domains are reset between the sequences of a run, so that each sequence starts from
  // the state after power-up.
  task automatic restart_bench();
    wait_drained();
    core_domain_lost();
    start_bench();
  endtask

  // WAITING
  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_frames_out(input int count);
    while (frames_out_total < count) begin
      @(posedge core_clk);
    end
  endtask

  // Waits until every queued beat is sent and every accepted frame is out, then lets the
  // busy flag cross to the APB domain.
  task automatic wait_drained();
    while (send_queue.size() != 0 || beat_pending || expect_queue.size() != 0) begin
      @(posedge core_clk);
    end
    wait_core_cycles(20);
    repeat (4) @(posedge apb_clk);
  endtask

  task automatic wait_mid_frame(input int low, input int high, input int limit);
    int cycles;
    cycles = 0;
    while ((receive_count < low || receive_count > high) && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
  endtask

  task automatic start_watchdog(input int core_cycles);
    fork
      begin
        #(core_period_ns * core_cycles * 1ns);
        fail($sformatf("watchdog: run %s not finished after %0d core cycles (%0d frames out, %0d outstanding, %0d queued)",
                       test_name, core_cycles, frames_out_total, expect_queue.size(), send_queue.size()));
        end_run();
      end
    join_none
  endtask

  // RUNS
  task automatic run_workload();
    int first;
    int rotations;
    int span;
    load_set("workload");
    start_watchdog(set_frames * 800 + 20000);
    start_bench();
    send_set(set_frames);
    wait_drained();

    first = 5;
    rotations = (set_frames - 1 - first) / 5;
    if (rotations < 1 || frame_start_cycles.size() < first + 5 * rotations + 1) begin
      fail($sformatf("workload set has %0d frames, too few for the frame interval", set_frames));
    end else begin
      span = frame_start_cycles[first+5*rotations] - frame_start_cycles[first];
      note($sformatf("FIGURE frame_cycles %0.2f", real'(span) / real'(5 * rotations)));
      note($sformatf("output frames %0d to %0d started %0d cycles apart", first, first + 5 * rotations, span));
    end

    check_counters();
    expect_read(REG_STATUS, STATUS_IDLE, "STATUS");
  endtask

  task automatic run_mixed();
    load_set("mixed");
    llr_gap_percent = 30;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    void'($value$plusargs("gap=%d", llr_gap_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    if (llr_gap_percent > 80 || ready_percent < 20) begin
      fail($sformatf("gap %0d%% and ready %0d%% leave too little traffic for the watchdog", llr_gap_percent, ready_percent));
    end
    start_watchdog(set_frames * 4000 + 20000);
    start_bench();
    send_set(set_frames);
    wait_drained();
    check_counters();
    expect_read(REG_STATUS, STATUS_IDLE, "STATUS");
  endtask

  // DECISION EDGE
  // One frame of the clean set is sent without gaps so that its last beat transfers at tp = 99 of
  // pass 2, the last edge before the decision of that pass. Its init pass is then pass 3, the zero
  // test at the start of pass 4 retires it, and it drains in pass 5. If the pass count did not
  // start from zero at the core reset, the frame misses that decision and comes out a pass later.
  task automatic check_decision_edge();
    int last_beat_time;
    int first_out_time;
    int starts_before;
    int accepted_before;
    last_beat_time = 2 * PASS_CYCLES + DECIDE_TP - 1;
    if (pass_time() >= last_beat_time - LLR_BEATS - 1) begin
      fail($sformatf("bench sequence error: pass time %0d is too late for the decision edge check", pass_time()));
      return;
    end

    // The driver raises llr_valid at the edge after the frame is queued, and beat b transfers
    // b + 1 edges later.
    while (pass_time() < last_beat_time - LLR_BEATS - 1) begin
      @(posedge core_clk);
      #(core_period_ns * 0.3ns);
    end
    starts_before = frame_start_cycles.size();
    accepted_before = frames_accepted_total;
    send_frame(0);
    while (frames_accepted_total == accepted_before) begin
      @(posedge core_clk);
      #(core_period_ns * 0.3ns);
    end
    if (pass_time() != last_beat_time) begin
      fail($sformatf("bench sequence error: last beat transferred at t = %0d, not %0d", pass_time(), last_beat_time));
    end

    while (frame_start_cycles.size() == starts_before && pass_time() < 7 * PASS_CYCLES) begin
      @(posedge core_clk);
      #(core_period_ns * 0.3ns);
    end
    if (frame_start_cycles.size() == starts_before) begin
      fail($sformatf("frame accepted at t = %0d: no payload beat by t = %0d", last_beat_time, pass_time()));
      return;
    end
    first_out_time = frame_start_cycles[starts_before] - release_cycle - RELEASE_EDGES;
    if (first_out_time < 5 * PASS_CYCLES || first_out_time >= 6 * PASS_CYCLES) begin
      fail($sformatf("frame accepted at t = %0d: first payload beat at t = %0d, expected in its drain pass at t = %0d to %0d",
                     last_beat_time, first_out_time, 5 * PASS_CYCLES, 6 * PASS_CYCLES - 1));
    end else begin
      note($sformatf("frame accepted at t = %0d came out at t = %0d", last_beat_time, first_out_time));
    end
    wait_drained();
  endtask

  // Beat 0 is already offered during the core reset and the first frames fill the slots in the
  // first passes after release.
  task automatic run_startup();
    load_set("mixed");
    start_watchdog(set_frames * 1500 + 20000);
    send_set(set_frames < 10 ? set_frames : 10);
    start_bench();
    wait_drained();
    check_counters();
  endtask

  task automatic run_clean();
    load_set("clean");
    start_watchdog(set_frames * 1000 + 20000);
    start_bench();
    check_decision_edge();
    send_set(set_frames);
    wait_drained();
    check_counters();
  endtask

  // With the reset synchronizers bypassed the outputs may rise in the first cycle after release.
  task automatic run_scan_mode();
    load_set("clean");
    start_watchdog(set_frames * 1000 + 20000);
    scan_mode = 1'b1;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    start_bench();
    send_set(set_frames);
    wait_drained();
    check_counters();
    expect_read(REG_STATUS, STATUS_IDLE, "STATUS");
  endtask

  // The deep set gives the payload checks other ceiling frames than the workload run's.
  task automatic run_stall();
    load_set("deep");
    start_watchdog(12 * 3000 + 20000);
    ready_mode = READY_STALLS;
    stall_min = 1500;
    stall_max = 2500;
    burst_min = 100;
    burst_max = 400;
    ready_phase_high = 1'b1;
    ready_phase_left = 0;
    start_bench();
    send_set(12);
    wait_drained();
    check_counters();
  endtask

  task automatic run_core_reset();
    load_set("mixed");
    start_watchdog(set_frames * 6500 + 200000);
    start_bench();
    core_reset_traffic();
    restart_bench();
    core_reset_resume();
    restart_bench();
    core_reset_counters();
  endtask

  task automatic run_apb_reset();
    load_set("mixed");
    start_watchdog(set_frames * 4500 + 100000);
    start_bench();
    apb_reset_traffic();
    restart_bench();
    apb_reset_counters();
  endtask

  // CORE RESET IN TRAFFIC
  task automatic core_reset_traffic();
    int requeued;
    int edges;
    logic [31:0] value;
    logic error;
    bit done;
    llr_gap_percent = 10;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    write_register(REG_CTRL, 32'h0000_00F1, "CTRL");
    expect_read(REG_CTRL, 32'h0000_00F1, "CTRL");
    send_set(set_frames);

    wait_frames_out(2);
    while (!(output_beat > 10 && output_beat < 170 && receive_count > 10 && receive_count < 180) && frames_out_total < set_frames - 2) begin
      @(posedge core_clk);
    end
    note($sformatf("core reset with %0d frames out, output beat %0d, input beat %0d", frames_out_total, output_beat, receive_count));

    // The reset falls while a counter read waits for the core. The read must then end with an error.
    fork
      apb_access(1'b0, REG_COUNTERS + 12'(4 * ITERATIONS), '0, value, error, done);
      begin
        repeat (2) @(posedge apb_clk);
        #(APB_PERIOD_NS * 0.33ns);
        rst_core_n = 1'b0;
        core_domain_lost();
      end
    join
    if (!done) begin
      fail("counter read cut by the core reset did not complete");
    end else if (error === 1'b1 && value !== '0) begin
      fail($sformatf("counter read cut by the core reset returned %08h with pslverr", value));
    end else if (error !== 1'b1) begin
      note("counter read completed before the core reset reached it");
    end
    requeued = set_frames < 8 ? set_frames : 8;
    send_set(requeued);

    repeat (4) @(posedge apb_clk);
    expect_read(REG_STATUS, 32'h0, "STATUS during core reset");
    expect_error(1'b0, REG_COUNTERS + 12'(4 * FRAMES_IN), "read FRAMES_IN during core reset");
    expect_error(1'b0, REG_COUNTERS + 12'(4 * ITERATIONS), "read ITERATIONS during core reset");
    expect_read(REG_CTRL, 32'h0000_00F1, "CTRL during core reset");
    release_core_reset();
    edges = 0;
    while (llr_ready !== 1'b1 && edges < 16) begin
      @(posedge core_clk);
      edges++;
    end
    if (llr_ready !== 1'b1) begin
      fail("llr_ready still low 16 core cycles after the core reset was released with enable set");
    end

    wait_drained();
    if (frames_accepted_total - frames_lost_total != frames_out_total) begin
      fail($sformatf("%0d frames accepted, %0d lost in reset, %0d out", frames_accepted_total, frames_lost_total, frames_out_total));
    end
    check_counters();
    expect_read(REG_CTRL, 32'h0000_00F1, "CTRL");
    expect_read(REG_STATUS, STATUS_IDLE, "STATUS");
  endtask

  // APB RESET IN TRAFFIC
  task automatic apb_reset_traffic();
    logic [31:0] value;
    logic error;
    bit done;
    llr_gap_percent = 10;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    write_register(REG_CTRL, 32'h0000_00F1, "CTRL");
    expect_read(REG_CTRL, 32'h0000_00F1, "CTRL");
    send_set(set_frames);
    wait_frames_out(2);

    // A counter read is cut off by the reset while it waits for the core.
    fork
      apb_access(1'b0, REG_COUNTERS + 12'(4 * FRAMES_OUT), '0, value, error, done);
      begin
        repeat (3) @(posedge apb_clk);
        #(APB_PERIOD_NS * 0.41ns);
        rst_apb_n = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    join
    if (done) begin
      note($sformatf("APB reset with %0d frames out, after the counter read had completed", frames_out_total));
    end else begin
      note($sformatf("APB reset with %0d frames out, during a counter read", frames_out_total));
    end
    repeat (30) @(posedge apb_clk);

    // The first access starts in the cycle the reset is released.
    #(APB_PERIOD_NS * 0.2ns);
    rst_apb_n = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = REG_CTRL;
    @(posedge apb_clk);
    apb_settle();
    apb_penable = 1'b1;
    apb_complete(value, error, done);
    if (!done || error !== 1'b0 || value !== CTRL_RESET) begin
      fail($sformatf("first read of CTRL after APB reset: expected %08h, got %08h pslverr %b completed %0b", CTRL_RESET, value, error, done));
    end

    expect_read(REG_ID, ID_VALUE, "ID");
    check_counters();
    write_register(REG_CTRL, 32'h0000_00F1, "CTRL");
    expect_read(REG_CTRL, 32'h0000_00F1, "CTRL");
    wait_drained();
    if (frames_out_total != set_frames) begin
      fail($sformatf("%0d frames out, %0d sent", frames_out_total, set_frames));
    end
    check_counters();
    expect_read(REG_STATUS, STATUS_IDLE, "STATUS");
  endtask

  task automatic run_apb();
    int waited;
    load_set("mixed");
    start_watchdog(set_frames * 2500 + 40000);
    llr_gap_percent = 10;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    start_bench();

    // REGISTERS AFTER RESET
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_CTRL, CTRL_RESET, "CTRL");
    expect_read(REG_STATUS, STATUS_IDLE, "STATUS");
    check_counters();

    // ERROR RESPONSES
    expect_error(1'b0, 12'h024, "read of unmapped 024");
    expect_error(1'b0, 12'h040, "read of unmapped 040");
    expect_error(1'b0, 12'h800, "read of unmapped 800");
    expect_error(1'b0, 12'hFFC, "read of unmapped FFC");
    expect_error(1'b1, 12'h028, "write to unmapped 028");
    expect_error(1'b0, REG_CLEAR, "read of CLEAR");
    expect_error(1'b1, REG_ID, "write to ID");
    expect_error(1'b1, REG_STATUS, "write to STATUS");
    for (int index = 0; index < COUNTERS; index++) begin
      expect_error(1'b1, REG_COUNTERS + 12'(4 * index), $sformatf("write to %s", counter_name(index)));
    end
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_CTRL, CTRL_RESET, "CTRL");
    check_counters();

    // CONTROL
    write_register(REG_CTRL, 32'h0000_00F1, "CTRL");
    expect_read(REG_CTRL, 32'h0000_00F1, "CTRL");
    write_register(REG_CTRL, 32'h0000_0031, "CTRL");
    expect_read(REG_CTRL, 32'h0000_0031, "CTRL");
    write_register(REG_CTRL, CTRL_RESET, "CTRL");
    expect_read(REG_CTRL, CTRL_RESET, "CTRL");

    // COUNTERS DURING TRAFFIC
    send_set(set_frames);
    while (frames_accepted_total < 1) begin
      @(posedge core_clk);
    end
    expect_read(REG_STATUS, STATUS_BUSY, "STATUS during traffic");
    check_counters();
    wait_frames_out(3);
    check_counters();

    // CLEAR DURING TRAFFIC
    clear_counters();
    check_counters();
    wait_frames_out(5);
    check_counters();

    // ENABLE LOW IN MID-FRAME
    wait_mid_frame(30, 90, 4000);
    note($sformatf("enable cleared at input beat %0d with %0d frames accepted", receive_count, frames_accepted_total));
    write_register(REG_CTRL, 32'h0000_0080, "CTRL");
    #(core_period_ns * 6ns);
    enable_off_check = 1'b1;
    waited = frames_out_total;
    expect_read(REG_CTRL, 32'h0000_0080, "CTRL");
    wait_core_cycles(600);
    if (send_queue.size() == 0 && !beat_pending) begin
      fail("bench sequence error: no beat was offered while enable was 0");
    end
    enable_off_check = 1'b0;
    note($sformatf("%0d frames came out while enable was 0", frames_out_total - waited));
    write_register(REG_CTRL, CTRL_RESET, "CTRL");

    wait_drained();
    if (frames_out_total != set_frames) begin
      fail($sformatf("%0d frames out, %0d sent", frames_out_total, set_frames));
    end
    check_counters();
    expect_read(REG_STATUS, STATUS_IDLE, "STATUS");
  endtask

  task automatic run_max_iter();
    int phase_two;
    load_set("mixed");
    start_watchdog(set_frames * 2000 + 40000);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    start_bench();

    write_register(REG_CTRL, 32'h0000_0021, "CTRL");
    expect_read(REG_CTRL, 32'h0000_0021, "CTRL");
    wait_core_cycles(10);
    max_iter_model = 2;
    send_set(set_frames);
    wait_drained();
    check_counters();

    // A limit of 0 acts as 8.
    write_register(REG_CTRL, 32'h0000_0001, "CTRL");
    wait_core_cycles(10);
    max_iter_model = FULL_ITERATIONS;
    phase_two = set_frames < 6 ? set_frames : 6;
    send_set(phase_two);
    wait_drained();
    if (frames_out_total != set_frames + phase_two) begin
      fail($sformatf("%0d frames out, %0d sent", frames_out_total, set_frames + phase_two));
    end
    check_counters();

    // LIMIT CHANGE IN FLIGHT
    // Frames accepted before the change may have had their init pass on either side of it.
    send_set(set_frames);
    wait_frames_out(set_frames + phase_two + 4);
    max_iter_next = 1;
    max_iter_changing = 1'b1;
    for (int index = output_beat == 0 ? 0 : 1; index < expect_queue.size(); index++) begin
      expect_queue[index] = allow_other_limit(expect_queue[index]);
    end
    note($sformatf("iteration limit lowered to 1 with %0d frames in flight", expect_queue.size()));
    write_register(REG_CTRL, 32'h0000_0011, "CTRL");
    wait_core_cycles(10);
    max_iter_model = 1;
    max_iter_changing = 1'b0;
    wait_drained();
    note($sformatf("frames in flight took the lowered limit: %s", max_iter_change_seen ? "some" : "none"));
    check_counters();
  endtask

  task automatic run_framing();
    load_set("clean");
    start_watchdog(30000);
    llr_gap_percent = 20;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    start_bench();

    send_frame(0);
    send_beats(1, 3, -1);                  // stray beats without llr_first
    send_frame(1 % set_frames);
    send_beats(2 % set_frames, 100, 0);    // llr_first early, after 100 beats
    send_frame(3 % set_frames);
    send_beats(4 % set_frames, 1, 0);      // llr_first early, after one beat
    send_frame(5 % set_frames);
    send_beats(6 % set_frames, LLR_BEATS, 5);  // llr_first late, on beat 5
    send_frame(7 % set_frames);
    send_beats(8 % set_frames, LLR_BEATS, -1); // llr_first missing
    send_beats(9 % set_frames, LLR_BEATS - 1, 0);
    send_frame(0);
    send_frame(2 % set_frames);

    wait_drained();
    if (frames_out_total != 7 || counter_late[FRAMING_ERRORS] != 3 + 1 + 1 + 5 + 1 + LLR_BEATS + 1) begin
      fail($sformatf("bench sequence error: %0d frames out and %0d framing errors counted", frames_out_total, counter_late[FRAMING_ERRORS]));
    end
    check_counters();
    expect_read(REG_STATUS, STATUS_IDLE, "STATUS");
  endtask

  // CORE RESET IN MID-FRAME
  // The LLR source is not reset. It offers the rest of the cut frame without llr_first from the
  // reset on and then the next frames, so beat 100 transfers at the first edge where llr_ready
  // is 1 and every later frame must still be framed on llr_first.
  task automatic core_reset_resume();
    localparam int CUT_FRAME = 6;
    localparam int CUT_BEATS = 100;
    int cycles;
    int edges;
    int out_before;
    int cut_before;
    llr_gap_percent = 0;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    cut_before = sink_cut_frames;
    for (int frame = 0; frame < CUT_FRAME; frame++) begin
      send_frame(frame);
    end
    send_beats(CUT_FRAME, CUT_BEATS, 0);

    cycles = 0;
    while (!(send_queue.size() == 0 && !beat_pending && receive_count == CUT_BEATS && output_beat >= 20 && output_beat <= 160)
           && cycles < 20000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (receive_count != CUT_BEATS || output_beat < 20 || output_beat > 160) begin
      fail($sformatf("bench sequence error: input beat %0d and output beat %0d when the core reset was due", receive_count, output_beat));
      end_run();
    end

    // RESET WITH THE SOURCE RUNNING
    @(posedge core_clk);
    #(core_period_ns * 0.3ns);
    note($sformatf("core reset after %0d beats of set frame %0d, with %0d frames out and output beat %0d",
                   receive_count, CUT_FRAME, frames_out_total, output_beat));
    send_rest(CUT_FRAME, CUT_BEATS);
    for (int frame = CUT_FRAME + 1; frame < set_frames; frame++) begin
      send_frame(frame);
    end
    rst_core_n = 1'b0;
    core_domain_lost(1'b0);
    out_before = frames_out_total;
    wait_core_cycles(20);
    release_core_reset();

    // FIRST TRANSFER
    edges = 0;
    do begin
      @(posedge core_clk);
      edges++;
    end while (llr_ready !== 1'b1 && edges < 16);
    if (llr_ready !== 1'b1) begin
      fail("llr_ready still low 16 core cycles after the core reset was released with enable set");
    end else if (llr_valid !== 1'b1 || llr_first !== 1'b0 || llr_data !== llr_file[CUT_FRAME*LLR_BEATS+CUT_BEATS]) begin
      fail($sformatf("bench sequence error: beat %0d of the cut frame is not offered at the first edge with llr_ready", CUT_BEATS));
    end else begin
      note($sformatf("beat %0d of the cut frame transferred at core edge %0d after the release", CUT_BEATS, edges));
    end

    wait_drained();
    if (frames_out_total - out_before != set_frames - CUT_FRAME - 1) begin
      fail($sformatf("%0d frames out after the core reset, %0d whole frames sent after it",
                     frames_out_total - out_before, set_frames - CUT_FRAME - 1));
    end
    if (sink_cut_frames - cut_before != 1) begin
      fail($sformatf("bench sequence error: %0d payload frames open at the core reset, expected 1", sink_cut_frames - cut_before));
    end
    if (counter_late[FRAMING_ERRORS] != LLR_BEATS - CUT_BEATS) begin
      fail($sformatf("bench sequence error: %0d framing errors counted", counter_late[FRAMING_ERRORS]));
    end
    check_counters();
    expect_read(REG_STATUS, STATUS_IDLE, "STATUS");
  endtask

  // COUNTER ACCESS ACROSS A CORE RESET
  // An error is allowed for an access whose setup phase is sampled within this many apb_clk
  // edges of the release of rst_core_n, while STATUS.core_ready may still read 0.
  localparam int CORE_READY_EDGES = 3;

  function automatic logic [11:0] counter_address(input int index);
    return REG_COUNTERS + 12'(4 * index);
  endfunction

  // Reads one counter back to back with the access before, until it completes without an error.
  task automatic read_after_core_release(input int index, input string what);
    logic [31:0] value;
    logic error;
    bit done;
    int setup_edge;
    int attempts;
    attempts = 0;
    do begin
      setup_edge = apb_edges_since_core_release + 1;
      apb_access_now(1'b0, counter_address(index), '0, value, error, done);
      attempts++;
      if (!done) begin
        fail($sformatf("%s: read of %s did not complete", what, counter_name(index)));
        return;
      end
      if (error === 1'b1 && value !== '0) begin
        fail($sformatf("%s: read of %s returned %08h with pslverr", what, counter_name(index), value));
      end
      if (error === 1'b1 && setup_edge > CORE_READY_EDGES) begin
        fail($sformatf("%s: read of %s set up at apb_clk edge %0d after the core release ended with pslverr",
                       what, counter_name(index), setup_edge));
        return;
      end
    end while (error === 1'b1 && attempts < 8);
    if (error !== 1'b0 || value !== 32'(counter_late[index])) begin
      fail($sformatf("%s: read of %s expected %0d, got %0d pslverr %b", what, counter_name(index), counter_late[index], value, error));
    end else begin
      note($sformatf("%s: %s read %0d after %0d accesses", what, counter_name(index), value, attempts));
    end
  endtask

  task automatic core_reset_counters();
    const real release_phases [4] = '{0.25, 0.95, 0.25, 0.95};
    // Cut points in core_clk cycles after the apb_clk edge that samples the setup phase. With a
    // 1 ns core_clk the core raises the acknowledge 2.1 ns after that edge, so the first cut falls
    // just after it and the second just before it. The last two fall while it crosses to apb_clk.
    const real cut_cycles [4] = '{2.4, 1.4, 12.0, 21.0};
    const real pulse_widths [4] = '{0.26, 0.61, 1.17, 1.83};
    logic [31:0] value;
    logic error;
    bit done;
    int previous;
    int stray;
    int polls;
    int outcomes [3];
    int cut_outcomes [2];
    real offset_ns;
    real width_ns;
    llr_gap_percent = 0;
    ready_mode = READY_ALWAYS;
    send_set(4);
    wait_drained();
    check_counters();

    cut_outcomes = '{0, 0};
    for (int round = 0; round < 4; round++) begin
      // Counts that differ from the ones after the reset
      send_beats(0, 37 + round, -1);
      wait_drained();
      check_counters();

      // LONG RESET
      previous = counter_late[ITERATIONS];
      fork
        apb_access(1'b0, counter_address(ITERATIONS), '0, value, error, done);
        begin
          @(posedge apb_clk);
          #((APB_PERIOD_NS + cut_cycles[round] * core_period_ns) * 1ns);
          rst_core_n = 1'b0;
          core_domain_lost();
        end
      join
      if (!done) begin
        fail($sformatf("read of ITERATIONS cut by the core reset %0.1f core cycles after its setup did not complete", cut_cycles[round]));
      end else if (error === 1'b1 ? value !== '0 : value !== 32'(previous)) begin
        fail($sformatf("read of ITERATIONS cut by the core reset %0.1f core cycles after its setup: expected %0d or an error, got %08h pslverr %b",
                       cut_cycles[round], previous, value, error));
      end else begin
        cut_outcomes[error === 1'b1 ? 0 : 1]++;
      end

      // Accesses in the reset end at once with an error.
      repeat (5) @(posedge apb_clk);
      for (int index = 0; index < COUNTERS; index++) begin
        expect_error(1'b0, counter_address(index), $sformatf("read %s during core reset", counter_name(index)));
      end
      expect_error(1'b1, REG_CLEAR, "CLEAR during core reset");
      expect_read(REG_STATUS, 32'h0, "STATUS during core reset");

      // The first access is set up in the apb_clk cycle of the release.
      @(posedge apb_clk);
      #(APB_PERIOD_NS * release_phases[round] * 1ns);
      rst_core_n = 1'b1;
      release_cycle = core_cycle;
      read_after_core_release(FRAMES_IN, $sformatf("core release at %0.2f of the apb_clk cycle", release_phases[round]));
      check_counters();
    end
    note($sformatf("reads cut by a long core reset: %0d errors, %0d counts from before", cut_outcomes[0], cut_outcomes[1]));

    // QUIET RELEASE
    // No counter access follows the release until STATUS shows core_ready. A request raised by an
    // access in the reset would be served at the release, and the first read after the stray
    // beats would then complete at once with the count of the release.
    @(posedge apb_clk);
    #(APB_PERIOD_NS * 0.41ns);
    rst_core_n = 1'b0;
    core_domain_lost();
    repeat (5) @(posedge apb_clk);
    expect_error(1'b1, REG_CLEAR, "CLEAR during core reset");
    for (int index = 0; index < COUNTERS; index++) begin
      expect_error(1'b0, counter_address(index), $sformatf("read %s during core reset", counter_name(index)));
    end
    release_core_reset();
    polls = 0;
    do begin
      apb_access(1'b0, REG_STATUS, '0, value, error, done);
      polls++;
    end while (value[0] !== 1'b1 && polls < 8);
    if (value[0] !== 1'b1) begin
      fail($sformatf("STATUS.core_ready still 0 after %0d reads following the core release", polls));
    end
    send_beats(0, 23, -1);
    wait_drained();
    check_counter(FRAMING_ERRORS);
    check_counters();

    // SHORT RESETS
    // Pulses shorter than two apb_clk cycles fall at steps across a read of FRAMING_ERRORS. It
    // must complete with the count from before the pulse, the count since the release (0, since
    // no beat is sent) or an error.
    outcomes = '{0, 0, 0};
    for (int trial = 0; trial < 48; trial++) begin
      stray = 5 + trial;
      send_beats(0, stray, -1);
      wait_drained();
      previous = counter_late[FRAMING_ERRORS];
      offset_ns = -2.0 + 0.55 * real'(trial);
      width_ns = APB_PERIOD_NS * pulse_widths[trial % 4];
      if (width_ns < 2.5 * core_period_ns) begin
        fail($sformatf("bench sequence error: a %0.2f ns pulse is shorter than two core_clk cycles", width_ns));
      end
      fork
        apb_access(1'b0, counter_address(FRAMING_ERRORS), '0, value, error, done);
        begin
          @(posedge apb_clk);
          #((APB_PERIOD_NS + offset_ns) * 1ns);
          rst_core_n = 1'b0;
          core_domain_lost();
          #(width_ns * 1ns);
          rst_core_n = 1'b1;
          release_cycle = core_cycle;
        end
      join
      if (!done) begin
        fail($sformatf("read of FRAMING_ERRORS with a %0.2f ns core reset %0.2f ns after its setup did not complete", width_ns, offset_ns));
      end else if (error === 1'b1) begin
        outcomes[0]++;
        if (value !== '0) begin
          fail($sformatf("read of FRAMING_ERRORS with a short core reset returned %08h with pslverr", value));
        end
      end else if (value === 32'(previous)) begin
        outcomes[1]++;
      end else if (value === '0) begin
        outcomes[2]++;
      end else begin
        fail($sformatf("read of FRAMING_ERRORS with a %0.2f ns core reset %0.2f ns after its setup: expected %0d, 0 or an error, got %08h",
                       width_ns, offset_ns, previous, value));
      end
      repeat (4) @(posedge apb_clk);
    end
    note($sformatf("short core resets: %0d errors, %0d counts from before, %0d counts since the release",
                   outcomes[0], outcomes[1], outcomes[2]));
    check_counters();

    send_set(4);
    wait_drained();
    check_counters();
    expect_read(REG_STATUS, STATUS_IDLE, "STATUS");
  endtask

  // APB RESET DURING A COUNTER READ
  // The reset falls at steps across a read, and the first access after it, set up in the
  // apb_clk cycle of the release, reads another counter with another value. A second read
  // follows back to back.
  task automatic apb_reset_counters();
    logic [31:0] value;
    logic error;
    bit done;
    int cut;
    int first;
    int second;
    int cut_reads;
    int previous;
    real offset_ns;
    real core_period_saved;
    llr_gap_percent = 0;
    ready_mode = READY_ALWAYS;
    send_set(6);
    send_beats(0, 150, -1);
    wait_drained();
    check_counters();

    cut_reads = 0;
    for (int trial = 0; trial < 40; trial++) begin
      cut = trial % COUNTERS;
      first = (cut + 2) % COUNTERS;
      second = (cut + 4) % COUNTERS;
      if (counter_late[first] == counter_late[cut] || counter_late[second] == counter_late[first]) begin
        fail($sformatf("bench sequence error: %s, %s and %s hold %0d, %0d and %0d", counter_name(cut), counter_name(first),
                       counter_name(second), counter_late[cut], counter_late[first], counter_late[second]));
      end
      offset_ns = -3.0 + 1.2 * real'(trial);
      fork
        apb_access(1'b0, counter_address(cut), '0, value, error, done);
        begin
          @(posedge apb_clk);
          #((APB_PERIOD_NS + offset_ns) * 1ns);
          rst_apb_n = 1'b0;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
        end
      join
      if (done && (error !== 1'b0 || value !== 32'(counter_late[cut]))) begin
        fail($sformatf("read of %s completed before the APB reset: expected %0d, got %0d pslverr %b",
                       counter_name(cut), counter_late[cut], value, error));
      end
      cut_reads += done ? 0 : 1;
      repeat (2 + trial % 2) @(posedge apb_clk);

      #(APB_PERIOD_NS * 0.2ns);
      rst_apb_n = 1'b1;
      apb_access_now(1'b0, counter_address(first), '0, value, error, done);
      if (!done || error !== 1'b0 || value !== 32'(counter_late[first])) begin
        fail($sformatf("first read after the APB reset, %s: expected %0d, got %0d pslverr %b completed %0b (the cut read was %s, %0d)",
                       counter_name(first), counter_late[first], value, error, done, counter_name(cut), counter_late[cut]));
      end
      apb_access_now(1'b0, counter_address(second), '0, value, error, done);
      if (!done || error !== 1'b0 || value !== 32'(counter_late[second])) begin
        fail($sformatf("second read after the APB reset, %s: expected %0d, got %0d pslverr %b completed %0b",
                       counter_name(second), counter_late[second], value, error, done));
      end
    end
    note($sformatf("%0d of 40 counter reads cut by the APB reset", cut_reads));

    // SLOW CORE CLOCK
    // At 1 GHz the acknowledge falls within three core cycles of the request, before the next
    // apb_clk edge, so a request raised while the synchronized acknowledge is still high reads
    // the right counter all the same. With core_clk at 30 ns the old acknowledge is still up at
    // that edge and would complete a back-to-back read with the value of the read before.
    core_period_saved = core_period_ns;
    core_period_ns = 30.0;
    wait_core_cycles(4);
    previous = -1;
    for (int step = 0; step < 2 * COUNTERS; step++) begin
      int index;
      index = (2 * step) % COUNTERS;
      if (counter_late[index] == previous) begin
        fail($sformatf("bench sequence error: %s holds %0d, as the counter read before it", counter_name(index), previous));
      end
      if (step == 0) begin
        apb_access(1'b0, counter_address(index), '0, value, error, done);
      end else begin
        apb_access_now(1'b0, counter_address(index), '0, value, error, done);
      end
      if (!done || error !== 1'b0 || value !== 32'(counter_late[index])) begin
        fail($sformatf("back-to-back read of %s with core_clk at 30 ns: expected %0d, got %0d pslverr %b completed %0b",
                       counter_name(index), counter_late[index], value, error, done));
      end
      previous = counter_late[index];
    end
    core_period_ns = core_period_saved;
    wait_core_cycles(4);

    expect_read(REG_CTRL, CTRL_RESET, "CTRL");
    send_set(4);
    wait_drained();
    check_counters();
    expect_read(REG_STATUS, STATUS_IDLE, "STATUS");
  endtask

  // MAIN
  initial begin
    int seed;
    error_count = 0;
    run_ended = 1'b0;
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    llr_data = '0;
    llr_first = 1'b0;
    llr_valid = 1'b0;
    pay_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    send_position = 0;
    beat_pending = 1'b0;
    pending_frame = 0;
    pending_beat = 0;
    pending_first = 1'b0;
    llr_gap_percent = 0;
    llr_wait = 0;
    llr_wait_longest = 0;
    receive_count = 0;
    receive_frame = 0;
    receive_clean = 1'b0;
    sequence_model = 0;
    max_iter_model = FULL_ITERATIONS;
    max_iter_next = FULL_ITERATIONS;
    max_iter_changing = 1'b0;
    max_iter_change_seen = 1'b0;
    output_beat = 0;
    frame_mismatches = 0;
    status_mismatch = 1'b0;
    frames_accepted_total = 0;
    frames_lost_total = 0;
    frames_out_total = 0;
    core_cycle = 0;
    release_cycle = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    ready_phase_left = 0;
    ready_phase_high = 1'b1;
    stall_min = 1;
    stall_max = 1;
    burst_min = 1;
    burst_max = 1;
    core_edges_since_release = 0;
    apb_edges_since_release = 0;
    payload_stalled = 1'b0;
    held_data = '0;
    held_first = 1'b0;
    held_last = 1'b0;
    held_status = '0;
    enable_off_check = 1'b0;
    checks_armed = 1'b0;
    apb_edges_since_core_release = 0;
    access_waits = 0;
    sink_beat = 0;
    sink_cut_frames = 0;
    sink_restarted = 1'b1;
    for (int index = 0; index < COUNTERS; index++) begin
      counter_late[index] = 0;
      counter_early[index] = 0;
      clear_base_low[index] = 0;
      clear_base_high[index] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Both resets fall just after time zero. A reset that starts low from a random initial value
    // gives no edge, and the synchronizers would then hold their start state until the first clock.
    #(0.005ns);
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    #(0.005ns);
    checks_armed = 1'b1;
    note($sformatf("run %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period_ns));

    case (test_name)
      "workload": run_workload();
      "mixed": run_mixed();
      "startup": run_startup();
      "clean": run_clean();
      "stall": run_stall();
      "scan_mode": run_scan_mode();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "apb": run_apb();
      "max_iter": run_max_iter();
      "framing": run_framing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (expect_queue.size() != 0 || send_queue.size() != 0) begin
      fail($sformatf("%0d frames still expected and %0d sends queued at the end", expect_queue.size(), send_queue.size()));
    end
    if (frames_out_total != frames_accepted_total - frames_lost_total) begin
      fail($sformatf("%0d frames out, expected %0d", frames_out_total, frames_accepted_total - frames_lost_total));
    end
    note($sformatf("%0d frames accepted, %0d lost in resets, %0d out, %0d core cycles, longest LLR wait %0d cycles",
                   frames_accepted_total, frames_lost_total, frames_out_total, core_cycle, llr_wait_longest));
    end_run();
  end

endmodule
