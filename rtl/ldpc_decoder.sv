// Junebug-LDPC decoder top: four variable-node slices around the parity store, stager, packer and registers.
module ldpc_decoder
  import ldpc_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         apb_clk,
  input  logic         rst_core_n,
  input  logic         rst_apb_n,

  // LLR INPUT
  input  logic [255:0] llr_data,
  input  logic         llr_first,
  input  logic         llr_valid,
  output logic         llr_ready,

  // PAYLOAD OUTPUT
  output logic [63:0]  pay_data,
  output logic         pay_first,
  output logic         pay_last,
  output logic [7:0]   pay_status,
  output logic         pay_valid,
  input  logic         pay_ready,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  // RESET SYNCHRONIZERS
  logic core_sync_n;
  logic apb_sync_n;
  logic core_rst_n;
  logic apb_rst_n;

  ldpc_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (rst_core_n),
    .scan_mode   (1'b0),
    .reset_out_n (core_sync_n)
  );

  ldpc_reset_sync u_apb_reset_sync (
    .clk         (apb_clk),
    .reset_in_n  (rst_apb_n),
    .scan_mode   (1'b0),
    .reset_out_n (apb_sync_n)
  );

  // The scan bypass is an AND-OR rather than a mux. Synthesis gave the mux a consensus term that
  // kept the raw reset live with scan_mode at 0, so it reached the port gating and every
  // register's reset combinationally. The two forms agree because the synchronizer is cleared
  // while its reset input is low.
  assign core_rst_n = core_sync_n || (scan_mode && rst_core_n);
  assign apb_rst_n = apb_sync_n || (scan_mode && rst_apb_n);

  // APB REGISTERS
  logic        ctrl_enable;
  logic [3:0]  ctrl_max_iterations;
  logic        core_busy;
  logic        counter_request;
  logic [2:0]  counter_select;
  logic        counter_clear;
  logic        counter_acknowledge;
  logic [31:0] counter_hold;

  ldpc_apb_regs u_apb_regs (
    .clk            (apb_clk),
    .rst_n          (apb_rst_n),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .enable         (ctrl_enable),
    .max_iterations (ctrl_max_iterations),
    .core_ready     (core_rst_n),
    .core_busy      (core_busy),
    .request        (counter_request),
    .select         (counter_select),
    .clear          (counter_clear),
    .acknowledge    (counter_acknowledge),
    .hold           (counter_hold)
  );

  // CONTROL SYNCHRONIZERS
  // CTRL is quasi-static, so each bit crosses on its own.
  logic       enable_sync;
  logic [3:0] max_iterations_sync;

  ldpc_sync u_enable_sync (
    .clk      (core_clk),
    .data_in  (ctrl_enable),
    .data_out (enable_sync)
  );

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_max_iterations_sync
    ldpc_sync u_sync (
      .clk      (core_clk),
      .data_in  (ctrl_max_iterations[bit_index]),
      .data_out (max_iterations_sync[bit_index])
    );
  end

  // CONTROLLER
  logic                            frame_ready;
  logic                            frame_take;
  logic                            buffer_ready;
  logic                            drain_claim;
  logic [7:0]                      drain_status;
  logic                            drain_converged;
  logic                            parity_zero;
  logic                            issue_merge;
  logic                            issue_clear;
  logic                            issue_test;
  logic                            issue_init;
  logic [SLICES-1:0][CTL_BITS-1:0] ctl_bundle;
  logic                            slots_busy;

  ldpc_controller u_controller (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .max_iterations  (max_iterations_sync),
    .frame_ready     (frame_ready),
    .frame_take      (frame_take),
    .buffer_ready    (buffer_ready),
    .drain_claim     (drain_claim),
    .drain_status    (drain_status),
    .drain_converged (drain_converged),
    .parity_zero     (parity_zero),
    .issue_merge     (issue_merge),
    .issue_clear     (issue_clear),
    .issue_test      (issue_test),
    .ctl_bundle      (ctl_bundle),
    .issue_init      (issue_init),
    .slots_busy      (slots_busy)
  );

  // PARITY STORE
  logic [PARITY_BITS-1:0] parity;
  logic [PARITY_BITS-1:0] west_flips;
  logic [PARITY_BITS-1:0] east_flips;

  ldpc_parity_store u_parity_store (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .issue_merge (issue_merge),
    .issue_clear (issue_clear),
    .issue_test  (issue_test),
    .west_flips  (west_flips),
    .east_flips  (east_flips),
    .parity      (parity),
    .parity_zero (parity_zero)
  );

  // LLR STAGER
  logic [SLICES-1:0][INIT_BITS-1:0] init_bundle;
  logic                             frame_accepted;
  logic                             framing_error;
  logic                             stager_busy;

  ldpc_llr_stager u_llr_stager (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .enable         (enable_sync),
    .llr_data       (llr_data),
    .llr_first      (llr_first),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .frame_ready    (frame_ready),
    .frame_take     (frame_take),
    .issue_init     (issue_init),
    .init_bundle    (init_bundle),
    .frame_accepted (frame_accepted),
    .framing_error  (framing_error),
    .buffers_busy   (stager_busy)
  );

  // SLICES
  // u_slice1 and u_slice2 face the store; the outer slices reach it through their feedthroughs.
  logic [SLICES-1:0][LANES-1:0] dec_data;
  logic                         dec_valid;
  logic [PARITY_BITS-1:0]       west_parity;
  logic [PARITY_BITS-1:0]       east_parity;
  logic [PARITY_BITS-1:0]       outer_west_flips;
  logic [PARITY_BITS-1:0]       outer_east_flips;
  logic [CTL_BITS-1:0]          outer_west_ctl;
  logic [CTL_BITS-1:0]          outer_east_ctl;
  logic [INIT_BITS-1:0]         outer_west_init;
  logic [INIT_BITS-1:0]         outer_east_init;
  logic [DEC_BITS-1:0]          outer_west_dec;
  logic [DEC_BITS-1:0]          outer_east_dec;
  logic [DEC_BITS-1:0]          west_dec;
  logic [DEC_BITS-1:0]          east_dec;
  logic [DEC_BITS-1:0]          dec_from_west;
  logic [DEC_BITS-1:0]          dec_from_east;

  // Slice chain inputs are held at 0 outside shift.
  logic [SLICES-1:0][SLICE_SCAN_CHAINS-1:0] slice_scan_in;

  assign slice_scan_in[0] = scan_in[3:0] & {SLICE_SCAN_CHAINS{scan_en}};
  assign slice_scan_in[1] = scan_in[7:4] & {SLICE_SCAN_CHAINS{scan_en}};
  assign slice_scan_in[2] = scan_in[11:8] & {SLICE_SCAN_CHAINS{scan_en}};
  assign slice_scan_in[3] = scan_in[15:12] & {SLICE_SCAN_CHAINS{scan_en}};

  ldpc_slice u_slice0 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_in[0]),
    .scan_out      (scan_out[3:0]),
    .par_in        (west_parity),
    .par_out       (),
    .flip_in       ('0),
    .flip_out      (outer_west_flips),
    .ctl_iter      (outer_west_ctl[CTL_ITER]),
    .ctl_init      (outer_west_ctl[CTL_INIT]),
    .ctl_drain     (outer_west_ctl[CTL_DRAIN]),
    .ctl_bank      (outer_west_ctl[CTL_BANK]),
    .ctl_addr      (outer_west_ctl[CTL_SHIFT-1:CTL_ADDR]),
    .ctl_shift     (outer_west_ctl[CTL_BITS-1:CTL_SHIFT]),
    .init_data     (outer_west_init[INIT_BEAT_BITS-1:0]),
    .init_valid    (outer_west_init[INIT_VALID]),
    .init_first    (outer_west_init[INIT_FIRST]),
    .dec_data      (outer_west_dec[LANES-1:0]),
    .dec_valid     (outer_west_dec[DEC_VALID]),
    .thru_ctl_in   ('0),
    .thru_ctl_out  (),
    .thru_init_in  ('0),
    .thru_init_out (),
    .thru_dec_in   ('0),
    .thru_dec_out  ()
  );

  ldpc_slice u_slice1 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_in[1]),
    .scan_out      (scan_out[7:4]),
    .par_in        (parity),
    .par_out       (west_parity),
    .flip_in       (outer_west_flips),
    .flip_out      (west_flips),
    .ctl_iter      (ctl_bundle[1][CTL_ITER]),
    .ctl_init      (ctl_bundle[1][CTL_INIT]),
    .ctl_drain     (ctl_bundle[1][CTL_DRAIN]),
    .ctl_bank      (ctl_bundle[1][CTL_BANK]),
    .ctl_addr      (ctl_bundle[1][CTL_SHIFT-1:CTL_ADDR]),
    .ctl_shift     (ctl_bundle[1][CTL_BITS-1:CTL_SHIFT]),
    .init_data     (init_bundle[1][INIT_BEAT_BITS-1:0]),
    .init_valid    (init_bundle[1][INIT_VALID]),
    .init_first    (init_bundle[1][INIT_FIRST]),
    .dec_data      (west_dec[LANES-1:0]),
    .dec_valid     (west_dec[DEC_VALID]),
    .thru_ctl_in   (ctl_bundle[0]),
    .thru_ctl_out  (outer_west_ctl),
    .thru_init_in  (init_bundle[0]),
    .thru_init_out (outer_west_init),
    .thru_dec_in   (outer_west_dec),
    .thru_dec_out  (dec_from_west)
  );

  ldpc_slice u_slice2 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_in[2]),
    .scan_out      (scan_out[11:8]),
    .par_in        (parity),
    .par_out       (east_parity),
    .flip_in       (outer_east_flips),
    .flip_out      (east_flips),
    .ctl_iter      (ctl_bundle[2][CTL_ITER]),
    .ctl_init      (ctl_bundle[2][CTL_INIT]),
    .ctl_drain     (ctl_bundle[2][CTL_DRAIN]),
    .ctl_bank      (ctl_bundle[2][CTL_BANK]),
    .ctl_addr      (ctl_bundle[2][CTL_SHIFT-1:CTL_ADDR]),
    .ctl_shift     (ctl_bundle[2][CTL_BITS-1:CTL_SHIFT]),
    .init_data     (init_bundle[2][INIT_BEAT_BITS-1:0]),
    .init_valid    (init_bundle[2][INIT_VALID]),
    .init_first    (init_bundle[2][INIT_FIRST]),
    .dec_data      (east_dec[LANES-1:0]),
    .dec_valid     (east_dec[DEC_VALID]),
    .thru_ctl_in   (ctl_bundle[3]),
    .thru_ctl_out  (outer_east_ctl),
    .thru_init_in  (init_bundle[3]),
    .thru_init_out (outer_east_init),
    .thru_dec_in   (outer_east_dec),
    .thru_dec_out  (dec_from_east)
  );

  ldpc_slice u_slice3 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_in[3]),
    .scan_out      (scan_out[15:12]),
    .par_in        (east_parity),
    .par_out       (),
    .flip_in       ('0),
    .flip_out      (outer_east_flips),
    .ctl_iter      (outer_east_ctl[CTL_ITER]),
    .ctl_init      (outer_east_ctl[CTL_INIT]),
    .ctl_drain     (outer_east_ctl[CTL_DRAIN]),
    .ctl_bank      (outer_east_ctl[CTL_BANK]),
    .ctl_addr      (outer_east_ctl[CTL_SHIFT-1:CTL_ADDR]),
    .ctl_shift     (outer_east_ctl[CTL_BITS-1:CTL_SHIFT]),
    .init_data     (outer_east_init[INIT_BEAT_BITS-1:0]),
    .init_valid    (outer_east_init[INIT_VALID]),
    .init_first    (outer_east_init[INIT_FIRST]),
    .dec_data      (outer_east_dec[LANES-1:0]),
    .dec_valid     (outer_east_dec[DEC_VALID]),
    .thru_ctl_in   ('0),
    .thru_ctl_out  (),
    .thru_init_in  ('0),
    .thru_init_out (),
    .thru_dec_in   ('0),
    .thru_dec_out  ()
  );

  // Top chains are stitched after placement.
  assign scan_out[20:16] = '0;

  // DECISIONS
  assign dec_data[0] = dec_from_west[LANES-1:0];
  assign dec_data[1] = west_dec[LANES-1:0];
  assign dec_data[2] = east_dec[LANES-1:0];
  assign dec_data[3] = dec_from_east[LANES-1:0];
  assign dec_valid = west_dec[DEC_VALID];

  // OUTPUT PACKER
  logic       frame_sent;
  logic       frame_unconverged;
  logic [3:0] frame_iterations;
  logic       packer_busy;

  ldpc_output_packer u_output_packer (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .dec_data          (dec_data),
    .dec_valid         (dec_valid),
    .buffer_ready      (buffer_ready),
    .drain_claim       (drain_claim),
    .drain_status      (drain_status),
    .drain_converged   (drain_converged),
    .pay_data          (pay_data),
    .pay_first         (pay_first),
    .pay_last          (pay_last),
    .pay_status        (pay_status),
    .pay_valid         (pay_valid),
    .pay_ready         (pay_ready),
    .frame_sent        (frame_sent),
    .frame_unconverged (frame_unconverged),
    .frame_iterations  (frame_iterations),
    .buffers_busy      (packer_busy)
  );

  // COUNTERS
  ldpc_counters u_counters (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .frame_in          (frame_accepted),
    .framing_error     (framing_error),
    .frame_out         (frame_sent),
    .frame_unconverged (frame_unconverged),
    .frame_iterations  (frame_iterations),
    .request           (counter_request),
    .select            (counter_select),
    .clear             (counter_clear),
    .acknowledge       (counter_acknowledge),
    .hold              (counter_hold)
  );

  // BUSY FLAG
  // Registered so that the APB synchronizer samples a single flop.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_busy <= 1'b0;
    end else begin
      core_busy <= slots_busy || stager_busy || packer_busy;
    end
  end

endmodule
