// Visit valid bits and control fields carried from P1 to P3.
module ldpc_visit_control
  import ldpc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               ctl_iter,
  input  logic                               ctl_init,
  input  logic                               ctl_drain,
  input  logic                               ctl_bank,
  input  logic [SRAM_ADDR_BITS-1:0]          ctl_addr,
  input  logic [BLOCK_ROWS*SHIFT_BITS-1:0]   ctl_shift,

  // P1
  output logic                               p1_bank,
  output logic [BLOCK_ROWS*SHIFT_BITS-1:0]   p1_shift,
  output logic                               parity_enable,    // P2 parity capture
  output logic                               read_enable,      // P2 read data capture

  // P2
  output logic                               p2_load,
  output logic                               update_enable,    // P3 word and flip capture
  output logic                               decision_enable,  // P3 decision capture

  // P3
  output logic [1:0]                         p3_write_bank,    // bit b: the visit in P3 writes bank b
  output logic                               flip_enable,      // P4 flip capture
  output logic [SRAM_ADDR_BITS-1:0]          p3_address,
  output logic [BLOCK_ROWS*SHIFT_BITS-1:0]   p3_shift,
  output logic                               p3_drain
);

  // VALID BITS
  logic p1_iter;
  logic p1_init;
  logic p1_drain;
  logic p2_iter;
  logic p2_init;
  logic p2_drain;
  logic p2_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_iter <= 1'b0;
      p1_init <= 1'b0;
      p1_drain <= 1'b0;
      p2_iter <= 1'b0;
      p2_init <= 1'b0;
      p2_drain <= 1'b0;
      p3_write_bank <= 2'b00;
      p3_drain <= 1'b0;
    end else begin
      p1_iter <= ctl_iter;
      p1_init <= ctl_init;
      p1_drain <= ctl_drain;
      p2_iter <= p1_iter;
      p2_init <= p1_init;
      p2_drain <= p1_drain;
      // The write valid is split by bank here so that the SRAM enables and address selects come straight from flops.
      p3_write_bank[0] <= (p2_iter | p2_init) & ~p2_bank;
      p3_write_bank[1] <= (p2_iter | p2_init) & p2_bank;
      p3_drain <= p2_drain;
    end
  end

  assign parity_enable = p1_iter;
  assign read_enable = p1_iter | p1_drain;
  assign p2_load = p2_init;
  assign update_enable = p2_iter | p2_init;
  assign decision_enable = p2_drain;
  assign flip_enable = p3_write_bank[0] | p3_write_bank[1];

  // P1 FIELDS
  logic                     p1_clk;
  logic [SRAM_ADDR_BITS-1:0] p1_address;

  ldpc_clock_gate u_p1_gate (
    .clk         (clk),
    .enable      (ctl_iter | ctl_init | ctl_drain),
    .test_enable (scan_en),
    .gated_clk   (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_bank <= ctl_bank;
    p1_address <= ctl_addr;
    p1_shift <= ctl_shift;
  end

  // P2 FIELDS
  logic                              p2_clk;
  logic [SRAM_ADDR_BITS-1:0]         p2_address;
  logic [BLOCK_ROWS*SHIFT_BITS-1:0]  p2_shift;

  ldpc_clock_gate u_p2_gate (
    .clk         (clk),
    .enable      (p1_iter | p1_init),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_bank <= p1_bank;
    p2_address <= p1_address;
    p2_shift <= p1_shift;
  end

  // P3 FIELDS
  logic p3_clk;

  ldpc_clock_gate u_p3_gate (
    .clk         (clk),
    .enable      (update_enable),
    .test_enable (scan_en),
    .gated_clk   (p3_clk)
  );

  always_ff @(posedge p3_clk) begin
    p3_address <= p2_address;
    p3_shift <= p2_shift;
  end

endmodule
