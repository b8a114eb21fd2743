// Short core resets at the edges that serve a counter read or take an LLR beat, on the routed netlist with delays.
module ldpc_counter_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] FRAMING_ERRORS = 12'h020;
  localparam int FIRST_ERRORS = 256;
  localparam int MORE_ERRORS = 255;
  localparam logic [31:0] STALE = 32'h0000_0100;
  localparam logic [31:0] COUNT = 32'h0000_01FF;
  localparam int RESET_PS = 2200;
  localparam int READ_TIMEOUT = 200;

  // The hold register takes 0x100 from a first read and the counter stands at 0x1FF at the timed
  // read, so a hold register loaded in part shows bits of both, never 0, and a hold register not
  // loaded at all shows 0x100. Neither is a value that the read may return. The simulator's timing
  // checks report any register that the reset reaches inside its setup or hold window, and the
  // make rule fails on those of the registers without reset.

  // CLOCKS
  // apb_clk rises half a core_clk period after core_clk, so the request is not near a core edge.
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  always #0.5 core_clk = !core_clk;
  always #5.0 apb_clk = !apb_clk;

  // DUT PORTS
  logic         rst_core_n = 1'b0;
  logic         rst_apb_n = 1'b0;
  logic [255:0] llr_data = '0;
  logic         llr_first = 1'b0;
  logic         llr_valid = 1'b0;
  logic         llr_ready;
  logic [63:0]  pay_data;
  logic         pay_first;
  logic         pay_last;
  logic [7:0]   pay_status;
  logic         pay_valid;
  logic         pay_ready = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [20:0]  scan_in = '0;
  logic [20:0]  scan_out;

  ldpc_decoder dut (.*);

  // STIMULUS
  // Inputs change 1 ns after their clock's edge, inside the ports' input budgets.
  task automatic framing_errors(input int count);
    int taken = 0;
    @(posedge core_clk);
    #0.2;
    llr_first = 1'b0;
    llr_valid = 1'b1;
    while (taken < count) begin
      @(posedge core_clk);
      if (llr_ready === 1'b1) taken++;
      #0.2;
      if (taken == count) llr_valid = 1'b0;
    end
  endtask

  // Drives the setup phase and returns at the edge that ends it; apb_read_end finishes the access.
  task automatic apb_read_start(input logic [11:0] address);
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge apb_clk);
  endtask

  task automatic apb_read_end(output logic [31:0] data, output logic error, output logic done);
    int cycles = 0;
    #1;
    apb_penable = 1'b1;
    done = 1'b0;
    while (!done && cycles < READ_TIMEOUT) begin
      @(posedge apb_clk);
      cycles++;
      if (apb_pready === 1'b1) begin
        data = apb_prdata;
        error = apb_pslverr;
        done = 1'b1;
      end
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // TRIAL
  // The core reset falls offset_ps after the apb_clk edge that raises the request and stays low
  // for two core_clk edges. Returns the outcome: 0 the count before the reset, 1 an error, 2 the
  // count since the release (0, as no event follows it), 3 anything else.
  int failures = 0;
  int trials = 0;
  int outcome_count[4];

  function automatic string outcome_name(int outcome);
    case (outcome)
      0: return "before";
      1: return "error";
      2: return "since";
      default: return "mixture";
    endcase
  endfunction

  task automatic trial(input int offset_ps, output int outcome);
    logic [31:0] data;
    logic        error;
    logic        done;

    framing_errors(FIRST_ERRORS);
    repeat (4) @(posedge core_clk);
    apb_read_start(FRAMING_ERRORS);
    apb_read_end(data, error, done);
    if (!done || error !== 1'b0 || data !== STALE) begin
      $display("FAIL setup read at offset %0d ps: done %0b pslverr %b prdata 0x%08h", offset_ps, done, error, data);
      failures++;
    end
    framing_errors(MORE_ERRORS);
    repeat (4) @(posedge core_clk);

    apb_read_start(FRAMING_ERRORS);
    fork
      begin
        #(offset_ps * 1ps);
        rst_core_n = 1'b0;
        #(RESET_PS * 1ps);
        rst_core_n = 1'b1;
      end
      apb_read_end(data, error, done);
    join

    if (!done) outcome = 4;
    else if (error === 1'b0 && data === COUNT) outcome = 0;
    else if (error === 1'b1 && data === '0) outcome = 1;
    else if (error === 1'b0 && data === '0) outcome = 2;
    else outcome = 3;
    trials++;
    if (outcome > 2) begin
      failures++;
      $display("FAIL offset %0d ps: %s, pslverr %b prdata 0x%08h", offset_ps, done ? "mixture" : "no completion",
               error, data);
    end else begin
      outcome_count[outcome]++;
    end
    // The core domain is out of reset and its status has reached apb_clk before the next trial.
    repeat (4) @(posedge apb_clk);
  endtask

  // BEAT TRIAL
  // A frame's beats are offered in every cycle while a short core reset falls offset_ps after a
  // core_clk edge, so the reset meets the edge that takes a beat into the LLR stager's write stage.
  task automatic beat_trial(input int offset_ps);
    @(posedge core_clk);
    #0.2;
    llr_first = 1'b1;
    llr_valid = 1'b1;
    do @(posedge core_clk); while (llr_ready !== 1'b1);
    #0.2;
    llr_first = 1'b0;
    repeat (3) @(posedge core_clk);
    #(offset_ps * 1ps);
    rst_core_n = 1'b0;
    #(RESET_PS * 1ps);
    rst_core_n = 1'b1;
    repeat (6) @(posedge core_clk);
    #0.2;
    llr_valid = 1'b0;
    repeat (2) @(posedge core_clk);
  endtask

  // SWEEP
  // A coarse sweep finds the offsets at which the outcome changes, and each change is swept again
  // in fine steps, where the reset reaches the serving edge.
  int coarse_ps = 100;
  int fine_ps = 2;
  int last_ps = 6000;
  int beat_ps = 5;
  int beat_trials = 0;

  initial begin
    int outcomes[$];
    int offsets[$];
    int outcome;

    void'($value$plusargs("coarse_ps=%d", coarse_ps));
    void'($value$plusargs("fine_ps=%d", fine_ps));
    void'($value$plusargs("last_ps=%d", last_ps));
    void'($value$plusargs("beat_ps=%d", beat_ps));
    repeat (4) @(posedge apb_clk);
    #1;
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    $display("sweep starts at %0d ps", longint'($realtime * 1000));

    for (int offset = 0; offset <= last_ps; offset += coarse_ps) begin
      trial(offset, outcome);
      offsets.push_back(offset);
      outcomes.push_back(outcome);
    end
    for (int index = 1; index < offsets.size(); index++) begin
      if (outcomes[index] != outcomes[index - 1]) begin
        $display("outcome changes between %0d and %0d ps: %s to %s", offsets[index - 1], offsets[index],
                 outcome_name(outcomes[index - 1]), outcome_name(outcomes[index]));
        for (int offset = offsets[index - 1] + fine_ps; offset < offsets[index]; offset += fine_ps) begin
          trial(offset, outcome);
        end
      end
    end

    for (int offset = 0; offset < 1000; offset += beat_ps) begin
      beat_trial(offset);
      beat_trials++;
    end
    repeat (4) @(posedge apb_clk);

    $display("%0d beat trials", beat_trials);
    $display("%0d trials: %0d before the reset, %0d errors, %0d since the release, %0d failures", trials,
             outcome_count[0], outcome_count[1], outcome_count[2], failures);
    if (failures == 0 && outcome_count[0] > 0 && outcome_count[1] + outcome_count[2] > 0) begin
      $display("PASS counter read across a core reset");
    end else begin
      if (failures == 0) $display("FAIL the sweep did not cross the serving edge");
      $display("FAIL counter read across a core reset");
    end
    $finish;
  end

endmodule
