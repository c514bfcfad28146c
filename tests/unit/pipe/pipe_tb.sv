`timescale 1ns/1ps

module pipe_tb;
  import gce_pkg::*;

  localparam int MAX_BLOCKS = 96;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // configuration
  logic [31:0]     cfg_ctrl;
  logic [31:0]     cfg_background;
  logic [31:0]     cfg_csc_offset;
  logic [9*32-1:0] cfg_coef;

  // dut
  logic                  bank_full0;
  logic                  bank_full1;
  logic [BLK_USER_W-1:0] bank_desc0;
  logic [BLK_USER_W-1:0] bank_desc1;
  logic                  bank_release;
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
  logic                  chroma_re;
  logic [7:0]            chroma_addr;
  logic [63:0]           chroma_rdata;
  logic [14:0]           seam_tag;
  logic                  seam_hit;
  logic [511:0]          seam_samples;
  logic                  seam_free;
  logic                  line_ce;
  logic                  line_we;
  logic [6:0]            line_addr;
  logic [63:0]           line_wdata;
  logic [63:0]           line_rdata;
  logic                  pix_tvalid;
  logic [LANES*32-1:0]   pix_tdata;
  logic [PIX_USER_W-1:0] pix_tuser;
  logic                  pix_tlast;
  logic                  pix_tready;

  slot_pipe dut (
    .core_clk         (clk),
    .core_rst_n       (rst_n),
    .scan_en          (1'b0),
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
    .pix_tvalid       (pix_tvalid),
    .pix_tdata        (pix_tdata),
    .pix_tuser        (pix_tuser),
    .pix_tlast        (pix_tlast),
    .pix_tready       (pix_tready)
  );

  // block store of the scenario
  bit [7:0]            blk_luma [MAX_BLOCKS][32][64];
  bit [7:0]            blk_alpha [MAX_BLOCKS][32][64];
  bit [7:0]            blk_chroma [MAX_BLOCKS][2][16][32];
  bit [7:0]            blk_seam [MAX_BLOCKS][2][32];
  bit [BLK_USER_W-1:0] blk_desc [MAX_BLOCKS];
  int                  blocks_made = 0;
  int                  blocks_loaded = 0;
  int                  blocks_released = 0;
  int                  load_delay = 0;
  int                  ready_percent = 100;
  int                  errors = 0;
  int                  transfers_checked = 0;

  // memory stubs, read data holds until the next access
  logic [63:0] bank_mem [2][2][256];
  logic [63:0] chroma_mem [256];
  logic [63:0] line_mem [128];

  always @(posedge clk) begin
    if (bank_ce0_even)
      bank_rdata0_even <= bank_mem[0][0][bank_addr_even];
    if (bank_ce0_odd)
      bank_rdata0_odd <= bank_mem[0][1][bank_addr_odd];
    if (bank_ce1_even)
      bank_rdata1_even <= bank_mem[1][0][bank_addr_even];
    if (bank_ce1_odd)
      bank_rdata1_odd <= bank_mem[1][1][bank_addr_odd];
  end

  int line_reads = 0;
  int line_writes = 0;

  always @(posedge clk) begin
    if (line_ce) begin
      if (line_we) begin
        line_mem[line_addr] <= line_wdata;
        line_writes <= line_writes + 1;
      end else begin
        line_rdata <= line_mem[line_addr];
        line_reads <= line_reads + 1;
      end
    end
  end

  // loader stand-in: chroma words go in only in cycles without a read
  typedef struct packed {
    logic [7:0]  addr;
    logic [63:0] data;
  } chroma_write_t;

  chroma_write_t chroma_queue [$];
  logic [1:0]    full;
  logic [1:0]    loading;
  int            load_timer [2];
  logic          load_bank;
  logic          release_bank;
  int            load_block [2];

  assign bank_full0 = full[0];
  assign bank_full1 = full[1];

  always @(posedge clk) begin
    if (chroma_re) begin
      chroma_rdata <= chroma_mem[chroma_addr];
    end else if (chroma_queue.size() > 0) begin
      chroma_write_t w;
      w = chroma_queue.pop_front();
      chroma_mem[w.addr] <= w.data;
    end
  end

  task automatic fill_bank(int b, int n);
    for (int t = 0; t < 32; t++) begin
      for (int k = 0; k < 8; k++) begin
        logic [63:0] wl;
        logic [63:0] wa;
        int          w;
        for (int i = 0; i < 8; i++) begin
          wl[8*i +: 8] = blk_luma[n][t][8*k + i];
          wa[8*i +: 8] = blk_alpha[n][t][8*k + i];
        end
        w = t*8 + k;
        if (w % 2 == 0) begin
          bank_mem[b][0][w >> 1] = wl;
          bank_mem[b][1][128 + (w >> 1)] = wa;
        end else begin
          bank_mem[b][1][w >> 1] = wl;
          bank_mem[b][0][128 + (w >> 1)] = wa;
        end
      end
    end
    for (int p = 0; p < 2; p++) begin
      for (int q = 0; q < 16; q++) begin
        for (int k = 0; k < 4; k++) begin
          chroma_write_t cw;
          for (int i = 0; i < 8; i++) begin
            cw.data[8*i +: 8] = blk_chroma[n][p][q][8*k + i];
          end
          cw.addr = 8'(b*128 + p*64 + q*4 + k);
          chroma_queue.push_back(cw);
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      full <= 2'b00;
      loading <= 2'b00;
      load_bank <= 1'b0;
      release_bank <= 1'b0;
    end else begin
      if (bank_release) begin
        if (!full[release_bank]) begin
          $display("BENCH FAIL: bank_release for bank %0d that is not full", release_bank);
          errors++;
        end
        full[release_bank] <= 1'b0;
        release_bank <= !release_bank;
        blocks_released++;
      end
      if (!full[load_bank] && !loading[load_bank] && !(bank_release && release_bank == load_bank) && (blocks_loaded < blocks_made)) begin
        fill_bank(int'(load_bank), blocks_loaded % MAX_BLOCKS);
        load_block[load_bank] = blocks_loaded % MAX_BLOCKS;
        loading[load_bank] <= 1'b1;
        load_timer[load_bank] = load_delay;
        blocks_loaded++;
      end
      for (int b = 0; b < 2; b++) begin
        if (loading[b]) begin
          if (load_timer[b] > 0)
            load_timer[b]--;
          else if (chroma_queue.size() == 0) begin
            loading[b] <= 1'b0;
            full[b] <= 1'b1;
            if (b == 0)
              bank_desc0 <= blk_desc[load_block[b]];
            else
              bank_desc1 <= blk_desc[load_block[b]];
            load_bank <= !load_bank;
          end
        end
      end
    end
  end

  // the pipe reads only full banks
  always @(posedge clk) begin
    if (rst_n) begin
      if ((bank_ce0_even || bank_ce0_odd) && !full[0]) begin
        $display("BENCH FAIL: bank 0 read while not full");
        errors++;
      end
      if ((bank_ce1_even || bank_ce1_odd) && !full[1]) begin
        $display("BENCH FAIL: bank 1 read while not full");
        errors++;
      end
      if (chroma_re && !full[chroma_addr[7]]) begin
        $display("BENCH FAIL: chroma half %0d read while not full", chroma_addr[7]);
        errors++;
      end
    end
  end

  // seam store stand-in with a registered lookup
  bit [511:0] seam_table [bit [14:0]];

  always @(posedge clk) begin
    seam_hit <= seam_table.exists(seam_tag);
    seam_samples <= seam_table.exists(seam_tag) ? seam_table[seam_tag] : '0;
  end

  int seam_frees = 0;
  int released_block = 0;

  always @(posedge clk) begin
    if (rst_n && bank_release) begin
      if (seam_free != !blk_desc[released_block][55]) begin
        $display("BENCH FAIL: seam_free %0d for block %0d with first_col %0d", seam_free, released_block, blk_desc[released_block][55]);
        errors++;
      end
      if (seam_free && (seam_tag != blk_desc[released_block][14:0])) begin
        $display("BENCH FAIL: seam_tag %h at seam_free, block tag %h", seam_tag, blk_desc[released_block][14:0]);
        errors++;
      end
      released_block <= (released_block + 1) % MAX_BLOCKS;
    end
    if (rst_n && seam_free)
      seam_frees <= seam_frees + 1;
  end

  // reference model
  typedef struct packed {
    logic [LANES*32-1:0]   data;
    logic [PIX_USER_W-1:0] user;
    logic                  last;
  } transfer_t;

  transfer_t expected [$];
  int        expected_block [$];
  bit [7:0]  ref_upper [16][2][32];
  bit [7:0]  ref_corner [16][2];
  int        ref_lines_written = 0;
  int        ref_lines_read = 0;
  int        ref_seam_frees = 0;

  function automatic int sext(int value, int bits);
    int shift;
    shift = 32 - bits;
    return (value <<< shift) >>> shift;
  endfunction

  function automatic bit [7:0] clamp8(int value);
    if (value < 0)
      return 8'd0;
    if (value > 255)
      return 8'd255;
    return 8'(value);
  endfunction

  function automatic bit [31:0] pixel_ref(int y, int cb, int cr, int a);
    int          offset [3];
    int          coef [9];
    int          level [3];
    bit [7:0]    rgb [3];
    bit [7:0]    out [3];
    bit [7:0]    alpha;
    offset[0] = sext(int'(cfg_csc_offset[8:0]), 9);
    offset[1] = sext(int'(cfg_csc_offset[17:9]), 9);
    offset[2] = sext(int'(cfg_csc_offset[26:18]), 9);
    for (int i = 0; i < 9; i++)
      coef[i] = sext(int'(cfg_coef[32*i +: 13]), 13);
    level[0] = y + offset[0];
    level[1] = cb + offset[1];
    level[2] = cr + offset[2];
    for (int k = 0; k < 3; k++) begin
      int acc;
      acc = coef[3*k]*level[0] + coef[3*k+1]*level[1] + coef[3*k+2]*level[2] + 512;
      rgb[k] = clamp8(acc >>> 10);
    end
    if (cfg_ctrl[3]) begin
      for (int k = 0; k < 3; k++) begin
        int t;
        int bg;
        bg = int'(cfg_background[8*k +: 8]);
        t = a*int'(rgb[k]) + (255 - a)*bg + 128;
        out[k] = 8'((t + (t >> 8)) >> 8);
      end
      alpha = 8'd255;
    end else begin
      out = rgb;
      alpha = 8'(a);
    end
    return {alpha, out[2], out[1], out[0]};
  endfunction

  task automatic expect_block(int n);
    bit [BLK_USER_W-1:0] d;
    int rot;
    int mir;
    int wo;
    int ho;
    int w;
    int h;
    int wo2;
    int ho2;
    int w2;
    int h2;
    int key;
    bit first_col;
    bit first_row;
    bit last_row;
    int ext [2][33][33];
    int ntx;
    int nty;
    int total;
    int count;
    d = blk_desc[n];
    rot = int'(cfg_ctrl[1:0]);
    mir = int'(cfg_ctrl[2]);
    wo = int'(d[47:41]);
    ho = int'(d[54:48]);
    w = (rot % 2 == 1) ? ho : wo;
    h = (rot % 2 == 1) ? wo : ho;
    wo2 = wo / 2;
    ho2 = ho / 2;
    w2 = w / 2;
    h2 = h / 2;
    first_col = d[55];
    first_row = d[56];
    last_row = d[58];
    key = int'({d[0], d[14:12]});
    // own chroma in output orientation, index +1 leaves room for the neighbours
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < ho2; j++) begin
        for (int i = 0; i < wo2; i++) begin
          int ii;
          int sp;
          int sq;
          ii = mir ? wo2 - 1 - i : i;
          case (rot)
            0: begin sp = ii; sq = j; end
            1: begin sp = j; sq = h2 - 1 - ii; end
            2: begin sp = w2 - 1 - ii; sq = h2 - 1 - j; end
            default: begin sp = w2 - 1 - j; sq = ii; end
          endcase
          ext[p][i+1][j+1] = int'(blk_chroma[n][p][sq][sp]);
        end
      end
      for (int j = 0; j < ho2; j++)
        ext[p][0][j+1] = first_col ? ext[p][1][j+1] : int'(blk_seam[n][p][j]);
      for (int i = 0; i < wo2; i++)
        ext[p][i+1][0] = first_row ? ext[p][i+1][1] : int'(ref_upper[key][p][i]);
      if (first_row)
        ext[p][0][0] = ext[p][0][1];
      else if (first_col)
        ext[p][0][0] = ext[p][1][0];
      else
        ext[p][0][0] = int'(ref_corner[key][p]);
    end
    // transfers in walk order
    ntx = (wo + 7) / 8;
    nty = (ho + 7) / 8;
    total = wo*ho / LANES;
    count = 0;
    for (int ty = 0; ty < nty; ty++) begin
      for (int tx = 0; tx < ntx; tx++) begin
        for (int r = 0; r < 8; r++) begin
          int v;
          int row_end;
          v = 8*ty + r;
          if (v >= ho)
            continue;
          row_end = (wo < 8*tx + 8) ? wo : 8*tx + 8;
          for (int u0 = 8*tx; u0 < row_end; u0 += LANES) begin
            transfer_t tr;
            for (int l = 0; l < LANES; l++) begin
              int u;
              int uu;
              int s;
              int t;
              int ci;
              int cj;
              int chroma [2];
              u = u0 + l;
              uu = mir ? wo - 1 - u : u;
              case (rot)
                0: begin s = uu; t = v; end
                1: begin s = v; t = h - 1 - uu; end
                2: begin s = w - 1 - uu; t = h - 1 - v; end
                default: begin s = w - 1 - v; t = uu; end
              endcase
              ci = (u >> 1) + 1;
              cj = (v >> 1) + 1;
              for (int p = 0; p < 2; p++) begin
                if ((u % 2 == 1) && (v % 2 == 1))
                  chroma[p] = ext[p][ci][cj];
                else if (v % 2 == 1)
                  chroma[p] = (ext[p][ci-1][cj] + ext[p][ci][cj] + 1) >> 1;
                else if (u % 2 == 1)
                  chroma[p] = (ext[p][ci][cj-1] + ext[p][ci][cj] + 1) >> 1;
                else
                  chroma[p] = (ext[p][ci-1][cj-1] + ext[p][ci][cj-1] + ext[p][ci-1][cj] + ext[p][ci][cj] + 2) >> 2;
              end
              tr.data[32*l +: 32] = pixel_ref(int'(blk_luma[n][t][s]), chroma[0], chroma[1], int'(blk_alpha[n][t][s]));
            end
            count++;
            tr.last = (count == total);
            tr.user = {1'(u0 + LANES >= row_end), d[1:0], 13'(int'(d[40:28]) + v), 13'(int'(d[27:15]) + u0)};
            expected.push_back(tr);
            expected_block.push_back(n);
          end
        end
      end
    end
    // upper seam and corner left for the block below
    if (!last_row) begin
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < wo2; i++)
          ref_upper[key][p][i] = 8'(ext[p][i+1][ho2]);
        ref_corner[key][p] = 8'(ext[p][0][ho2]);
      end
      ref_lines_written += 8;
    end
    if (!first_row)
      ref_lines_read += 8;
    if (!first_col)
      ref_seam_frees++;
  endtask

  // output checker
  transfer_t held;
  logic      held_valid = 1'b0;
  longint    last_tlast_cycle = 0;
  longint    block_cycles [$];

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && !(pix_tvalid && (pix_tdata == held.data) && (pix_tuser == held.user) && (pix_tlast == held.last))) begin
        $display("BENCH FAIL: transfer changed under backpressure at cycle %0d", cycle);
        errors++;
      end
      held_valid <= pix_tvalid && !pix_tready;
      held <= '{pix_tdata, pix_tuser, pix_tlast};
      if (pix_tvalid && pix_tready) begin
        if (expected.size() == 0) begin
          $display("BENCH FAIL: unexpected transfer %h user %h", pix_tdata, pix_tuser);
          errors++;
        end else begin
          transfer_t e;
          int        n;
          e = expected.pop_front();
          n = expected_block.pop_front();
          transfers_checked++;
          if ((e.data != pix_tdata) || (e.user != pix_tuser) || (e.last != pix_tlast)) begin
            if (errors < 12)
              $display("BENCH FAIL: block %0d transfer got %h %h %0d expected %h %h %0d", n, pix_tdata, pix_tuser, pix_tlast, e.data, e.user, e.last);
            errors++;
          end
        end
        if (pix_tlast) begin
          block_cycles.push_back(cycle - last_tlast_cycle);
          last_tlast_cycle = cycle;
        end
      end
    end
  end

  always @(posedge clk) begin
    pix_tready <= ($urandom_range(99) < ready_percent);
  end

  // scenario tasks
  function automatic bit [7:0] rand_byte();
    return 8'($urandom);
  endfunction

  task automatic make_block(int c, int r, int image, int wo, int ho, bit last_row, int mode);
    int n;
    int t_mode;
    n = blocks_made % MAX_BLOCKS;
    t_mode = int'(cfg_ctrl[0]);
    for (int t = 0; t < 32; t++) begin
      for (int s = 0; s < 64; s++) begin
        blk_luma[n][t][s] = rand_byte();
        blk_alpha[n][t][s] = (mode == 1) ? 8'(s*4 + t) : rand_byte();
      end
    end
    for (int p = 0; p < 2; p++) begin
      for (int q = 0; q < 16; q++) begin
        for (int s = 0; s < 32; s++) begin
          blk_chroma[n][p][q][s] = (mode == 1) ? 8'(p*100 + q*6 + s) : rand_byte();
        end
      end
      for (int k = 0; k < 32; k++)
        blk_seam[n][p][k] = (k < ho/2) ? rand_byte() : 8'd0;
    end
    blk_desc[n] = {last_row, 1'b0, 1'(r == 0), 1'(c == 0), 7'(ho), 7'(wo), 13'(r*(t_mode ? 64 : 32)), 13'(c*(t_mode ? 32 : 64)), 6'(c), 7'(r), 2'(image)};
    if (c != 0) begin
      bit [511:0] seam;
      for (int k = 0; k < 32; k++) begin
        seam[8*k +: 8] = blk_seam[n][0][k];
        seam[256 + 8*k +: 8] = blk_seam[n][1][k];
      end
      seam_table[blk_desc[n][14:0]] = seam;
    end
    expect_block(n);
    blocks_made++;
  endtask

  typedef struct {
    int c;
    int r;
    int image;
    int wo;
    int ho;
    bit last_row;
  } request_t;

  request_t requests [$];

  task automatic request(int c, int r, int image, int wo, int ho, bit last_row);
    request_t q;
    q.c = c;
    q.r = r;
    q.image = image;
    q.wo = wo;
    q.ho = ho;
    q.last_row = last_row;
    requests.push_back(q);
  endtask

  task automatic make_requested();
    while (requests.size() > 0) begin
      request_t q;
      q = requests.pop_front();
      make_block(q.c, q.r, q.image, q.wo, q.ho, q.last_row, 0);
    end
  endtask

  task automatic wait_idle();
    int guard;
    make_requested();
    guard = 0;
    while ((blocks_released < blocks_made) || (expected.size() != 0)) begin
      @(posedge clk);
      guard++;
      if (guard > 400000) begin
        $display("BENCH FAIL: timeout with %0d of %0d blocks released, %0d transfers pending", blocks_released, blocks_made, expected.size());
        $display("BENCH FAIL");
        $finish;
      end
    end
    repeat (40) @(posedge clk);
  endtask

  task automatic set_config(int rot, int mir, int blend, int csc_mode);
    int defaults [9];
    defaults = '{1192, 0, 1634, 1192, -401, -832, 1192, 2066, 0};
    cfg_ctrl = 32'(rot) | (32'(mir) << 2) | (32'(blend) << 3);
    cfg_background = {8'h0, rand_byte(), rand_byte(), rand_byte()};
    if (csc_mode == 0) begin
      cfg_csc_offset = {5'd0, 9'(-128), 9'(-128), 9'(-16)};
      for (int i = 0; i < 9; i++)
        cfg_coef[32*i +: 32] = 32'(13'(defaults[i]));
    end else begin
      cfg_csc_offset = {5'd0, 9'($urandom), 9'($urandom), 9'($urandom)};
      for (int i = 0; i < 9; i++)
        cfg_coef[32*i +: 32] = {19'd0, 13'($urandom)};
    end
  endtask

  // a grid of blocks in this slot: columns C = 0, 8, 16 share the slot
  task automatic run_grid(int rot, int mir, int blend, int csc_mode, int image, int rows, int partial);
    int t_mode;
    int full_w;
    int full_h;
    int col_w [3];
    int row_h [4];
    t_mode = rot % 2;
    full_w = t_mode ? 32 : 64;
    full_h = t_mode ? 64 : 32;
    set_config(rot, mir, blend, csc_mode);
    col_w[0] = full_w;
    col_w[1] = full_w;
    col_w[2] = partial ? 2 * (1 + $urandom_range(full_w/2 - 1)) : full_w;
    for (int r = 0; r < 4; r++)
      row_h[r] = full_h;
    if (partial)
      row_h[rows-1] = 2 * (1 + $urandom_range(full_h/2 - 1));
    for (int r = 0; r < rows; r++) begin
      for (int c = 0; c < 3; c++) begin
        request(8*c, r, image, col_w[c], row_h[r], r == rows-1);
      end
    end
    wait_idle();
  endtask

  // many small blocks in one column
  task automatic run_sizes(int rot, int mir, int image);
    int t_mode;
    int full_w;
    int full_h;
    int w;
    t_mode = rot % 2;
    full_w = t_mode ? 32 : 64;
    full_h = t_mode ? 64 : 32;
    set_config(rot, mir, $urandom_range(1), 1);
    for (int k = 0; k < 3; k++) begin
      w = 2 * (1 + $urandom_range(full_w/2 - 1));
      for (int r = 0; r < 3; r++) begin
        request(8 + 8*k, r, image, w, 2 * (1 + $urandom_range(full_h/2 - 1)), r == 2);
      end
    end
    request(32, 0, image, 2, 2, 1);
    request(40, 0, image, 2, 2, 1);
    request(48, 0, image, full_w, 2, 1);
    request(56, 0, image, 2, full_h, 1);
    wait_idle();
  endtask

  // back-to-back full blocks at full rate
  task automatic run_throughput(int rot, int mir);
    int first;
    longint sum;
    int counted;
    longint worst;
    set_config(rot, mir, 1, 0);
    ready_percent = 100;
    load_delay = 384;
    first = block_cycles.size();
    for (int r = 0; r < 8; r++)
      request(8, r, 1, (rot % 2) ? 32 : 64, (rot % 2) ? 64 : 32, r == 7);
    wait_idle();
    sum = 0;
    counted = 0;
    worst = 0;
    for (int i = first + 2; i < block_cycles.size(); i++) begin
      sum += block_cycles[i];
      counted++;
      if (block_cycles[i] > worst)
        worst = block_cycles[i];
    end
    $display("FIGURE cycles_per_block %0d", (counted > 0) ? sum / counted : 0);
    $display("rotate %0d mirror %0d: worst %0d cycles for a block of 2048 pixels at LANES %0d", rot, mir, worst, LANES);
    if (worst > 2048/LANES + 48) begin
      $display("BENCH FAIL: %0d cycles per block exceeds %0d", worst, 2048/LANES + 48);
      errors++;
    end
  endtask

  // main
  string test;
  int    seed;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "orient";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int i = 0; i < 256; i++) begin
      chroma_mem[i] = {$urandom, $urandom};
      for (int b = 0; b < 2; b++) begin
        bank_mem[b][0][i] = {$urandom, $urandom};
        bank_mem[b][1][i] = {$urandom, $urandom};
      end
    end
    for (int i = 0; i < 128; i++)
      line_mem[i] = {$urandom, $urandom};
    set_config(0, 0, 0, 0);
    repeat (6) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    if (test == "orient") begin
      for (int o = 0; o < 8; o++) begin
        ready_percent = (o % 2 == 0) ? 100 : 60;
        load_delay = $urandom_range(400);
        run_grid(o % 4, o / 4, o % 2, o % 3 == 0 ? 0 : 1, o % 4, 3, 1);
      end
    end else if (test == "sizes") begin
      for (int o = 0; o < 8; o++) begin
        ready_percent = 30 + $urandom_range(70);
        load_delay = $urandom_range(50);
        run_sizes(o % 4, o / 4, (o + 1) % 4);
      end
    end else if (test == "throughput") begin
      run_throughput(0, 0);
      run_throughput(1, 0);
      run_throughput(3, 1);
    end else begin
      $display("BENCH FAIL: unknown test %s", test);
      errors++;
    end

    if (line_writes != ref_lines_written) begin
      $display("BENCH FAIL: %0d neighbour line writes, expected %0d", line_writes, ref_lines_written);
      errors++;
    end
    if (line_reads != ref_lines_read) begin
      $display("BENCH FAIL: %0d neighbour line reads, expected %0d", line_reads, ref_lines_read);
      errors++;
    end
    if (seam_frees != ref_seam_frees) begin
      $display("BENCH FAIL: %0d seam_free pulses, expected %0d", seam_frees, ref_seam_frees);
      errors++;
    end
    $display("%0d blocks, %0d transfers checked, %0d errors", blocks_made, transfers_checked, errors);
    if (errors == 0 && transfers_checked > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
