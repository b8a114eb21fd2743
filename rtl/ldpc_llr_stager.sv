// LLR stager: frames the input beats into two frame buffers and feeds init beats to the slices.
module ldpc_llr_stager
  import ldpc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               enable,          // synchronized CTRL field

  // LLR PORT
  input  logic [SRAM_WIDTH-1:0]              llr_data,
  input  logic                               llr_first,
  input  logic                               llr_valid,
  output logic                               llr_ready,

  // CONTROLLER
  output logic                               frame_ready,
  input  logic                               frame_take,
  input  logic                               issue_init,      // init visit in the control register

  // SLICES
  output logic [SLICES-1:0][INIT_BITS-1:0]   init_bundle,

  // EVENTS AND STATUS
  output logic                               frame_accepted,
  output logic                               framing_error,
  output logic                               buffers_busy
);

  localparam int BUFFERS = 2;
  localparam int FRAME_BEATS = 2 * BLOCK_COLUMNS;
  localparam int BEAT_COUNT_BITS = $clog2(FRAME_BEATS);
  localparam int VISIT_BITS = $clog2(VISITS);
  localparam logic [BEAT_COUNT_BITS-1:0] LAST_BEAT = BEAT_COUNT_BITS'(FRAME_BEATS - 1);
  localparam logic [VISIT_BITS-1:0] LAST_VISIT = VISIT_BITS'(VISITS - 1);

  // BUFFER STATE
  logic [BUFFERS-1:0] full;
  logic [BUFFERS-1:0] taken;
  logic               write_buffer;
  logic               take_buffer;
  logic               read_buffer;
  logic               frame_done;

  assign frame_ready = full[take_buffer] && !taken[take_buffer];

  // INPUT FRAMING
  logic                       receiving;
  logic [BEAT_COUNT_BITS-1:0] beat_count;
  logic                       port_ready;
  logic                       accept;
  logic                       beat_write;
  logic [BEAT_COUNT_BITS-1:0] beat;
  logic                       frame_complete;
  logic [BUFFERS-1:0]         full_next;
  logic                       write_buffer_next;

  assign llr_ready = rst_n && port_ready;
  assign accept = llr_valid && llr_ready;
  assign beat_write = accept && (llr_first || receiving);
  assign beat = llr_first ? '0 : beat_count;
  assign frame_complete = beat_write && beat == LAST_BEAT;
  assign frame_accepted = frame_complete;
  assign framing_error = accept && (llr_first ? receiving : !receiving);

  always_comb begin
    full_next = full;
    if (frame_complete) begin
      full_next[write_buffer] = 1'b1;
    end
    if (frame_done) begin
      full_next[read_buffer] = 1'b0;
    end
  end

  assign write_buffer_next = write_buffer ^ frame_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      beat_count <= '0;
      write_buffer <= 1'b0;
      full <= '0;
      port_ready <= 1'b0;
    end else begin
      if (beat_write) begin
        receiving <= !frame_complete;
        beat_count <= frame_complete ? '0 : beat + 1'b1;
      end
      write_buffer <= write_buffer_next;
      full <= full_next;
      port_ready <= enable && !full_next[write_buffer_next];
    end
  end

  // INIT BEAT ENGINE
  // A visit starts with the read of its first word and sends four beats on the next four edges.
  // The slice frees a staging buffer at E+3 of an init visit and captures beat 0 two edges after
  // a start, so a start is allowed from E+1, while the visit sits in the control register.
  logic                  running;
  logic [1:0]            phase;
  logic [1:0]            outstanding;
  logic [VISIT_BITS-1:0] start_visit;
  logic [VISIT_BITS-1:0] active_visit;
  logic                  all_started;
  logic                  pending;
  logic                  start;
  logic                  read_enable;
  logic [SRAM_ADDR_BITS-1:0] read_address;

  assign pending = taken[read_buffer] && !all_started;
  assign start = pending && (!running || phase == 2'd3) && (outstanding < 2'd2 || issue_init);
  assign frame_done = running && phase == 2'd3 && active_visit == LAST_VISIT;
  assign read_enable = start || (running && phase == 2'd1);
  assign read_address = start ? {start_visit, 1'b0} : {active_visit, 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_buffer <= 1'b0;
      read_buffer <= 1'b0;
      taken <= '0;
      running <= 1'b0;
      phase <= '0;
      outstanding <= '0;
      start_visit <= '0;
      all_started <= 1'b0;
    end else begin
      if (frame_take) begin
        taken[take_buffer] <= 1'b1;
        take_buffer <= ~take_buffer;
      end
      if (frame_done) begin
        taken[read_buffer] <= 1'b0;
        read_buffer <= ~read_buffer;
        all_started <= 1'b0;
      end
      if (start) begin
        start_visit <= start_visit == LAST_VISIT ? '0 : start_visit + 1'b1;
        all_started <= start_visit == LAST_VISIT;
        running <= 1'b1;
        phase <= '0;
      end else if (running) begin
        running <= phase != 2'd3;
        phase <= phase + 1'b1;
      end
      outstanding <= outstanding + 2'(start) - 2'(issue_init);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      active_visit <= start_visit;
    end
  end

  // WRITE STAGE
  // A beat is written one edge after it transfers, so the SRAM inputs start at a register and
  // not at the ports. A frame can be taken at the edge that writes its last word, and its first
  // read comes at least one edge after that, because start waits for the registered taken.
  logic                       stage_clk;
  logic                       stage_valid;
  logic                       stage_buffer;
  logic [BEAT_COUNT_BITS-1:0] stage_beat;
  logic [SRAM_WIDTH-1:0]      stage_data;

  ldpc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (beat_write),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_buffer <= write_buffer;
    stage_beat <= beat;
    stage_data <= llr_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= beat_write;
    end
  end

  // FRAME BUFFERS
  // Beat b of a frame belongs to column b/2, so slice (b/2) mod 4 at word 2*(b/8) + b mod 2.
  logic [SLICES-1:0]                        write_slice;
  logic [SRAM_ADDR_BITS-1:0]                write_address;
  logic [BUFFERS-1:0][SLICES-1:0][SRAM_WIDTH-1:0] read_data;

  assign write_address = {stage_beat[BEAT_COUNT_BITS-1:3], stage_beat[0]};

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    assign write_slice[slice] = stage_valid && stage_beat[2:1] == 2'(slice);

    for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_buffer
      logic write_hit;
      logic read_hit;

      assign write_hit = write_slice[slice] && stage_buffer == buffer[0];
      assign read_hit = read_enable && read_buffer == buffer[0];

      ldpc_sram u_sram (
        .clk          (clk),
        .chip_enable  (write_hit || read_hit),
        .write_enable (write_hit),
        .address      (write_hit ? write_address : read_address),
        .write_data   (stage_data),
        .read_data    (read_data[buffer][slice])
      );
    end
  end

  // BEAT REGISTERS
  logic beat_valid;
  logic beat_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      beat_valid <= running;
      beat_first <= running && phase == 2'd0;
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_beat
    logic                      beat_clk;
    logic [SRAM_WIDTH-1:0]     word;
    logic [INIT_BEAT_BITS-1:0] beat_data;

    ldpc_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (running),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    assign word = read_data[read_buffer][slice];

    always_ff @(posedge beat_clk) begin
      beat_data <= phase[0] ? word[SRAM_WIDTH-1:INIT_BEAT_BITS] : word[INIT_BEAT_BITS-1:0];
    end

    assign init_bundle[slice] = {beat_first, beat_valid, beat_data};
  end

  assign buffers_busy = receiving || |full;

endmodule
