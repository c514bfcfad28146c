module slot_upsample
  import gce_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic                  transposed,
  input  logic                  chroma_re,
  input  logic                  chroma_plane,
  input  logic [2:0]            chroma_offset,
  input  logic                  chroma_increasing,
  input  logic [3:0]            chroma_enable,
  input  logic                  chroma_buffer,
  input  logic [1:0]            chroma_line,
  input  logic                  chroma_last,
  input  logic [63:0]           chroma_rdata,
  output logic [1:0]            tile_written,
  input  logic [BLK_USER_W-1:0] block_desc,
  input  logic                  block_start,
  output logic                  start_ready,
  output logic                  start_done,
  input  logic                  block_finished,
  output logic [14:0]           seam_tag,
  input  logic                  seam_hit,
  input  logic [511:0]          seam_samples,
  output logic                  line_ce,
  output logic                  line_we,
  output logic [6:0]            line_addr,
  output logic [63:0]           line_wdata,
  input  logic [63:0]           line_rdata,
  input  logic                  advance,
  input  logic                  rec_valid,
  input  logic                  rec_buffer,
  input  logic [1:0]            rec_row,
  input  logic [2:0]            rec_col,
  input  logic [2:0]            rec_tile_col,
  input  logic [2:0]            rec_tile_row,
  input  logic [1:0]            rec_chroma_row,
  input  logic [1:0]            rec_chroma_bottom,
  input  logic                  rec_tile_last,
  input  logic                  rec_row_end,
  input  logic                  rec_bottom,
  input  logic                  rec_block_last,
  output logic [LANES*8-1:0]    cb_out,
  output logic [LANES*8-1:0]    cr_out
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_PREP = 3'd1;
  localparam logic [2:0] STATE_HIT = 3'd2;
  localparam logic [2:0] STATE_RUN = 3'd3;
  localparam logic [2:0] STATE_WRITE = 3'd4;
  localparam logic [2:0] STATE_DRAIN = 3'd5;

  // block fields
  logic       first_col;
  logic       first_row;
  logic       last_row;
  logic [3:0] line_entry;

  assign first_col = block_desc[55];
  assign first_row = block_desc[56];
  assign last_row = block_desc[58];
  assign line_entry = {block_desc[0], block_desc[14:12]};

  // chroma read in flight
  logic       read_valid;
  logic       read_plane;
  logic [2:0] read_offset;
  logic       read_increasing;
  logic [3:0] read_enable;
  logic       read_buffer;
  logic [1:0] read_line;
  logic       read_last;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= chroma_re;
  end

  always_ff @(posedge core_clk) begin
    read_plane <= chroma_plane;
    read_offset <= chroma_offset;
    read_increasing <= chroma_increasing;
    read_enable <= chroma_enable;
    read_buffer <= chroma_buffer;
    read_line <= chroma_line;
    read_last <= chroma_last;
  end

  // macro output captured directly
  logic        chroma_clk;
  logic [63:0] chroma_data;

  gce_clock_gate u_gate_chroma (
    .clk         (core_clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gclk        (chroma_clk)
  );

  always_ff @(posedge chroma_clk) begin
    chroma_data <= chroma_rdata;
  end

  // align
  logic       data_valid;
  logic       data_plane;
  logic [2:0] data_offset;
  logic       data_increasing;
  logic [3:0] data_enable;
  logic       data_buffer;
  logic [1:0] data_line;
  logic       data_last;
  logic [7:0] aligned [4];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      data_valid <= 1'b0;
    else
      data_valid <= read_valid;
  end

  always_ff @(posedge core_clk) begin
    data_plane <= read_plane;
    data_offset <= read_offset;
    data_increasing <= read_increasing;
    data_enable <= read_enable;
    data_buffer <= read_buffer;
    data_line <= read_line;
    data_last <= read_last;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [2:0] index;
      index = data_increasing ? data_offset + i[2:0] : data_offset - i[2:0];
      aligned[i] = chroma_data[8*index +: 8];
    end
  end

  logic       write_valid;
  logic       write_plane;
  logic [3:0] write_enable;
  logic       write_buffer;
  logic [1:0] write_line;
  logic       write_last;
  logic [7:0] write_sample [4];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= data_valid;
  end

  always_ff @(posedge core_clk) begin
    write_plane <= data_plane;
    write_enable <= data_enable;
    write_buffer <= data_buffer;
    write_line <= data_line;
    write_last <= data_last;
    write_sample <= aligned;
  end

  // tile chroma buffers, output orientation
  logic [1:0] tile_clk;
  logic [7:0] tile_chroma [2][2][4][4];

  for (genvar b = 0; b < 2; b++) begin : g_tile
    logic [7:0] chroma [2][4][4];

    gce_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (write_valid & (write_buffer == b)),
      .test_enable (scan_en),
      .gclk        (tile_clk[b])
    );

    always_ff @(posedge tile_clk[b]) begin
      for (int p = 0; p < 2; p++) begin
        for (int r = 0; r < 4; r++) begin
          for (int c = 0; c < 4; c++) begin
            if (transposed) begin
              if (write_valid && (write_buffer == b) && (write_plane == 1'(p)) && (write_line == 2'(c)) && write_enable[r]) begin
                chroma[p][r][c] <= write_sample[r];
              end
            end else begin
              if (write_valid && (write_buffer == b) && (write_plane == 1'(p)) && (write_line == 2'(r)) && write_enable[c]) begin
                chroma[p][r][c] <= write_sample[c];
              end
            end
          end
        end
      end
    end

    assign tile_chroma[b] = chroma;
    assign tile_written[b] = write_valid & write_last & (write_buffer == b);
  end

  // block sequence
  logic [2:0] state;
  logic [3:0] count;
  logic       in_flight;
  logic       prep_end;
  logic       hit_ok;
  logic       tile_end;
  logic       block_end;

  assign prep_end = first_row ? (count == 4'd2) : (count == 4'd11);
  assign hit_ok = seam_hit | first_col;
  assign tile_end = rec_valid & advance & rec_tile_last;
  assign block_end = tile_end & rec_block_last;
  assign start_ready = (state == STATE_IDLE);
  assign start_done = (state == STATE_HIT) & hit_ok;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= STATE_IDLE;
      count <= 4'd0;
      in_flight <= 1'b0;
      seam_tag <= 15'd0;
    end else begin
      if (start_done)
        in_flight <= 1'b1;
      else if (block_finished)
        in_flight <= 1'b0;
      case (state)
        STATE_IDLE: begin
          count <= 4'd0;
          if (block_start) begin
            state <= STATE_PREP;
            seam_tag <= block_desc[14:0];
          end
        end
        STATE_PREP: begin
          count <= count + 4'd1;
          if (prep_end)
            state <= STATE_HIT;
        end
        STATE_HIT: begin
          count <= 4'd0;
          if (hit_ok)
            state <= STATE_RUN;
        end
        STATE_RUN: begin
          if (block_end)
            state <= last_row ? STATE_DRAIN : STATE_WRITE;
        end
        STATE_WRITE: begin
          count <= count + 4'd1;
          if (count == 4'd7)
            state <= STATE_DRAIN;
        end
        default: begin
          if (!in_flight)
            state <= STATE_IDLE;
        end
      endcase
    end
  end

  // neighbour line port
  logic       load_issue;
  logic       store_issue;
  logic [2:0] word_index;

  assign load_issue = (state == STATE_PREP) & !first_row & (count < 4'd8);
  assign store_issue = (state == STATE_WRITE);

  logic [63:0] line_word [8];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      line_ce <= 1'b0;
      line_we <= 1'b0;
    end else begin
      line_ce <= load_issue | store_issue;
      line_we <= store_issue;
    end
  end

  always_ff @(posedge core_clk) begin
    line_addr <= {line_entry, count[2:0]};
    line_wdata <= line_word[count[2:0]];
  end

  // upper seam load
  logic        load_wait;
  logic        load_valid;
  logic [2:0]  wait_word;
  logic [2:0]  load_word;
  logic        line_clk;
  logic [63:0] line_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      load_wait <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      load_wait <= line_ce & !line_we;
      load_valid <= load_wait;
    end
  end

  always_ff @(posedge core_clk) begin
    wait_word <= line_addr[2:0];
    load_word <= wait_word;
  end

  gce_clock_gate u_gate_line (
    .clk         (core_clk),
    .enable      (load_wait),
    .test_enable (scan_en),
    .gclk        (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_data <= line_rdata;
  end

  // corner samples for the block below
  logic        corner_clk;
  logic [15:0] corner_mem [16];
  logic [7:0]  corner_next [2];
  logic [7:0]  block_corner [2];

  gce_clock_gate u_gate_corner (
    .clk         (core_clk),
    .enable      (store_issue),
    .test_enable (scan_en),
    .gclk        (corner_clk)
  );

  always_ff @(posedge corner_clk) begin
    for (int e = 0; e < 16; e++) begin
      if (store_issue && (line_entry == 4'(e)))
        corner_mem[e] <= {corner_next[1], corner_next[0]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == STATE_IDLE) begin
      block_corner[0] <= corner_mem[line_entry][7:0];
      block_corner[1] <= corner_mem[line_entry][15:8];
    end
  end

  // left seam, four samples a group
  logic [31:0] seam_group [2][8];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int g = 0; g < 8; g++) begin
        seam_group[p][g] = seam_samples[256*p + 32*g +: 32];
      end
    end
  end

  // line buffer, one chroma row per plane in the word layout of the neighbour line
  logic        line_write;
  logic        line_buffer_clk;
  logic [2:0]  tx;
  logic [2:0]  ty;
  logic [2:0]  ty_next;
  logic [1:0]  jr;
  logic [1:0]  ci;
  logic        eb;
  logic [31:0] line_group [2];
  logic [31:0] bottom_row [2];

  assign tx = rec_tile_col;
  assign ty = rec_tile_row;
  assign ty_next = rec_tile_row + 3'd1;
  assign jr = rec_chroma_row;
  assign ci = rec_col[2:1];
  assign eb = rec_buffer;
  assign line_write = load_valid | tile_end;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [63:0] word;
      word = line_word[{p[0], tx[2:1]}];
      line_group[p] = tx[0] ? word[63:32] : word[31:0];
      for (int k = 0; k < 4; k++) begin
        bottom_row[p][8*k +: 8] = tile_chroma[eb][p][rec_chroma_bottom][k];
      end
    end
  end

  gce_clock_gate u_gate_line_buffer (
    .clk         (core_clk),
    .enable      (line_write),
    .test_enable (scan_en),
    .gclk        (line_buffer_clk)
  );

  always_ff @(posedge line_buffer_clk) begin
    for (int w = 0; w < 8; w++) begin
      if (load_valid && (load_word == 3'(w))) begin
        line_word[w] <= line_data;
      end else if (tile_end && (tx[2:1] == 2'(w % 4))) begin
        if (tx[0])
          line_word[w][63:32] <= bottom_row[w / 4];
        else
          line_word[w][31:0] <= bottom_row[w / 4];
      end
    end
  end

  // left column and corner of the next tile
  logic [7:0] left_column [2][4];
  logic [7:0] corner [2];

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (start_done) begin
        for (int k = 0; k < 4; k++) begin
          left_column[p][k] <= seam_group[p][0][8*k +: 8];
        end
        corner[p] <= block_corner[p];
      end else if (tile_end && rec_row_end) begin
        for (int k = 0; k < 4; k++) begin
          left_column[p][k] <= seam_group[p][ty_next][8*k +: 8];
        end
        corner[p] <= seam_group[p][ty][31:24];
      end else if (tile_end) begin
        for (int k = 0; k < 4; k++) begin
          left_column[p][k] <= tile_chroma[eb][p][k][3];
        end
        corner[p] <= line_group[p][31:24];
      end
    end
  end

  // neighbourhood of the transfer
  logic [7:0] row_cur [2][4];
  logic [7:0] row_up [2][4];
  logic [7:0] near_cur [2];
  logic [7:0] near_left [2];
  logic [7:0] near_up [2];
  logic [7:0] near_corner [2];
  logic       edge_col;
  logic       edge_row;

  assign edge_col = first_col & (tx == 3'd0) & (ci == 2'd0);
  assign edge_row = first_row & (ty == 3'd0) & (jr == 2'd0);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 4; k++) begin
        row_cur[p][k] = tile_chroma[eb][p][jr][k];
        row_up[p][k] = (jr == 2'd0) ? line_group[p][8*k +: 8] : tile_chroma[eb][p][jr - 2'd1][k];
      end
      near_cur[p] = row_cur[p][ci];
      near_up[p] = row_up[p][ci];
      if (ci == 2'd0) begin
        near_left[p] = left_column[p][jr];
        near_corner[p] = (jr == 2'd0) ? corner[p] : left_column[p][jr - 2'd1];
      end else begin
        near_left[p] = row_cur[p][ci - 2'd1];
        near_corner[p] = row_up[p][ci - 2'd1];
      end
      if (edge_col) begin
        near_left[p] = near_cur[p];
        near_corner[p] = near_up[p];
      end
      if (edge_row) begin
        near_up[p] = near_cur[p];
        near_corner[p] = near_left[p];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rec_valid && advance && (tx == 3'd0) && rec_bottom && (jr == rec_chroma_bottom) && (ci == 2'd0)) begin
      for (int p = 0; p < 2; p++) begin
        corner_next[p] <= first_col ? row_cur[p][0] : left_column[p][jr];
      end
    end
  end

  // interpolation
  logic [7:0] sample_cur [2];
  logic [7:0] sample_left [2];
  logic [7:0] sample_up [2];
  logic [7:0] sample_corner [2];
  logic       even_row;
  logic       odd_col;

  always_ff @(posedge core_clk) begin
    if (advance) begin
      sample_cur <= near_cur;
      sample_left <= near_left;
      sample_up <= near_up;
      sample_corner <= near_corner;
      even_row <= !rec_row[0];
      odd_col <= rec_col[0];
    end
  end

  logic [8:0] across [2];
  logic [8:0] down [2];
  logic [9:0] square [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      across[p] = {1'b0, sample_left[p]} + {1'b0, sample_cur[p]} + 9'd1;
      down[p] = {1'b0, sample_up[p]} + {1'b0, sample_cur[p]} + 9'd1;
      square[p] = {2'b00, sample_corner[p]} + {2'b00, sample_up[p]} + {2'b00, sample_left[p]} + {2'b00, sample_cur[p]} + 10'd2;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      for (int l = 0; l < LANES; l++) begin
        logic odd;
        odd = (LANES == 2) ? l[0] : odd_col;
        if (even_row) begin
          cb_out[8*l +: 8] <= odd ? down[0][8:1] : square[0][9:2];
          cr_out[8*l +: 8] <= odd ? down[1][8:1] : square[1][9:2];
        end else begin
          cb_out[8*l +: 8] <= odd ? sample_cur[0] : across[0][8:1];
          cr_out[8*l +: 8] <= odd ? sample_cur[1] : across[1][8:1];
        end
      end
    end
  end

endmodule
