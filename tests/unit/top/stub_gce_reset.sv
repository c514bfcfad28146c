module gce_reset (
  input  logic core_clk,
  input  logic core_rst_n_raw,
  output logic rst_n,
  output logic port_enable
);

  logic [1:0] sync;
  logic       held;

  always_ff @(posedge core_clk) begin
    sync <= {sync[0], core_rst_n_raw};
    rst_n <= sync[1];
    held <= rst_n;
  end

  assign port_enable = sync[1] && rst_n && held;

endmodule
