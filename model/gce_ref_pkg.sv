package gce_ref_pkg;

  // engine configuration as software programs it
  typedef struct {
    int rotate;
    int mirror;
    int blend;
    int grid_cols;
    int grid_rows;
    int tile_w;
    int tile_h;
    int canvas_w;
    int canvas_h;
    int bg_r;
    int bg_g;
    int bg_b;
    int off_y;
    int off_cb;
    int off_cr;
    int coef [9];
    int fault_limit;
    int irq_enable;
  } config_t;

  // rectangle of pixels, origin and size
  typedef struct {
    int x0;
    int y0;
    int w;
    int h;
  } rect_t;

  // image content selection
  localparam int PATTERN_FLAT_CHROMA = 1;
  localparam int PATTERN_OPAQUE = 2;

  // register offsets
  localparam int REG_ID = 'h00;
  localparam int REG_CTRL = 'h04;
  localparam int REG_GRID = 'h08;
  localparam int REG_TILE = 'h0C;
  localparam int REG_CANVAS = 'h10;
  localparam int REG_BACKGROUND = 'h14;
  localparam int REG_CSC_OFFSET = 'h18;
  localparam int REG_CSC_COEF0 = 'h1C;
  localparam int REG_FAULT_LIMIT = 'h40;
  localparam int REG_COMMIT = 'h44;
  localparam int REG_STATUS = 'h48;
  localparam int REG_IRQ_ENABLE = 'h4C;
  localparam int unsigned ID_VALUE = 32'h4743_4501;

  function automatic int min2(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int clamp255(int v);
    if (v < 0)
      return 0;
    if (v > 255)
      return 255;
    return v;
  endfunction

  // configuration and registers

  function automatic config_t default_config();
    config_t c;
    c.rotate = 0;
    c.mirror = 0;
    c.blend = 0;
    c.grid_cols = 1;
    c.grid_rows = 1;
    c.tile_w = 256;
    c.tile_h = 256;
    c.canvas_w = 256;
    c.canvas_h = 256;
    c.bg_r = 0;
    c.bg_g = 0;
    c.bg_b = 0;
    c.off_y = -16;
    c.off_cb = -128;
    c.off_cr = -128;
    c.coef = '{1192, 0, 1634, 1192, -401, -832, 1192, 2066, 0};
    c.fault_limit = 'h010000;
    c.irq_enable = 0;
    return c;
  endfunction

  function automatic int unsigned reg_value(config_t c, int offset);
    /*verilator no_inline_task*/
    case (offset)
      REG_ID:
        return ID_VALUE;
      REG_CTRL:
        return (c.rotate & 3) | ((c.mirror & 1) << 2) | ((c.blend & 1) << 3);
      REG_GRID:
        return ((c.grid_cols - 1) & 15) | (((c.grid_rows - 1) & 15) << 8);
      REG_TILE:
        return (c.tile_w & 'h7FF) | ((c.tile_h & 'h7FF) << 16);
      REG_CANVAS:
        return (c.canvas_w & 'h1FFF) | ((c.canvas_h & 'h1FFF) << 16);
      REG_BACKGROUND:
        return (c.bg_r & 255) | ((c.bg_g & 255) << 8) | ((c.bg_b & 255) << 16);
      REG_CSC_OFFSET:
        return (c.off_y & 'h1FF) | ((c.off_cb & 'h1FF) << 9) | ((c.off_cr & 'h1FF) << 18);
      REG_FAULT_LIMIT:
        return c.fault_limit & 'hFF_FFFF;
      REG_IRQ_ENABLE:
        return c.irq_enable & 1;
      default:
        if (offset >= REG_CSC_COEF0 && offset < REG_CSC_COEF0 + 36)
          return c.coef[(offset - REG_CSC_COEF0) / 4] & 'h1FFF;
    endcase
    return 0;
  endfunction

  // writable bits of each read-write register
  function automatic int unsigned reg_mask(int offset);
    /*verilator no_inline_task*/
    case (offset)
      REG_CTRL:
        return 'hF;
      REG_GRID:
        return 'hF0F;
      REG_TILE:
        return 'h07FF_07FF;
      REG_CANVAS:
        return 'h1FFF_1FFF;
      REG_BACKGROUND:
        return 'hFF_FFFF;
      REG_CSC_OFFSET:
        return 'h7FF_FFFF;
      REG_FAULT_LIMIT:
        return 'hFF_FFFF;
      REG_IRQ_ENABLE:
        return 1;
      default:
        if (offset >= REG_CSC_COEF0 && offset < REG_CSC_COEF0 + 36)
          return 'h1FFF;
    endcase
    return 0;
  endfunction

  function automatic bit config_legal(config_t c);
    /*verilator no_inline_task*/
    if (c.grid_cols < 1 || c.grid_cols > 16 || c.grid_rows < 1 || c.grid_rows > 16)
      return 0;
    if (c.tile_w < 16 || c.tile_w > 1024 || c.tile_w % 16 != 0)
      return 0;
    if (c.tile_h < 16 || c.tile_h > 1024 || c.tile_h % 16 != 0)
      return 0;
    if (c.canvas_w % 2 != 0 || c.canvas_h % 2 != 0)
      return 0;
    if (c.canvas_w <= (c.grid_cols - 1) * c.tile_w || c.canvas_w > c.grid_cols * c.tile_w)
      return 0;
    if (c.canvas_h <= (c.grid_rows - 1) * c.tile_h || c.canvas_h > c.grid_rows * c.tile_h)
      return 0;
    if (c.canvas_w > 4096 || c.canvas_h > 4096)
      return 0;
    if (out_cols(c) > 64 || out_rows(c) > 128)
      return 0;
    return 1;
  endfunction

  // block grid

  function automatic int blocks_per_tile_w(config_t c);
    /*verilator no_inline_task*/
    return (c.tile_w + 63) / 64;
  endfunction

  function automatic int blocks_per_tile_h(config_t c);
    /*verilator no_inline_task*/
    return (c.tile_h + 31) / 32;
  endfunction

  function automatic int src_cols(config_t c);
    /*verilator no_inline_task*/
    int rest;
    rest = c.canvas_w - (c.grid_cols - 1) * c.tile_w;
    return (c.grid_cols - 1) * blocks_per_tile_w(c) + (rest + 63) / 64;
  endfunction

  function automatic int src_rows(config_t c);
    /*verilator no_inline_task*/
    int rest;
    rest = c.canvas_h - (c.grid_rows - 1) * c.tile_h;
    return (c.grid_rows - 1) * blocks_per_tile_h(c) + (rest + 31) / 32;
  endfunction

  function automatic int out_cols(config_t c);
    /*verilator no_inline_task*/
    return (c.rotate % 2 == 1) ? src_rows(c) : src_cols(c);
  endfunction

  function automatic int out_rows(config_t c);
    /*verilator no_inline_task*/
    return (c.rotate % 2 == 1) ? src_cols(c) : src_rows(c);
  endfunction

  function automatic int out_width(config_t c);
    /*verilator no_inline_task*/
    return (c.rotate % 2 == 1) ? c.canvas_h : c.canvas_w;
  endfunction

  function automatic int out_height(config_t c);
    /*verilator no_inline_task*/
    return (c.rotate % 2 == 1) ? c.canvas_w : c.canvas_h;
  endfunction

  // pixel transforms

  function automatic void src_to_out(config_t c, int xs, int ys, output int xo, output int yo);
    /*verilator no_inline_task*/
    case (c.rotate)
      0: begin
        xo = xs;
        yo = ys;
      end
      1: begin
        xo = c.canvas_h - 1 - ys;
        yo = xs;
      end
      2: begin
        xo = c.canvas_w - 1 - xs;
        yo = c.canvas_h - 1 - ys;
      end
      default: begin
        xo = ys;
        yo = c.canvas_w - 1 - xs;
      end
    endcase
    if (c.mirror != 0)
      xo = out_width(c) - 1 - xo;
  endfunction

  function automatic void out_to_src(config_t c, int xo, int yo, output int xs, output int ys);
    /*verilator no_inline_task*/
    if (c.mirror != 0)
      xo = out_width(c) - 1 - xo;
    case (c.rotate)
      0: begin
        xs = xo;
        ys = yo;
      end
      1: begin
        xs = yo;
        ys = c.canvas_h - 1 - xo;
      end
      2: begin
        xs = c.canvas_w - 1 - xo;
        ys = c.canvas_h - 1 - yo;
      end
      default: begin
        xs = c.canvas_w - 1 - yo;
        ys = xo;
      end
    endcase
  endfunction

  // source blocks

  function automatic int src_block_x(config_t c, int tc, int bc);
    /*verilator no_inline_task*/
    return tc * c.tile_w + bc * 64;
  endfunction

  function automatic int src_block_y(config_t c, int tr, int br);
    /*verilator no_inline_task*/
    return tr * c.tile_h + br * 32;
  endfunction

  function automatic bit block_inside(config_t c, int tr, int tc, int br, int bc);
    /*verilator no_inline_task*/
    return src_block_x(c, tc, bc) < c.canvas_w && src_block_y(c, tr, br) < c.canvas_h;
  endfunction

  function automatic rect_t src_block_rect(config_t c, int tr, int tc, int br, int bc);
    /*verilator no_inline_task*/
    rect_t r;
    r.x0 = src_block_x(c, tc, bc);
    r.y0 = src_block_y(c, tr, br);
    r.w = min2(64, min2(c.tile_w - bc * 64, c.canvas_w - r.x0));
    r.h = min2(32, min2(c.tile_h - br * 32, c.canvas_h - r.y0));
    return r;
  endfunction

  function automatic rect_t src_rect_to_out(config_t c, rect_t s);
    /*verilator no_inline_task*/
    rect_t o;
    int xa;
    int ya;
    int xb;
    int yb;
    src_to_out(c, s.x0, s.y0, xa, ya);
    src_to_out(c, s.x0 + s.w - 1, s.y0 + s.h - 1, xb, yb);
    o.x0 = min2(xa, xb);
    o.y0 = min2(ya, yb);
    o.w = (xa > xb ? xa - xb : xb - xa) + 1;
    o.h = (ya > yb ? ya - yb : yb - ya) + 1;
    return o;
  endfunction

  // global source block (gr, gc) to output block (R, C)
  function automatic void block_to_out(config_t c, int gr, int gc, output int row, output int col);
    /*verilator no_inline_task*/
    int nr;
    int nc;
    nr = src_rows(c);
    nc = src_cols(c);
    case (c.rotate)
      0: begin
        row = gr;
        col = gc;
      end
      1: begin
        row = gc;
        col = nr - 1 - gr;
      end
      2: begin
        row = nr - 1 - gr;
        col = nc - 1 - gc;
      end
      default: begin
        row = nc - 1 - gc;
        col = gr;
      end
    endcase
    if (c.mirror != 0)
      col = out_cols(c) - 1 - col;
  endfunction

  function automatic void out_to_block(config_t c, int row, int col, output int gr, output int gc);
    /*verilator no_inline_task*/
    int nr;
    int nc;
    nr = src_rows(c);
    nc = src_cols(c);
    if (c.mirror != 0)
      col = out_cols(c) - 1 - col;
    case (c.rotate)
      0: begin
        gr = row;
        gc = col;
      end
      1: begin
        gc = row;
        gr = nr - 1 - col;
      end
      2: begin
        gr = nr - 1 - row;
        gc = nc - 1 - col;
      end
      default: begin
        gc = nc - 1 - row;
        gr = col;
      end
    endcase
  endfunction

  // output block rectangle of output block (R, C)
  function automatic rect_t out_block_rect(config_t c, int row, int col);
    /*verilator no_inline_task*/
    int gr;
    int gc;
    int bptw;
    int bpth;
    out_to_block(c, row, col, gr, gc);
    bptw = blocks_per_tile_w(c);
    bpth = blocks_per_tile_h(c);
    return src_rect_to_out(c, src_block_rect(c, gr / bpth, gc / bptw, gr % bpth, gc % bptw));
  endfunction

  // local walk inside an output block, as the slot reads its bank
  function automatic void local_to_src(config_t c, int u, int v, int wo, int ho, int w, int h,
                                       output int s, output int t);
    /*verilator no_inline_task*/
    if (c.mirror != 0)
      u = wo - 1 - u;
    case (c.rotate)
      0: begin
        s = u;
        t = v;
      end
      1: begin
        s = v;
        t = h - 1 - u;
      end
      2: begin
        s = w - 1 - u;
        t = h - 1 - v;
      end
      default: begin
        s = w - 1 - v;
        t = u;
      end
    endcase
  endfunction

  // delivery order: the idx-th cell in output raster order of a rows x cols grid
  function automatic void raster_cell(config_t c, int rows, int cols, int idx,
                                      output int r, output int k);
    /*verilator no_inline_task*/
    int orow;
    int ocol;
    int ocols;
    ocols = (c.rotate % 2 == 1) ? rows : cols;
    orow = idx / ocols;
    ocol = idx % ocols;
    if (c.mirror != 0)
      ocol = ocols - 1 - ocol;
    case (c.rotate)
      0: begin
        r = orow;
        k = ocol;
      end
      1: begin
        k = orow;
        r = rows - 1 - ocol;
      end
      2: begin
        r = rows - 1 - orow;
        k = cols - 1 - ocol;
      end
      default: begin
        k = cols - 1 - orow;
        r = ocol;
      end
    endcase
  endfunction

  function automatic void tile_order(config_t c, int idx, output int tr, output int tc);
    /*verilator no_inline_task*/
    raster_cell(c, c.grid_rows, c.grid_cols, idx, tr, tc);
  endfunction

  function automatic void tile_block_order(config_t c, int idx, output int br, output int bc);
    /*verilator no_inline_task*/
    raster_cell(c, blocks_per_tile_h(c), blocks_per_tile_w(c), idx, br, bc);
  endfunction

  // source image content, from a seed per image

  function automatic int unsigned mix(int unsigned a);
    /*verilator no_inline_task*/
    a = a ^ (a >> 16);
    a = a * 32'h7FEB_352D;
    a = a ^ (a >> 15);
    a = a * 32'h846C_A68B;
    a = a ^ (a >> 16);
    return a;
  endfunction

  function automatic int hash_byte(int unsigned seed, int plane, int a, int b);
    /*verilator no_inline_task*/
    int unsigned h;
    h = mix(seed ^ (32'h9E37_79B9 * (plane + 1)));
    h = mix(h ^ a);
    h = mix(h ^ (b * 32'h85EB_CA77));
    return int'(h & 255);
  endfunction

  function automatic int src_luma(int unsigned seed, int pattern, int xs, int ys);
    /*verilator no_inline_task*/
    return hash_byte(seed, 0, xs, ys);
  endfunction

  function automatic int src_alpha(int unsigned seed, int pattern, int xs, int ys);
    /*verilator no_inline_task*/
    if ((pattern & PATTERN_OPAQUE) != 0)
      return 255;
    return hash_byte(seed, 1, xs, ys);
  endfunction

  // chroma sample (p, q) of the source canvas, plane 0 Cb and 1 Cr
  function automatic int src_chroma(int unsigned seed, int pattern, int plane, int p, int q);
    /*verilator no_inline_task*/
    if ((pattern & PATTERN_FLAT_CHROMA) != 0)
      return (plane == 0) ? 90 : 170;
    return hash_byte(seed, 2 + plane, p, q);
  endfunction

  function automatic int pad_byte(int unsigned seed, int beat, int lane);
    /*verilator no_inline_task*/
    return hash_byte(seed, 7, beat, lane);
  endfunction

  // decoder beat k of source block (tr, tc, br, bc)
  function automatic logic [127:0] decoder_beat(config_t c, int unsigned seed, int pattern,
                                                int tr, int tc, int br, int bc, int k);
    /*verilator no_inline_task*/
    logic [127:0] beat;
    int tile_left;
    int tile_top;
    int row;
    int x;
    int plane;
    int value;
    tile_left = c.tile_w - bc * 64;
    tile_top = c.tile_h - br * 32;
    for (int i = 0; i < 16; i++) begin
      if (k < 256) begin
        row = (k % 128) >> 2;
        x = (k & 3) * 16 + i;
        if (x >= tile_left || row >= tile_top)
          value = pad_byte(seed, k, i);
        else if (k < 128)
          value = src_luma(seed, pattern, src_block_x(c, tc, bc) + x, src_block_y(c, tr, br) + row);
        else
          value = src_alpha(seed, pattern, src_block_x(c, tc, bc) + x, src_block_y(c, tr, br) + row);
      end else begin
        plane = (k >= 288) ? 1 : 0;
        row = ((k - 256) % 32) >> 1;
        x = ((k - 256) & 1) * 16 + i;
        if (2 * x >= tile_left || 2 * row >= tile_top)
          value = pad_byte(seed, k, i);
        else
          value = src_chroma(seed, pattern, plane, src_block_x(c, tc, bc) / 2 + x,
                             src_block_y(c, tr, br) / 2 + row);
      end
      beat[8 * i +: 8] = value[7:0];
    end
    return beat;
  endfunction

  // the image number takes the low image_bits bits, and the position sits above it
  function automatic logic [20:0] decoder_user(int image_bits, int image, int tr, int tc, int br, int bc);
    /*verilator no_inline_task*/
    logic [16:0] position;
    logic [20:0] user;
    position = {br[4:0], bc[3:0], tr[3:0], tc[3:0]};
    user = (21'(position) << image_bits) | 21'(image % (1 << image_bits));
    return user;
  endfunction

  // pixel processing

  // chroma sample (I, J) of the output canvas
  function automatic int out_chroma(config_t c, int unsigned seed, int pattern, int plane, int i, int j);
    /*verilator no_inline_task*/
    int xs;
    int ys;
    if (i < 0)
      i = 0;
    if (j < 0)
      j = 0;
    out_to_src(c, 2 * i, 2 * j, xs, ys);
    return src_chroma(seed, pattern, plane, xs >> 1, ys >> 1);
  endfunction

  function automatic int upsample(config_t c, int unsigned seed, int pattern, int plane, int x, int y);
    /*verilator no_inline_task*/
    int i;
    int j;
    i = x >> 1;
    j = y >> 1;
    if (x % 2 == 1 && y % 2 == 1)
      return out_chroma(c, seed, pattern, plane, i, j);
    if (y % 2 == 1)
      return (out_chroma(c, seed, pattern, plane, i - 1, j) + out_chroma(c, seed, pattern, plane, i, j) + 1) >> 1;
    if (x % 2 == 1)
      return (out_chroma(c, seed, pattern, plane, i, j - 1) + out_chroma(c, seed, pattern, plane, i, j) + 1) >> 1;
    return (out_chroma(c, seed, pattern, plane, i - 1, j - 1) + out_chroma(c, seed, pattern, plane, i, j - 1)
            + out_chroma(c, seed, pattern, plane, i - 1, j) + out_chroma(c, seed, pattern, plane, i, j) + 2) >> 2;
  endfunction

  // one colour component k (0 R, 1 G, 2 B) of the matrix
  function automatic int csc(config_t c, int k, int luma, int cb, int cr);
    /*verilator no_inline_task*/
    int acc;
    acc = c.coef[3 * k] * (luma + c.off_y) + c.coef[3 * k + 1] * (cb + c.off_cb)
          + c.coef[3 * k + 2] * (cr + c.off_cr) + 512;
    return clamp255(acc >>> 10);
  endfunction

  function automatic int blend_component(int a, int colour, int background);
    /*verilator no_inline_task*/
    int t;
    t = a * colour + (255 - a) * background + 128;
    return (t + (t >> 8)) >> 8;
  endfunction

  function automatic int unsigned pixel_word(config_t c, int luma, int cb, int cr, int alpha);
    /*verilator no_inline_task*/
    int rgb [3];
    int bg [3];
    int unsigned word;
    bg = '{c.bg_r, c.bg_g, c.bg_b};
    for (int k = 0; k < 3; k++) begin
      rgb[k] = csc(c, k, luma, cb, cr);
      if (c.blend != 0)
        rgb[k] = blend_component(alpha, rgb[k], bg[k]);
    end
    if (c.blend != 0)
      alpha = 255;
    word = (alpha << 24) | (rgb[2] << 16) | (rgb[1] << 8) | rgb[0];
    return word;
  endfunction

  // output pixel (x, y) of the output canvas
  function automatic int unsigned out_pixel(config_t c, int unsigned seed, int pattern, int x, int y);
    /*verilator no_inline_task*/
    int xs;
    int ys;
    out_to_src(c, x, y, xs, ys);
    return pixel_word(c, src_luma(seed, pattern, xs, ys), upsample(c, seed, pattern, 0, x, y),
                      upsample(c, seed, pattern, 1, x, y), src_alpha(seed, pattern, xs, ys));
  endfunction

  // output beats of one block

  function automatic int block_beats(rect_t o);
    /*verilator no_inline_task*/
    return ((o.w + 7) / 8) * o.h;
  endfunction

  // beat b of an output block: x and y of pixel 0 and the pixel count
  function automatic void beat_position(rect_t o, int b, output int x, output int y, output int count);
    /*verilator no_inline_task*/
    int tile_cols;
    int band;
    int band_rows;
    int index;
    int tcol;
    tile_cols = (o.w + 7) / 8;
    band = b / (8 * tile_cols);
    band_rows = min2(8, o.h - 8 * band);
    index = b - band * 8 * tile_cols;
    tcol = index / band_rows;
    x = o.x0 + 8 * tcol;
    y = o.y0 + 8 * band + index % band_rows;
    count = min2(8, o.w - 8 * tcol);
  endfunction

  function automatic logic [31:0] keep_of(int count);
    /*verilator no_inline_task*/
    logic [31:0] keep;
    keep = '0;
    for (int i = 0; i < 4 * count; i++)
      keep[i] = 1'b1;
    return keep;
  endfunction

  // model self-check: geometry, transforms and matrix against direct computation

  function automatic int check_grid(config_t c, int exp_cols, int exp_rows, int exp_w, int exp_h);
    /*verilator no_inline_task*/
    int errors;
    rect_t o;
    errors = 0;
    if (out_cols(c) != exp_cols || out_rows(c) != exp_rows) begin
      $display("MODEL ERROR: grid %0dx%0d, expected %0dx%0d", out_cols(c), out_rows(c), exp_cols, exp_rows);
      errors++;
    end
    for (int row = 0; row < out_rows(c); row++)
      for (int col = 0; col < out_cols(c); col++) begin
        o = out_block_rect(c, row, col);
        if (o.w != exp_w || o.h != exp_h || o.x0 != col * exp_w || o.y0 != row * exp_h) begin
          $display("MODEL ERROR: block (%0d,%0d) at %0d,%0d size %0dx%0d", row, col, o.x0, o.y0, o.w, o.h);
          errors++;
        end
      end
    return errors;
  endfunction

  // every output pixel is covered by exactly one output block, blocks of a column
  // share x and width, and the local walk reads the source pixel of the transform
  function automatic int check_tiling(config_t c);
    /*verilator no_inline_task*/
    int errors;
    int coverage [];
    int wo;
    int ho;
    int gr;
    int gc;
    int bptw;
    int bpth;
    int s;
    int t;
    int xs;
    int ys;
    int r2;
    int c2;
    rect_t o;
    rect_t src;
    rect_t first;
    errors = 0;
    wo = out_width(c);
    ho = out_height(c);
    bptw = blocks_per_tile_w(c);
    bpth = blocks_per_tile_h(c);
    coverage = new[wo * ho];
    foreach (coverage[i])
      coverage[i] = 0;
    for (int row = 0; row < out_rows(c); row++)
      for (int col = 0; col < out_cols(c); col++) begin
        out_to_block(c, row, col, gr, gc);
        block_to_out(c, gr, gc, r2, c2);
        if (r2 != row || c2 != col) begin
          $display("MODEL ERROR: block index round trip (%0d,%0d) -> (%0d,%0d)", row, col, r2, c2);
          errors++;
        end
        src = src_block_rect(c, gr / bpth, gc / bptw, gr % bpth, gc % bptw);
        o = src_rect_to_out(c, src);
        first = out_block_rect(c, 0, col);
        if (o.x0 != first.x0 || o.w != first.w) begin
          $display("MODEL ERROR: column %0d not uniform", col);
          errors++;
        end
        first = out_block_rect(c, row, 0);
        if (o.y0 != first.y0 || o.h != first.h) begin
          $display("MODEL ERROR: row %0d not uniform", row);
          errors++;
        end
        for (int v = 0; v < o.h; v++)
          for (int u = 0; u < o.w; u++) begin
            coverage[(o.y0 + v) * wo + o.x0 + u]++;
            local_to_src(c, u, v, o.w, o.h, src.w, src.h, s, t);
            out_to_src(c, o.x0 + u, o.y0 + v, xs, ys);
            if (xs != src.x0 + s || ys != src.y0 + t) begin
              if (errors < 8)
                $display("MODEL ERROR: local walk of block (%0d,%0d) at (%0d,%0d)", row, col, u, v);
              errors++;
            end
          end
      end
    foreach (coverage[i])
      if (coverage[i] != 1) begin
        if (errors < 8)
          $display("MODEL ERROR: output pixel %0d covered %0d times", i, coverage[i]);
        errors++;
      end
    return errors;
  endfunction

  function automatic int check_orientations(config_t c);
    /*verilator no_inline_task*/
    int errors;
    int x;
    int y;
    int xs;
    int ys;
    int xn;
    int yn;
    config_t q;
    errors = 0;

    // four quarter turns give the identity
    for (int ys0 = 0; ys0 < c.canvas_h; ys0++)
      for (int xs0 = 0; xs0 < c.canvas_w; xs0++) begin
        q = c;
        q.rotate = 1;
        xs = xs0;
        ys = ys0;
        for (int turn = 0; turn < 4; turn++) begin
          src_to_out(q, xs, ys, xn, yn);
          xs = xn;
          ys = yn;
          x = q.canvas_w;
          q.canvas_w = q.canvas_h;
          q.canvas_h = x;
        end
        if (xs != xs0 || ys != ys0) begin
          if (errors < 8)
            $display("MODEL ERROR: four turns move (%0d,%0d) to (%0d,%0d)", xs0, ys0, xs, ys);
          errors++;
        end
      end

    // inverse transform, tiling and local walk
    for (int r = 0; r < 4; r++)
      for (int m = 0; m < 2; m++) begin
        c.rotate = r;
        c.mirror = m;
        for (ys = 0; ys < c.canvas_h; ys++)
          for (xs = 0; xs < c.canvas_w; xs++) begin
            src_to_out(c, xs, ys, x, y);
            out_to_src(c, x, y, xn, yn);
            if (xn != xs || yn != ys || x < 0 || y < 0 || x >= out_width(c) || y >= out_height(c)) begin
              if (errors < 8)
                $display("MODEL ERROR: inverse transform at (%0d,%0d), rotate %0d mirror %0d", xs, ys, r, m);
              errors++;
            end
          end
        errors += check_tiling(c);
      end
    return errors;
  endfunction

  function automatic int self_check();
    /*verilator no_inline_task*/
    int errors;
    config_t c;
    int x;
    int y;
    int xs;
    int ys;
    int xn;
    int yn;
    int unsigned got;
    int unsigned want;
    int distinct;
    int corners;
    errors = 0;

    // 2x2 grid of 256x256 tiles at 90 degrees: 16 x 8 blocks of 32x64
    c = default_config();
    c.rotate = 1;
    c.grid_cols = 2;
    c.grid_rows = 2;
    c.canvas_w = 512;
    c.canvas_h = 512;
    errors += check_grid(c, 16, 8, 32, 64);
    c.rotate = 0;
    errors += check_grid(c, 8, 16, 64, 32);

    // transforms and tiling on two cropped grids, the second with partial blocks
    c = default_config();
    c.grid_cols = 3;
    c.grid_rows = 2;
    c.tile_w = 48;
    c.tile_h = 32;
    c.canvas_w = 130;
    c.canvas_h = 58;
    errors += check_orientations(c);
    c.tile_w = 80;
    c.tile_h = 48;
    c.canvas_w = 200;
    c.canvas_h = 80;
    errors += check_orientations(c);

    // flat chroma at 0 degrees is a plain matrix of the source
    c = default_config();
    c.canvas_w = 96;
    c.canvas_h = 64;
    c.tile_w = 96;
    c.tile_h = 64;
    for (y = 0; y < c.canvas_h; y++)
      for (x = 0; x < c.canvas_w; x++) begin
        int luma;
        int alpha;
        int rgb [3];
        luma = src_luma(5, PATTERN_FLAT_CHROMA, x, y);
        alpha = src_alpha(5, PATTERN_FLAT_CHROMA, x, y);
        for (int k = 0; k < 3; k++)
          rgb[k] = clamp255((c.coef[3 * k] * (luma - 16) + c.coef[3 * k + 1] * (90 - 128)
                             + c.coef[3 * k + 2] * (170 - 128) + 512) >>> 10);
        want = {alpha[7:0], rgb[2][7:0], rgb[1][7:0], rgb[0][7:0]};
        got = out_pixel(c, 5, PATTERN_FLAT_CHROMA, x, y);
        if (got != want) begin
          if (errors < 8)
            $display("MODEL ERROR: flat chroma pixel (%0d,%0d) %08h, direct %08h", x, y, got, want);
          errors++;
        end
      end

    // known matrix values: white, black and a saturated red at the default offsets
    c = default_config();
    if (pixel_word(c, 235, 128, 128, 255) != 32'hFFFF_FFFF || pixel_word(c, 16, 128, 128, 7) != 32'h0700_0000
        || pixel_word(c, 81, 90, 240, 0) != 32'h0000_00FE) begin
      $display("MODEL ERROR: matrix reference colours %08h %08h %08h", pixel_word(c, 235, 128, 128, 255),
               pixel_word(c, 16, 128, 128, 7), pixel_word(c, 81, 90, 240, 0));
      errors++;
    end
    c.blend = 1;
    c.bg_r = 255;
    if (pixel_word(c, 16, 128, 128, 0) != 32'hFF00_00FF || pixel_word(c, 16, 128, 128, 255) != 32'hFF00_0000
        || blend_component(128, 200, 100) != 150) begin
      $display("MODEL ERROR: blend reference values");
      errors++;
    end

    // decoder TUSER with 4-bit and 2-bit image fields
    if (decoder_user(4, 13, 6, 9, 17, 11) != {5'd17, 4'd11, 4'd6, 4'd9, 4'd13}
        || decoder_user(2, 13, 6, 9, 17, 11) != 21'({5'd17, 4'd11, 4'd6, 4'd9, 2'd1})) begin
      $display("MODEL ERROR: decoder TUSER %06h %06h", decoder_user(4, 13, 6, 9, 17, 11),
               decoder_user(2, 13, 6, 9, 17, 11));
      errors++;
    end

    // the corner chroma sample differs from its three neighbours at most block corners
    distinct = 0;
    corners = 0;
    for (int q = 15; q < 512; q += 16)
      for (int p = 31; p < 512; p += 32) begin
        int corner;
        corner = src_chroma(9, 0, 0, p, q);
        corners++;
        if (corner != src_chroma(9, 0, 0, p + 1, q) && corner != src_chroma(9, 0, 0, p, q + 1)
            && corner != src_chroma(9, 0, 0, p + 1, q + 1))
          distinct++;
      end
    if (distinct * 100 < corners * 95) begin
      $display("MODEL ERROR: only %0d of %0d corner samples are distinct", distinct, corners);
      errors++;
    end
    return errors;
  endfunction

endpackage
