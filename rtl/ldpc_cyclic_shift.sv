// Cyclic rotation of one 128-bit circulant by a 7-bit amount.
module ldpc_cyclic_shift
  import ldpc_pkg::*;
#(
  parameter bit INVERSE = 1'b0  // 0: out[k] = in[k + amount], 1: out[k] = in[k - amount]
) (
  input  logic [CIRCULANT-1:0]  data_in,
  input  logic [SHIFT_BITS-1:0] amount,
  output logic [CIRCULANT-1:0]  data_out
);

  logic [CIRCULANT-1:0] level_data [0:SHIFT_BITS];

  assign level_data[0] = data_in;

  // ROTATE LEVELS
  for (genvar level = 0; level < SHIFT_BITS; level++) begin : g_level
    localparam int STEP = 2 ** level;

    logic [CIRCULANT-1:0] rotated;

    if (INVERSE) begin : g_up
      assign rotated = {level_data[level][CIRCULANT-STEP-1:0], level_data[level][CIRCULANT-1:CIRCULANT-STEP]};
    end else begin : g_down
      assign rotated = {level_data[level][STEP-1:0], level_data[level][CIRCULANT-1:STEP]};
    end

    assign level_data[level+1] = amount[level] ? rotated : level_data[level];
  end

  assign data_out = level_data[SHIFT_BITS];

endmodule
