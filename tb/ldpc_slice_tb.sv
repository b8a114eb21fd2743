// Testbench of ldpc_slice at its own ports.
module ldpc_slice_tb;

  // Delays are in nanoseconds with picosecond steps whatever the simulator's default timescale.
  timeunit 1ns;
  timeprecision 1ps;

  // SIZES
  // The slice's port widths, as the interface lists them. The bench keeps its own copy so that it
  // needs no package of the design.
  localparam int LANES = 128;
  localparam int LLR_BITS = 4;
  localparam int BEAT_LLRS = 32;
  localparam int BEATS = 4;
  localparam int BEAT_BITS = BEAT_LLRS * LLR_BITS;
  localparam int ROWS = 6;
  localparam int SHIFT_BITS = 7;
  localparam int PARITY_BITS = ROWS * LANES;
  localparam int ADDR_BITS = 6;
  localparam int WORDS = 64;
  localparam int CTL_BITS = 52;
  localparam int INIT_BITS = 130;
  localparam int DEC_BITS = 129;
  localparam int SCAN_CHAINS = 4;

  // RUN SHAPE
  localparam int VISITS = WORDS;           // one init visit for each SRAM word address
  localparam int MAX_CYCLES = 2048;
  localparam int START_CYCLE = 3;          // first issue edge after the reset has reached the state
  localparam int RESET_EDGES = 4;
  localparam int TAIL_CYCLES = 8;
  localparam int ERROR_LIMIT = 40;
  localparam int WATCHDOG_CYCLES = 20000;

  // CLOCK AND RESET
  logic core_clk;
  logic rst_n;

  // PORTS
  logic                       scan_en;
  logic [SCAN_CHAINS-1:0]     scan_in;
  logic [SCAN_CHAINS-1:0]     scan_out;
  logic [PARITY_BITS-1:0]     par_in;
  logic [PARITY_BITS-1:0]     par_out;
  logic [PARITY_BITS-1:0]     flip_in;
  logic [PARITY_BITS-1:0]     flip_out;
  logic                       ctl_iter;
  logic                       ctl_init;
  logic                       ctl_drain;
  logic                       ctl_bank;
  logic [ADDR_BITS-1:0]       ctl_addr;
  logic [ROWS*SHIFT_BITS-1:0] ctl_shift;
  logic [BEAT_BITS-1:0]       init_data;
  logic                       init_valid;
  logic                       init_first;
  logic [LANES-1:0]           dec_data;
  logic                       dec_valid;
  logic [CTL_BITS-1:0]        thru_ctl_in;
  logic [CTL_BITS-1:0]        thru_ctl_out;
  logic [INIT_BITS-1:0]       thru_init_in;
  logic [INIT_BITS-1:0]       thru_init_out;
  logic [DEC_BITS-1:0]        thru_dec_in;
  logic [DEC_BITS-1:0]        thru_dec_out;

  // DESIGN UNDER TEST
  ldpc_slice dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .par_in        (par_in),
    .par_out       (par_out),
    .flip_in       (flip_in),
    .flip_out      (flip_out),
    .ctl_iter      (ctl_iter),
    .ctl_init      (ctl_init),
    .ctl_drain     (ctl_drain),
    .ctl_bank      (ctl_bank),
    .ctl_addr      (ctl_addr),
    .ctl_shift     (ctl_shift),
    .init_data     (init_data),
    .init_valid    (init_valid),
    .init_first    (init_first),
    .dec_data      (dec_data),
    .dec_valid     (dec_valid),
    .thru_ctl_in   (thru_ctl_in),
    .thru_ctl_out  (thru_ctl_out),
    .thru_init_in  (thru_init_in),
    .thru_init_out (thru_init_out),
    .thru_dec_in   (thru_dec_in),
    .thru_dec_out  (thru_dec_out)
  );

  // RUN STATE
  string test_name;
  real   core_period_ns;
  int    error_count;
  bit    run_ended;
  int    gap_max;                 // longest gap between two beats of a visit, in cycles
  int    lead_max;                // longest gap before beat 0 of a visit
  int    issue_slack_max;         // longest wait of an init issue past its earliest edge
  int    drain_delay_max;         // longest wait of a drain past its earliest edge

  // VISITS
  // Visit k loads word address addr[k] of bank E mod 2, as the top's tp mod 2, so that no drain
  // reads a bank at the edge where an init writes it.
  logic [BEAT_BITS-1:0]       visit_beat [VISITS][BEATS];
  logic [ROWS*SHIFT_BITS-1:0] visit_shift [VISITS];
  logic [ADDR_BITS-1:0]       visit_addr [VISITS];
  int                         visit_beat_cycle [VISITS][BEATS];
  int                         visit_issue [VISITS];
  int                         visit_drain [VISITS];

  // CYCLE PLAN
  // Entry c is driven after edge c and captured at edge c + 1, so a visit in entry c has E = c.
  // -1 marks a cycle without a visit or without a beat.
  int plan_init [MAX_CYCLES];
  int plan_drain [MAX_CYCLES];
  int plan_beat_visit [MAX_CYCLES];
  int plan_beat [MAX_CYCLES];
  int plan_cycles;

  // CHECK STATE
  int drains_seen;
  int gapped_visits;
  int staging_waits;
  int p4_visit;                   // init visit whose flips P4 holds, -1 before the first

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

  // RANDOM VALUES
  function automatic logic [BEAT_BITS-1:0] random_beat();
    logic [BEAT_BITS-1:0] value;
    for (int word = 0; word < BEAT_BITS / 32; word++) begin
      value[word*32 +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic logic [PARITY_BITS-1:0] random_parity();
    logic [PARITY_BITS-1:0] value;
    for (int word = 0; word < PARITY_BITS / 32; word++) begin
      value[word*32 +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic logic [ROWS*SHIFT_BITS-1:0] random_shift();
    logic [ROWS*SHIFT_BITS-1:0] value;
    for (int row = 0; row < ROWS; row++) begin
      value[row*SHIFT_BITS +: SHIFT_BITS] = SHIFT_BITS'($urandom_range(LANES - 1));
    end
    return value;
  endfunction

  // EXPECTED OUTPUTS
  // The sent bit of a lane after an init visit is the sign of its LLR.
  function automatic logic [LANES-1:0] visit_signs(input int visit);
    logic [LANES-1:0] signs;
    for (int beat = 0; beat < BEATS; beat++) begin
      for (int llr = 0; llr < BEAT_LLRS; llr++) begin
        signs[beat*BEAT_LLRS+llr] = visit_beat[visit][beat][llr*LLR_BITS+LLR_BITS-1];
      end
    end
    return signs;
  endfunction

  // The P4 flips of an init visit: its signs rotated per row, out[k] = in[k + s(r)].
  function automatic logic [PARITY_BITS-1:0] visit_flips(input int visit);
    logic [LANES-1:0]       signs;
    logic [PARITY_BITS-1:0] flips;
    int                     amount;
    signs = visit_signs(visit);
    for (int row = 0; row < ROWS; row++) begin
      amount = int'(visit_shift[visit][row*SHIFT_BITS +: SHIFT_BITS]);
      for (int lane = 0; lane < LANES; lane++) begin
        flips[row*LANES+lane] = signs[(lane + amount) % LANES];
      end
    end
    return flips;
  endfunction

  // PLAN
  function automatic int random_upto(input int limit);
    return limit <= 0 ? 0 : int'($urandom_range(limit));
  endfunction

  function automatic int max2(input int a, input int b);
    return a > b ? a : b;
  endfunction

  // Gap before beat (1 to 3) of a visit. The first visits of a gapped run put a single gap of
  // one cycle after each beat position in turn, then gaps after all three, before random ones.
  function automatic int beat_gap(input int visit, input int beat);
    if (gap_max == 0) begin
      return 0;
    end
    case (visit)
      0: return beat == 1 ? 1 : 0;
      1: return beat == 2 ? 1 : 0;
      2: return beat == 3 ? 1 : 0;
      3: return 1;
      4: return gap_max;
      default: return random_upto(gap_max);
    endcase
  endfunction

  // Beats go in order on the one init bus. Visit k's beats go to the buffer that visit k - 2
  // freed, so beat 0 is captured at E(k - 2) + 3 at the earliest, and beat 3 at E(k) + 2 at the
  // latest. Issues are in order, one visit a cycle, and a drain follows its init by four edges
  // or more, on the bank of its init.
  task automatic build_plan();
    int next_beat_cycle;
    int cycle;
    int earliest;
    int permutation [WORDS];
    int swap;
    int pick;

    for (int entry = 0; entry < MAX_CYCLES; entry++) begin
      plan_init[entry] = -1;
      plan_drain[entry] = -1;
      plan_beat_visit[entry] = -1;
      plan_beat[entry] = -1;
    end
    for (int word = 0; word < WORDS; word++) begin
      permutation[word] = word;
    end
    for (int word = WORDS - 1; word > 0; word--) begin
      pick = random_upto(word);
      swap = permutation[word];
      permutation[word] = permutation[pick];
      permutation[pick] = swap;
    end

    next_beat_cycle = START_CYCLE - 1;
    for (int visit = 0; visit < VISITS; visit++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        visit_beat[visit][beat] = random_beat();
      end
      visit_shift[visit] = random_shift();
      visit_addr[visit] = ADDR_BITS'(permutation[visit]);

      cycle = next_beat_cycle + random_upto(lead_max);
      if (visit >= 2 && visit_issue[visit-2] + 2 > cycle) begin
        cycle = visit_issue[visit-2] + 2;
        staging_waits++;
      end
      for (int beat = 0; beat < BEATS; beat++) begin
        if (beat > 0) begin
          cycle += 1 + beat_gap(visit, beat);
        end
        visit_beat_cycle[visit][beat] = cycle;
        plan_beat_visit[cycle] = visit;
        plan_beat[cycle] = beat;
      end
      if (visit_beat_cycle[visit][BEATS-1] - visit_beat_cycle[visit][0] > BEATS - 1) begin
        gapped_visits++;
      end
      next_beat_cycle = cycle + 1;

      earliest = max2(cycle - 1, START_CYCLE);
      if (visit > 0) begin
        earliest = max2(earliest, visit_issue[visit-1] + 1);
      end
      visit_issue[visit] = earliest + random_upto(issue_slack_max);
      plan_init[visit_issue[visit]] = visit;
    end

    for (int visit = 0; visit < VISITS; visit++) begin
      cycle = visit_issue[visit] + 4 + random_upto(drain_delay_max);
      while (cycle % 2 != visit_issue[visit] % 2 || plan_init[cycle] >= 0 || plan_drain[cycle] >= 0) begin
        cycle++;
      end
      visit_drain[visit] = cycle;
      plan_drain[cycle] = visit;
      plan_cycles = max2(plan_cycles, cycle + TAIL_CYCLES);
    end
    if (plan_cycles > MAX_CYCLES) begin
      fail($sformatf("plan of %0d cycles is longer than %0d", plan_cycles, MAX_CYCLES));
      end_run();
    end
  endtask

  // DRIVER
  // Fields that no visit or beat uses carry random values, and so do par_in, flip_in and the thru
  // inputs in every cycle.
  task automatic drive_cycle(input int cycle);
    int visit;

    ctl_iter = 1'b0;
    ctl_init = 1'b0;
    ctl_drain = 1'b0;
    ctl_bank = 1'($urandom());
    ctl_addr = ADDR_BITS'($urandom());
    ctl_shift = random_shift();
    if (plan_init[cycle] >= 0) begin
      visit = plan_init[cycle];
      ctl_init = 1'b1;
      ctl_bank = 1'(visit_issue[visit] % 2);
      ctl_addr = visit_addr[visit];
      ctl_shift = visit_shift[visit];
    end else if (plan_drain[cycle] >= 0) begin
      visit = plan_drain[cycle];
      ctl_drain = 1'b1;
      ctl_bank = 1'(visit_issue[visit] % 2);
      ctl_addr = visit_addr[visit];
    end

    if (plan_beat_visit[cycle] >= 0) begin
      init_valid = 1'b1;
      init_first = plan_beat[cycle] == 0;
      init_data = visit_beat[plan_beat_visit[cycle]][plan_beat[cycle]];
    end else begin
      init_valid = 1'b0;
      init_first = 1'($urandom());
      init_data = random_beat();
    end

    par_in = random_parity();
    flip_in = random_parity();
    thru_ctl_in = {random_shift(), 10'($urandom())};
    thru_init_in = {2'($urandom()), random_beat()};
    thru_dec_in = {1'($urandom()), random_beat()};
  endtask

  // CHECKS
  // At edge c: dec_valid is 1 exactly at E + 3 of a drain, with the signs of the drained visit's
  // LLRs in dec_data. From E + 4 of an init visit flip_out carries its rotated signs XOR flip_in
  // until the next init visit's E + 4, as P4 changes only for iter and init visits. The
  // feedthroughs pass their inputs unchanged.
  function automatic void check_cycle(input int cycle);
    int               drain_cycle;
    int               visit;
    logic [LANES-1:0] expected;

    drain_cycle = cycle - 3;
    visit = drain_cycle >= 0 ? plan_drain[drain_cycle] : -1;
    if (visit >= 0) begin
      expected = visit_signs(visit);
      if (dec_valid !== 1'b1) begin
        fail($sformatf("dec_valid is %b at E + 3 of the drain of visit %0d (E = %0d)", dec_valid, visit, drain_cycle));
      end else if (dec_data !== expected) begin
        fail($sformatf("drain of visit %0d: dec_data %h, expected %h, lanes %h differ", visit, dec_data, expected,
                       dec_data ^ expected));
      end else begin
        drains_seen++;
      end
    end else if (dec_valid !== 1'b0) begin
      fail($sformatf("dec_valid is %b at edge %0d, where no drain is at E + 3", dec_valid, cycle));
    end

    if (cycle >= 4 && plan_init[cycle-4] >= 0) begin
      p4_visit = plan_init[cycle-4];
    end
    if (p4_visit >= 0 && flip_out !== (visit_flips(p4_visit) ^ flip_in)) begin
      fail($sformatf("flip_out at edge %0d differs from the flips of init visit %0d in %0d bits", cycle, p4_visit,
                     $countones(flip_out ^ visit_flips(p4_visit) ^ flip_in)));
    end

    if (par_out !== par_in) begin
      fail("par_out differs from par_in");
    end
    if (thru_ctl_out !== thru_ctl_in) begin
      fail("thru_ctl_out differs from thru_ctl_in");
    end
    if (thru_init_out !== thru_init_in) begin
      fail("thru_init_out differs from thru_init_in");
    end
    if (thru_dec_out !== thru_dec_in) begin
      fail("thru_dec_out differs from thru_dec_in");
    end
  endfunction

  // RUN
  task automatic run_plan();
    build_plan();
    note($sformatf("%0d init visits over %0d cycles, %0d with gaps between beats, %0d beat starts held for a staging buffer",
                   VISITS, plan_cycles, gapped_visits, staging_waits));

    // The reset is held low for four edges, so the slice's registered copy resets its state, and
    // released after edge RESET_EDGES - 1. Edge 0 is the next one.
    repeat (RESET_EDGES) @(posedge core_clk);
    #(core_period_ns * 0.3ns);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < plan_cycles; cycle++) begin
      @(posedge core_clk);
      #(core_period_ns * 0.2ns);
      check_cycle(cycle);
      #(core_period_ns * 0.1ns);
      drive_cycle(cycle);
    end

    if (drains_seen != VISITS) begin
      fail($sformatf("%0d of %0d drains matched", drains_seen, VISITS));
    end
    note($sformatf("%0d drains matched the signs of their init beats", drains_seen));
  endtask

  initial begin
    int seed;

    error_count = 0;
    run_ended = 1'b0;
    drains_seen = 0;
    gapped_visits = 0;
    staging_waits = 0;
    plan_cycles = 0;
    p4_visit = -1;

    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ctl_iter = 1'b0;
    ctl_init = 1'b0;
    ctl_drain = 1'b0;
    ctl_bank = 1'b0;
    ctl_addr = '0;
    ctl_shift = '0;
    init_data = '0;
    init_valid = 1'b0;
    init_first = 1'b0;
    par_in = '0;
    flip_in = '0;
    thru_ctl_in = '0;
    thru_init_in = '0;
    thru_dec_in = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "init_gaps";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    fork
      begin
        #(core_period_ns * WATCHDOG_CYCLES * 1ns);
        fail($sformatf("watchdog: run %s not finished after %0d core cycles", test_name, WATCHDOG_CYCLES));
        end_run();
      end
    join_none

    note($sformatf("run %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period_ns));
    case (test_name)
      // Beats back to back, as the top's stager sends them, with the issue late enough at times
      // that the next two visits' beats wait for their staging buffers.
      "init_burst": begin
        gap_max = 0;
        lead_max = 0;
        issue_slack_max = 10;
        drain_delay_max = 6;
      end
      // Gaps of up to three cycles between the beats of a visit and before its beat 0.
      "init_gaps": begin
        gap_max = 3;
        lead_max = 2;
        issue_slack_max = 4;
        drain_delay_max = 6;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        end_run();
      end
    endcase

    run_plan();
    end_run();
  end

endmodule
