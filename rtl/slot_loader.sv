module slot_loader
  import gce_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic [31:0]           cfg_ctrl,

  input  logic                  blk_tvalid,
  input  logic [BEAT_W-1:0]     blk_tdata,
  input  logic [BLK_USER_W-1:0] blk_tuser,
  output logic                  blk_tready,

  output logic                  seam_out_valid,
  output logic [SEAM_W-1:0]     seam_out_data,
  input  logic                  seam_out_ready,

  output logic                  done,

  output logic                  bank_full0,
  output logic                  bank_full1,
  output logic [BLK_USER_W-1:0] bank_desc0,
  output logic [BLK_USER_W-1:0] bank_desc1,
  input  logic                  bank_release,

  output logic                  luma_we0,
  output logic                  luma_we1,
  output logic [7:0]            luma_addr,
  output logic [63:0]           luma_wdata_even,
  output logic [63:0]           luma_wdata_odd,

  input  logic                  chroma_re,
  output logic                  chroma_we,
  output logic [7:0]            chroma_waddr,
  output logic [63:0]           chroma_wdata
);

  // input skid buffer
  logic                  head_valid;
  logic [BEAT_W-1:0]     head_data;
  logic [BLK_USER_W-1:0] head_user;
  logic                  skid_valid;
  logic [BEAT_W-1:0]     skid_data;
  logic [BLK_USER_W-1:0] skid_user;
  logic                  head_pop;
  logic                  blk_take;
  logic                  head_load;
  logic                  head_valid_next;
  logic                  skid_valid_next;

  assign blk_take = blk_tvalid && blk_tready;
  assign head_load = !head_valid || head_pop;
  assign head_valid_next = head_load ? (skid_valid || blk_take) : 1'b1;
  assign skid_valid_next = head_load ? 1'b0 : (skid_valid || blk_take);

  always_ff @(posedge core_clk) begin
    if (head_load) begin
      head_data <= skid_valid ? skid_data : blk_tdata;
      head_user <= skid_valid ? skid_user : blk_tuser;
    end
    if (!skid_valid) begin
      skid_data <= blk_tdata;
      skid_user <= blk_tuser;
    end
  end

  // beat position and bank ownership
  logic [8:0] beat;
  logic       half;
  logic       load_bank;
  logic       release_bank;
  logic [1:0] full;
  logic [1:0] full_next;
  logic       load_bank_next;
  logic       beat_first;
  logic       beat_last;
  logic       bank_free;
  logic       seam_gate;
  logic       take_luma;
  logic       take_chroma;
  logic       load_end;
  logic       seam_busy;

  assign beat_first = beat == 9'd0;
  assign beat_last = beat == 9'd319;
  assign bank_free = !full[load_bank];

  // the first Cb beat waits until the previous seam has left, because it overwrites its samples
  assign seam_gate = !(beat == 9'd256 && !half && seam_busy);

  assign take_luma = head_valid && !beat[8] && bank_free;
  assign take_chroma = chroma_we && !chroma_re;
  assign head_pop = take_luma || (take_chroma && half);
  assign load_end = take_chroma && half && beat_last;

  always_comb begin
    full_next = full;
    if (bank_release) begin
      full_next[release_bank] = 1'b0;
    end
    if (load_end) begin
      full_next[load_bank] = 1'b1;
    end
  end

  assign load_bank_next = load_bank ^ (head_pop && beat_last);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      blk_tready <= 1'b0;
      beat <= '0;
      half <= 1'b0;
      load_bank <= 1'b0;
      release_bank <= 1'b0;
      full <= '0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      blk_tready <= !skid_valid_next && !full_next[load_bank_next];
      if (head_pop) begin
        beat <= beat_last ? 9'd0 : beat + 9'd1;
      end
      if (take_chroma) begin
        half <= !half;
      end
      load_bank <= load_bank_next;
      release_bank <= release_bank ^ bank_release;
      full <= full_next;
    end
  end

  assign bank_full0 = full[0];
  assign bank_full1 = full[1];

  // registers written once a block sit behind clock gates
  logic desc0_clk;
  logic desc1_clk;
  logic block_clk;
  logic seam_clk;

  gce_clock_gate u_desc0_gate (
    .clk         (core_clk),
    .enable      (take_luma && beat_first && !load_bank),
    .test_enable (scan_en),
    .gclk        (desc0_clk)
  );

  gce_clock_gate u_desc1_gate (
    .clk         (core_clk),
    .enable      (take_luma && beat_first && load_bank),
    .test_enable (scan_en),
    .gclk        (desc1_clk)
  );

  always_ff @(posedge desc0_clk) begin
    bank_desc0 <= head_user;
  end

  always_ff @(posedge desc1_clk) begin
    bank_desc1 <= head_user;
  end

  // luma and alpha writes straight from the head beat, one word to each macro of the bank
  assign luma_we0 = take_luma && !load_bank;
  assign luma_we1 = take_luma && load_bank;
  assign luma_addr = beat[7:0];

  // alpha words swap macros against luma
  assign luma_wdata_even = beat[7] ? head_data[127:64] : head_data[63:0];
  assign luma_wdata_odd = beat[7] ? head_data[63:0] : head_data[127:64];

  // Cb and Cr writes, one half beat a cycle, held off while slot_pipe reads
  assign chroma_we = head_valid && beat[8] && seam_gate;
  assign chroma_waddr = {load_bank, beat[5:0], half};
  assign chroma_wdata = half ? head_data[127:64] : head_data[63:0];

  // block fields
  logic [1:0]  block_rotate;
  logic        block_mirror;
  logic [5:0]  block_wc;
  logic [4:0]  block_hc;
  logic [5:0]  block_count;
  logic [14:0] block_header;
  logic        block_last_col;
  logic [6:0]  user_wo;
  logic [6:0]  user_ho;

  assign user_wo = head_user[47:41];
  assign user_ho = head_user[54:48];

  gce_clock_gate u_block_gate (
    .clk         (core_clk),
    .enable      (take_luma && beat_first),
    .test_enable (scan_en),
    .gclk        (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_rotate <= cfg_ctrl[1:0];
    block_mirror <= cfg_ctrl[2];
    block_wc <= cfg_ctrl[0] ? user_ho[6:1] : user_wo[6:1];
    block_hc <= cfg_ctrl[0] ? user_wo[5:1] : user_ho[5:1];
    block_count <= user_ho[6:1];
    block_header <= {head_user[14:9] + 6'd1, head_user[8:0]};
    block_last_col <= head_user[57];
  end

  // seam position in the source block, one cycle behind the block fields
  logic       row_mode;
  logic       row_reverse;
  logic       col_reverse;
  logic [4:0] col_select;
  logic [3:0] row_select;
  logic [3:0] hc_last;
  logic [1:0] reverse_shift;
  logic [2:0] word_skip;
  logic [4:0] seam_last;
  logic [4:0] wc_last;
  logic [4:0] wc_gap;
  logic       seam_at_far_end;

  assign wc_last = 5'(block_wc - 6'd1);
  assign wc_gap = 5'(6'd32 - block_wc);
  assign seam_at_far_end = block_rotate[1] ? block_mirror : !block_mirror;

  always_ff @(posedge core_clk) begin
    row_mode <= block_rotate[0];
    row_reverse <= block_rotate == 2'd3;
    col_reverse <= block_rotate == 2'd2;
    hc_last <= 4'(block_hc - 5'd1);
    col_select <= seam_at_far_end ? wc_last : 5'd0;
    row_select <= seam_at_far_end ? 4'd0 : 4'(block_hc - 5'd1);
    reverse_shift <= wc_gap[1:0];
    word_skip <= block_rotate == 2'd3 ? wc_gap[4:2] : 3'd0;
  end

  always_ff @(posedge core_clk) begin
    if (row_mode) begin
      seam_last <= {row_select, 1'b1};
    end else begin
      seam_last <= {hc_last, col_select[4]};
    end
  end

  // seam capture from the head beat
  logic        capture;
  logic        capture_cr;
  logic [4:0]  pair;
  logic        col_hit;
  logic        row_hit;
  logic [4:0]  col_position;
  logic [7:0]  col_sample;
  logic [7:0]  row_sample [16];
  logic [31:0] capture_enable;
  logic [255:0] cb_buffer;
  logic [255:0] cr_buffer;

  assign capture = head_valid && beat[8] && !half && seam_gate;
  assign capture_cr = beat[5];
  assign pair = beat[4:0];
  assign col_hit = !row_mode && pair[0] == col_select[4];
  assign row_hit = row_mode && pair[4:1] == row_select;
  assign col_position = col_reverse ? {1'b0, hc_last - pair[4:1]} : {1'b0, pair[4:1]};
  assign col_sample = head_data[8*col_select[3:0] +: 8];

  // under 270 degrees the row is stored reversed and shifted by the width gap modulo 4,
  // so that the rest of the gap is whole words, which the sender skips
  always_comb begin
    for (int x = 0; x < 16; x++) begin
      if (!row_mode) begin
        row_sample[x] = col_sample;
      end else if (row_reverse) begin
        row_sample[x] = head_data[8*((15 - x - int'(reverse_shift)) & 15) +: 8];
      end else begin
        row_sample[x] = head_data[8*x +: 8];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      if (col_hit) begin
        capture_enable[k] = col_position == 5'(k);
      end else if (row_hit && row_reverse) begin
        capture_enable[k] = 6'(k + reverse_shift) >> 4 == {5'd0, !pair[0]};
      end else begin
        capture_enable[k] = row_hit && 1'(k >> 4) == pair[0];
      end
    end
  end

  // one gate for each sample byte, since a beat writes at most 16 of the 64
  for (genvar k = 0; k < 32; k++) begin : g_capture
    logic       cb_clk;
    logic       cr_clk;
    logic [7:0] cb_byte;
    logic [7:0] cr_byte;

    gce_clock_gate u_cb_gate (
      .clk         (core_clk),
      .enable      (capture && capture_enable[k] && !capture_cr),
      .test_enable (scan_en),
      .gclk        (cb_clk)
    );

    gce_clock_gate u_cr_gate (
      .clk         (core_clk),
      .enable      (capture && capture_enable[k] && capture_cr),
      .test_enable (scan_en),
      .gclk        (cr_clk)
    );

    always_ff @(posedge cb_clk) begin
      cb_byte <= row_sample[k & 15];
    end

    always_ff @(posedge cr_clk) begin
      cr_byte <= row_sample[k & 15];
    end

    assign cb_buffer[8*k +: 8] = cb_byte;
    assign cr_buffer[8*k +: 8] = cr_byte;
  end

  // seam sender
  logic        seam_start;
  logic        seam_cb_ready;
  logic        seam_cr_ready;
  logic        seam_cb_event;
  logic        seam_cr_event;
  logic        seam_cr_row;
  logic [4:0]  seam_cr_rows;
  logic        seam_in_order;
  logic [4:0]  seam_word;
  logic [14:0] seam_header;
  logic [5:0]  seam_count;
  logic [2:0]  seam_skip;
  logic        seam_push;
  logic        seam_push_ready;
  logic        seam_word_ready;
  logic [3:0]  seam_index;
  logic [2:0]  seam_read;
  logic [31:0] seam_cb_word;
  logic [31:0] seam_cr_word;
  logic [31:0] seam_word_data;
  logic        seam_end;
  logic        out_last;

  assign seam_start = take_chroma && !half && beat == 9'd256;
  assign seam_cb_event = take_chroma && !half && !beat[5] && pair == seam_last;
  assign seam_cr_event = take_chroma && !half && beat[5] && pair == seam_last;
  assign seam_cr_row = take_chroma && !half && beat[5] && col_hit;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      seam_busy <= 1'b0;
      seam_cb_ready <= 1'b0;
      seam_cr_ready <= 1'b0;
      seam_word <= '0;
      seam_cr_rows <= '0;
    end else begin
      if (seam_start) begin
        seam_busy <= !block_last_col;
      end else if (seam_end) begin
        seam_busy <= 1'b0;
      end
      if (seam_cb_event) begin
        seam_cb_ready <= 1'b1;
      end else if (seam_start) begin
        seam_cb_ready <= 1'b0;
      end
      if (seam_cr_event) begin
        seam_cr_ready <= 1'b1;
      end else if (seam_start) begin
        seam_cr_ready <= 1'b0;
      end
      if (seam_start) begin
        seam_word <= '0;
      end else if (seam_push) begin
        seam_word <= seam_word + 5'd1;
      end
      if (seam_start) begin
        seam_cr_rows <= '0;
      end else if (seam_cr_row) begin
        seam_cr_rows <= {1'b0, pair[4:1]} + 5'd1;
      end
    end
  end

  gce_clock_gate u_seam_gate (
    .clk         (core_clk),
    .enable      (seam_start),
    .test_enable (scan_en),
    .gclk        (seam_clk)
  );

  always_ff @(posedge seam_clk) begin
    seam_header <= block_header;
    seam_count <= block_count;
    seam_skip <= word_skip;
    seam_in_order <= !row_mode && !col_reverse;
  end

  // word 0 is the header, 1 to 8 Cb, 9 to 16 Cr
  // when the seam column runs down the source rows in order, a Cr word leaves as soon as its
  // four rows are in, so that only the last word waits for the end of the block
  always_comb begin
    seam_word_ready = 1'b0;
    if (seam_word == 5'd0) begin
      seam_word_ready = 1'b1;
    end else if (seam_word <= 5'd8) begin
      seam_word_ready = seam_cb_ready;
    end else if (seam_word <= 5'd16) begin
      seam_word_ready = seam_cr_ready || (seam_in_order && seam_cr_rows > {seam_index[2:0], 2'b11});
    end
  end

  assign seam_push = seam_busy && seam_word_ready && seam_push_ready;
  assign seam_index = 4'(seam_word - 5'd1);
  assign seam_read = seam_index[2:0] + seam_skip;
  assign seam_cb_word = cb_buffer[32*seam_read +: 32];
  assign seam_cr_word = cr_buffer[32*seam_read +: 32];

  // samples past the block's height are sent as zero
  always_comb begin
    if (seam_word == 5'd0) begin
      seam_word_data = {17'd0, seam_header};
    end else begin
      seam_word_data = seam_index[3] ? seam_cr_word : seam_cb_word;
      for (int b = 0; b < 4; b++) begin
        if (6'({seam_index[2:0], 2'(b)}) >= seam_count) begin
          seam_word_data[8*b +: 8] = 8'd0;
        end
      end
    end
  end

  // seam output skid buffer
  logic              out_skid_valid;
  logic [SEAM_W:0]   out_skid_data;
  logic              out_load;
  logic              out_valid_next;
  logic              out_skid_valid_next;

  assign out_load = !seam_out_valid || seam_out_ready;
  assign out_valid_next = out_load ? (out_skid_valid || seam_push) : 1'b1;
  assign out_skid_valid_next = out_load ? 1'b0 : (out_skid_valid || seam_push);
  assign seam_end = seam_out_valid && seam_out_ready && out_last;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      seam_out_valid <= 1'b0;
      out_skid_valid <= 1'b0;
      seam_push_ready <= 1'b0;
    end else begin
      seam_out_valid <= out_valid_next;
      out_skid_valid <= out_skid_valid_next;
      seam_push_ready <= !out_skid_valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (out_load) begin
      {out_last, seam_out_data} <= out_skid_valid ? out_skid_data : {seam_word == 5'd16, seam_word_data};
    end
    if (!out_skid_valid) begin
      out_skid_data <= {seam_word == 5'd16, seam_word_data};
    end
  end

  // completion, after the last write and the last seam word
  logic end_wait;
  logic end_last_col;
  logic seam_sent;
  logic load_ended;
  logic ended_last_col;
  logic done_now;

  assign load_ended = end_wait || load_end;
  assign ended_last_col = end_wait ? end_last_col : block_last_col;
  assign done_now = load_ended && (ended_last_col || seam_sent || seam_end);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      done <= 1'b0;
      end_wait <= 1'b0;
      end_last_col <= 1'b0;
      seam_sent <= 1'b0;
    end else begin
      done <= done_now;
      end_wait <= load_ended && !done_now;
      end_last_col <= ended_last_col;
      seam_sent <= (seam_sent || seam_end) && !done_now;
    end
  end

endmodule
