// Integrated clock gate

module bevp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  logic enable_latched;

  // hold the enable while the clock is high
  always_latch if (!clk) enable_latched = enable | test_enable;

  assign gated_clock = clk & enable_latched;

endmodule
