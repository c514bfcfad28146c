module slot_pipe
  import gce_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic [31:0]           cfg_ctrl,
  input  logic [31:0]           cfg_background,
  input  logic [31:0]           cfg_csc_offset,
  input  logic [9*32-1:0]       cfg_coef,
  input  logic                  bank_full0,
  input  logic                  bank_full1,
  input  logic [BLK_USER_W-1:0] bank_desc0,
  input  logic [BLK_USER_W-1:0] bank_desc1,
  output logic                  bank_release,
  output logic                  bank_ce0_even,
  output logic                  bank_ce0_odd,
  output logic                  bank_ce1_even,
  output logic                  bank_ce1_odd,
  output logic [7:0]            bank_addr_even,
  output logic [7:0]            bank_addr_odd,
  input  logic [63:0]           bank_rdata0_even,
  input  logic [63:0]           bank_rdata0_odd,
  input  logic [63:0]           bank_rdata1_even,
  input  logic [63:0]           bank_rdata1_odd,
  output logic                  chroma_re,
  output logic [7:0]            chroma_addr,
  input  logic [63:0]           chroma_rdata,
  output logic [14:0]           seam_tag,
  input  logic                  seam_hit,
  input  logic [511:0]          seam_samples,
  output logic                  seam_free,
  output logic                  line_ce,
  output logic                  line_we,
  output logic [6:0]            line_addr,
  output logic [63:0]           line_wdata,
  input  logic [63:0]           line_rdata,
  output logic                  pix_tvalid,
  output logic [LANES*32-1:0]   pix_tdata,
  output logic [PIX_USER_W-1:0] pix_tuser,
  output logic                  pix_tlast,
  input  logic                  pix_tready
);

  // an output beat of eight pixels must hold a whole number of transfers
  if ((LANES != 1) && (LANES != 2)) begin : g_lanes_check
    $fatal(1, "slot_pipe supports LANES of 1 or 2, not %0d: the 8-pixel output beat must hold a whole number of transfers", LANES);
  end

  logic transposed;
  logic advance;

  assign transposed = cfg_ctrl[0];

  // addresses and walk
  logic                  bank_ce0;
  logic                  bank_ce1;
  logic                  luma_valid;
  logic                  luma_bank;
  logic                  luma_parity;
  logic [2:0]            luma_offset;
  logic                  luma_increasing;
  logic [7:0]            luma_enable;
  logic                  luma_slice;
  logic [2:0]            luma_line;
  logic                  luma_last;
  logic                  chroma_plane;
  logic [2:0]            chroma_offset;
  logic                  chroma_increasing;
  logic [3:0]            chroma_enable;
  logic                  chroma_buffer;
  logic [1:0]            chroma_line;
  logic                  chroma_last;
  logic [1:0]            slice_written;
  logic [1:0]            tile_written;
  logic                  start_ready;
  logic                  start_done;
  logic                  block_start;
  logic [BLK_USER_W-1:0] block_desc;
  logic                  rec_valid;
  logic                  rec_slice;
  logic                  rec_buffer;
  logic [1:0]            rec_row;
  logic [2:0]            rec_col;
  logic [2:0]            rec_tile_col;
  logic [2:0]            rec_tile_row;
  logic [1:0]            rec_chroma_row;
  logic [1:0]            rec_chroma_bottom;
  logic                  rec_beat_end;
  logic                  rec_tile_last;
  logic                  rec_row_end;
  logic                  rec_bottom;
  logic                  rec_block_last;

  slot_addrgen u_addrgen (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .rotate            (cfg_ctrl[1:0]),
    .mirror            (cfg_ctrl[2]),
    .bank_full0        (bank_full0),
    .bank_full1        (bank_full1),
    .bank_desc0        (bank_desc0),
    .bank_desc1        (bank_desc1),
    .bank_ce0          (bank_ce0),
    .bank_ce1          (bank_ce1),
    .bank_addr_even    (bank_addr_even),
    .bank_addr_odd     (bank_addr_odd),
    .luma_valid        (luma_valid),
    .luma_bank         (luma_bank),
    .luma_parity       (luma_parity),
    .luma_offset       (luma_offset),
    .luma_increasing   (luma_increasing),
    .luma_enable       (luma_enable),
    .luma_slice        (luma_slice),
    .luma_line         (luma_line),
    .luma_last         (luma_last),
    .chroma_re         (chroma_re),
    .chroma_addr       (chroma_addr),
    .chroma_plane      (chroma_plane),
    .chroma_offset     (chroma_offset),
    .chroma_increasing (chroma_increasing),
    .chroma_enable     (chroma_enable),
    .chroma_buffer     (chroma_buffer),
    .chroma_line       (chroma_line),
    .chroma_last       (chroma_last),
    .slice_written     (slice_written),
    .tile_written      (tile_written),
    .advance           (advance),
    .start_ready       (start_ready),
    .start_done        (start_done),
    .block_start       (block_start),
    .block_desc        (block_desc),
    .rec_valid         (rec_valid),
    .rec_slice         (rec_slice),
    .rec_buffer        (rec_buffer),
    .rec_row           (rec_row),
    .rec_col           (rec_col),
    .rec_tile_col      (rec_tile_col),
    .rec_tile_row      (rec_tile_row),
    .rec_chroma_row    (rec_chroma_row),
    .rec_chroma_bottom (rec_chroma_bottom),
    .rec_beat_end      (rec_beat_end),
    .rec_tile_last     (rec_tile_last),
    .rec_row_end       (rec_row_end),
    .rec_bottom        (rec_bottom),
    .rec_block_last    (rec_block_last)
  );

  assign bank_ce0_even = bank_ce0;
  assign bank_ce0_odd = bank_ce0;
  assign bank_ce1_even = bank_ce1;
  assign bank_ce1_odd = bank_ce1;

  // luma and alpha
  logic [LANES*8-1:0] luma_e1;
  logic [LANES*8-1:0] alpha_e1;

  slot_transpose u_transpose (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .transposed       (transposed),
    .luma_valid       (luma_valid),
    .luma_bank        (luma_bank),
    .luma_parity      (luma_parity),
    .luma_offset      (luma_offset),
    .luma_increasing  (luma_increasing),
    .luma_enable      (luma_enable),
    .luma_slice       (luma_slice),
    .luma_line        (luma_line),
    .luma_last        (luma_last),
    .bank_rdata0_even (bank_rdata0_even),
    .bank_rdata0_odd  (bank_rdata0_odd),
    .bank_rdata1_even (bank_rdata1_even),
    .bank_rdata1_odd  (bank_rdata1_odd),
    .slice_written    (slice_written),
    .advance          (advance),
    .rec_slice        (rec_slice),
    .rec_row          (rec_row),
    .rec_col          (rec_col),
    .luma_out         (luma_e1),
    .alpha_out        (alpha_e1)
  );

  // chroma
  logic [LANES*8-1:0] cb_e2;
  logic [LANES*8-1:0] cr_e2;
  logic               block_finished;

  slot_upsample u_upsample (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .transposed        (transposed),
    .chroma_re         (chroma_re),
    .chroma_plane      (chroma_plane),
    .chroma_offset     (chroma_offset),
    .chroma_increasing (chroma_increasing),
    .chroma_enable     (chroma_enable),
    .chroma_buffer     (chroma_buffer),
    .chroma_line       (chroma_line),
    .chroma_last       (chroma_last),
    .chroma_rdata      (chroma_rdata),
    .tile_written      (tile_written),
    .block_desc        (block_desc),
    .block_start       (block_start),
    .start_ready       (start_ready),
    .start_done        (start_done),
    .block_finished    (block_finished),
    .seam_tag          (seam_tag),
    .seam_hit          (seam_hit),
    .seam_samples      (seam_samples),
    .line_ce           (line_ce),
    .line_we           (line_we),
    .line_addr         (line_addr),
    .line_wdata        (line_wdata),
    .line_rdata        (line_rdata),
    .advance           (advance),
    .rec_valid         (rec_valid),
    .rec_buffer        (rec_buffer),
    .rec_row           (rec_row),
    .rec_col           (rec_col),
    .rec_tile_col      (rec_tile_col),
    .rec_tile_row      (rec_tile_row),
    .rec_chroma_row    (rec_chroma_row),
    .rec_chroma_bottom (rec_chroma_bottom),
    .rec_tile_last     (rec_tile_last),
    .rec_row_end       (rec_row_end),
    .rec_bottom        (rec_bottom),
    .rec_block_last    (rec_block_last),
    .cb_out            (cb_e2),
    .cr_out            (cr_e2)
  );

  // luma and alpha wait one stage for the interpolation
  logic [LANES*8-1:0] luma_e2;
  logic [LANES*8-1:0] alpha_e2;

  always_ff @(posedge core_clk) begin
    if (advance) begin
      luma_e2 <= luma_e1;
      alpha_e2 <= alpha_e1;
    end
  end

  // colour conversion
  logic [LANES*8-1:0] red_e6;
  logic [LANES*8-1:0] green_e6;
  logic [LANES*8-1:0] blue_e6;
  logic [LANES*8-1:0] alpha_e6;

  slot_csc u_csc (
    .core_clk       (core_clk),
    .advance        (advance),
    .cfg_csc_offset (cfg_csc_offset),
    .cfg_coef       (cfg_coef),
    .luma_in        (luma_e2),
    .cb_in          (cb_e2),
    .cr_in          (cr_e2),
    .alpha_in       (alpha_e2),
    .red_out        (red_e6),
    .green_out      (green_e6),
    .blue_out       (blue_e6),
    .alpha_out      (alpha_e6)
  );

  // background blend
  logic [LANES*8-1:0] red_e9;
  logic [LANES*8-1:0] green_e9;
  logic [LANES*8-1:0] blue_e9;
  logic [LANES*8-1:0] alpha_e9;

  slot_blend u_blend (
    .core_clk       (core_clk),
    .advance        (advance),
    .blend          (cfg_ctrl[3]),
    .cfg_background (cfg_background),
    .red_in         (red_e6),
    .green_in       (green_e6),
    .blue_in        (blue_e6),
    .alpha_in       (alpha_e6),
    .red_out        (red_e9),
    .green_out      (green_e9),
    .blue_out       (blue_e9),
    .alpha_out      (alpha_e9)
  );

  // transfer position follows the data for nine stages
  localparam int DEPTH = 9;

  // packed, because synthesis and the equivalence reader number the bits of a
  // one-bit unpacked register array in opposite orders
  logic [DEPTH-1:0] item_valid;
  logic [DEPTH-1:0] item_last;
  logic [5:0]       item_u [DEPTH];
  logic [5:0]       item_v [DEPTH];
  logic [DEPTH-1:0] item_beat_end;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        item_valid[i] <= 1'b0;
        item_last[i] <= 1'b0;
      end
    end else if (advance) begin
      item_valid[0] <= rec_valid;
      item_last[0] <= rec_valid & rec_block_last;
      for (int i = 1; i < DEPTH; i++) begin
        item_valid[i] <= item_valid[i-1];
        item_last[i] <= item_last[i-1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      item_u[0] <= {rec_tile_col, rec_col};
      item_v[0] <= {rec_tile_row, rec_chroma_row[1], rec_row};
      item_beat_end[0] <= rec_beat_end;
      for (int i = 1; i < DEPTH; i++) begin
        item_u[i] <= item_u[i-1];
        item_v[i] <= item_v[i-1];
        item_beat_end[i] <= item_beat_end[i-1];
      end
    end
  end

  // output
  slot_pack u_pack (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .block_desc    (block_desc),
    .item_valid    (item_valid[DEPTH-1]),
    .item_u        (item_u[DEPTH-1]),
    .item_v        (item_v[DEPTH-1]),
    .item_beat_end (item_beat_end[DEPTH-1]),
    .item_last     (item_last[DEPTH-1]),
    .red           (red_e9),
    .green         (green_e9),
    .blue          (blue_e9),
    .alpha         (alpha_e9),
    .advance       (advance),
    .pix_tvalid    (pix_tvalid),
    .pix_tdata     (pix_tdata),
    .pix_tuser     (pix_tuser),
    .pix_tlast     (pix_tlast),
    .pix_tready    (pix_tready),
    .bank_release  (bank_release),
    .seam_free     (seam_free)
  );

  assign block_finished = bank_release;

endmodule
