module gce_slot
  import gce_pkg::*;
  import top_tb_pkg::*;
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

  assign scan_out = '0;

  typedef struct {
    logic [58:0] desc;
    logic [DEC_USER_W-1:0] src;
    int          beats;
    int          seam_at;
  } block_t;

  typedef struct {
    int          x;
    int          y;
    bit          row_end;
    bit          last;
  } group_t;

  int       index;
  block_t   banks [$];
  block_t   seam_queue [$];
  group_t   groups [$];
  bit       processing;
  int       cfg_count;
  int       seam_word;
  bit       store_valid [SEAM_DEPTH];
  logic [14:0] store_tag [SEAM_DEPTH];
  int       store_words [SEAM_DEPTH];
  int       receiving;
  bit       chroma_gap;
  int       loading;
  logic [58:0] done_desc;
  int       tail_hold;

  string path;

  initial begin
    path = $sformatf("%m");
    index = path[path.len() - 1] - "0";
  end

  function automatic int image_of(logic [58:0] d);
    return int'(d[1:0]);
  endfunction

  function automatic int row_of(logic [58:0] d);
    return int'(d[8:2]);
  endfunction

  function automatic int col_of(logic [58:0] d);
    return int'(d[14:9]);
  endfunction

  function automatic bit seam_present(logic [58:0] d);
    for (int e = 0; e < SEAM_DEPTH; e++) begin
      if (store_valid[e] && store_words[e] == SEAM_WORDS && store_tag[e] == d[14:0]) return 1;
    end
    return 0;
  endfunction

  task automatic start_block(block_t b);
    int xo0, yo0, wo, ho;
    xo0 = int'(b.desc[27:15]);
    yo0 = int'(b.desc[40:28]);
    wo = int'(b.desc[47:41]);
    ho = int'(b.desc[54:48]);
    groups.delete();
    for (int ty = 0; ty < ho; ty += 8) begin
      for (int tx = 0; tx < wo; tx += 8) begin
        for (int yy = ty; yy < ty + 8 && yy < ho; yy++) begin
          for (int xx = tx; xx < tx + 8 && xx < wo; xx += LANES) begin
            group_t g;
            g.x = xo0 + xx;
            g.y = yo0 + yy;
            g.row_end = (xx + LANES >= tx + 8) || (xx + LANES >= wo);
            g.last = 0;
            groups.push_back(g);
          end
        end
      end
    end
    groups[groups.size() - 1].last = 1;
  endtask

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      banks.delete();
      seam_queue.delete();
      groups.delete();
      processing <= 0;
      cfg_count <= 0;
      seam_word <= 0;
      receiving <= -1;
      chroma_gap <= 0;
      loading <= 0;
      tail_hold <= 0;
      blk_tready <= 0;
      pix_tvalid <= 0;
      pix_tlast <= 0;
      done <= 0;
      seam_out_valid <= 0;
      seam_in_ready <= 0;
      for (int e = 0; e < SEAM_DEPTH; e++) begin
        store_valid[e] = 0;
        store_words[e] = 0;
      end
    end else begin
      int loading_next;
      int receiving_next;
      loading_next = loading;
      receiving_next = receiving;
      if (done) begin
        record_done(image_of(done_desc), row_of(done_desc), col_of(done_desc));
      end
      done <= 0;

      // configuration only while idle
      if (cfg_valid) begin
        if (banks.size() != 0 || seam_queue.size() != 0) begin
          fail($sformatf("slot %0d configured while busy", index));
        end
        cfg_count <= cfg_count + 1;
      end

      // block input
      if (blk_tvalid && blk_tready) begin
        block_t b;
        logic [DEC_USER_W-1:0] src;
        int beat;
        src = blk_tdata[127 -: DEC_USER_W];
        beat = int'(blk_tdata[127 - DEC_USER_W -: 9]);
        if (blk_tdata != beat_data(src, beat)) begin
          fail($sformatf("slot %0d beat data corrupted", index));
        end
        if (loading == 0) begin
          bit discard;
          logic [58:0] expect_desc;
          int r, c;
          if (banks.size() >= 2) begin
            fail($sformatf("slot %0d released a block with no free bank", index));
          end
          if (cfg_count < CFG_WORDS) begin
            fail($sformatf("slot %0d got a block before its configuration", index));
          end
          map_block(src, discard, expect_desc, r, c);
          if (discard) begin
            fail($sformatf("slot %0d got discarded block %h", index, src));
          end
          if (blk_tuser !== expect_desc) begin
            fail($sformatf("slot %0d descriptor %h, expected %h (source %h)", index, blk_tuser, expect_desc, src));
          end
          if (c % SLOTS != index) begin
            fail($sformatf("slot %0d got column %0d", index, c));
          end
          record_release(image_of(blk_tuser), row_of(blk_tuser), col_of(blk_tuser));
          b.desc = blk_tuser;
          b.src = src;
          b.beats = 0;
          b.seam_at = 0;
          banks.push_back(b);
        end
        if (beat != loading) begin
          fail($sformatf("slot %0d beat %0d, expected %0d", index, beat, loading));
        end
        if (blk_tlast != (loading == 319)) begin
          fail($sformatf("slot %0d tlast on beat %0d", index, loading));
        end
        if (blk_tuser !== banks[banks.size() - 1].desc) begin
          fail($sformatf("slot %0d tuser changed inside a block", index));
        end
        if (loading == 319) begin
          loading_next = 0;
          banks[banks.size() - 1].beats = 320;
          // a held seam on the last row lets the block's pixels leave before its done pulse
          banks[banks.size() - 1].seam_at = blk_tuser[58] ? cycle + seam_hold_last_row : cycle;
          seam_queue.push_back(banks[banks.size() - 1]);
        end else begin
          loading_next = loading + 1;
        end
        loading <= loading_next;
        chroma_gap <= loading >= 256;
      end else begin
        chroma_gap <= 0;
      end

      // Cb/Cr at one beat every two cycles
      begin
        bit ready;
        ready = (loading_next != 0) || (banks.size() < 2);
        if (loading >= 256 && blk_tvalid && blk_tready) ready = 0;
        if ($urandom_range(99) < load_stall_percent) ready = 0;
        // with stalls on, the last beat of a block is sometimes held long
        if (blk_tvalid && blk_tready && loading_next == 319 && load_stall_percent != 0
            && $urandom_range(3) == 0) begin
          tail_hold <= 24;
        end else if (tail_hold != 0) begin
          tail_hold <= tail_hold - 1;
          ready = 0;
        end
        blk_tready <= ready;
      end

      // seam out, then done
      if (seam_out_valid && seam_out_ready) begin
        if (seam_word == SEAM_WORDS - 1) begin
          seam_out_valid <= 0;
          seam_word <= 0;
          done <= 1;
          done_desc <= seam_queue[0].desc;
          void'(seam_queue.pop_front());
        end else begin
          seam_word <= seam_word + 1;
          seam_out_data <= 32'(seam_word + 1);
        end
      end else if (!seam_out_valid && seam_queue.size() != 0 && !done && cycle >= seam_queue[0].seam_at) begin
        logic [58:0] d;
        d = seam_queue[0].desc;
        if (d[57]) begin
          done <= 1;
          done_desc <= d;
          void'(seam_queue.pop_front());
        end else begin
          seam_out_valid <= 1;
          seam_word <= 0;
          seam_out_data <= {17'd0, 6'(col_of(d) + 1), d[8:0]};
        end
      end

      // seam store, tagged by the consumer block
      if (seam_in_valid && !seam_in_ready) begin
        fail($sformatf("slot %0d seam store full: credit violated", index));
      end
      if (seam_in_valid && seam_in_ready) begin
        if (receiving < 0) begin
          int free;
          free = -1;
          for (int e = SEAM_DEPTH - 1; e >= 0; e--) begin
            if (!store_valid[e]) free = e;
          end
          if (free < 0) begin
            fail($sformatf("slot %0d seam with no free entry", index));
          end else begin
            if (int'(seam_in_data[14:9]) % SLOTS != index) begin
              fail($sformatf("slot %0d seam for column %0d", index, seam_in_data[14:9]));
            end
            for (int e = 0; e < SEAM_DEPTH; e++) begin
              if (store_valid[e] && store_tag[e] == seam_in_data[14:0]) begin
                fail($sformatf("slot %0d duplicate seam tag %h", index, seam_in_data[14:0]));
              end
            end
            store_valid[free] = 1;
            store_tag[free] = seam_in_data[14:0];
            store_words[free] = 1;
            receiving_next = free;
          end
        end else begin
          store_words[receiving] = store_words[receiving] + 1;
          if (store_words[receiving] == SEAM_WORDS) begin
            receiving_next = -1;
          end
        end
      end
      begin
        int used;
        used = 0;
        for (int e = 0; e < SEAM_DEPTH; e++) used += store_valid[e];
        seam_in_ready <= (used < SEAM_DEPTH) || (receiving_next >= 0);
        receiving <= receiving_next;
      end

      // processing in release order
      if (pix_tvalid && pix_tready) begin
        if (pix_tlast) begin
          logic [58:0] d;
          d = banks[0].desc;
          if (!d[55]) begin
            for (int e = 0; e < SEAM_DEPTH; e++) begin
              if (store_valid[e] && store_tag[e] == d[14:0]) begin
                store_valid[e] = 0;
                store_words[e] = 0;
              end
            end
          end
          void'(banks.pop_front());
          processing <= 0;
          blocks_finished++;
        end
      end
      if ((!pix_tvalid || pix_tready) && !(pix_tvalid && pix_tlast)) begin
        bit ready_to_go;
        ready_to_go = processing;
        if (!processing && banks.size() != 0 && banks[0].beats == 320
            && (banks[0].desc[55] || seam_present(banks[0].desc))) begin
          start_block(banks[0]);
          processing <= 1;
          ready_to_go = 1;
        end
        if (ready_to_go && groups.size() != 0
            && $urandom_range(99) >= (index == slow_slot ? slow_slot_percent : pixel_stall_percent)) begin
          group_t g;
          int image;
          g = groups.pop_front();
          image = image_of(banks[0].desc);
          pix_tvalid <= 1;
          pix_tlast <= g.last;
          pix_tuser <= {g.row_end, 2'(image), 13'(g.y), 13'(g.x)};
          for (int l = 0; l < LANES; l++) begin
            pix_tdata[l*32 +: 32] <= pixel_value(image, g.x + l, g.y);
          end
        end else begin
          pix_tvalid <= 0;
          pix_tlast <= 0;
        end
      end else if (pix_tvalid && pix_tready) begin
        pix_tvalid <= 0;
        pix_tlast <= 0;
      end
    end
  end

endmodule
