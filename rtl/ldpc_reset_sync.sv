// Reset synchronizer: asserts asynchronously, releases on the second clock edge, bypassed in scan mode.
module ldpc_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic meta_n;
  logic sync_n;

  // These are the only flops with an asynchronous reset; they stay off the scan chains.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  assign reset_out_n = scan_mode ? reset_in_n : sync_n;

endmodule
