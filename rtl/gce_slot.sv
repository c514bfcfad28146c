module gce_slot
  import gce_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [SCAN_SLOT-1:0]  scan_in,
  output logic [SCAN_SLOT-1:0]  scan_out,

  input  logic                  blk_tvalid,
  input  logic                  blk_tlast,
  output logic                  blk_tready,
  input  logic [BEAT_W-1:0]     blk_tdata,
  input  logic [BLK_USER_W-1:0] blk_tuser,

  output logic                  pix_tvalid,
  output logic                  pix_tlast,
  input  logic                  pix_tready,
  output logic [LANES*32-1:0]   pix_tdata,
  output logic [PIX_USER_W-1:0] pix_tuser,

  output logic                  done,

  input  logic                  cfg_valid,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [31:0]           cfg_data,

  input  logic                  seam_in_valid,
  input  logic [SEAM_W-1:0]     seam_in_data,
  output logic                  seam_in_ready,

  output logic                  seam_out_valid,
  output logic [SEAM_W-1:0]     seam_out_data,
  input  logic                  seam_out_ready
);

  localparam int PIX_W = 1 + PIX_USER_W + LANES * 32;

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // the reset port is registered like every other input, so its tree starts
  // inside the slot and not at the top's spine register
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // configuration words
  logic [31:0]     cfg_ctrl;
  logic [31:0]     cfg_background;
  logic [31:0]     cfg_csc_offset;
  logic [9*32-1:0] cfg_coef;

  slot_cfg u_cfg (
    .core_clk       (core_clk),
    .core_rst_n     (rst_n),
    .scan_en        (scan_en),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .cfg_ctrl       (cfg_ctrl),
    .cfg_background (cfg_background),
    .cfg_csc_offset (cfg_csc_offset),
    .cfg_coef       (cfg_coef)
  );

  // loader
  logic                  bank_full0;
  logic                  bank_full1;
  logic [BLK_USER_W-1:0] bank_desc0;
  logic [BLK_USER_W-1:0] bank_desc1;
  logic                  bank_release;
  logic                  luma_we0;
  logic                  luma_we1;
  logic [7:0]            luma_addr;
  logic [63:0]           luma_wdata_even;
  logic [63:0]           luma_wdata_odd;
  logic                  chroma_re;
  logic [7:0]            chroma_addr;
  logic [63:0]           chroma_rdata;
  logic                  chroma_we;
  logic [7:0]            chroma_waddr;
  logic [63:0]           chroma_wdata;

  slot_loader u_loader (
    .core_clk        (core_clk),
    .core_rst_n      (rst_n),
    .scan_en         (scan_en),
    .cfg_ctrl        (cfg_ctrl),
    .blk_tvalid      (blk_tvalid),
    .blk_tdata       (blk_tdata),
    .blk_tuser       (blk_tuser),
    .blk_tready      (blk_tready),
    .seam_out_valid  (seam_out_valid),
    .seam_out_data   (seam_out_data),
    .seam_out_ready  (seam_out_ready),
    .done            (done),
    .bank_full0      (bank_full0),
    .bank_full1      (bank_full1),
    .bank_desc0      (bank_desc0),
    .bank_desc1      (bank_desc1),
    .bank_release    (bank_release),
    .luma_we0        (luma_we0),
    .luma_we1        (luma_we1),
    .luma_addr       (luma_addr),
    .luma_wdata_even (luma_wdata_even),
    .luma_wdata_odd  (luma_wdata_odd),
    .chroma_re       (chroma_re),
    .chroma_we       (chroma_we),
    .chroma_waddr    (chroma_waddr),
    .chroma_wdata    (chroma_wdata)
  );

  // left seam store
  logic [14:0]  seam_tag;
  logic         seam_hit;
  logic [511:0] seam_samples;
  logic         seam_free;

  slot_seam_store u_seam_store (
    .core_clk      (core_clk),
    .core_rst_n    (rst_n),
    .scan_en       (scan_en),
    .seam_in_valid (seam_in_valid),
    .seam_in_data  (seam_in_data),
    .seam_in_ready (seam_in_ready),
    .seam_tag      (seam_tag),
    .seam_hit      (seam_hit),
    .seam_samples  (seam_samples),
    .seam_free     (seam_free)
  );

  // slot back end
  logic                  bank_ce0_even;
  logic                  bank_ce0_odd;
  logic                  bank_ce1_even;
  logic                  bank_ce1_odd;
  logic [7:0]            bank_addr_even;
  logic [7:0]            bank_addr_odd;
  logic [63:0]           bank_rdata0_even;
  logic [63:0]           bank_rdata0_odd;
  logic [63:0]           bank_rdata1_even;
  logic [63:0]           bank_rdata1_odd;
  logic                  line_ce;
  logic                  line_we;
  logic [6:0]            line_addr;
  logic [63:0]           line_wdata;
  logic [63:0]           line_rdata;
  logic                  pipe_valid;
  logic [LANES*32-1:0]   pipe_data;
  logic [PIX_USER_W-1:0] pipe_user;
  logic                  pipe_last;
  logic                  pipe_ready;

  slot_pipe u_pipe (
    .core_clk         (core_clk),
    .core_rst_n       (rst_n),
    .scan_en          (scan_en),
    .cfg_ctrl         (cfg_ctrl),
    .cfg_background   (cfg_background),
    .cfg_csc_offset   (cfg_csc_offset),
    .cfg_coef         (cfg_coef),
    .bank_full0       (bank_full0),
    .bank_full1       (bank_full1),
    .bank_desc0       (bank_desc0),
    .bank_desc1       (bank_desc1),
    .bank_release     (bank_release),
    .bank_ce0_even    (bank_ce0_even),
    .bank_ce0_odd     (bank_ce0_odd),
    .bank_ce1_even    (bank_ce1_even),
    .bank_ce1_odd     (bank_ce1_odd),
    .bank_addr_even   (bank_addr_even),
    .bank_addr_odd    (bank_addr_odd),
    .bank_rdata0_even (bank_rdata0_even),
    .bank_rdata0_odd  (bank_rdata0_odd),
    .bank_rdata1_even (bank_rdata1_even),
    .bank_rdata1_odd  (bank_rdata1_odd),
    .chroma_re        (chroma_re),
    .chroma_addr      (chroma_addr),
    .chroma_rdata     (chroma_rdata),
    .seam_tag         (seam_tag),
    .seam_hit         (seam_hit),
    .seam_samples     (seam_samples),
    .seam_free        (seam_free),
    .line_ce          (line_ce),
    .line_we          (line_we),
    .line_addr        (line_addr),
    .line_wdata       (line_wdata),
    .line_rdata       (line_rdata),
    .pix_tvalid       (pipe_valid),
    .pix_tdata        (pipe_data),
    .pix_tuser        (pipe_user),
    .pix_tlast        (pipe_last),
    .pix_tready       (pipe_ready)
  );

  // luma and alpha macros belong to slot_pipe while their bank is full, else to the loader
  gce_sram_256x64 u_bank0_even (
    .clk   (core_clk),
    .ce    (bank_full0 ? bank_ce0_even : luma_we0),
    .we    (!bank_full0 && luma_we0),
    .addr  (bank_full0 ? bank_addr_even : luma_addr),
    .wdata (luma_wdata_even),
    .rdata (bank_rdata0_even)
  );

  gce_sram_256x64 u_bank0_odd (
    .clk   (core_clk),
    .ce    (bank_full0 ? bank_ce0_odd : luma_we0),
    .we    (!bank_full0 && luma_we0),
    .addr  (bank_full0 ? bank_addr_odd : luma_addr),
    .wdata (luma_wdata_odd),
    .rdata (bank_rdata0_odd)
  );

  gce_sram_256x64 u_bank1_even (
    .clk   (core_clk),
    .ce    (bank_full1 ? bank_ce1_even : luma_we1),
    .we    (!bank_full1 && luma_we1),
    .addr  (bank_full1 ? bank_addr_even : luma_addr),
    .wdata (luma_wdata_even),
    .rdata (bank_rdata1_even)
  );

  gce_sram_256x64 u_bank1_odd (
    .clk   (core_clk),
    .ce    (bank_full1 ? bank_ce1_odd : luma_we1),
    .we    (!bank_full1 && luma_we1),
    .addr  (bank_full1 ? bank_addr_odd : luma_addr),
    .wdata (luma_wdata_odd),
    .rdata (bank_rdata1_odd)
  );

  // Cb/Cr macro: a read from slot_pipe holds the loader's pending write for a cycle
  gce_sram_256x64 u_bank_c (
    .clk   (core_clk),
    .ce    (chroma_re || chroma_we),
    .we    (chroma_we && !chroma_re),
    .addr  (chroma_re ? chroma_addr : chroma_waddr),
    .wdata (chroma_wdata),
    .rdata (chroma_rdata)
  );

  gce_sram_128x64 u_seam_mem (
    .clk   (core_clk),
    .ce    (line_ce),
    .we    (line_we),
    .addr  (line_addr),
    .wdata (line_wdata),
    .rdata (line_rdata)
  );

  // pixel output skid buffer
  logic             pix_skid_valid;
  logic [PIX_W-1:0] pix_skid_data;
  logic [PIX_W-1:0] pipe_word;
  logic             pix_load;
  logic             pipe_take;
  logic             pix_valid_next;
  logic             pix_skid_valid_next;

  assign pipe_word = {pipe_last, pipe_user, pipe_data};
  assign pipe_take = pipe_valid && pipe_ready;
  assign pix_load = !pix_tvalid || pix_tready;
  assign pix_valid_next = pix_load ? (pix_skid_valid || pipe_take) : 1'b1;
  assign pix_skid_valid_next = pix_load ? 1'b0 : (pix_skid_valid || pipe_take);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pix_tvalid <= 1'b0;
      pix_skid_valid <= 1'b0;
      pipe_ready <= 1'b0;
    end else begin
      pix_tvalid <= pix_valid_next;
      pix_skid_valid <= pix_skid_valid_next;
      pipe_ready <= !pix_skid_valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pix_load) begin
      {pix_tlast, pix_tuser, pix_tdata} <= pix_skid_valid ? pix_skid_data : pipe_word;
    end
    if (!pix_skid_valid) begin
      pix_skid_data <= pipe_word;
    end
  end

endmodule
