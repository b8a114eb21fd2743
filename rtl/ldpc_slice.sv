// Variable-node slice: 128 update lanes with their accumulator SRAMs and cyclic shifters.
module ldpc_slice
  import ldpc_pkg::*;
(
  // CLOCK, RESET, SCAN
  input  logic                         core_clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,

  // PARITY AND FLIPS
  input  logic [PARITY_BITS-1:0]       par_in,      // inner edge
  output logic [PARITY_BITS-1:0]       par_out,     // outer edge
  input  logic [PARITY_BITS-1:0]       flip_in,     // outer edge
  output logic [PARITY_BITS-1:0]       flip_out,    // inner edge

  // VISIT CONTROL
  input  logic                         ctl_iter,
  input  logic                         ctl_init,
  input  logic                         ctl_drain,
  input  logic                         ctl_bank,
  input  logic [SRAM_ADDR_BITS-1:0]    ctl_addr,
  input  logic [BLOCK_ROWS*SHIFT_BITS-1:0] ctl_shift,

  // LLR BEATS
  input  logic [INIT_BEAT_BITS-1:0]    init_data,
  input  logic                         init_valid,
  input  logic                         init_first,

  // DECISIONS
  output logic [LANES-1:0]             dec_data,
  output logic                         dec_valid,

  // NEIGHBOUR TRAFFIC
  input  logic [CTL_BITS-1:0]          thru_ctl_in,    // inner edge
  output logic [CTL_BITS-1:0]          thru_ctl_out,   // outer edge
  input  logic [INIT_BITS-1:0]         thru_init_in,   // inner edge
  output logic [INIT_BITS-1:0]         thru_init_out,  // outer edge
  input  logic [DEC_BITS-1:0]          thru_dec_in,    // outer edge
  output logic [DEC_BITS-1:0]          thru_dec_out    // inner edge
);

  // FEEDTHROUGH
  assign par_out = par_in;
  assign thru_ctl_out = thru_ctl_in;
  assign thru_init_out = thru_init_in;
  assign thru_dec_out = thru_dec_in;

  // SCAN PLACEHOLDER
  // Chains are stitched after placement; until then the outputs are tied low.
  assign scan_out = '0;

endmodule
