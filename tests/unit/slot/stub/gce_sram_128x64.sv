module gce_sram_128x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] memory [128];

  always_ff @(posedge clk) begin
    // read data is not held across a write, so the bench catches a late capture
    if (ce && we) begin
      memory[addr] <= wdata;
      rdata <= ~wdata;
    end
    if (ce && !we) begin
      rdata <= memory[addr];
    end
  end

endmodule
