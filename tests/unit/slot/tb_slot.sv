`timescale 1ns / 1ps

module tb_slot;
  import gce_pkg::*;

  localparam int MAX_BLOCKS = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #0.5 clk = !clk;

  // reset is released from a clocked process, since a release from the initial block lands
  // after the edge's updates in Verilator and the gated flops would miss it
  int reset_cycles = 5;
  int reset_at = -100;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n <= cycle + 1 >= reset_cycles && !(cycle + 1 >= reset_at && cycle + 1 < reset_at + 4);
  end

  // ports
  logic                  blk_tvalid;
  logic                  blk_tlast;
  logic                  blk_tready;
  logic [BEAT_W-1:0]     blk_tdata;
  logic [BLK_USER_W-1:0] blk_tuser;
  logic                  pix_tvalid;
  logic                  pix_tlast;
  logic                  pix_tready;
  logic [LANES*32-1:0]   pix_tdata;
  logic [PIX_USER_W-1:0] pix_tuser;
  logic                  done;
  logic                  cfg_valid;
  logic [CFG_ADDR_W-1:0] cfg_addr;
  logic [31:0]           cfg_data;
  logic                  seam_in_valid;
  logic [SEAM_W-1:0]     seam_in_data;
  logic                  seam_in_ready;
  logic                  seam_out_valid;
  logic [SEAM_W-1:0]     seam_out_data;
  logic                  seam_out_ready;
  logic [SCAN_SLOT-1:0]  scan_out;

  gce_slot dut (
    .core_clk       (clk),
    .core_rst_n     (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .blk_tvalid     (blk_tvalid),
    .blk_tlast      (blk_tlast),
    .blk_tready     (blk_tready),
    .blk_tdata      (blk_tdata),
    .blk_tuser      (blk_tuser),
    .pix_tvalid     (pix_tvalid),
    .pix_tlast      (pix_tlast),
    .pix_tready     (pix_tready),
    .pix_tdata      (pix_tdata),
    .pix_tuser      (pix_tuser),
    .done           (done),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .seam_in_valid  (seam_in_valid),
    .seam_in_data   (seam_in_data),
    .seam_in_ready  (seam_in_ready),
    .seam_out_valid (seam_out_valid),
    .seam_out_data  (seam_out_data),
    .seam_out_ready (seam_out_ready)
  );

  // settings
  string test_name = "random";
  int    gap_pct = 0;
  int    seam_ready_pct = 100;
  int    pix_ready_pct = 100;
  int    seam_gap_pct = 0;
  int    errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // blocks
  logic [127:0]          block_data [MAX_BLOCKS][320];
  logic [BLK_USER_W-1:0] block_user [MAX_BLOCKS];
  int                    block_rotate [MAX_BLOCKS];
  int                    block_mirror [MAX_BLOCKS];
  int                    beat_cycle [MAX_BLOCKS][320];
  int                    load_end_cycle [MAX_BLOCKS];
  int                    seam_end_cycle [MAX_BLOCKS];
  int                    done_cycle [MAX_BLOCKS];
  int                    block_count = 0;
  int                    current_rotate = 0;
  int                    current_mirror = 0;

  int send_queue [$];
  int seam_expect [$];
  int order_done = 0;
  int order_load = 0;
  int order_read = 0;
  int order_pix = 0;
  int sent_blocks = 0;

  // seams fed into seam_in
  logic [511:0] seam_feed_samples [$];
  logic [14:0]  seam_feed_tag [$];
  logic [511:0] seam_by_tag [logic [14:0]];

  function automatic logic [BLK_USER_W-1:0] make_user(int id, int wo, int ho, bit first_col, bit last_col);
    logic [BLK_USER_W-1:0] user;
    user = '0;
    user[1:0] = 2'(id);
    user[8:2] = 7'(id >> 2);
    user[14:9] = 6'((id >> 9) + (last_col ? 0 : (id % 7)));
    user[27:15] = 13'($urandom);
    user[40:28] = 13'($urandom);
    user[47:41] = 7'(wo);
    user[54:48] = 7'(ho);
    user[55] = first_col;
    user[56] = 1'($urandom);
    user[57] = last_col;
    user[58] = 1'($urandom);
    return user;
  endfunction

  function automatic int new_block(int wo, int ho, bit first_col, bit last_col);
    int id;
    id = block_count;
    block_count++;
    for (int k = 0; k < 320; k++) begin
      block_data[id][k] = {$urandom, $urandom, $urandom, $urandom};
    end
    block_user[id] = make_user(id, wo, ho, first_col, last_col);
    block_rotate[id] = current_rotate;
    block_mirror[id] = current_mirror;
    load_end_cycle[id] = -1;
    seam_end_cycle[id] = -1;
    done_cycle[id] = -1;
    return id;
  endfunction

  // the left seam that a block reads, by its own tag
  task automatic feed_seam(int id);
    logic [511:0] samples;
    samples = {16{$urandom}};
    for (int i = 0; i < 16; i++) begin
      samples[32*i +: 32] = $urandom;
    end
    seam_feed_samples.push_back(samples);
    seam_feed_tag.push_back(block_user[id][14:0]);
  endtask

  task automatic send_block(int id);
    send_queue.push_back(id);
    if (!block_user[id][57]) begin
      seam_expect.push_back(id);
    end
    if (!block_user[id][55]) begin
      feed_seam(id);
    end
    sent_blocks++;
  endtask

  // direct seam computation: output chroma column wo/2-1, rows top to bottom
  function automatic logic [7:0] seam_sample(int id, int plane, int k);
    int wo;
    int ho;
    int w;
    int h;
    int u;
    int v;
    int s;
    int t;
    int p;
    int q;
    logic [127:0] word;
    wo = int'(block_user[id][47:41]);
    ho = int'(block_user[id][54:48]);
    w = block_rotate[id] % 2 == 1 ? ho : wo;
    h = block_rotate[id] % 2 == 1 ? wo : ho;
    u = wo - 2;
    v = 2 * k;
    if (block_mirror[id] != 0) begin
      u = wo - 1 - u;
    end
    case (block_rotate[id])
      0: begin s = u; t = v; end
      1: begin s = v; t = h - 1 - u; end
      2: begin s = w - 1 - u; t = h - 1 - v; end
      default: begin s = w - 1 - v; t = u; end
    endcase
    p = s / 2;
    q = t / 2;
    word = block_data[id][256 + 32 * plane + 2 * q + p / 16];
    return word[8 * (p % 16) +: 8];
  endfunction

  function automatic logic [31:0] seam_word(int id, int j);
    logic [31:0] word;
    int plane;
    int k;
    int ho;
    if (j == 0) begin
      word = '0;
      word[14:9] = block_user[id][14:9] + 6'd1;
      word[8:0] = block_user[id][8:0];
      return word;
    end
    plane = j >= 9 ? 1 : 0;
    ho = int'(block_user[id][54:48]);
    for (int b = 0; b < 4; b++) begin
      k = 4 * (plane == 1 ? j - 9 : j - 1) + b;
      word[8*b +: 8] = k < ho / 2 ? seam_sample(id, plane, k) : 8'd0;
    end
    return word;
  endfunction

  // block driver
  bit drive_active = 0;
  int drive_id;
  int drive_beat;

  always @(posedge clk) begin
    if (!rst_n) begin
      blk_tvalid <= 1'b0;
      blk_tlast <= 1'b0;
      drive_active = 0;
    end else begin
      if (blk_tvalid && blk_tready) begin
        beat_cycle[drive_id][drive_beat] = cycle;
        if (drive_beat == 319) begin
          drive_active = 0;
        end else begin
          drive_beat++;
        end
      end
      if (!drive_active && send_queue.size() > 0) begin
        drive_id = send_queue.pop_front();
        drive_beat = 0;
        drive_active = 1;
      end
      if (blk_tvalid && !blk_tready) begin
        // hold the offered beat
      end else if (drive_active && $urandom_range(99) >= gap_pct) begin
        blk_tvalid <= 1'b1;
        blk_tdata <= block_data[drive_id][drive_beat];
        blk_tuser <= block_user[drive_id];
        blk_tlast <= drive_beat == 319;
      end else begin
        blk_tvalid <= 1'b0;
        blk_tdata <= {4{$urandom}};
      end
    end
  end

  // seam link in
  int           feed_word = 0;
  logic [511:0] feed_samples;
  logic [14:0]  feed_tag;
  bit           feed_active = 0;
  bit           feed_hold = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      seam_in_valid <= 1'b0;
      feed_active = 0;
    end else begin
      if (seam_in_valid && seam_in_ready) begin
        if (feed_word == 16) begin
          seam_by_tag[feed_tag] = feed_samples;
          feed_active = 0;
        end else begin
          feed_word++;
        end
      end
      if (!feed_active && !feed_hold && seam_feed_tag.size() > 0) begin
        feed_tag = seam_feed_tag.pop_front();
        feed_samples = seam_feed_samples.pop_front();
        feed_word = 0;
        feed_active = 1;
      end
      if (seam_in_valid && !seam_in_ready) begin
        // hold
      end else if (feed_active && $urandom_range(99) >= seam_gap_pct) begin
        seam_in_valid <= 1'b1;
        seam_in_data <= feed_word == 0 ? {17'd0, feed_tag} : feed_samples[32*(feed_word-1) +: 32];
      end else begin
        seam_in_valid <= 1'b0;
      end
    end
  end

  // seam link out
  int          sink_count = 0;
  logic [31:0] sink_words [17];

  always @(posedge clk) begin
    int id;
    if (!rst_n) begin
      seam_out_ready <= 1'b0;
      sink_count = 0;
    end else begin
      if (seam_out_valid && seam_out_ready) begin
        sink_words[sink_count] = seam_out_data;
        sink_count++;
        if (sink_count == 17) begin
          sink_count = 0;
          if (seam_expect.size() == 0) begin
            fail("seam with no block");
          end else begin
            id = seam_expect.pop_front();
            seam_end_cycle[id] = cycle;
            for (int j = 0; j < 17; j++) begin
              if (sink_words[j] !== seam_word(id, j)) begin
                fail($sformatf("block %0d rot %0d mirror %0d wo %0d ho %0d seam word %0d is %h, expected %h",
                  id, block_rotate[id], block_mirror[id], block_user[id][47:41], block_user[id][54:48],
                  j, sink_words[j], seam_word(id, j)));
              end
            end
          end
        end
      end
      seam_out_ready <= $urandom_range(99) < seam_ready_pct;
    end
  end

  // load end: the last Cr word written to u_bank_c
  always @(posedge clk) begin
    if (rst_n && dut.u_bank_c.ce && dut.u_bank_c.we && dut.u_bank_c.addr[6:0] == 7'h7f) begin
      load_end_cycle[order_load] = cycle;
      order_load++;
    end
  end

  // done: one pulse per block, in order, one cycle after the later of load end and seam end
  logic done_last;
  int   latency_min [8][2];
  int   latency_max [8][2];

  initial begin
    for (int c = 0; c < 8; c++) begin
      latency_min[c] = '{1000000, 1000000};
      latency_max[c] = '{0, 0};
    end
  end

  always @(posedge clk) begin
    int id;
    int expect_cycle;
    int latency;
    int mode;
    if (!rst_n) begin
      done_last <= 1'b0;
    end else begin
      done_last <= done;
      if (done && done_last) begin
        fail("done high for two cycles");
      end
      if (done) begin
        id = order_done;
        order_done++;
        done_cycle[id] = cycle;
        expect_cycle = load_end_cycle[id];
        if (!block_user[id][57] && seam_end_cycle[id] > expect_cycle) begin
          expect_cycle = seam_end_cycle[id];
        end
        if (load_end_cycle[id] < 0 || (!block_user[id][57] && seam_end_cycle[id] < 0)) begin
          fail($sformatf("done for block %0d before its load end or seam end", id));
        end else if (cycle != expect_cycle + 1) begin
          fail($sformatf("done for block %0d at %0d, expected %0d", id, cycle, expect_cycle + 1));
        end
        latency = cycle - beat_cycle[id][319];
        mode = block_rotate[id] * 2 + block_mirror[id];
        if (latency < latency_min[mode][block_user[id][57]]) begin
          latency_min[mode][block_user[id][57]] = latency;
        end
        if (latency > latency_max[mode][block_user[id][57]]) begin
          latency_max[mode][block_user[id][57]] = latency;
        end
      end
    end
  end

  // bank read back through the stand-in's read ports
  int seen_reads = 0;
  int last_bank = 1;

  always @(posedge clk) begin
    int id;
    logic [63:0] expect_even;
    logic [63:0] expect_odd;
    logic [63:0] expect_chroma;
    int bad;
    if (!rst_n) begin
      last_bank = 1;
    end
    if (rst_n && dut.u_pipe.read_count != seen_reads) begin
      seen_reads++;
      id = order_read;
      order_read++;
      bad = 0;
      if (dut.u_pipe.rb_desc !== block_user[id]) begin
        fail($sformatf("block %0d: bank descriptor %h, expected %h", id, dut.u_pipe.rb_desc, block_user[id]));
      end
      if (dut.u_pipe.rb_bank == last_bank) begin
        fail($sformatf("block %0d: bank %0d used twice in a row", id, last_bank));
      end
      last_bank = dut.u_pipe.rb_bank;
      for (int a = 0; a < 256; a++) begin
        if (a < 128) begin
          expect_even = block_data[id][a][63:0];
          expect_odd = block_data[id][a][127:64];
        end else begin
          expect_even = block_data[id][a][127:64];
          expect_odd = block_data[id][a][63:0];
        end
        if (dut.u_pipe.rb_even[a] !== expect_even || dut.u_pipe.rb_odd[a] !== expect_odd) begin
          bad++;
          if (bad < 4) begin
            fail($sformatf("block %0d luma/alpha address %0d: even %h odd %h, expected %h %h",
              id, a, dut.u_pipe.rb_even[a], dut.u_pipe.rb_odd[a], expect_even, expect_odd));
          end
        end
      end
      for (int c = 0; c < 128; c++) begin
        expect_chroma = block_data[id][256 + c / 2][64 * (c % 2) +: 64];
        if (dut.u_pipe.rb_chroma[c] !== expect_chroma) begin
          bad++;
          if (bad < 4) begin
            fail($sformatf("block %0d chroma address %0d: %h, expected %h", id, c, dut.u_pipe.rb_chroma[c], expect_chroma));
          end
        end
      end
      if (!block_user[id][55]) begin
        if (!dut.u_pipe.rb_seam_used) begin
          fail($sformatf("block %0d: no seam looked up", id));
        end else if (dut.u_pipe.rb_seam !== seam_by_tag[block_user[id][14:0]]) begin
          fail($sformatf("block %0d: seam samples differ from the seam sent for tag %h", id, block_user[id][14:0]));
        end
      end
    end
  end

  // pixel output, in order and without loss
  int pix_block = 0;
  int pix_seq = 0;
  int pix_index = 0;

  always @(posedge clk) begin
    logic [LANES*32-1:0] expect_data;
    if (!rst_n) begin
      pix_tready <= 1'b0;
      pix_index = 0;
    end else begin
      if (pix_tvalid && pix_tready) begin
        expect_data = {LANES{16'(pix_seq), 16'(pix_index)}};
        if (pix_tdata !== expect_data || pix_tuser !== PIX_USER_W'(pix_seq * 977 + pix_index)) begin
          fail($sformatf("pixel transfer %0d of block %0d: %h", pix_index, pix_block, pix_tdata));
        end
        if (pix_tlast != (pix_index == dut.u_pipe.pix_beats - 1)) begin
          fail("pix_tlast misplaced");
        end
        if (pix_tlast) begin
          pix_block++;
          pix_seq++;
          pix_index = 0;
        end else begin
          pix_index++;
        end
      end
      pix_tready <= $urandom_range(99) < pix_ready_pct;
    end
  end

  // seam_in_ready falls only when every entry is taken
  logic [SEAM_DEPTH-1:0] busy_last;
  int since_reset = 0;
  int ready_low_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      since_reset = 0;
    end else begin
      since_reset++;
      if (since_reset > 2 && !seam_in_ready) begin
        ready_low_cycles++;
        if (busy_last != '1) begin
          fail("seam_in_ready low while an entry was free");
        end
      end
      busy_last <= dut.u_seam_store.valid;
    end
  end

  // no ready or valid while in reset, from the second cycle after the first
  // reset edge (the slot registers its reset port)
  logic rst_n_last = 1'b0;
  logic rst_n_last2 = 1'b0;

  always @(posedge clk) begin
    rst_n_last <= rst_n;
    rst_n_last2 <= rst_n_last;
    if (!rst_n && !rst_n_last && !rst_n_last2 && cycle > 2 && (blk_tready || seam_in_ready || pix_tvalid || seam_out_valid || done)) begin
      fail("port active in reset");
    end
  end

  // seam lookup shows samples only with a hit
  always @(posedge clk) begin
    if (rst_n && !dut.seam_hit && dut.seam_samples != '0) begin
      fail("seam samples without a hit");
    end
  end

  // cycles in which the first Cb beat waits for the previous seam
  int gate_waits = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_loader.head_valid && dut.u_loader.beat == 9'd256 && !dut.u_loader.seam_gate) begin
      gate_waits++;
    end
  end

  // blk_tready stays low while both banks are full
  int full_both_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && dut.bank_full0 && dut.bank_full1) begin
      full_both_cycles++;
      if (blk_tready) begin
        fail("blk_tready high with both banks full");
      end
    end
  end

  // configuration bus
  task automatic cfg_write(int addr, logic [31:0] data);
    @(posedge clk);
    cfg_valid <= 1'b1;
    cfg_addr <= CFG_ADDR_W'(addr);
    cfg_data <= data;
    @(posedge clk);
    cfg_valid <= 1'b0;
  endtask

  task automatic set_mode(int rotate, int mirror);
    current_rotate = rotate;
    current_mirror = mirror;
    cfg_write(CFG_CTRL, 32'(rotate + 4 * mirror));
    repeat (3) @(posedge clk);
    if (dut.cfg_ctrl !== 32'(rotate + 4 * mirror)) begin
      fail("CTRL not written");
    end
  endtask

  task automatic wait_idle();
    int start;
    start = cycle;
    while (order_read < sent_blocks || order_done < sent_blocks || pix_block < sent_blocks) begin
      @(posedge clk);
      if (cycle - start > 200000) begin
        fail($sformatf("stuck: sent %0d done %0d read %0d pixels %0d", sent_blocks, order_done, order_read, pix_block));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  task automatic random_size(int rotate, output int wo, output int ho);
    int full_w;
    int full_h;
    full_w = rotate % 2 == 1 ? 32 : 64;
    full_h = rotate % 2 == 1 ? 64 : 32;
    wo = $urandom_range(1) == 1 ? full_w : 2 * $urandom_range(1, full_w / 2);
    ho = $urandom_range(1) == 1 ? full_h : 2 * $urandom_range(1, full_h / 2);
  endtask

  task automatic check_cfg_reset();
    logic [12:0] coef_reset [9];
    coef_reset = '{13'd1192, 13'd0, 13'd1634, 13'd1192, 13'h1e6f, 13'h1cc0, 13'd1192, 13'd2066, 13'd0};
    if (dut.cfg_ctrl !== 32'd0 || dut.cfg_background !== 32'd0 || dut.cfg_csc_offset !== 32'h060301f0) begin
      fail($sformatf("configuration reset values %h %h %h", dut.cfg_ctrl, dut.cfg_background, dut.cfg_csc_offset));
    end
    for (int i = 0; i < 9; i++) begin
      if (dut.cfg_coef[32*i +: 32] !== {19'd0, coef_reset[i]}) begin
        fail($sformatf("coefficient %0d reset value %h", i, dut.cfg_coef[32*i +: 32]));
      end
    end
  endtask

  task automatic check_cfg_write();
    logic [31:0] words [12];
    for (int i = 0; i < 12; i++) begin
      words[i] = $urandom;
      cfg_write(i, words[i]);
    end
    repeat (3) @(posedge clk);
    if (dut.cfg_ctrl !== {28'd0, words[0][3:0]} || dut.cfg_background !== {8'd0, words[1][23:0]}
        || dut.cfg_csc_offset !== {5'd0, words[2][26:0]}) begin
      fail("configuration write");
    end
    for (int i = 0; i < 9; i++) begin
      if (dut.cfg_coef[32*i +: 32] !== {19'd0, words[3 + i][12:0]}) begin
        fail($sformatf("coefficient %0d write", i));
      end
    end
    set_mode(0, 0);
  endtask

  // tests
  task automatic test_seams();
    int sizes [8][2];
    int id;
    int wo;
    int ho;
    for (int rotate = 0; rotate < 4; rotate++) begin
      for (int mirror = 0; mirror < 2; mirror++) begin
        set_mode(rotate, mirror);
        if (rotate % 2 == 0) begin
          sizes = '{'{64, 32}, '{2, 2}, '{34, 18}, '{62, 30}, '{64, 2}, '{2, 32}, '{18, 32}, '{64, 14}};
        end else begin
          sizes = '{'{32, 64}, '{2, 2}, '{18, 34}, '{30, 62}, '{32, 2}, '{2, 64}, '{14, 64}, '{32, 60}};
        end
        for (int i = 0; i < 8; i++) begin
          id = new_block(sizes[i][0], sizes[i][1], i % 3 == 0, i == 7);
          send_block(id);
        end
        for (int i = 0; i < 4; i++) begin
          random_size(rotate, wo, ho);
          id = new_block(wo, ho, i == 0, i == 3);
          send_block(id);
        end
        wait_idle();
      end
    end
  endtask

  task automatic test_random(int count);
    int id;
    int wo;
    int ho;
    int group;
    while (count > 0) begin
      set_mode($urandom_range(3), $urandom_range(1));
      group = $urandom_range(1, 6);
      for (int i = 0; i < group && count > 0; i++) begin
        random_size(current_rotate, wo, ho);
        id = new_block(wo, ho, $urandom_range(3) == 0, $urandom_range(3) == 0);
        send_block(id);
        count--;
      end
      wait_idle();
    end
  endtask

  // tready pattern: one beat a cycle for luma and alpha, one per two cycles for Cb/Cr
  task automatic test_rate();
    int id;
    int span;
    set_mode(1, 0);
    for (int i = 0; i < 6; i++) begin
      id = new_block(32, 64, 0, 0);
      send_block(id);
    end
    wait_idle();
    for (int b = 0; b < 6; b++) begin
      // the first beats of a block drain the input buffer left full by the Cb/Cr beats before
      for (int k = 4; k < 256; k++) begin
        if (beat_cycle[b][k] != beat_cycle[b][k - 1] + 1) begin
          fail($sformatf("block %0d luma/alpha beat %0d after %0d cycles", b, k, beat_cycle[b][k] - beat_cycle[b][k - 1]));
        end
      end
      for (int k = 259; k < 320; k++) begin
        if (beat_cycle[b][k] != beat_cycle[b][k - 1] + 2) begin
          fail($sformatf("block %0d Cb/Cr beat %0d after %0d cycles", b, k, beat_cycle[b][k] - beat_cycle[b][k - 1]));
        end
      end
      span = beat_cycle[b][319] - beat_cycle[b][0] + 1;
      $display("block %0d: 320 beats in %0d cycles, Cb/Cr beats 256..319 in %0d, next block after %0d",
        b, span, beat_cycle[b][319] - beat_cycle[b][256] + 1, b < 5 ? beat_cycle[b + 1][0] - beat_cycle[b][319] : 0);
      if (span > 387) begin
        fail("block load slower than 387 cycles");
      end
      if (b < 5 && beat_cycle[b + 1][0] - beat_cycle[b][319] > 2) begin
        fail("gap between blocks");
      end
    end
  endtask

  // bank alternation and stall with both banks full
  task automatic test_stall();
    int id;
    set_mode(2, 1);
    for (int i = 0; i < 5; i++) begin
      id = new_block(64, 32, 0, i == 2);
      send_block(id);
    end
    wait_idle();
    if (full_both_cycles < 1000) begin
      fail($sformatf("both banks full for only %0d cycles", full_both_cycles));
    end
    // the third block waits in the input buffer and the port
    if (beat_cycle[2][0] < beat_cycle[1][319]) begin
      fail("third block started early");
    end
    $display("third block: beat 2 accepted %0d cycles after beat 1 of it, both banks full %0d cycles",
      beat_cycle[2][2] - beat_cycle[2][1], full_both_cycles);
  endtask

  // seam store: fill every entry, the next seam waits until a block frees one
  task automatic test_seam_full();
    int id;
    int ids [6];
    int start;
    set_mode(0, 0);
    for (int i = 0; i < 6; i++) begin
      ids[i] = new_block(64, 32, 0, 0);
      feed_seam(ids[i]);
    end
    start = cycle;
    while (cycle - start < 400) begin
      @(posedge clk);
    end
    if (dut.u_seam_store.valid != '1) begin
      fail("seam store not full after four seams");
    end
    if (seam_in_ready) begin
      fail("seam_in_ready high with the store full");
    end
    if (seam_by_tag.size() != SEAM_DEPTH) begin
      fail($sformatf("%0d seams accepted with %0d entries", seam_by_tag.size(), SEAM_DEPTH));
    end
    for (int i = 0; i < 6; i++) begin
      send_queue.push_back(ids[i]);
      seam_expect.push_back(ids[i]);
      sent_blocks++;
    end
    wait_idle();
    if (dut.u_seam_store.valid != '0) begin
      fail("seam entries left after every block");
    end
  endtask

  // core reset in mid-traffic, then blocks offered from the first cycle after it
  task automatic test_reset();
    int id;
    int wo;
    int ho;
    int victim;
    int victim_beat;
    int start;
    set_mode($urandom_range(3), $urandom_range(1));
    for (int i = 0; i < 5; i++) begin
      random_size(current_rotate, wo, ho);
      id = new_block(wo, ho, i == 0, i == 4);
      send_block(id);
    end
    victim = $urandom_range(0, 3);
    victim_beat = $urandom_range(0, 319);
    start = cycle;
    while (!(drive_active && drive_id >= victim && drive_beat >= victim_beat) && cycle - start < 20000) begin
      @(posedge clk);
    end
    $display("reset at cycle %0d, block %0d beat %0d, %0d done", cycle, drive_id, drive_beat, order_done);
    reset_at = cycle + 1;
    while (rst_n) begin
      @(posedge clk);
    end

    // forget the blocks in flight
    send_queue.delete();
    seam_expect.delete();
    seam_feed_tag.delete();
    seam_feed_samples.delete();
    order_done = block_count;
    order_load = block_count;
    order_read = block_count;
    sent_blocks = block_count;
    pix_block = block_count;
    current_rotate = 0;
    current_mirror = 0;
    for (int i = 0; i < 3; i++) begin
      random_size(current_rotate, wo, ho);
      id = new_block(wo, ho, i == 1, i == 2);
      send_block(id);
    end
    @(posedge clk);
    seen_reads = dut.u_pipe.read_count;
    pix_seq = dut.u_pipe.read_count;
    while (!rst_n) begin
      @(posedge clk);
    end
    check_cfg_reset();
    wait_idle();
    if (beat_cycle[block_count - 3][0] > reset_at + 6) begin
      fail($sformatf("first beat after reset taken at %0d, reset ended at %0d", beat_cycle[block_count - 3][0], reset_at + 4));
    end
    test_random(8);
  endtask

  // done timing against load end and seam end
  task automatic test_done();
    int id;
    int wo;
    int ho;
    for (int mode = 0; mode < 8; mode++) begin
      set_mode(mode / 2, mode % 2);
      for (int i = 0; i < 5; i++) begin
        random_size(current_rotate, wo, ho);
        id = new_block(wo, ho, i == 0, i % 2 == 1);
        send_block(id);
      end
      wait_idle();
    end
  endtask

  initial begin
    int seed;
    int count;
    cfg_valid = 1'b0;
    cfg_addr = '0;
    cfg_data = '0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("gap=%d", gap_pct));
    void'($value$plusargs("seam_ready=%d", seam_ready_pct));
    void'($value$plusargs("pix_ready=%d", pix_ready_pct));
    void'($value$plusargs("seam_gap=%d", seam_gap_pct));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    count = 60;
    void'($value$plusargs("count=%d", count));

    repeat (9) @(posedge clk);
    check_cfg_reset();

    case (test_name)
      "seams": test_seams();
      "rate": test_rate();
      "stall": test_stall();
      "seamfull": test_seam_full();
      "done": test_done();
      "reset": test_reset();
      default: begin
        check_cfg_write();
        test_random(count);
      end
    endcase
    repeat (20) @(posedge clk);

    if (order_done != sent_blocks || seam_expect.size() != 0) begin
      fail($sformatf("%0d done pulses for %0d blocks, %0d seams missing", order_done, sent_blocks, seam_expect.size()));
    end
    for (int mode = 0; mode < 8; mode++) begin
      for (int last = 0; last < 2; last++) begin
        if (latency_max[mode][last] > 0) begin
          $display("done after last beat: rotate %0d mirror %0d last_col %0d: %0d to %0d cycles",
            mode / 2, mode % 2, last, latency_min[mode][last], latency_max[mode][last]);
        end
      end
    end
    $display("blocks %0d, seam_in_ready low %0d cycles, first Cb beat held %0d cycles", sent_blocks, ready_low_cycles, gate_waits);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #5000000;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
