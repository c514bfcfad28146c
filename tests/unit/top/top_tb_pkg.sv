package top_tb_pkg;

  import gce_pkg::*;

  // geometry of the configuration under test
  int rotate;
  int mirror;
  int tile_w;
  int tile_h;
  int canvas_w;
  int canvas_h;
  int grid_cols;
  int grid_rows;

  int cycle;
  int errors;

  // slot stub behaviour
  int load_stall_percent;
  int pixel_stall_percent;
  int seam_hold_last_row;
  int slow_slot = -1;
  int slow_slot_percent;

  // per image number: done cycle of each output block, -1 when not done
  int done_at [4][128][64];
  int release_at [4][128][64];
  int done_count [4];
  bit active [4];
  int images_completed;
  int blocks_released;
  int blocks_done;
  int blocks_finished;
  int cfg_writes_busy;

  // release loop measurement
  int loop_checked;
  int loop_worst;
  int loop_limit = 4;

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic int ceil_div(int a, int b);
    return (a + b - 1) / b;
  endfunction

  function automatic int bptw();
    return ceil_div(tile_w, 64);
  endfunction

  function automatic int bpth();
    return ceil_div(tile_h, 32);
  endfunction

  function automatic int nc();
    return (grid_cols - 1) * bptw() + ceil_div(canvas_w - (grid_cols - 1) * tile_w, 64);
  endfunction

  function automatic int nr();
    return (grid_rows - 1) * bpth() + ceil_div(canvas_h - (grid_rows - 1) * tile_h, 32);
  endfunction

  function automatic int nco();
    return (rotate % 2 == 1) ? nr() : nc();
  endfunction

  function automatic int nro();
    return (rotate % 2 == 1) ? nc() : nr();
  endfunction

  function automatic int out_w();
    return (rotate % 2 == 1) ? canvas_h : canvas_w;
  endfunction

  function automatic int out_h();
    return (rotate % 2 == 1) ? canvas_w : canvas_h;
  endfunction

  function automatic int min3(int a, int b, int c);
    int m;
    m = a;
    if (b < m) m = b;
    if (c < m) m = c;
    return m;
  endfunction

  // reference block mapping, straight from the geometry rules
  // the image number fills the bits below the position fields; slots see its low two bits
  function automatic void map_block(input logic [DEC_USER_W-1:0] tuser, output bit discard,
                                    output logic [58:0] desc, output int out_row, output int out_col);
    int br, bc, tr, tc, image;
    int xs0, ys0, w, h, gc, gr, r, c, xo0, yo0, wo, ho;
    br = int'(tuser[DEC_USER_W-1 -: 5]);
    bc = int'(tuser[DEC_USER_W-6 -: 4]);
    tr = int'(tuser[DEC_USER_W-10 -: 4]);
    tc = int'(tuser[DEC_USER_W-14 -: 4]);
    image = int'(tuser[DEC_USER_W-18:0]);
    xs0 = tc * tile_w + bc * 64;
    ys0 = tr * tile_h + br * 32;
    discard = (xs0 >= canvas_w) || (ys0 >= canvas_h);
    desc = '0;
    out_row = -1;
    out_col = -1;
    if (discard) return;
    w = min3(64, tile_w - bc * 64, canvas_w - xs0);
    h = min3(32, tile_h - br * 32, canvas_h - ys0);
    gc = tc * bptw() + bc;
    gr = tr * bpth() + br;
    case (rotate)
      0: begin r = gr; c = gc; xo0 = xs0; yo0 = ys0; wo = w; ho = h; end
      1: begin r = gc; c = nr() - 1 - gr; xo0 = canvas_h - ys0 - h; yo0 = xs0; wo = h; ho = w; end
      2: begin r = nr() - 1 - gr; c = nc() - 1 - gc; xo0 = canvas_w - xs0 - w; yo0 = canvas_h - ys0 - h; wo = w; ho = h; end
      default: begin r = nc() - 1 - gc; c = gr; xo0 = ys0; yo0 = canvas_w - xs0 - w; wo = h; ho = w; end
    endcase
    if (mirror != 0) begin
      c = nco() - 1 - c;
      xo0 = out_w() - xo0 - wo;
    end
    desc = {r == nro() - 1, c == nco() - 1, r == 0, c == 0, 7'(ho), 7'(wo), 13'(yo0), 13'(xo0),
            6'(c), 7'(r), 2'(image)};
    out_row = r;
    out_col = c;
  endfunction

  // source tile (tr * 16 + tc) of output block (r, c)
  function automatic int tile_of(int r, int c);
    int gr, gc;
    if (mirror != 0) c = nco() - 1 - c;
    case (rotate)
      0: begin gr = r; gc = c; end
      1: begin gc = r; gr = nr() - 1 - c; end
      2: begin gr = nr() - 1 - r; gc = nc() - 1 - c; end
      default: begin gc = nc() - 1 - r; gr = c; end
    endcase
    return (gr / bpth()) * 16 + gc / bptw();
  endfunction

  function automatic logic [31:0] pixel_value(int image, int x, int y);
    return {13'(x), 13'(y), 2'(image), 4'h5};
  endfunction

  function automatic logic [127:0] beat_data(logic [DEC_USER_W-1:0] tuser, int beat);
    logic [31:0] word;
    word = 32'({tuser, 9'(beat)}) << (23 - DEC_USER_W);
    word[0] = 1'b1;
    return {word, word, word, word};
  endfunction

  function automatic void clear_image(int image);
    for (int r = 0; r < 128; r++) begin
      for (int c = 0; c < 64; c++) begin
        done_at[image][r][c] = -1;
        release_at[image][r][c] = -1;
      end
    end
    done_count[image] = 0;
    active[image] = 0;
  endfunction

  function automatic void clear_all();
    for (int i = 0; i < 4; i++) clear_image(i);
  endfunction

  function automatic void record_release(int image, int r, int c);
    if (active[(image + 2) % 4]) begin
      fail($sformatf("image %0d released (%0d,%0d) while image %0d is still open",
                     image, r, c, (image + 2) % 4));
    end
    active[image] = 1;
    if (release_at[image][r][c] >= 0) begin
      fail($sformatf("block (%0d,%0d) of image %0d released twice", r, c, image));
    end
    release_at[image][r][c] = cycle;
    if (r > 0 && done_at[image][r-1][c] < 0) begin
      fail($sformatf("block (%0d,%0d) of image %0d released before its upper neighbour", r, c, image));
    end
    if (c > 0 && done_at[image][r][c-1] < 0) begin
      fail($sformatf("block (%0d,%0d) of image %0d released before its left neighbour", r, c, image));
    end
    blocks_released++;
  endfunction

  function automatic void record_done(int image, int r, int c);
    if (release_at[image][r][c] < 0) begin
      fail($sformatf("done for unreleased block (%0d,%0d) of image %0d", r, c, image));
    end
    done_at[image][r][c] = cycle;
    done_count[image]++;
    blocks_done++;
    if (done_count[image] == nco() * nro()) begin
      clear_image(image);
      images_completed++;
    end
  endfunction

endpackage
