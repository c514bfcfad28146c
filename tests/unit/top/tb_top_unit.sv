`timescale 1ps/1ps

module tb_top_unit;

  import gce_pkg::*;
  import top_tb_pkg::*;

  logic core_clk = 0;
  logic fabric_clk = 0;
  logic core_rst_n = 0;

  always #444 core_clk = !core_clk;
  always #1250 fabric_clk = !fabric_clk;

  always @(negedge core_clk) cycle++;

  // decoder ports
  logic [3:0]       dec_tvalid;
  logic [3:0]       dec_tready;
  logic [127:0]     dec_tdata [4];
  logic [DEC_USER_W-1:0] dec_tuser [4];
  logic [3:0]       dec_tlast;

  // outputs
  logic [1:0]       rgba_tvalid;
  logic [1:0]       rgba_tready;
  logic [255:0]     rgba_tdata [2];
  logic [31:0]      rgba_tkeep [2];
  logic [2:0]       rgba_tid [2];
  logic [27:0]      rgba_tuser [2];
  logic [1:0]       rgba_tlast;

  // ahb
  logic             ahb_hresetn = 0;
  logic             ahb_hsel = 0;
  logic [11:0]      ahb_haddr = 0;
  logic [1:0]       ahb_htrans = 0;
  logic             ahb_hwrite = 0;
  logic [31:0]      ahb_hwdata = 0;
  logic             ahb_hreadyout;
  logic [31:0]      ahb_hrdata;
  logic             ahb_hresp;
  logic             irq;
  logic [9:0]       scan_out;

  gce_top dut (
    .core_clk (core_clk), .fabric_clk (fabric_clk), .core_rst_n (core_rst_n),
    .dec0_tvalid (dec_tvalid[0]), .dec0_tready (dec_tready[0]), .dec0_tdata (dec_tdata[0]), .dec0_tuser (dec_tuser[0]), .dec0_tlast (dec_tlast[0]),
    .dec1_tvalid (dec_tvalid[1]), .dec1_tready (dec_tready[1]), .dec1_tdata (dec_tdata[1]), .dec1_tuser (dec_tuser[1]), .dec1_tlast (dec_tlast[1]),
    .dec2_tvalid (dec_tvalid[2]), .dec2_tready (dec_tready[2]), .dec2_tdata (dec_tdata[2]), .dec2_tuser (dec_tuser[2]), .dec2_tlast (dec_tlast[2]),
    .dec3_tvalid (dec_tvalid[3]), .dec3_tready (dec_tready[3]), .dec3_tdata (dec_tdata[3]), .dec3_tuser (dec_tuser[3]), .dec3_tlast (dec_tlast[3]),
    .rgba0_tvalid (rgba_tvalid[0]), .rgba0_tready (rgba_tready[0]), .rgba0_tdata (rgba_tdata[0]), .rgba0_tkeep (rgba_tkeep[0]),
    .rgba0_tid (rgba_tid[0]), .rgba0_tuser (rgba_tuser[0]), .rgba0_tlast (rgba_tlast[0]),
    .rgba1_tvalid (rgba_tvalid[1]), .rgba1_tready (rgba_tready[1]), .rgba1_tdata (rgba_tdata[1]), .rgba1_tkeep (rgba_tkeep[1]),
    .rgba1_tid (rgba_tid[1]), .rgba1_tuser (rgba_tuser[1]), .rgba1_tlast (rgba_tlast[1]),
    .ahb_hresetn (ahb_hresetn), .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr), .ahb_htrans (ahb_htrans),
    .ahb_hwrite (ahb_hwrite), .ahb_hsize (3'd2), .ahb_hburst (3'd0), .ahb_hprot (4'd3), .ahb_hwdata (ahb_hwdata),
    .ahb_hready (1'b1), .ahb_hreadyout (ahb_hreadyout), .ahb_hrdata (ahb_hrdata), .ahb_hresp (ahb_hresp), .irq (irq),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (10'd0), .scan_out (scan_out)
  );

  int          rotate_for_order;
  int          mirror_for_order;
  int          pending_pixels [8];
  logic [27:0] pending_user [8];
  int          out_stall_percent;
  int          faults;
  bit          credit_low [4096][8];
  bit          partner_low [4096][4];
  int          stall_output1_until;
  int          credit_stalls;
  int          partner_stalls;
  int          edge_releases;
  int          early_finishes;
  int          granted [4096][8];
  bit          request_seen [4];

  // registers
  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    @(posedge fabric_clk);
    #1;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1;
    ahb_haddr = addr;
    @(posedge fabric_clk);
    #1;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hwdata = data;
  endtask

  // geometry of the next commit, mirrored into the package when applied
  int next_rotate, next_mirror, next_tile_w, next_tile_h, next_canvas_w, next_canvas_h, next_cols, next_rows;

  task automatic configure(int rot, int mir, int tw, int th, int cw, int ch, int cols, int rows);
    next_rotate = rot;
    next_mirror = mir;
    next_tile_w = tw;
    next_tile_h = th;
    next_canvas_w = cw;
    next_canvas_h = ch;
    next_cols = cols;
    next_rows = rows;
    ahb_write(12'h004, 32'(rot | (mir << 2)));
    ahb_write(12'h008, 32'((cols - 1) | ((rows - 1) << 8)));
    ahb_write(12'h00c, 32'(tw | (th << 16)));
    ahb_write(12'h010, 32'(cw | (ch << 16)));
    ahb_write(12'h044, 32'd1);
  endtask

  // the geometry follows the broadcast, which starts with slot word 0
  int broadcasts;
  int broadcast_cycle;
  always @(posedge core_clk) begin
    if (dut.cfg_valid && dut.cfg_addr == 0) begin
      rotate = next_rotate;
      mirror = next_mirror;
      tile_w = next_tile_w;
      tile_h = next_tile_h;
      canvas_w = next_canvas_w;
      canvas_h = next_canvas_h;
      grid_cols = next_cols;
      grid_rows = next_rows;
      broadcasts++;
      broadcast_cycle = cycle;
    end
  end

  // decoders
  logic [DEC_USER_W-1:0] jobs [4][$];
  int          beat [4];
  int          hold_until [4];
  int          gap_percent;
  bit          drive_enable;

  always @(posedge core_clk) begin
    for (int d = 0; d < 4; d++) begin
      if (!drive_enable) begin
        dec_tvalid[d] <= 0;
        beat[d] = 0;
      end else begin
        if (dec_tvalid[d] && dec_tready[d]) begin
          if (beat[d] == 319) begin
            beat[d] = 0;
            void'(jobs[d].pop_front());
          end else begin
            beat[d] = beat[d] + 1;
          end
        end
        if (jobs[d].size() != 0 && cycle >= hold_until[d] && $urandom_range(99) >= gap_percent) begin
          dec_tvalid[d] <= 1;
          dec_tdata[d] <= beat_data(jobs[d][0], beat[d]);
          dec_tuser[d] <= jobs[d][0];
          dec_tlast[d] <= beat[d] == 319;
        end else if (!(dec_tvalid[d] && !dec_tready[d])) begin
          dec_tvalid[d] <= 0;
        end
      end
    end
  end

  // blocks of one tile in output raster order, tiles likewise
  function automatic void out_position(int a, int b, int na, int nb, output int row, output int col);
    case (rotate_for_order)
      0: begin row = b; col = a; end
      1: begin row = a; col = nb - 1 - b; end
      2: begin row = nb - 1 - b; col = na - 1 - a; end
      default: begin row = na - 1 - a; col = b; end
    endcase
    if (mirror_for_order != 0) col = ((rotate_for_order % 2 == 1) ? nb : na) - 1 - col;
  endfunction


  // queues one image; tile k in output raster order goes to decoder k % 4
  task automatic queue_image(int image, int swap_decoder = -1);
    int tiles_row [256];
    int tiles_col [256];
    int order [$];
    int k;
    int bpw, bph;
    rotate_for_order = next_rotate;
    mirror_for_order = next_mirror;
    bpw = (next_tile_w + 63) / 64;
    bph = (next_tile_h + 31) / 32;
    for (int tr = 0; tr < next_rows; tr++) begin
      for (int tc = 0; tc < next_cols; tc++) begin
        int r, c;
        out_position(tc, tr, next_cols, next_rows, r, c);
        order.push_back(r * 256 + c);
        tiles_row[r * 16 + c] = tr;
        tiles_col[r * 16 + c] = tc;
      end
    end
    order.sort();
    k = 0;
    foreach (order[i]) begin
      int r, c, tr, tc;
      int blocks [$];
      r = order[i] / 256;
      c = order[i] % 256;
      tr = tiles_row[r * 16 + c];
      tc = tiles_col[r * 16 + c];
      for (int br = 0; br < bph; br++) begin
        for (int bc = 0; bc < bpw; bc++) begin
          int rr, cc;
          out_position(bc, br, bpw, bph, rr, cc);
          blocks.push_back(rr * 1048576 + cc * 4096 + bc * 64 + br);
        end
      end
      blocks.sort();
      if (k % 4 == swap_decoder && blocks.size() > 1) begin
        int t;
        t = blocks[0];
        blocks[0] = blocks[1];
        blocks[1] = t;
      end
      foreach (blocks[j]) begin
        int bc, br;
        bc = (blocks[j] % 4096) / 64;
        br = blocks[j] % 64;
        jobs[k % 4].push_back({5'(br), 4'(bc), 4'(tr), 4'(tc), (DEC_USER_W - 17)'(image)});
      end
      k++;
    end
  endtask

  // slots and loop check
  // decoder request history and per-cycle blocking of each slot, for the loop check
  int  request_since [4];
  bit  blocked [4096][8];
  bit  in_block [8];
  int  loop_histogram [8];

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      for (int d = 0; d < 4; d++) begin
        if (dut.req_valid[d] && !request_seen[d]) request_since[d] = cycle;
        request_seen[d] = dut.req_valid[d];
      end
      for (int s = 0; s < 8; s++) begin
        blocked[cycle % 4096][s] = !dut.u_scoreboard.slot_free[s];
        granted[cycle % 4096][s] = dut.grant_valid[s] ? int'(dut.grant_decoder[s*2 +: 2]) : -1;
      end
      for (int s = 0; s < 8; s++) begin
        if (dut.blk_tvalid[s] && !in_block[s]) begin
          logic [58:0] d;
          int image, r, c, dependency, decoder, delay;
          bit waited;
          d = dut.blk_tuser[s*59 +: 59];
          image = int'(d[1:0]);
          r = int'(d[8:2]);
          c = int'(d[14:9]);
          dependency = -1;
          if (r > 0) dependency = done_at[image][r-1][c];
          if (c > 0 && done_at[image][r][c-1] > dependency) dependency = done_at[image][r][c-1];
          decoder = int'(dut.u_xbar.select[s]);
          waited = dependency >= 0 && request_since[decoder] >= 0 && request_since[decoder] + 2 <= dependency;
          // the slot itself, its credit and the other decoders must not have been the reason
          for (int t = dependency; t <= dependency + 2 && waited; t++) begin
            if (blocked[t % 4096][s]) waited = 0;
            if (granted[t % 4096][s] >= 0 && granted[t % 4096][s] != decoder) waited = 0;
          end
          if (waited && !d[57]) begin
            for (int t = dependency; t <= dependency + 2; t++) begin
              if (credit_low[t % 4096][(s + 1) % 8]) waited = 0;
              if (partner_low[t % 4096][decoder]) waited = 0;
            end
          end
          if (waited) begin
            delay = cycle - dependency;
            loop_checked++;
            if (delay > loop_worst) loop_worst = delay;
            if (delay < 8) loop_histogram[delay]++;
            if (delay > loop_limit) begin
              fail($sformatf("release loop of %0d cycles for block (%0d,%0d) of image %0d in slot %0d",
                             delay, r, c, image, s));
            end
          end
        end
        if (dut.blk_tvalid[s] && dut.blk_tready[s]) in_block[s] = !dut.blk_tlast[s];
        else if (dut.blk_tvalid[s]) in_block[s] = 1;
      end
    end
  end

  always @(posedge core_clk) begin
    for (int s = 0; s < 8; s++) begin
      credit_low[cycle % 4096][s] = !dut.u_scoreboard.credit_free[s];
    end
    for (int d = 0; d < 4; d++) begin
      partner_low[cycle % 4096][d] = dut.u_scoreboard.needs_partner[d] && !dut.u_scoreboard.partner_offered[d];
    end
    for (int d = 0; d < 4; d++) begin
      if (dut.req_valid[d] && !dut.u_scoreboard.eligible[d] && dut.u_scoreboard.up_ok[d] && dut.u_scoreboard.left_ok[d]
          && dut.u_scoreboard.up_known[d] && dut.u_scoreboard.left_known[d] && dut.u_scoreboard.image_ready[d]
          && dut.u_scoreboard.slot_free[dut.u_scoreboard.req_slot[d]]
          && (!dut.u_scoreboard.needs_partner[d] || dut.u_scoreboard.partner_offered[d])) begin
        credit_stalls++;
      end
      if (dut.req_valid[d] && dut.u_scoreboard.needs_partner[d] && !dut.u_scoreboard.partner_offered[d]) begin
        partner_stalls++;
      end
    end
  end

  // a block whose right neighbour lies in another tile is released only while
  // another decoder offers that neighbour, with the tiles found by the bench's geometry
  always @(posedge core_clk) begin
    if (dut.rst_n) begin
      for (int s = 0; s < 8; s++) begin
        if (dut.grant_valid[s]) begin
          logic [58:0] d;
          int g, image, r, c;
          bit offered;
          g = int'(dut.grant_decoder[s*2 +: 2]);
          d = dut.req_user[g*59 +: 59];
          image = int'(dut.req_image[g*IMAGE_NUMBER_W +: IMAGE_NUMBER_W]);
          r = int'(d[8:2]);
          c = int'(d[14:9]);
          if (!d[57] && tile_of(r, c) != tile_of(r, c + 1)) begin
            offered = 0;
            for (int e = 0; e < 4; e++) begin
              logic [58:0] n;
              n = dut.req_user[e*59 +: 59];
              if (e != g && dut.req_valid[e] && int'(dut.req_image[e*IMAGE_NUMBER_W +: IMAGE_NUMBER_W]) == image
                  && int'(n[8:2]) == r && int'(n[14:9]) == c + 1) offered = 1;
            end
            if (!offered) begin
              fail($sformatf("tile edge block (%0d,%0d) of image %0d released while its right neighbour is not offered", r, c, image));
            end
            edge_releases++;
          end
        end
      end
      // last pixels seen before their done pulse
      for (int s = 0; s < 8; s++) begin
        if (dut.u_scoreboard.finish_q[s] && !dut.u_scoreboard.entry_done[s][dut.u_scoreboard.finish_pointer[s]]) begin
          early_finishes++;
        end
      end
    end
  end

  // outputs
  typedef struct {
    logic [27:0] user;
    int          pixels;
    bit          last;
  } beat_t;

  beat_t expect_beats [8][$];
  int    pixels_out;
  int    beats_out;
  int    last_out;
  int    first_input_cycle;
  int    last_output_cycle;
  int    backpressure_until;

  // rows as each slot emits them
  always @(posedge core_clk) begin
    for (int s = 0; s < 8; s++) begin
      if (dut.pix_tvalid[s] && dut.pix_tready[s]) begin
        logic [28:0] u;
        u = dut.pix_tuser[s*29 +: 29];
        if (pending_pixels[s] == 0) pending_user[s] = u[27:0];
        pending_pixels[s] += LANES;
        if (u[28]) begin
          beat_t b;
          b.user = pending_user[s];
          b.pixels = pending_pixels[s];
          b.last = dut.pix_tlast[s];
          expect_beats[s].push_back(b);
          pending_pixels[s] = 0;
        end
      end
    end
  end


  always @(posedge core_clk) begin
    for (int g = 0; g < 2; g++) begin
      rgba_tready[g] <= (cycle >= backpressure_until) && ($urandom_range(99) >= out_stall_percent)
                        && !(g == 1 && cycle < stall_output1_until);
      if (rgba_tvalid[g] && rgba_tready[g]) begin
        int tid, n, image, x, y;
        beat_t b;
        tid = int'(rgba_tid[g]);
        if (tid / 4 != g) fail($sformatf("slot %0d on output %0d", tid, g));
        n = 0;
        for (int p = 0; p < 8; p++) begin
          if (rgba_tkeep[g][p*4 +: 4] == 4'hf) begin
            if (n != p) fail("tkeep not a low run of whole pixels");
            n++;
          end else if (rgba_tkeep[g][p*4 +: 4] != 4'h0) begin
            fail("tkeep splits a pixel");
          end
        end
        if (expect_beats[tid].size() == 0) begin
          fail($sformatf("unexpected beat from slot %0d", tid));
        end else begin
          b = expect_beats[tid].pop_front();
          if (b.user != rgba_tuser[g] || b.pixels != n || b.last != rgba_tlast[g]) begin
            fail($sformatf("slot %0d beat user %h/%h pixels %0d/%0d last %0d/%0d", tid,
                           rgba_tuser[g], b.user, n, b.pixels, rgba_tlast[g], b.last));
          end
        end
        image = int'(rgba_tuser[g][27:26]);
        y = int'(rgba_tuser[g][25:13]);
        x = int'(rgba_tuser[g][12:0]);
        for (int p = 0; p < n; p++) begin
          if (rgba_tdata[g][p*32 +: 32] != pixel_value(image, x + p, y)) begin
            fail($sformatf("pixel (%0d,%0d) of image %0d wrong", x + p, y, image));
          end
        end
        pixels_out += n;
        beats_out++;
        last_out += rgba_tlast[g];
        last_output_cycle = cycle;
      end
    end
  end


  // a beat accepted while its logic is in reset is a fault
  always @(posedge core_clk) begin
    for (int d = 0; d < 4; d++) begin
      if (dec_tready[d] && !dut.rst_n) fail("decoder tready high in reset");
      if (dec_tvalid[d] && dec_tready[d] && first_input_cycle < 0) first_input_cycle = cycle;
    end
    for (int g = 0; g < 2; g++) begin
      if (rgba_tvalid[g] && !dut.rst_n) fail("rgba tvalid high in reset");
    end
    if (dut.fault_event) faults++;
  end


  // sequences
  task automatic core_reset(int length);
    core_rst_n = 0;
    repeat (length) @(posedge core_clk);
    #10;
    core_rst_n = 1;
  endtask

  task automatic wait_jobs(int limit);
    int start;
    start = cycle;
    while ((jobs[0].size() + jobs[1].size() + jobs[2].size() + jobs[3].size()) != 0) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail("decoders did not finish");
        return;
      end
    end
  endtask

  task automatic wait_outputs(int blocks, int limit);
    int start;
    start = cycle;
    while (last_out < blocks) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("only %0d of %0d blocks left the outputs", last_out, blocks));
        return;
      end
    end
  endtask

  // core reset with everything in flight lost, then the first broadcast again
  task automatic restart_core();
    drive_enable = 0;
    for (int d = 0; d < 4; d++) begin
      jobs[d].delete();
      hold_until[d] = 0;
    end
    core_reset(4);
    // the reset reaches the slots through the synchronizer and the tree
    wait (!dut.rst_n);
    wait (dut.rst_n);
    @(posedge core_clk);
    clear_all();
    for (int s = 0; s < 8; s++) begin
      expect_beats[s].delete();
      pending_pixels[s] = 0;
      in_block[s] = 0;
    end
    pixels_out = 0;
    last_out = 0;
    broadcasts = 0;
    check_first_broadcast();
    drive_enable = 1;
  endtask

  // readiness after reset: no tready before the first broadcast has ended
  task automatic check_first_broadcast();
    int seen_ready;
    seen_ready = -1;
    while (broadcasts == 0 || cycle < broadcast_cycle + 14) begin
      @(posedge core_clk);
      if (dec_tready != 0 && seen_ready < 0) seen_ready = cycle;
    end
    if (seen_ready >= 0 && seen_ready <= broadcast_cycle + 11) begin
      fail($sformatf("decoder tready at %0d before the broadcast ended at %0d", seen_ready, broadcast_cycle + 11));
    end
  endtask

  string test;
  int    expected_blocks;
  real   rate;

  initial begin
    clear_all();
    first_input_cycle = -1;
    for (int d = 0; d < 4; d++) request_since[d] = -1;
    if (!$value$plusargs("test=%s", test)) test = "rotate";
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("load_stall=%d", load_stall_percent)) load_stall_percent = 0;
    if (!$value$plusargs("pixel_stall=%d", pixel_stall_percent)) pixel_stall_percent = 0;
    if (!$value$plusargs("out_stall=%d", out_stall_percent)) out_stall_percent = 0;
    if (!$value$plusargs("loop_limit=%d", loop_limit)) loop_limit = 4;
    drive_enable = 0;
    rgba_tready = 0;

    repeat (4) @(posedge fabric_clk);
    ahb_hresetn = 1;
    ahb_write(12'h04c, 32'd1);
    // the reset values are the first snapshot: 256 x 256, one tile
    next_rotate = 0; next_mirror = 0; next_tile_w = 256; next_tile_h = 256;
    next_canvas_w = 256; next_canvas_h = 256; next_cols = 1; next_rows = 1;
    core_reset(6);
    check_first_broadcast();
    drive_enable = 1;

    case (test)
      // two decoders at each tile seam, the wrap hop and two images in flight
      "rotate": begin
        configure(1, 0, 256, 256, 512, 512, 2, 2);
        wait (broadcasts == 2);
        queue_image(0);
        queue_image(1);
        expected_blocks = 2 * 128;
        wait_jobs(400000);
        wait_outputs(expected_blocks, 100000);
        rate = real'(pixels_out) / real'(last_output_cycle - first_input_cycle);
        $display("FIGURE pixels_per_cycle %0.2f", rate);
        // the right decoder of each tile row waits one block load at the tile edge,
        // which over two images alone costs about one pixel a cycle
        if (rate < 10.0) fail("throughput below 10 pixels a cycle over two images");
        if (edge_releases == 0) fail("no block was released at a tile edge");
        if (pixels_out != 2 * 512 * 512) fail($sformatf("%0d pixels out", pixels_out));
      end
      // canvas edge with partial and discarded blocks, 270 degrees and mirror
      "crop": begin
        configure(3, 1, 176, 80, 480, 130, 3, 2);
        wait (broadcasts == 2);
        // random stalls on every interface
        load_stall_percent = 60;
        pixel_stall_percent = 20;
        gap_percent = 10;
        out_stall_percent = 20;
        queue_image(0);
        queue_image(1);
        queue_image(2);
        expected_blocks = 3 * nco_next() * nro_next();
        wait_jobs(400000);
        wait_outputs(expected_blocks, 100000);
        if (pixels_out != 3 * 480 * 130) fail($sformatf("%0d pixels out", pixels_out));
      end
      // the last decoder lags a whole image: a third image must wait for the first,
      // and the fifth, image 4, shares its low two bits with the first
      "images": begin
        configure(0, 0, 128, 64, 256, 128, 2, 2);
        wait (broadcasts == 2);
        hold_until[3] = cycle + 30000;
        for (int i = 0; i < 5; i++) queue_image(i);
        expected_blocks = 5 * 16;
        wait_jobs(400000);
        wait_outputs(expected_blocks, 100000);
        if (pixels_out != 5 * 256 * 128) fail($sformatf("%0d pixels out", pixels_out));
      end
      // a late decoder and a long output stall raise no order fault
      "late": begin
        configure(0, 0, 128, 64, 256, 128, 2, 2);
        wait (broadcasts == 2);
        hold_until[0] = cycle + 70000;
        hold_until[1] = cycle + 100;
        queue_image(0);
        wait_jobs(400000);
        backpressure_until = cycle + 70000;
        queue_image(1);
        expected_blocks = 2 * 16;
        wait_jobs(400000);
        wait_outputs(expected_blocks, 100000);
        if (faults != 0 || irq) fail("order fault raised for a late decoder or output backpressure");
      end
      // an out-of-order tile raises the fault; a core reset then recovers
      "fault": begin
        int wait_start;
        ahb_write(12'h040, 32'd3000);
        configure(0, 0, 128, 64, 256, 128, 2, 2);
        wait (broadcasts == 2);
        queue_image(0, 0);
        wait_start = cycle;
        while (faults == 0 && cycle < wait_start + 20000) @(posedge core_clk);
        if (faults != 1) fail($sformatf("%0d order faults for an out-of-order tile", faults));
        repeat (5000) @(posedge core_clk);
        if (faults != 1) fail($sformatf("%0d order faults after one limit", faults));
        repeat (10) @(posedge fabric_clk);
        if (!irq) fail("no interrupt for the order fault");
        restart_core();
        queue_image(0);
        expected_blocks = 16;
        wait_jobs(400000);
        wait_outputs(expected_blocks, 100000);
        if (pixels_out != 256 * 128) fail($sformatf("%0d pixels out after reset", pixels_out));
      end
      // a commit while an image is in flight waits until the image has left
      "snapshot": begin
        int commit_cycle;
        configure(0, 0, 128, 64, 256, 128, 2, 2);
        wait (broadcasts == 2);
        // the last tile comes late, so the slots drain while the image is open
        hold_until[3] = cycle + 20000;
        queue_image(0);
        repeat (6000) @(posedge core_clk);
        if (!dut.slots_idle || !dut.image_open) fail("snapshot case did not drain the slots with the image open");
        commit_cycle = cycle;
        // wider tiles: under the old canvas some blocks of image 1 lie outside
        configure(2, 1, 192, 96, 384, 170, 2, 2);
        // decoders start once the commit has had time to cross
        repeat (40) @(posedge core_clk);
        queue_image(1);
        wait (broadcasts == 3);
        if (images_completed != 1) fail("snapshot applied while an image was open");
        if (blocks_finished != 16) fail("snapshot applied before every block left its slot");
        expected_blocks = 16 + nco_next() * nro_next();
        wait_jobs(400000);
        wait_outputs(expected_blocks, 100000);
        if (pixels_out != 256 * 128 + 384 * 170) fail($sformatf("%0d pixels out", pixels_out));
      end
      // the right tile column starts late: the left one now waits at the tile
      // edge for it instead of filling the store of slot 1
      "late_right": begin
        configure(0, 0, 64, 512, 128, 512, 2, 1);
        wait (broadcasts == 2);
        hold_until[1] = cycle + 20000;
        queue_image(0);
        queue_image(1);
        expected_blocks = 64;
        wait_jobs(400000);
        wait_outputs(expected_blocks, 100000);
        if (partner_stalls < 15000) fail($sformatf("left tile waited only %0d cycles at the tile edge", partner_stalls));
        if (pixels_out != 2 * 128 * 512) fail($sformatf("%0d pixels out", pixels_out));
        if (faults != 0) fail("order fault for a late right tile");
      end
      // four tiles of eight columns with slot 1 slow: every decoder heads for
      // slot 1 with its left seam stored there, so its credits run out
      "credits": begin
        configure(0, 0, 512, 64, 2048, 64, 4, 1);
        wait (broadcasts == 2);
        slow_slot = 1;
        slow_slot_percent = 90;
        queue_image(0);
        queue_image(1);
        expected_blocks = 2 * 64;
        wait_jobs(400000);
        wait_outputs(expected_blocks, 400000);
        if (credit_stalls == 0) fail("no release waited for a seam credit");
        if (pixels_out != 2 * 2048 * 64) fail($sformatf("%0d pixels out", pixels_out));
      end
      // a tile as wide as the ring on a canvas three tiles wide: the seams of
      // columns 7 and 15 share the store of slot 0. the middle decoder starts
      // late, so without the edge rendezvous the left one fills that store
      // with seams of rows and images the middle one reaches later
      "wide": begin
        configure(1, 0, 256, 256, 256, 768, 1, 3);
        wait (broadcasts == 2);
        hold_until[1] = cycle + 20000;
        queue_image(0);
        queue_image(1);
        expected_blocks = 2 * 24 * 4;
        wait_jobs(400000);
        wait_outputs(expected_blocks, 100000);
        if (pixels_out != 2 * 768 * 256) fail($sformatf("%0d pixels out", pixels_out));
        if (partner_stalls == 0) fail("no block waited at a tile edge");
      end
      // last block row two pixels high with its seams held: its pixels leave
      // before its done pulse, and the block to its right waits meanwhile
      "short": begin
        ahb_write(12'h040, 32'd1);
        configure(0, 0, 256, 256, 256, 226, 1, 1);
        wait (broadcasts == 2);
        seam_hold_last_row = 3000;
        queue_image(0);
        queue_image(1);
        expected_blocks = 2 * 32;
        wait_jobs(400000);
        wait_outputs(expected_blocks, 100000);
        if (pixels_out != 2 * 256 * 226) fail($sformatf("%0d pixels out", pixels_out));
        while (images_completed < 2 && cycle < broadcast_cycle + 400000) @(posedge core_clk);
        if (images_completed != 2) fail("images did not complete");
        if (early_finishes == 0) fail("no block left as pixels before its done pulse");
        if (faults != 0 || irq) fail("order fault while every block was in order");
      end
      // core reset in mid-traffic, then an image from image number 0
      "reset": begin
        configure(1, 0, 256, 256, 512, 512, 2, 2);
        wait (broadcasts == 2);
        queue_image(0);
        queue_image(1);
        repeat (9000) @(posedge core_clk);
        if (blocks_released < 20 || last_out == 0) fail("reset case did not reach mid-traffic");
        restart_core();
        queue_image(0);
        expected_blocks = 128;
        wait_jobs(400000);
        wait_outputs(expected_blocks, 100000);
        if (pixels_out != 512 * 512) fail($sformatf("%0d pixels out after reset", pixels_out));
      end
      default: fail({"unknown test ", test});
    endcase

    repeat (50) @(posedge core_clk);
    for (int s = 0; s < 8; s++) begin
      if (expect_beats[s].size() != 0) fail($sformatf("slot %0d has %0d rows not seen at the outputs", s, expect_beats[s].size()));
    end
    $display("blocks released %0d done %0d finished %0d, images completed %0d, broadcasts %0d",
             blocks_released, blocks_done, blocks_finished, images_completed, broadcasts);
    $display("release loop: %0d waiting releases checked, worst %0d cycles, histogram %p",
             loop_checked, loop_worst, loop_histogram);
    if (loop_checked == 0) fail("no release waited for a completion, so the loop was not measured");
    if (errors == 0) $display("UNIT PASS %s", test);
    else $display("UNIT FAIL %s with %0d errors", test, errors);
    $finish;
  end

  function automatic int nco_next();
    int bpw, bph, nc_, nr_;
    bpw = (next_tile_w + 63) / 64;
    bph = (next_tile_h + 31) / 32;
    nc_ = (next_cols - 1) * bpw + (next_canvas_w - (next_cols - 1) * next_tile_w + 63) / 64;
    nr_ = (next_rows - 1) * bph + (next_canvas_h - (next_rows - 1) * next_tile_h + 31) / 32;
    return (next_rotate % 2 == 1) ? nr_ : nc_;
  endfunction

  function automatic int nro_next();
    int bpw, bph, nc_, nr_;
    bpw = (next_tile_w + 63) / 64;
    bph = (next_tile_h + 31) / 32;
    nc_ = (next_cols - 1) * bpw + (next_canvas_w - (next_cols - 1) * next_tile_w + 63) / 64;
    nr_ = (next_rows - 1) * bph + (next_canvas_h - (next_rows - 1) * next_tile_h + 31) / 32;
    return (next_rotate % 2 == 1) ? nc_ : nr_;
  endfunction

  // watchdog
  initial begin
    #2000000000;
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
