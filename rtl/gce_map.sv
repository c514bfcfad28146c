module gce_map
  import gce_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // applied configuration and its derived values
  input  logic                             cfg_ready,
  input  logic [1:0]                       cfg_rotate,
  input  logic                             cfg_mirror,
  input  logic [10:0]                      cfg_tile_w,
  input  logic [10:0]                      cfg_tile_h,
  input  logic [12:0]                      cfg_canvas_w,
  input  logic [12:0]                      cfg_canvas_h,
  input  logic [4:0]                       cfg_bptw,
  input  logic [5:0]                       cfg_bpth,
  input  logic [COL_W-1:0]                 cfg_nc_last,
  input  logic [ROW_W-1:0]                 cfg_nr_last,
  input  logic [COL_W-1:0]                 cfg_nco_last,
  input  logic [ROW_W-1:0]                 cfg_nro_last,
  input  logic [12:0]                      cfg_out_w,

  // first-beat TUSER of each decoder that waits to be mapped
  input  logic [DECODERS-1:0]              want,
  input  logic [DECODERS*DEC_USER_W-1:0]   user,

  output logic                             result_valid,
  output logic [1:0]                       result_decoder,
  output logic [BLK_USER_W-1:0]            result_user,
  output logic [IMAGE_NUMBER_W-1:0]        result_image,
  output logic                             result_discard,
  output logic                             result_up_same,
  output logic                             result_left_same,
  output logic                             result_right_same
);

  // every register below is a function of the held TUSER and the static
  // configuration, so after MAP_CYCLES edges the chain has settled
  localparam int MAP_CYCLES = 7;

  logic                     busy;
  logic [2:0]               count;
  logic [1:0]               decoder;
  logic [1:0]               pointer;
  logic                     pick_valid;
  logic [1:0]               pick;
  logic                     map_clk;

  logic [DEC_USER_W-1:0]    tuser;
  logic [4:0]               block_row;
  logic [3:0]               block_col;
  logic [3:0]               tile_row;
  logic [3:0]               tile_col;
  logic [IMAGE_NUMBER_W-1:0] image;

  // round robin pick
  always_comb begin
    logic [1:0] candidate;
    pick_valid = 1'b0;
    pick = pointer;
    for (int k = DECODERS - 1; k >= 0; k--) begin
      candidate = pointer + 2'(k);
      if (want[candidate]) begin
        pick_valid = 1'b1;
        pick = candidate;
      end
    end
  end

  // sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
      decoder <= '0;
      pointer <= '0;
      result_valid <= 1'b0;
    end else begin
      result_valid <= 1'b0;
      if (!cfg_ready) begin
        busy <= 1'b0;
      end else if (busy) begin
        count <= count - 3'd1;
        if (count == 3'd1) begin
          busy <= 1'b0;
          result_valid <= 1'b1;
        end
      end else if (pick_valid) begin
        busy <= 1'b1;
        count <= 3'(MAP_CYCLES);
        decoder <= pick;
        pointer <= pick + 2'd1;
      end
    end
  end

  assign result_decoder = decoder;

  gce_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gclk        (map_clk)
  );

  // the selected header is registered before the tile products, which
  // would otherwise follow the decoder select in one cycle
  always_ff @(posedge map_clk) begin
    tuser <= user[decoder*DEC_USER_W +: DEC_USER_W];
  end

  assign block_row = tuser[20:16];
  assign block_col = tuser[15:12];
  assign tile_row = tuser[11:8];
  assign tile_col = tuser[7:4];
  assign image = tuser[3:0];

  // tile products and source origin
  logic [14:0]      tile_x;
  logic [14:0]      tile_y;
  logic [8:0]       tile_gc;
  logic [9:0]       tile_gr;
  logic [10:0]      tile_left_w;
  logic [10:0]      tile_left_h;
  logic [14:0]      src_x;
  logic [14:0]      src_y;
  logic [8:0]       global_col;
  logic [9:0]       global_row;
  logic             col_first;
  logic             col_last;
  logic             row_first;
  logic             row_last;

  always_ff @(posedge map_clk) begin
    tile_x <= 15'(tile_col * cfg_tile_w);
    tile_y <= 15'(tile_row * cfg_tile_h);
    tile_gc <= 9'(tile_col * cfg_bptw);
    tile_gr <= 10'(tile_row * cfg_bpth);
    tile_left_w <= cfg_tile_w - {1'b0, block_col, 6'd0};
    tile_left_h <= cfg_tile_h - {1'b0, block_row, 5'd0};
    src_x <= tile_x + {5'd0, block_col, 6'd0};
    src_y <= tile_y + {5'd0, block_row, 5'd0};
    global_col <= tile_gc + {5'd0, block_col};
    global_row <= tile_gr + {5'd0, block_row};
    col_first <= block_col == 4'd0;
    col_last <= {1'b0, block_col} == cfg_bptw - 5'd1;
    row_first <= block_row == 5'd0;
    row_last <= {1'b0, block_row} == cfg_bpth - 6'd1;
  end

  // canvas clipping and reversed indices
  logic             discard;
  logic [13:0]      canvas_left_w;
  logic [13:0]      canvas_left_h;
  logic [COL_W-1:0] col_rev;
  logic [ROW_W-1:0] row_rev;

  always_ff @(posedge map_clk) begin
    discard <= (src_x >= {2'd0, cfg_canvas_w}) || (src_y >= {2'd0, cfg_canvas_h});
    canvas_left_w <= 14'({2'd0, cfg_canvas_w} - src_x);
    canvas_left_h <= 14'({2'd0, cfg_canvas_h} - src_y);
    col_rev <= cfg_nc_last - global_col[COL_W-1:0];
    row_rev <= cfg_nr_last - global_row[ROW_W-1:0];
  end

  // valid size and output block position before mirroring
  logic [SIZE_W-1:0] width;
  logic [SIZE_W-1:0] height;
  logic [ROW_W-1:0]  out_row;
  logic [ROW_W-1:0]  out_col_raw;
  logic              up_same;
  logic              left_same;
  logic              right_same;
  logic [6:0]        width_next;
  logic [6:0]        height_next;

  always_comb begin
    width_next = 7'd64;
    if ({3'd0, tile_left_w} < 14'(width_next)) begin
      width_next = tile_left_w[6:0];
    end
    if (canvas_left_w < 14'(width_next)) begin
      width_next = canvas_left_w[6:0];
    end
    height_next = 7'd32;
    if ({3'd0, tile_left_h} < 14'(height_next)) begin
      height_next = tile_left_h[6:0];
    end
    if (canvas_left_h < 14'(height_next)) begin
      height_next = canvas_left_h[6:0];
    end
  end

  always_ff @(posedge map_clk) begin
    width <= width_next;
    height <= height_next;
    case (cfg_rotate)
      2'd0: begin
        out_row <= global_row[ROW_W-1:0];
        out_col_raw <= {1'b0, global_col[COL_W-1:0]};
        up_same <= !row_first;
        left_same <= cfg_mirror ? !col_last : !col_first;
        right_same <= cfg_mirror ? !col_first : !col_last;
      end
      2'd1: begin
        out_row <= {1'b0, global_col[COL_W-1:0]};
        out_col_raw <= row_rev;
        up_same <= !col_first;
        left_same <= cfg_mirror ? !row_first : !row_last;
        right_same <= cfg_mirror ? !row_last : !row_first;
      end
      2'd2: begin
        out_row <= row_rev;
        out_col_raw <= {1'b0, col_rev};
        up_same <= !row_last;
        left_same <= cfg_mirror ? !col_first : !col_last;
        right_same <= cfg_mirror ? !col_last : !col_first;
      end
      default: begin
        out_row <= {1'b0, col_rev};
        out_col_raw <= global_row[ROW_W-1:0];
        up_same <= !col_last;
        left_same <= cfg_mirror ? !row_last : !row_first;
        right_same <= cfg_mirror ? !row_first : !row_last;
      end
    endcase
  end

  // output origin, size and mirrored column
  logic [12:0]      out_x_raw;
  logic [12:0]      out_y;
  logic [SIZE_W-1:0] out_w;
  logic [SIZE_W-1:0] out_h;
  logic [12:0]      mirror_base;
  logic [COL_W-1:0] out_col;

  always_ff @(posedge map_clk) begin
    case (cfg_rotate)
      2'd0: begin
        out_x_raw <= src_x[12:0];
        out_y <= src_y[12:0];
      end
      2'd1: begin
        out_x_raw <= canvas_left_h[12:0] - 13'(height);
        out_y <= src_x[12:0];
      end
      2'd2: begin
        out_x_raw <= canvas_left_w[12:0] - 13'(width);
        out_y <= canvas_left_h[12:0] - 13'(height);
      end
      default: begin
        out_x_raw <= src_y[12:0];
        out_y <= canvas_left_w[12:0] - 13'(width);
      end
    endcase
    out_w <= cfg_rotate[0] ? height : width;
    out_h <= cfg_rotate[0] ? width : height;
    mirror_base <= cfg_out_w - 13'(cfg_rotate[0] ? height : width);
    out_col <= cfg_mirror ? cfg_nco_last - out_col_raw[COL_W-1:0] : out_col_raw[COL_W-1:0];
  end

  // final descriptor
  logic [12:0]      out_x;
  logic             first_row;
  logic             first_col;
  logic             last_row;
  logic             last_col;

  always_ff @(posedge map_clk) begin
    out_x <= cfg_mirror ? mirror_base - out_x_raw : out_x_raw;
    first_row <= out_row == '0;
    first_col <= out_col == '0;
    last_row <= out_row == cfg_nro_last;
    last_col <= out_col == cfg_nco_last;
  end

  assign result_user = {last_row, last_col, first_row, first_col, out_h, out_w, out_y, out_x,
                        out_col, out_row, image[IMAGE_W-1:0]};
  assign result_image = image;
  assign result_discard = discard;
  assign result_up_same = up_same;
  assign result_left_same = left_same;
  assign result_right_same = right_same;

endmodule
