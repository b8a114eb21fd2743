// Thirty-two update lanes with their two accumulator SRAMs and stage registers.
module ldpc_lane_group
  import ldpc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   scan_en,

  // SRAM READ (E+1)
  input  logic                                   read_request,   // iter or drain, from the ports
  input  logic                                   read_bank,
  input  logic [SRAM_ADDR_BITS-1:0]              read_address,

  // P2 CAPTURE
  input  logic                                   p1_bank,
  input  logic                                   parity_enable,
  input  logic                                   read_enable,
  input  logic [BLOCK_ROWS*LANES_PER_SRAM-1:0]   parity_rotated,  // row r in [32r+31:32r]

  // P3 CAPTURE
  input  logic                                   update_enable,
  input  logic                                   decision_enable,
  input  logic                                   p2_load,
  input  logic [LANES_PER_SRAM*LLR_BITS-1:0]     llr,

  // SRAM WRITE (E+4)
  input  logic [1:0]                             p3_write_bank,
  input  logic [SRAM_ADDR_BITS-1:0]              p3_address,

  output logic [LANES_PER_SRAM-1:0]              p3_flip,
  output logic [LANES_PER_SRAM-1:0]              p3_decision
);

  localparam int GROUP_WORD = LANES_PER_SRAM * WORD_BITS;

  // SRAM BANKS
  logic [GROUP_WORD-1:0] write_word;
  logic [GROUP_WORD-1:0] bank0_read_word;
  logic [GROUP_WORD-1:0] bank1_read_word;
  logic                  bank0_write;
  logic                  bank1_write;
  logic                  bank0_read;
  logic                  bank1_read;

  assign bank0_write = p3_write_bank[0];
  assign bank1_write = p3_write_bank[1];
  assign bank0_read = read_request & ~read_bank;
  assign bank1_read = read_request & read_bank;

  ldpc_sram u_bank0 (
    .clk          (clk),
    .chip_enable  (bank0_read | bank0_write),
    .write_enable (bank0_write),
    .address      (bank0_write ? p3_address : read_address),
    .write_data   (write_word),
    .read_data    (bank0_read_word)
  );

  ldpc_sram u_bank1 (
    .clk          (clk),
    .chip_enable  (bank1_read | bank1_write),
    .write_enable (bank1_write),
    .address      (bank1_write ? p3_address : read_address),
    .write_data   (write_word),
    .read_data    (bank1_read_word)
  );

  // P2 REGISTERS
  logic                  parity_clk;
  logic                  read_clk;
  logic [GROUP_WORD-1:0] p2_word;
  logic [BLOCK_ROWS*LANES_PER_SRAM-1:0] p2_parity;

  ldpc_clock_gate u_parity_gate (
    .clk         (clk),
    .enable      (parity_enable),
    .test_enable (scan_en),
    .gated_clk   (parity_clk)
  );

  ldpc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge parity_clk) begin
    p2_parity <= parity_rotated;
  end

  always_ff @(posedge read_clk) begin
    p2_word <= p1_bank ? bank1_read_word : bank0_read_word;
  end

  // UPDATE LANES
  logic [LANES_PER_SRAM*ACC_BITS-1:0] lane_acc;
  logic [LANES_PER_SRAM-1:0] lane_flip;
  logic [LANES_PER_SRAM-1:0] lane_sent;

  for (genvar lane = 0; lane < LANES_PER_SRAM; lane++) begin : g_lane
    logic [BLOCK_ROWS-1:0] lane_parity;

    for (genvar row = 0; row < BLOCK_ROWS; row++) begin : g_row
      assign lane_parity[row] = p2_parity[row*LANES_PER_SRAM+lane];
    end

    assign lane_sent[lane] = p2_word[lane*WORD_BITS+WORD_BITS-1];

    ldpc_update_lane u_lane (
      .parity   (lane_parity),
      .word_in  (p2_word[lane*WORD_BITS +: WORD_BITS]),
      .llr      (llr[lane*LLR_BITS +: LLR_BITS]),
      .load     (p2_load),
      .acc_out  (lane_acc[lane*ACC_BITS +: ACC_BITS]),
      .flip     (lane_flip[lane])
    );
  end

  // P3 REGISTERS
  logic                               update_clk;
  logic                               decision_clk;
  logic [LANES_PER_SRAM*ACC_BITS-1:0] p3_acc;

  ldpc_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (update_enable),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  ldpc_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (decision_enable),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge update_clk) begin
    p3_acc <= lane_acc;
    p3_flip <= lane_flip;
  end

  always_ff @(posedge decision_clk) begin
    p3_decision <= lane_sent;
  end

  // WRITE WORD
  // The stored sent bit is always the sign of the new acc, so it is taken from the acc register.
  for (genvar lane = 0; lane < LANES_PER_SRAM; lane++) begin : g_word
    assign write_word[lane*WORD_BITS +: WORD_BITS] = {p3_acc[lane*ACC_BITS+ACC_BITS-1], p3_acc[lane*ACC_BITS +: ACC_BITS]};
  end

endmodule
