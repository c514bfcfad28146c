module slot_pack
  import gce_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic [BLK_USER_W-1:0] block_desc,
  input  logic                  item_valid,
  input  logic [5:0]            item_u,
  input  logic [5:0]            item_v,
  input  logic                  item_beat_end,
  input  logic                  item_last,
  input  logic [LANES*8-1:0]    red,
  input  logic [LANES*8-1:0]    green,
  input  logic [LANES*8-1:0]    blue,
  input  logic [LANES*8-1:0]    alpha,
  output logic                  advance,
  output logic                  pix_tvalid,
  output logic [LANES*32-1:0]   pix_tdata,
  output logic [PIX_USER_W-1:0] pix_tuser,
  output logic                  pix_tlast,
  input  logic                  pix_tready,
  output logic                  bank_release,
  output logic                  seam_free
);

  logic [COORD_W-1:0] x;
  logic [COORD_W-1:0] y;
  logic               finished;

  assign advance = !pix_tvalid | pix_tready;
  assign x = block_desc[27:15] + {7'd0, item_u};
  assign y = block_desc[40:28] + {7'd0, item_v};
  assign finished = pix_tvalid & pix_tready & pix_tlast;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pix_tvalid <= 1'b0;
      pix_tlast <= 1'b0;
    end else if (advance) begin
      pix_tvalid <= item_valid;
      pix_tlast <= item_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      for (int l = 0; l < LANES; l++) begin
        pix_tdata[32*l +: 32] <= {alpha[8*l +: 8], blue[8*l +: 8], green[8*l +: 8], red[8*l +: 8]};
      end
      pix_tuser <= {item_beat_end, block_desc[1:0], y, x};
    end
  end

  // block end, after the last transfer is taken
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bank_release <= 1'b0;
      seam_free <= 1'b0;
    end else begin
      bank_release <= finished;
      seam_free <= finished & !block_desc[55];
    end
  end

endmodule
