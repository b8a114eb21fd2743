// Behavioural model of the ASAP7 integrated clock gate for the project's own simulations.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  // LATCH
  // The latch is open only while CLK is low, so an enable change never cuts a high phase short.
  always_latch begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  // GATED CLOCK
  assign GCLK = CLK & enable_latched;

endmodule
