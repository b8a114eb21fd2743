// Visit scheduler: pass counter, per-slot frame state, pass decisions and the slice control bundles.
module ldpc_controller
  import ldpc_pkg::*;
  import ldpc_shift_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic [3:0]                         max_iterations,   // synchronized CTRL field

  // LLR STAGER
  input  logic                               frame_ready,
  output logic                               frame_take,

  // OUTPUT PACKER
  input  logic                               buffer_ready,
  output logic                               drain_claim,
  output logic [7:0]                         drain_status,
  output logic                               drain_converged,

  // PARITY STORE
  input  logic                               parity_zero,
  output logic                               issue_merge,
  output logic                               issue_clear,
  output logic                               issue_test,

  // SLICES
  output logic [SLICES-1:0][CTL_BITS-1:0]    ctl_bundle,
  output logic                               issue_init,

  output logic                               slots_busy
);

  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int VISIT_BITS = $clog2(VISITS);
  localparam int COUNT_BITS = 4;
  localparam int SEQUENCE_BITS = 3;
  localparam int SHIFT_FIELD = BLOCK_ROWS * SHIFT_BITS;
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(SLOTS - 1);
  localparam logic [VISIT_BITS-1:0] LAST_VISIT = VISIT_BITS'(VISITS - 1);
  localparam logic [VISIT_BITS-1:0] DECIDE_VISIT = VISIT_BITS'(VISITS - 4);

  // PASS POSITION
  // slot and visit name the visit that issues at the next clock edge.
  logic [SLOT_BITS-1:0]  slot;
  logic [VISIT_BITS-1:0] visit;
  logic                  pass_end;
  logic                  decide;

  logic [SLOTS-1:0]      slot_select;

  assign slot_select = SLOTS'(1) << slot;
  assign pass_end = slot == LAST_SLOT && visit == LAST_VISIT;
  assign decide = slot == '0 && visit == DECIDE_VISIT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
      visit <= '0;
    end else if (slot == LAST_SLOT) begin
      slot <= '0;
      visit <= visit == LAST_VISIT ? '0 : visit + 1'b1;
    end else begin
      slot <= slot + 1'b1;
    end
  end

  // SLOT STATE
  logic [SLOTS-1:0]                    mode_iterate;
  logic [SLOTS-1:0]                    mode_init;
  logic [SLOTS-1:0]                    mode_drain;
  logic [SLOTS-1:0]                    plan_iterate;
  logic [SLOTS-1:0]                    plan_init;
  logic [SLOTS-1:0]                    plan_drain;
  logic [SLOTS-1:0]                    occupied;
  logic [SLOTS-1:0]                    zero_seen;
  logic [SLOTS-1:0][COUNT_BITS-1:0]    iterations;
  logic [SLOTS-1:0][COUNT_BITS-1:0]    limit;
  logic [SLOTS-1:0][SEQUENCE_BITS-1:0] frame_sequence;
  logic [SEQUENCE_BITS-1:0]            next_sequence;
  logic [SEQUENCE_BITS-1:0]            drain_sequence;

  // MAX_ITER FILTER
  // The bits of the field are synchronized one by one and can change at different edges, so a new
  // value is taken only once two consecutive samples agree.
  logic [COUNT_BITS-1:0] max_iterations_last;
  logic [COUNT_BITS-1:0] max_iterations_taken;

  always_ff @(posedge clk) begin
    max_iterations_last <= max_iterations;
    if (max_iterations == max_iterations_last) begin
      max_iterations_taken <= max_iterations;
    end
  end

  // PASS DECISION
  logic [SLOTS-1:0][COUNT_BITS-1:0] iterations_after;
  logic [SLOTS-1:0]                 retired;
  logic [SLOTS-1:0]                 oldest;
  logic [SLOTS-1:0]                 drain_pick;
  logic [SLOTS-1:0]                 init_pick;
  logic [SLOTS-1:0]                 free_slot;
  logic [COUNT_BITS-1:0]            new_limit;

  always_comb begin
    for (int index = 0; index < SLOTS; index++) begin
      iterations_after[index] = iterations[index] + COUNT_BITS'(mode_iterate[index] && !zero_seen[index]);
      retired[index] = occupied[index] && (zero_seen[index] || iterations_after[index] >= limit[index]);
      oldest[index] = occupied[index] && frame_sequence[index] == drain_sequence;
      drain_pick[index] = oldest[index] && retired[index] && buffer_ready;
      free_slot[index] = !occupied[index] || drain_pick[index];
    end
  end

  // The lowest free slot takes the next staged frame.
  always_comb begin
    init_pick = '0;
    for (int index = SLOTS - 1; index >= 0; index--) begin
      if (free_slot[index] && frame_ready) begin
        init_pick = SLOTS'(1) << index;
      end
    end
  end

  assign new_limit = max_iterations_taken == '0 || max_iterations_taken > COUNT_BITS'(MAX_ITERATIONS) ? COUNT_BITS'(MAX_ITERATIONS) : max_iterations_taken;

  always_comb begin
    drain_status = '0;
    for (int index = 0; index < SLOTS; index++) begin
      if (oldest[index]) begin
        drain_status = {frame_sequence[index], iterations_after[index], zero_seen[index]};
      end
    end
  end

  assign frame_take = decide && |init_pick;
  assign drain_claim = decide && |drain_pick;

  // ZERO TEST TAGS
  logic [1:0]                  test_delay;
  logic [1:0][SLOT_BITS-1:0]   test_slot_delay;
  logic [SLOT_BITS-1:0]        issue_slot;
  logic                        zero_event;
  logic [SLOTS-1:0]            zero_select;

  assign zero_event = test_delay[1] && parity_zero;
  assign zero_select = SLOTS'(1) << test_slot_delay[1];
  assign drain_converged = zero_event && |(mode_drain & zero_select);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_delay <= '0;
    end else begin
      test_delay <= {test_delay[0], issue_test};
    end
    test_slot_delay <= {test_slot_delay[0], issue_slot};
  end

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_iterate <= '0;
      mode_init <= '0;
      mode_drain <= '0;
      plan_iterate <= '0;
      plan_init <= '0;
      plan_drain <= '0;
      occupied <= '0;
      zero_seen <= '0;
      next_sequence <= '0;
      drain_sequence <= '0;
    end else begin
      if (decide) begin
        plan_iterate <= occupied & ~retired;
        plan_init <= init_pick;
        plan_drain <= drain_pick;
        next_sequence <= next_sequence + SEQUENCE_BITS'(|init_pick);
        drain_sequence <= drain_sequence + SEQUENCE_BITS'(|drain_pick);
      end
      if (pass_end) begin
        mode_iterate <= plan_iterate;
        mode_init <= plan_init;
        mode_drain <= plan_drain;
        occupied <= plan_init | (occupied & ~plan_drain);
        zero_seen <= zero_seen & ~plan_init;
      end
      if (zero_event) begin
        zero_seen <= zero_seen | (zero_select & occupied & ~mode_drain & ~mode_init);
      end
    end
  end

  // Frame counts and limits are read only by the decision, so they change at the decision.
  always_ff @(posedge clk) begin
    if (decide) begin
      for (int index = 0; index < SLOTS; index++) begin
        if (init_pick[index]) begin
          iterations[index] <= '0;
          limit[index] <= new_limit;
          frame_sequence[index] <= next_sequence;
        end else begin
          iterations[index] <= iterations_after[index];
        end
      end
    end
  end

  assign slots_busy = |occupied;

  // VISIT CONTROL REGISTER
  logic                      next_iterate;
  logic                      next_init;
  logic                      next_drain;
  logic                      ctl_iter;
  logic                      ctl_init;
  logic                      ctl_drain;
  logic                      ctl_bank;
  logic [SRAM_ADDR_BITS-1:0] ctl_addr;

  // An iterating slot whose syndrome tested zero at visit 0 idles for the rest of the pass.
  assign next_iterate = |(mode_iterate & slot_select) && !(|(zero_seen & slot_select) && visit != '0);
  assign next_init = |(mode_init & slot_select);
  assign next_drain = |(mode_drain & slot_select);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_iter <= 1'b0;
      ctl_init <= 1'b0;
      ctl_drain <= 1'b0;
      issue_clear <= 1'b0;
      issue_test <= 1'b0;
    end else begin
      ctl_iter <= next_iterate;
      ctl_init <= next_init;
      ctl_drain <= next_drain;
      issue_clear <= next_init && visit == '0;
      issue_test <= visit == '0;
    end
    ctl_bank <= slot[0] ^ visit[0];
    ctl_addr <= SRAM_ADDR_BITS'(slot) * SRAM_ADDR_BITS'(12) + SRAM_ADDR_BITS'(visit >> 1);
    issue_slot <= slot;
  end

  assign issue_merge = ctl_iter | ctl_init;
  assign issue_init = ctl_init;

  // SHIFT REGISTERS
  // A new visit index starts with slot 0, so the shifts load only then.
  logic shift_clk;

  ldpc_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (slot == '0),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic [SHIFT_FIELD-1:0] shifts;
    logic [SHIFT_FIELD-1:0] table_shifts;

    always_comb begin
      table_shifts = '0;
      for (int index = 0; index < VISITS; index++) begin
        if (visit == VISIT_BITS'(index)) begin
          for (int row = 0; row < BLOCK_ROWS; row++) begin
            table_shifts[row*SHIFT_BITS +: SHIFT_BITS] = SHIFT[row][SLICES*index + slice];
          end
        end
      end
    end

    always_ff @(posedge shift_clk) begin
      shifts <= table_shifts;
    end

    assign ctl_bundle[slice] = {shifts, ctl_addr, ctl_bank, ctl_drain, ctl_init, ctl_iter};
  end

endmodule
