// One variable lane: six-check vote, saturating accumulator update and flip, or the LLR load.
module ldpc_update_lane
  import ldpc_pkg::*;
(
  input  logic [BLOCK_ROWS-1:0] parity,     // check parities seen by this variable
  input  logic [WORD_BITS-1:0]  word_in,    // {sent, acc} read from the SRAM
  input  logic [LLR_BITS-1:0]   llr,
  input  logic                  load,       // init visit
  output logic [ACC_BITS-1:0]   acc_out,    // sent' is its sign bit
  output logic                  flip
);

  logic                sent;
  logic [ACC_BITS-1:0] acc;

  assign sent = word_in[WORD_BITS-1];
  assign acc = word_in[ACC_BITS-1:0];

  // VOTE
  logic [BLOCK_ROWS-1:0] disagree;
  logic [2:0]            disagree_count;

  assign disagree = parity ^ {BLOCK_ROWS{sent}};

  always_comb begin
    disagree_count = '0;
    for (int row = 0; row < BLOCK_ROWS; row++) begin
      disagree_count = disagree_count + 3'(disagree[row]);
    end
  end

  // ACCUMULATE AND SATURATE
  // The sum is one bit wider than acc; bits [7:6] = 01 or 10 mark an overflow past +63 or -64.
  logic [ACC_BITS:0]   sum;
  logic [ACC_BITS-1:0] acc_next;

  assign sum = {acc[ACC_BITS-1], acc} + (ACC_BITS+1)'(BLOCK_ROWS) - {4'b0, disagree_count, 1'b0};

  always_comb begin
    case (sum[ACC_BITS:ACC_BITS-1])
      2'b01:   acc_next = {1'b0, {(ACC_BITS-1){1'b1}}};
      2'b10:   acc_next = {1'b1, {(ACC_BITS-1){1'b0}}};
      default: acc_next = sum[ACC_BITS-1:0];
    endcase
  end

  // LLR LOAD
  logic [ACC_BITS-1:0] acc_load;

  assign acc_load = {llr[LLR_BITS-1], llr, {LLR_SCALE_SHIFT{1'b0}}};

  // RESULT
  always_comb begin
    if (load) begin
      acc_out = acc_load;
      flip = acc_load[ACC_BITS-1];
    end else begin
      acc_out = acc_next;
      flip = acc_next[ACC_BITS-1] ^ sent;
    end
  end

endmodule
