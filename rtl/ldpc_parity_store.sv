// Check-parity store: a ring of five slot entries whose head feeds the slices.
module ldpc_parity_store
  import ldpc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // VISIT TAGS, ALIGNED WITH THE CONTROL REGISTER
  input  logic                   issue_merge,   // visit returns flips (iter or init)
  input  logic                   issue_clear,   // init visit 0
  input  logic                   issue_test,    // visit 0, head holds the syndrome

  // FLIP BUSES
  input  logic [PARITY_BITS-1:0] west_flips,
  input  logic [PARITY_BITS-1:0] east_flips,

  output logic [PARITY_BITS-1:0] parity,
  output logic                   parity_zero
);

  localparam int ENTRIES = SLOTS;
  localparam int RETURN_DELAY = 4;
  localparam int GROUP_BITS = 16;
  localparam int GROUPS = PARITY_BITS / GROUP_BITS;

  // RETURN TAGS
  // The tags of a visit reach the end of this chain in the cycle its P4 flips are on the buses.
  logic [RETURN_DELAY-1:0] merge_delay;
  logic [RETURN_DELAY-1:0] clear_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_delay <= '0;
      clear_delay <= '0;
    end else begin
      merge_delay <= {merge_delay[RETURN_DELAY-2:0], issue_merge};
      clear_delay <= {clear_delay[RETURN_DELAY-2:0], issue_clear};
    end
  end

  // RING
  // The entry is cleared when the flips of init visit 0 return, not when that visit issues,
  // because the head at visit 0 still carries the previous frame's syndrome for its zero test.
  logic [PARITY_BITS-1:0] ring [1:ENTRIES-1];
  logic [PARITY_BITS-1:0] returned_flips;
  logic [PARITY_BITS-1:0] base;

  assign returned_flips = merge_delay[RETURN_DELAY-1] ? west_flips ^ east_flips : '0;
  assign base = clear_delay[RETURN_DELAY-1] ? '0 : ring[ENTRIES-1];

  always_ff @(posedge clk) begin
    parity <= base ^ returned_flips;
    ring[1] <= parity;
    for (int entry = 2; entry < ENTRIES; entry++) begin
      ring[entry] <= ring[entry-1];
    end
  end

  // ZERO TEST
  logic               test_clk;
  logic [GROUPS-1:0]  group_nonzero;

  ldpc_clock_gate u_test_gate (
    .clk         (clk),
    .enable      (issue_test),
    .test_enable (scan_en),
    .gated_clk   (test_clk)
  );

  always_ff @(posedge test_clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_nonzero[group] <= |parity[group*GROUP_BITS +: GROUP_BITS];
    end
  end

  always_ff @(posedge clk) begin
    parity_zero <= ~|group_nonzero;
  end

endmodule
