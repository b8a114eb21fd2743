// Event counters in the core domain, read and cleared from APB through a four-phase handshake.
module ldpc_counters (
  input  logic        clk,
  input  logic        rst_n,

  // EVENTS
  input  logic        frame_in,
  input  logic        framing_error,
  input  logic        frame_out,
  input  logic        frame_unconverged,
  input  logic [3:0]  frame_iterations,

  // HANDSHAKE FROM THE APB DOMAIN
  input  logic        request,        // asynchronous
  input  logic [2:0]  select,         // held while request is high
  input  logic        clear,          // held while request is high
  output logic        acknowledge,
  output logic [31:0] hold            // stable while acknowledge is high
);

  localparam int COUNTERS = 5;
  localparam int FRAMES_IN = 0;
  localparam int FRAMES_OUT = 1;
  localparam int UNCONVERGED = 2;
  localparam int ITERATIONS = 3;
  localparam int FRAMING_ERRORS = 4;

  // REQUEST SYNCHRONIZER
  logic request_sync;
  logic answered;                     // no reset
  logic serve;

  ldpc_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // select and clear are read only in the cycle a new request is served.
  assign serve = rst_n && request_sync && !answered;

  // A request served before a short core reset is acknowledged again after it, without a reload,
  // because the APB side may still sample hold under the first acknowledge. answered therefore
  // has no reset.
  always_ff @(posedge clk) begin
    answered <= request_sync && (answered || serve);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // EVENT REGISTERS
  // Events are counted one cycle late to keep the packer's status mux off the adder path.
  logic       frame_in_seen;
  logic       framing_error_seen;
  logic       frame_out_seen;
  logic       unconverged_seen;
  logic [3:0] iterations_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_in_seen <= 1'b0;
      framing_error_seen <= 1'b0;
      frame_out_seen <= 1'b0;
      unconverged_seen <= 1'b0;
      iterations_seen <= '0;
    end else begin
      frame_in_seen <= frame_in;
      framing_error_seen <= framing_error;
      frame_out_seen <= frame_out;
      unconverged_seen <= frame_out && frame_unconverged;
      iterations_seen <= frame_out ? frame_iterations : '0;
    end
  end

  // COUNTERS
  logic [COUNTERS-1:0][31:0] count;
  logic [COUNTERS-1:0][31:0] increment;

  assign increment[FRAMES_IN] = 32'(frame_in_seen);
  assign increment[FRAMES_OUT] = 32'(frame_out_seen);
  assign increment[UNCONVERGED] = 32'(unconverged_seen);
  assign increment[ITERATIONS] = 32'(iterations_seen);
  assign increment[FRAMING_ERRORS] = 32'(framing_error_seen);

  always_ff @(posedge clk) begin
    if (!rst_n || (serve && clear)) begin
      count <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        count[index] <= count[index] + increment[index];
      end
    end
  end

  // HOLD REGISTER
  // No reset and no load in reset, so a read cut by a core reset never sees a cleared value.
  always_ff @(posedge clk) begin
    if (serve && !clear) begin
      hold <= select < 3'(COUNTERS) ? count[select] : '0;
    end
  end

endmodule
