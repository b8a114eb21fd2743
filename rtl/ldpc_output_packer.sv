// Output packer: writes drained decisions into two frame buffers and streams them as payload beats.
module ldpc_output_packer
  import ldpc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // DRAIN DECISIONS, COLUMNS 4J TO 4J+3
  input  logic [SLICES-1:0][LANES-1:0] dec_data,
  input  logic                  dec_valid,

  // CONTROLLER
  output logic                  buffer_ready,
  input  logic                  drain_claim,
  input  logic [7:0]            drain_status,
  input  logic                  drain_converged,

  // PAYLOAD PORT
  output logic [63:0]           pay_data,
  output logic                  pay_first,
  output logic                  pay_last,
  output logic [7:0]            pay_status,
  output logic                  pay_valid,
  input  logic                  pay_ready,

  // EVENTS AND STATUS
  output logic                  frame_sent,
  output logic                  frame_unconverged,
  output logic [3:0]            frame_iterations,
  output logic                  buffers_busy
);

  localparam int BUFFERS = 2;
  localparam int VISIT_BITS = $clog2(VISITS);
  localparam int FRAME_WORDS = PAYLOAD_COLUMNS / 2;
  localparam int BEAT_BITS = 64;
  localparam int WORD_BEATS = SRAM_WIDTH / BEAT_BITS;
  localparam int FRAME_BEATS = FRAME_WORDS * WORD_BEATS;
  localparam int BEAT_COUNT_BITS = $clog2(FRAME_BEATS);
  localparam logic [VISIT_BITS-1:0] LAST_VISIT = VISIT_BITS'(VISITS - 1);
  localparam logic [VISIT_BITS-1:0] LAST_WORD_VISIT = VISIT_BITS'(FRAME_WORDS / 2);

  // BUFFER CLAIMS
  logic                          claim_buffer;
  logic [BUFFERS-1:0]            claimed;
  logic [BUFFERS-1:0][7:0]       status;
  logic [BUFFERS-1:0][SRAM_ADDR_BITS-1:0] written;
  logic                          read_buffer;
  logic                          frame_end;
  logic                          word_write;
  logic                          write_buffer;

  assign buffer_ready = !claimed[claim_buffer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_buffer <= 1'b0;
      claimed <= '0;
    end else begin
      if (drain_claim) begin
        claimed[claim_buffer] <= 1'b1;
        claim_buffer <= ~claim_buffer;
      end
      if (frame_end) begin
        claimed[read_buffer] <= 1'b0;
      end
    end
  end

  // A maximum-iteration frame learns its converged bit from the zero test of its drain pass.
  always_ff @(posedge clk) begin
    if (drain_claim) begin
      status[claim_buffer] <= drain_status;
      written[claim_buffer] <= '0;
    end
    if (drain_converged) begin
      status[~claim_buffer][0] <= 1'b1;
    end
    if (word_write) begin
      written[write_buffer] <= written[write_buffer] + 1'b1;
    end
  end

  // DECISION STAGING
  // Visit j stages four columns, then writes word 2j and word 2j+1 on the next two edges.
  logic [VISIT_BITS-1:0]      drain_visit;
  logic [VISIT_BITS-1:0]      staged_visit;
  logic                       stage_enable;
  logic                       stage_clk;
  logic [2*SRAM_WIDTH-1:0]    staged;
  logic                       lower_pending;
  logic                       upper_pending;
  logic [SRAM_ADDR_BITS-1:0]  write_address;
  logic [SRAM_WIDTH-1:0]      write_data;

  assign stage_enable = dec_valid && drain_visit != LAST_VISIT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_visit <= '0;
      write_buffer <= 1'b0;
      lower_pending <= 1'b0;
      upper_pending <= 1'b0;
    end else begin
      if (dec_valid) begin
        drain_visit <= drain_visit == LAST_VISIT ? '0 : drain_visit + 1'b1;
        write_buffer <= write_buffer ^ (drain_visit == LAST_VISIT);
      end
      lower_pending <= stage_enable;
      upper_pending <= lower_pending && staged_visit != LAST_WORD_VISIT;
    end
  end

  ldpc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    staged <= dec_data;
    staged_visit <= drain_visit;
  end

  assign word_write = lower_pending || upper_pending;
  assign write_address = {staged_visit, upper_pending};
  assign write_data = upper_pending ? staged[2*SRAM_WIDTH-1:SRAM_WIDTH] : staged[SRAM_WIDTH-1:0];

  // READ PIPELINE
  // Words move from the SRAM output to a word register and from there to the payload register
  // a quarter at a time. The SRAM output holds a fetched word until the word register takes it.
  logic [SRAM_ADDR_BITS-1:0]  read_word;
  logic                       fetched;
  logic                       word_valid;
  logic [1:0]                 quarter;
  logic [BEAT_COUNT_BITS-1:0] beat;
  logic                       beat_valid;
  logic                       pay_open;
  logic                       beat_load;
  logic                       word_load;
  logic                       fetch;
  logic                       write_blocks;

  assign pay_open = !beat_valid || pay_ready;
  assign beat_load = pay_open && word_valid;
  assign word_load = fetched && (!word_valid || (beat_load && quarter == 2'd3));
  assign write_blocks = word_write && write_buffer == read_buffer;
  assign fetch = claimed[read_buffer] && read_word < written[read_buffer] && !write_blocks && (!fetched || word_load);
  assign frame_end = beat_valid && pay_ready && pay_last;
  assign pay_valid = rst_n && beat_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_buffer <= 1'b0;
      read_word <= '0;
      fetched <= 1'b0;
      word_valid <= 1'b0;
      quarter <= '0;
      beat <= '0;
      beat_valid <= 1'b0;
    end else begin
      if (fetch) begin
        read_word <= read_word + 1'b1;
      end
      fetched <= fetch || (fetched && !word_load);
      if (word_load) begin
        word_valid <= 1'b1;
      end else if (beat_load && quarter == 2'd3) begin
        word_valid <= 1'b0;
      end
      if (beat_load) begin
        quarter <= quarter + 1'b1;
        beat <= beat == BEAT_COUNT_BITS'(FRAME_BEATS - 1) ? '0 : beat + 1'b1;
        beat_valid <= 1'b1;
      end else if (pay_ready) begin
        beat_valid <= 1'b0;
      end
      if (frame_end) begin
        read_buffer <= ~read_buffer;
        read_word <= '0;
      end
    end
  end

  // FRAME BUFFERS
  logic [BUFFERS-1:0][SRAM_WIDTH-1:0] read_data;

  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_buffer
    logic write_hit;
    logic read_hit;

    assign write_hit = word_write && write_buffer == buffer[0];
    assign read_hit = fetch && read_buffer == buffer[0];

    ldpc_sram u_sram (
      .clk          (clk),
      .chip_enable  (write_hit || read_hit),
      .write_enable (write_hit),
      .address      (write_hit ? write_address : read_word),
      .write_data   (write_data),
      .read_data    (read_data[buffer])
    );
  end

  // WORD AND PAYLOAD REGISTERS
  logic                  word_clk;
  logic                  pay_clk;
  logic [SRAM_WIDTH-1:0] word;

  ldpc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= read_data[read_buffer];
  end

  // The port registers are reset so that the payload outputs are never unknown.
  ldpc_clock_gate u_pay_gate (
    .clk         (clk),
    .enable      (beat_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pay_clk)
  );

  always_ff @(posedge pay_clk) begin
    if (!rst_n) begin
      pay_data <= '0;
      pay_first <= 1'b0;
      pay_last <= 1'b0;
      pay_status <= '0;
    end else begin
      pay_data <= word[quarter*BEAT_BITS +: BEAT_BITS];
      pay_first <= beat == '0;
      pay_last <= beat == BEAT_COUNT_BITS'(FRAME_BEATS - 1);
      pay_status <= status[read_buffer];
    end
  end

  assign frame_sent = frame_end;
  assign frame_unconverged = !status[read_buffer][0];
  assign frame_iterations = status[read_buffer][4:1];
  assign buffers_busy = |claimed;

endmodule
