// Two-flop synchronizer for one level signal into the clock domain of clk.
module ldpc_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= data_in;
    data_out <= meta;
  end

endmodule
