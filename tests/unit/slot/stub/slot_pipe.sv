// stand-in for the slot back end that reads each full bank back for the unit bench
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

  typedef enum int {IDLE, HOLD, READ, SEAM, PIX, RELEASE} state_t;

  // settings from plusargs
  int hold_cycles = 0;
  int hold_jitter = 0;
  int read_pct = 100;
  int dummy_pct = 0;
  int pix_beats = 3;

  initial begin
    void'($value$plusargs("hold=%d", hold_cycles));
    void'($value$plusargs("hold_jitter=%d", hold_jitter));
    void'($value$plusargs("read_pct=%d", read_pct));
    void'($value$plusargs("dummy_pct=%d", dummy_pct));
    void'($value$plusargs("pix_beats=%d", pix_beats));
  end

  // read back results, checked by the bench
  logic [63:0]  rb_even [256];
  logic [63:0]  rb_odd [256];
  logic [63:0]  rb_chroma [128];
  logic [511:0] rb_seam;
  logic         rb_seam_used;
  logic [BLK_USER_W-1:0] rb_desc;
  int           rb_bank;
  int           read_count = 0;

  state_t state;
  logic   ptr;
  int     count;
  int     luma_next;
  int     chroma_next;
  int     chroma_got;
  int     luma_got;
  int     pix_index;
  int     seam_wait;
  logic [BLK_USER_W-1:0] desc;

  logic       luma_rd1;
  logic       luma_rd2;
  logic [7:0] luma_rd1_addr;
  logic [7:0] luma_rd2_addr;
  logic       chroma_rd1;
  logic       chroma_rd2;
  logic       chroma_rd1_real;
  logic       chroma_rd2_real;
  logic [6:0] chroma_rd1_addr;
  logic [6:0] chroma_rd2_addr;

  assign line_ce = 1'b0;
  assign line_we = 1'b0;
  assign line_addr = '0;
  assign line_wdata = '0;

  always @(posedge core_clk) begin
    logic issue_luma;
    logic issue_chroma;
    logic chroma_real;
    if (!core_rst_n) begin
      state <= IDLE;
      ptr <= 1'b0;
      bank_release <= 1'b0;
      seam_free <= 1'b0;
      bank_ce0_even <= 1'b0;
      bank_ce0_odd <= 1'b0;
      bank_ce1_even <= 1'b0;
      bank_ce1_odd <= 1'b0;
      chroma_re <= 1'b0;
      pix_tvalid <= 1'b0;
      seam_tag <= '0;
      luma_rd1 <= 1'b0;
      luma_rd2 <= 1'b0;
      chroma_rd1 <= 1'b0;
      chroma_rd2 <= 1'b0;
    end else begin
      // read data returns in the cycle after the read
      if (luma_rd2) begin
        if (ptr) begin
          rb_even[luma_rd2_addr] = bank_rdata1_even;
          rb_odd[luma_rd2_addr] = bank_rdata1_odd;
        end else begin
          rb_even[luma_rd2_addr] = bank_rdata0_even;
          rb_odd[luma_rd2_addr] = bank_rdata0_odd;
        end
        luma_got = luma_got + 1;
      end
      if (chroma_rd2 && chroma_rd2_real) begin
        rb_chroma[chroma_rd2_addr] = chroma_rdata;
        chroma_got = chroma_got + 1;
      end
      issue_luma = 1'b0;
      issue_chroma = 1'b0;
      chroma_real = 1'b0;
      bank_release <= 1'b0;
      seam_free <= 1'b0;

      case (state)
        IDLE: begin
          if (ptr ? bank_full1 : bank_full0) begin
            desc = ptr ? bank_desc1 : bank_desc0;
            count = hold_cycles + (hold_jitter > 0 ? $urandom_range(hold_jitter) : 0);
            luma_next = 0;
            chroma_next = 0;
            luma_got = 0;
            chroma_got = 0;
            state <= HOLD;
          end
        end
        HOLD: begin
          if (count > 0) begin
            count = count - 1;
          end else begin
            state <= READ;
          end
        end
        READ: begin
          if (luma_next < 256) begin
            issue_luma = 1'b1;
          end
          if (chroma_next < 128 && $urandom_range(99) < read_pct) begin
            issue_chroma = 1'b1;
            chroma_real = 1'b1;
          end
          if (luma_got == 256 && chroma_got == 128) begin
            seam_tag <= desc[14:0];
            seam_wait = 0;
            state <= SEAM;
          end
        end
        SEAM: begin
          seam_wait = seam_wait + 1;
          if (desc[55]) begin
            rb_seam_used = 1'b0;
            pix_index = 0;
            state <= PIX;
          end else if (seam_wait > 2 && seam_hit) begin
            rb_seam = seam_samples;
            rb_seam_used = 1'b1;
            pix_index = 0;
            state <= PIX;
          end
        end
        PIX: begin
          if (pix_tvalid && pix_tready) begin
            pix_index = pix_index + 1;
          end
          if (pix_index == pix_beats) begin
            pix_tvalid <= 1'b0;
            state <= RELEASE;
          end else if (!(pix_tvalid && !pix_tready)) begin
            pix_tvalid <= 1'b1;
            pix_tdata <= {LANES{16'(read_count), 16'(pix_index)}};
            pix_tuser <= PIX_USER_W'(read_count * 977 + pix_index);
            pix_tlast <= pix_index == pix_beats - 1;
          end
        end
        RELEASE: begin
          rb_desc = desc;
          rb_bank = int'(ptr);
          read_count <= read_count + 1;
          bank_release <= 1'b1;
          seam_free <= !desc[55];
          ptr <= !ptr;
          state <= IDLE;
        end
        default: state <= IDLE;
      endcase

      // unrelated reads of the Cb/Cr macro stress the loader's write slot
      if (!issue_chroma && dummy_pct > 0 && $urandom_range(99) < dummy_pct) begin
        issue_chroma = 1'b1;
      end

      bank_ce0_even <= issue_luma && !ptr;
      bank_ce0_odd <= issue_luma && !ptr;
      bank_ce1_even <= issue_luma && ptr;
      bank_ce1_odd <= issue_luma && ptr;
      bank_addr_even <= 8'(luma_next);
      bank_addr_odd <= 8'(luma_next);
      chroma_re <= issue_chroma;
      chroma_addr <= chroma_real ? {ptr, 7'(chroma_next)} : 8'($urandom);
      luma_rd1 <= issue_luma;
      luma_rd1_addr <= 8'(luma_next);
      luma_rd2 <= luma_rd1;
      luma_rd2_addr <= luma_rd1_addr;
      chroma_rd1 <= issue_chroma;
      chroma_rd1_real <= chroma_real;
      chroma_rd1_addr <= 7'(chroma_next);
      chroma_rd2 <= chroma_rd1;
      chroma_rd2_real <= chroma_rd1_real;
      chroma_rd2_addr <= chroma_rd1_addr;
      if (issue_luma) begin
        luma_next = luma_next + 1;
      end
      if (chroma_real) begin
        chroma_next = chroma_next + 1;
      end
    end
  end

endmodule
