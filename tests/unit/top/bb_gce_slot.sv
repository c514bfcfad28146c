(* blackbox *)
module gce_slot
  import gce_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SCAN_SLOT-1:0]    scan_in,
  output logic [SCAN_SLOT-1:0]    scan_out,
  input  logic                    blk_tvalid,
  output logic                    blk_tready,
  input  logic [BEAT_W-1:0]       blk_tdata,
  input  logic [BLK_USER_W-1:0]   blk_tuser,
  input  logic                    blk_tlast,
  output logic                    pix_tvalid,
  input  logic                    pix_tready,
  output logic [LANES*32-1:0]     pix_tdata,
  output logic [PIX_USER_W-1:0]   pix_tuser,
  output logic                    pix_tlast,
  output logic                    done,
  input  logic                    cfg_valid,
  input  logic [CFG_ADDR_W-1:0]   cfg_addr,
  input  logic [31:0]             cfg_data,
  input  logic                    seam_in_valid,
  output logic                    seam_in_ready,
  input  logic [SEAM_W-1:0]       seam_in_data,
  output logic                    seam_out_valid,
  input  logic                    seam_out_ready,
  output logic [SEAM_W-1:0]       seam_out_data
);
endmodule
