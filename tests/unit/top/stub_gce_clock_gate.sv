module gce_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic open_q;

  always_latch begin
    if (!clk) begin
      open_q = enable || test_enable;
    end
  end

  assign gclk = clk && open_q;

endmodule
