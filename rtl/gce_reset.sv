module gce_reset (
  input  logic core_clk,
  input  logic core_rst_n_raw,
  output logic rst_n,
  output logic port_enable
);

  logic raw_seen;
  logic rst_early;

  gce_sync #(.STAGES(2), .WIDTH(1)) u_sync (
    .clk (core_clk),
    .d   (core_rst_n_raw),
    .q   (raw_seen)
  );

  // the extra stage lets port_enable fall one cycle before rst_n
  always_ff @(posedge core_clk) begin
    rst_early <= raw_seen;
    rst_n <= rst_early;
    port_enable <= raw_seen & rst_early & rst_n;
  end

endmodule
