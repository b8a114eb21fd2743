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

  // VISIT CONTROL
  logic                                 p1_bank;
  logic [BLOCK_ROWS*SHIFT_BITS-1:0]     p1_shift;
  logic                                 parity_enable;
  logic                                 read_enable;
  logic                                 p2_load;
  logic                                 update_enable;
  logic                                 decision_enable;
  logic [1:0]                           p3_write_bank;
  logic                                 flip_enable;
  logic [SRAM_ADDR_BITS-1:0]            p3_address;
  logic [BLOCK_ROWS*SHIFT_BITS-1:0]     p3_shift;

  // RESET RETIMING
  // The top's reset synchronizer feeds four slices across the strip, so each slice registers
  // rst_n once at its pin and resets its own state from that copy one cycle later.
  logic slice_rst_n;

  always_ff @(posedge core_clk) begin
    slice_rst_n <= rst_n;
  end

  ldpc_visit_control u_control (
    .clk             (core_clk),
    .rst_n           (slice_rst_n),
    .scan_en         (scan_en),
    .ctl_iter        (ctl_iter),
    .ctl_init        (ctl_init),
    .ctl_drain       (ctl_drain),
    .ctl_bank        (ctl_bank),
    .ctl_addr        (ctl_addr),
    .ctl_shift       (ctl_shift),
    .p1_bank         (p1_bank),
    .p1_shift        (p1_shift),
    .parity_enable   (parity_enable),
    .read_enable     (read_enable),
    .p2_load         (p2_load),
    .update_enable   (update_enable),
    .decision_enable (decision_enable),
    .p3_write_bank   (p3_write_bank),
    .flip_enable     (flip_enable),
    .p3_address      (p3_address),
    .p3_shift        (p3_shift),
    .p3_drain        (dec_valid)
  );

  // LLR STAGING
  logic [LANES*LLR_BITS-1:0] staged_llr;

  ldpc_init_stage u_init_stage (
    .clk        (core_clk),
    .rst_n      (slice_rst_n),
    .scan_en    (scan_en),
    .init_data  (init_data),
    .init_valid (init_valid),
    .init_first (init_first),
    .consume    (p2_load),
    .llr        (staged_llr)
  );

  // P1 PARITY AND INVERSE SHIFT
  // Only iteration visits use the parity, so this bank is gated by ctl_iter alone.
  logic [PARITY_BITS-1:0] parity_rotated;

  for (genvar row = 0; row < BLOCK_ROWS; row++) begin : g_inverse
    logic                 row_clk;
    logic [CIRCULANT-1:0] p1_parity;

    ldpc_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (ctl_iter),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      p1_parity <= par_in[row*CIRCULANT +: CIRCULANT];
    end

    ldpc_cyclic_shift #(
      .INVERSE (1'b1)
    ) u_shift (
      .data_in  (p1_parity),
      .amount   (p1_shift[row*SHIFT_BITS +: SHIFT_BITS]),
      .data_out (parity_rotated[row*CIRCULANT +: CIRCULANT])
    );
  end

  // LANE GROUPS
  logic [LANES-1:0] p3_flip;

  for (genvar group = 0; group < SRAMS_PER_BANK; group++) begin : g_group
    logic [BLOCK_ROWS*LANES_PER_SRAM-1:0] group_parity;

    for (genvar row = 0; row < BLOCK_ROWS; row++) begin : g_row
      assign group_parity[row*LANES_PER_SRAM +: LANES_PER_SRAM] =
        parity_rotated[row*CIRCULANT+group*LANES_PER_SRAM +: LANES_PER_SRAM];
    end
  end

  ldpc_lane_group u_group0 (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .read_request    (ctl_iter | ctl_drain),
    .read_bank       (ctl_bank),
    .read_address    (ctl_addr),
    .p1_bank         (p1_bank),
    .parity_enable   (parity_enable),
    .read_enable     (read_enable),
    .parity_rotated  (g_group[0].group_parity),
    .update_enable   (update_enable),
    .decision_enable (decision_enable),
    .p2_load         (p2_load),
    .llr             (staged_llr[0*LANES_PER_SRAM*LLR_BITS +: LANES_PER_SRAM*LLR_BITS]),
    .p3_write_bank   (p3_write_bank),
    .p3_address      (p3_address),
    .p3_flip         (p3_flip[0*LANES_PER_SRAM +: LANES_PER_SRAM]),
    .p3_decision     (dec_data[0*LANES_PER_SRAM +: LANES_PER_SRAM])
  );

  ldpc_lane_group u_group1 (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .read_request    (ctl_iter | ctl_drain),
    .read_bank       (ctl_bank),
    .read_address    (ctl_addr),
    .p1_bank         (p1_bank),
    .parity_enable   (parity_enable),
    .read_enable     (read_enable),
    .parity_rotated  (g_group[1].group_parity),
    .update_enable   (update_enable),
    .decision_enable (decision_enable),
    .p2_load         (p2_load),
    .llr             (staged_llr[1*LANES_PER_SRAM*LLR_BITS +: LANES_PER_SRAM*LLR_BITS]),
    .p3_write_bank   (p3_write_bank),
    .p3_address      (p3_address),
    .p3_flip         (p3_flip[1*LANES_PER_SRAM +: LANES_PER_SRAM]),
    .p3_decision     (dec_data[1*LANES_PER_SRAM +: LANES_PER_SRAM])
  );

  ldpc_lane_group u_group2 (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .read_request    (ctl_iter | ctl_drain),
    .read_bank       (ctl_bank),
    .read_address    (ctl_addr),
    .p1_bank         (p1_bank),
    .parity_enable   (parity_enable),
    .read_enable     (read_enable),
    .parity_rotated  (g_group[2].group_parity),
    .update_enable   (update_enable),
    .decision_enable (decision_enable),
    .p2_load         (p2_load),
    .llr             (staged_llr[2*LANES_PER_SRAM*LLR_BITS +: LANES_PER_SRAM*LLR_BITS]),
    .p3_write_bank   (p3_write_bank),
    .p3_address      (p3_address),
    .p3_flip         (p3_flip[2*LANES_PER_SRAM +: LANES_PER_SRAM]),
    .p3_decision     (dec_data[2*LANES_PER_SRAM +: LANES_PER_SRAM])
  );

  ldpc_lane_group u_group3 (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .read_request    (ctl_iter | ctl_drain),
    .read_bank       (ctl_bank),
    .read_address    (ctl_addr),
    .p1_bank         (p1_bank),
    .parity_enable   (parity_enable),
    .read_enable     (read_enable),
    .parity_rotated  (g_group[3].group_parity),
    .update_enable   (update_enable),
    .decision_enable (decision_enable),
    .p2_load         (p2_load),
    .llr             (staged_llr[3*LANES_PER_SRAM*LLR_BITS +: LANES_PER_SRAM*LLR_BITS]),
    .p3_write_bank   (p3_write_bank),
    .p3_address      (p3_address),
    .p3_flip         (p3_flip[3*LANES_PER_SRAM +: LANES_PER_SRAM]),
    .p3_decision     (dec_data[3*LANES_PER_SRAM +: LANES_PER_SRAM])
  );

  // P4 FORWARD SHIFT
  for (genvar row = 0; row < BLOCK_ROWS; row++) begin : g_forward
    logic                 row_clk;
    logic [CIRCULANT-1:0] row_flip;
    logic [CIRCULANT-1:0] p4_flip;

    ldpc_cyclic_shift #(
      .INVERSE (1'b0)
    ) u_shift (
      .data_in  (p3_flip),
      .amount   (p3_shift[row*SHIFT_BITS +: SHIFT_BITS]),
      .data_out (row_flip)
    );

    ldpc_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (flip_enable),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      p4_flip <= row_flip;
    end

    assign flip_out[row*CIRCULANT +: CIRCULANT] = p4_flip ^ flip_in[row*CIRCULANT +: CIRCULANT];
  end

endmodule
