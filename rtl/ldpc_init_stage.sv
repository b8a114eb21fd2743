// Two-visit staging buffer for the LLR beats of init visits.
module ldpc_init_stage
  import ldpc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [INIT_BEAT_BITS-1:0]    init_data,
  input  logic                         init_valid,
  input  logic                         init_first,

  input  logic                         consume,    // init visit in P2, buffer freed at E+3
  output logic [LANES*LLR_BITS-1:0]    llr         // older full buffer
);

  localparam int BUFFERS = 2;
  localparam int BEAT_BITS = $clog2(INIT_BEATS);

  // FILL STATE
  logic                          write_buffer;
  logic                          read_buffer;
  logic [BEAT_BITS-1:0]         next_beat;
  logic [BEAT_BITS-1:0]         beat;

  assign beat = init_first ? '0 : next_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_buffer <= 1'b0;
      read_buffer <= 1'b0;
      next_beat <= '0;
    end else begin
      if (init_valid) begin
        next_beat <= beat + 1'b1;
      end
      if (init_valid && beat == BEAT_BITS'(INIT_BEATS - 1)) begin
        write_buffer <= ~write_buffer;
      end
      if (consume) begin
        read_buffer <= ~read_buffer;
      end
    end
  end

  // BEAT STORAGE
  for (genvar position = 0; position < INIT_BEATS; position++) begin : g_beat
    for (genvar index = 0; index < BUFFERS; index++) begin : g_buffer
      logic                      beat_clk;
      logic [INIT_BEAT_BITS-1:0] stored;

      ldpc_clock_gate u_gate (
        .clk         (clk),
        .enable      (init_valid && write_buffer == index[0] && beat == BEAT_BITS'(position)),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        stored <= init_data;
      end
    end

    assign llr[position*INIT_BEAT_BITS +: INIT_BEAT_BITS] = read_buffer ? g_buffer[1].stored : g_buffer[0].stored;
  end

endmodule
