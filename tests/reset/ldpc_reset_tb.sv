// Four-state reset check: no control output of the decoder is unknown once both resets are released.
module ldpc_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_APB_CYCLES = 4;
  localparam int CHECK_CORE_CYCLES = 200;

  // CLOCKS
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

  // CONTROL OUTPUTS
  // Data outputs (pay_data, pay_status, apb_prdata) are only read while their handshake says so,
  // so an unknown value there is legal. The signals below are acted on in every cycle.
  logic [26:0] control;
  assign control = {llr_ready, pay_valid, pay_first, pay_last, apb_pready, apb_pslverr, scan_out};

  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(llr_ready))   names = {names, " llr_ready"};
    if ($isunknown(pay_valid))   names = {names, " pay_valid"};
    if ($isunknown(pay_first))   names = {names, " pay_first"};
    if ($isunknown(pay_last))    names = {names, " pay_last"};
    if ($isunknown(apb_pready))  names = {names, " apb_pready"};
    if ($isunknown(apb_pslverr)) names = {names, " apb_pslverr"};
    for (int index = 0; index < 21; index++) begin
      if ($isunknown(scan_out[index])) names = {names, $sformatf(" scan_out[%0d]", index)};
    end
    return names;
  endfunction

  // SEQUENCE
  int failures = 0;

  initial begin
    repeat (RESET_APB_CYCLES) @(posedge apb_clk);
    @(negedge apb_clk);
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    $timeformat(-9, 1, " ns", 0);
    $display("resets released at %0t", $time);

    // Both synchronizers need two edges of their clock; three APB edges cover both.
    repeat (3) @(posedge apb_clk);

    repeat (CHECK_CORE_CYCLES) begin
      @(negedge core_clk);
      if ($isunknown(control)) begin
        failures++;
        if (failures <= 10) $display("unknown at %0t:%s", $time, unknown_outputs());
      end
    end

    if (failures == 0) begin
      $display("PASS reset: %0d control outputs known for %0d core cycles after reset", $bits(control), CHECK_CORE_CYCLES);
      $finish;
    end
    $display("FAIL reset: control outputs unknown in %0d of %0d core cycles after reset", failures, CHECK_CORE_CYCLES);
    $fatal(1, "reset check failed");
  end

endmodule
