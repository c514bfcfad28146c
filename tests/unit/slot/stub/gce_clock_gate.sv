// Simulation model of the clock gate for the unit bench. The enable is taken on the falling
// edge rather than through a latch, because Verilator evaluates an always_latch after the
// rising edge's updates and the gated flops then see new values.
module gce_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic enable_low;

  always_ff @(negedge clk) begin
    enable_low <= enable || test_enable;
  end

  assign gclk = clk && enable_low;

endmodule
