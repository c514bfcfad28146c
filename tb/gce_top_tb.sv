`timescale 1ns / 1ps

// waits inside a run give up after a bounded number of core cycles
`define BENCH_WAIT(condition) \
  begin \
    longint wait_start; \
    wait_start = cycle; \
    while (!(condition) && cycle - wait_start < 40000) \
      @(posedge core_clk); \
    if (!(condition)) \
      fail({"timed out waiting for ", `"condition`"}); \
  end

// IMAGE_BITS is the width of the image number field, which sets the width of decoder TUSER
module gce_top_tb #(
  parameter int IMAGE_BITS = 4
);

  import gce_ref_pkg::*;

  localparam int MAX_IMAGES = 512;
  localparam int MAX_BLOCKS = 8192;
  localparam int MAX_CONFIGS = 256;
  localparam int BLOCK_BEATS = 320;
  localparam int MAX_ERRORS = 20;
  localparam int RESET_LATENCY = 6;
  localparam int LANES = 2;
  localparam int BANKS = 2;
  localparam int PRE_RELEASE_BEATS = 3;

  // a core reset this many cycles after the first Cb beat of a 16x16 block is taken reaches
  // slot 0 in the middle of its burst of eight Cb seam words, or of the last seven Cr words.
  // both follow the latency of the load path, so a change there moves them
  localparam int SEAM_CB_DELAY = 28;
  localparam int SEAM_CR_DELAY = 92;

  // a commit on an idle engine clears within 15 fabric cycles of the write, read here in steps of two
  localparam int COMMIT_BOUND = 16;
  localparam int DEC_USER_W = 17 + IMAGE_BITS;
  localparam int IMAGE_NUMBERS = 1 << IMAGE_BITS;

  // a slot takes luma and alpha beats one a cycle and chroma beats one every two cycles
  localparam int HOP_LOAD_CYCLES = (256 - PRE_RELEASE_BEATS) + 2 * 64;

  // a decoder starts a tile no earlier than its start cycle
  typedef struct {
    int image;
    int tr;
    int tc;
    longint start;
  } tile_job_t;

  // run selection and clocks
  string test_name;
  int unsigned seed;
  real core_period;
  real fabric_period;
  real fabric_phase;

  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic ahb_hresetn;

  // decoder streams
  logic dec_tvalid [4];
  logic [127:0] dec_tdata [4];
  logic [DEC_USER_W-1:0] dec_tuser [4];
  logic dec_tlast [4];
  wire dec_tready [4];

  // pixel outputs
  wire out_tvalid [2];
  logic out_tready [2];
  wire [255:0] out_tdata [2];
  wire [31:0] out_tkeep [2];
  wire [2:0] out_tid [2];
  wire [27:0] out_tuser [2];
  wire out_tlast [2];

  // registers
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire irq;

  logic [9:0] scan_in;
  wire [9:0] scan_out;

  gce_top dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .dec0_tvalid(dec_tvalid[0]),
    .dec0_tready(dec_tready[0]),
    .dec0_tdata(dec_tdata[0]),
    .dec0_tuser(dec_tuser[0]),
    .dec0_tlast(dec_tlast[0]),
    .dec1_tvalid(dec_tvalid[1]),
    .dec1_tready(dec_tready[1]),
    .dec1_tdata(dec_tdata[1]),
    .dec1_tuser(dec_tuser[1]),
    .dec1_tlast(dec_tlast[1]),
    .dec2_tvalid(dec_tvalid[2]),
    .dec2_tready(dec_tready[2]),
    .dec2_tdata(dec_tdata[2]),
    .dec2_tuser(dec_tuser[2]),
    .dec2_tlast(dec_tlast[2]),
    .dec3_tvalid(dec_tvalid[3]),
    .dec3_tready(dec_tready[3]),
    .dec3_tdata(dec_tdata[3]),
    .dec3_tuser(dec_tuser[3]),
    .dec3_tlast(dec_tlast[3]),
    .rgba0_tvalid(out_tvalid[0]),
    .rgba0_tready(out_tready[0]),
    .rgba0_tdata(out_tdata[0]),
    .rgba0_tkeep(out_tkeep[0]),
    .rgba0_tid(out_tid[0]),
    .rgba0_tuser(out_tuser[0]),
    .rgba0_tlast(out_tlast[0]),
    .rgba1_tvalid(out_tvalid[1]),
    .rgba1_tready(out_tready[1]),
    .rgba1_tdata(out_tdata[1]),
    .rgba1_tkeep(out_tkeep[1]),
    .rgba1_tid(out_tid[1]),
    .rgba1_tuser(out_tuser[1]),
    .rgba1_tlast(out_tlast[1]),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state

  int errors = 0;
  bit stopped = 0;
  longint cycle = 0;
  longint watchdog_cycles = 400000;
  longint stall_limit = 12000;
  longint last_progress = 0;
  int unsigned random_state = 1;

  config_t configs [MAX_CONFIGS];
  int config_count = 0;

  int image_count = 0;
  int image_oldest = 0;
  int next_tag = 0;
  int tile_rr = 0;
  int image_cfg [MAX_IMAGES];
  int image_alt [MAX_IMAGES];
  int unsigned image_seed [MAX_IMAGES];
  int image_pattern [MAX_IMAGES];
  int image_tag [MAX_IMAGES];
  int image_out_left [MAX_IMAGES];
  int image_in_left [MAX_IMAGES];
  bit image_dead [MAX_IMAGES];
  bit image_seen [MAX_IMAGES];
  bit image_offered [MAX_IMAGES];
  byte unsigned block_state [MAX_IMAGES][MAX_BLOCKS];
  bit block_loaded [MAX_IMAGES][MAX_BLOCKS];

  tile_job_t dec_jobs [4][$];
  tile_job_t dec_job [4];
  bit dec_busy [4];
  int dec_block [4];
  int dec_br [4];
  int dec_bc [4];
  int dec_beat [4];
  int dec_pause_pct [4];
  bit dec_hold [4];
  longint dec_start [4];
  bit dec_swap_order [4];
  longint dec_beats [4];
  longint dec_block_start [4];
  longint load_cycles = 0;
  longint load_min = 0;
  longint load_sum = 0;
  longint load_count = 0;
  int most_in_flight = 0;
  logic next_tvalid [4];
  logic [127:0] next_tdata [4];
  logic [DEC_USER_W-1:0] next_tuser [4];
  logic next_tlast [4];
  logic next_tready [2];

  int ready_pct [2];
  bit ready_low [2];
  bit ready_bursts = 0;
  int burst_left [2];
  bit burst_low [2];
  longint burst_lengths [2][6];

  bit slot_active [8];
  int slot_image [8];
  int slot_row [8];
  int slot_col [8];
  int slot_beat [8];
  int slot_beats [8];
  rect_t slot_rect [8];

  bit measuring = 0;
  longint first_in_cycle = -1;
  longint last_out_cycle = -1;
  longint pixels_out = 0;
  longint beats_out = 0;

  bit irq_allowed = 0;
  bit ahb_checks_on = 0;
  int reset_fall_edges = 0;
  int reset_rise_edges = 0;
  int core_high_edges = 0;
  bit core_reset_seen = 0;

  // spine hop runs
  string inject;
  bit hold_between_blocks = 0;
  bit hop_measuring = 0;
  bit inject_pending = 0;
  longint last_decoder_beat = 0;
  longint dec_release_cycle [4];
  int hop_blocks [8];
  longint hop_after_release_min [8];
  longint hop_after_release_max [8];
  longint hop_span_min [8];
  longint hop_span_max [8];
  longint hop_last_input [8];
  longint hop_latency_min [8];
  longint hop_latency_max [8];
  longint hop_output_cycles_max [8];
  longint hop_output_pixels [8];
  longint out_first_cycle [8];
  longint out_block_pixels [8];
  longint slot_beats_seen [8];
  longint slot_first_seen [8];

  bit hold_valid [2];
  logic [255:0] hold_data [2];
  logic [31:0] hold_keep [2];
  logic [2:0] hold_id [2];
  logic [27:0] hold_user [2];
  logic hold_last [2];

  // messages

  // the simulator runs out the current time step after $finish, so nothing prints after a stop
  function automatic void stop_run(string reason);
    if (stopped)
      return;
    $display("%s", reason);
    $display("BENCH FAIL");
    stopped = 1;
    $finish;
  endfunction

  function automatic void fail(string message);
    if (stopped)
      return;
    errors++;
    $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    if (errors >= MAX_ERRORS)
      stop_run("too many errors, run stopped");
  endfunction

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // clocks

  initial begin
    core_clk = 1'b0;
    fabric_clk = 1'b0;
    core_period = 0.8889;
    fabric_period = 2.5;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.8889;
    #(core_period * 3.0);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    fabric_phase = 0.0;
    #0.001;
    #(fabric_phase);
    forever begin
      #(fabric_period / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  // images and delivery schedule

  function automatic int add_config(config_t c);
    if (!config_legal(c))
      fail("bench asked for an illegal configuration");
    configs[config_count] = c;
    config_count++;
    return config_count - 1;
  endfunction

  // an image with its number, and no tile given to a decoder yet
  function automatic int add_image(int cfg, int pattern);
    int n;
    config_t c;
    c = configs[cfg];
    if (images_done())
      last_progress = cycle;
    n = image_count;
    image_count++;
    image_cfg[n] = cfg;
    image_alt[n] = -1;
    image_seed[n] = mix(seed ^ (n * 32'h2545_F491));
    image_pattern[n] = pattern;
    image_tag[n] = next_tag;
    next_tag = (next_tag + 1) % IMAGE_NUMBERS;
    image_out_left[n] = out_rows(c) * out_cols(c);
    image_in_left[n] = image_out_left[n];
    image_dead[n] = 0;
    image_seen[n] = 0;
    image_offered[n] = 0;
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      block_state[n][b] = 0;
      block_loaded[n][b] = 0;
    end
    return n;
  endfunction

  function automatic void queue_tile(int d, int n, int tr, int tc, longint start);
    tile_job_t job;
    job.image = n;
    job.tr = tr;
    job.tc = tc;
    job.start = start;
    dec_jobs[d].push_back(job);
  endfunction

  // tiles in the order of the delivery rules, dealt to the decoders in turn
  function automatic int new_image(int cfg, int pattern);
    int n;
    int tr;
    int tc;
    config_t c;
    c = configs[cfg];
    n = add_image(cfg, pattern);
    for (int t = 0; t < c.grid_cols * c.grid_rows; t++) begin
      tile_order(c, t, tr, tc);
      queue_tile(tile_rr, n, tr, tc, 0);
      tile_rr = (tile_rr + 1) % 4;
    end
    return n;
  endfunction

  // a reset tells most while a decoder streams luma and an output streams pixels
  function automatic bit streaming();
    bit loading;
    loading = 0;
    for (int d = 0; d < 4; d++)
      if (dec_tvalid[d] && dec_tready[d] && dec_beat[d] >= 16 && dec_beat[d] < 200)
        loading = 1;
    return loading && (out_tvalid[0] || out_tvalid[1]);
  endfunction

  function automatic bit images_done();
    for (int n = image_oldest; n < image_count; n++)
      if (!image_dead[n] && image_out_left[n] != 0)
        return 0;
    for (int d = 0; d < 4; d++)
      if (dec_busy[d] || dec_jobs[d].size() != 0)
        return 0;
    return 1;
  endfunction

  // decoders

  function automatic void decoder_present(int d);
    config_t c;
    int n;
    n = dec_job[d].image;
    c = configs[image_cfg[n]];
    next_tvalid[d] = 1'b1;
    next_tdata[d] = decoder_beat(c, image_seed[n], image_pattern[n], dec_job[d].tr, dec_job[d].tc,
                                 dec_br[d], dec_bc[d], dec_beat[d]);
    next_tuser[d] = DEC_USER_W'(decoder_user(IMAGE_BITS, image_tag[n], dec_job[d].tr, dec_job[d].tc, dec_br[d],
                                            dec_bc[d]));
    next_tlast[d] = (dec_beat[d] == BLOCK_BEATS - 1);
  endfunction

  function automatic void decoder_select_block(int d);
    config_t c;
    int index;
    c = configs[image_cfg[dec_job[d].image]];
    index = dec_block[d];
    if (dec_swap_order[d] && index < 2)
      index = 1 - index;
    tile_block_order(c, index, dec_br[d], dec_bc[d]);
  endfunction

  function automatic int decoder_block_index(int d);
    config_t c;
    int row;
    int col;
    c = configs[image_cfg[dec_job[d].image]];
    block_to_out(c, dec_job[d].tr * blocks_per_tile_h(c) + dec_br[d], dec_job[d].tc * blocks_per_tile_w(c) + dec_bc[d],
                 row, col);
    return row * 64 + col;
  endfunction

  // the fourth beat of a block passes only after its release, and the release waits until
  // the left and upper neighbours are complete, so their last beats have been taken
  function automatic void release_check(int d);
    config_t c;
    int n;
    int index;
    int gr;
    int gc;
    bit offered;
    n = dec_job[d].image;
    c = configs[image_cfg[n]];
    index = decoder_block_index(d);

    // two images at most are open, so the image two before this one has closed
    for (int m = image_oldest; m <= n - 2; m++)
      if (!image_dead[m] && image_in_left[m] != 0)
        fail($sformatf("dec%0d image %0d (number %0d): block (%0d,%0d) released while image %0d (number %0d) still has %0d blocks to load",
                       d, n, image_tag[n], index / 64, index % 64, m, image_tag[m], image_in_left[m]));

    // images open in order, each on a block of its own inside the canvas
    for (int m = image_oldest; m < n; m++)
      if (!image_dead[m] && !image_offered[m])
        fail($sformatf("dec%0d image %0d (number %0d): block (%0d,%0d) released before any block of image %0d (number %0d) was offered",
                       d, n, image_tag[n], index / 64, index % 64, m, image_tag[m]));

    // a block at a tile's right edge goes only while another decoder offers its right neighbour
    if (index % 64 < out_cols(c) - 1) begin
      out_to_block(c, index / 64, index % 64 + 1, gr, gc);
      if (gr / blocks_per_tile_h(c) != dec_job[d].tr || gc / blocks_per_tile_w(c) != dec_job[d].tc) begin
        offered = 0;
        for (int e = 0; e < 4; e++)
          if (e != d && dec_busy[e] && dec_job[e].image == n && dec_beat[e] >= 1 && decoder_block_index(e) == index + 1)
            offered = 1;
        if (!offered)
          fail($sformatf("dec%0d image %0d: tile edge block (%0d,%0d) released while no other decoder offers block (%0d,%0d)",
                         d, n, index / 64, index % 64, index / 64, index % 64 + 1));
      end
    end

    if (index >= 64 && !block_loaded[n][index - 64])
      fail($sformatf("dec%0d image %0d: block (%0d,%0d) released before block (%0d,%0d) above it was loaded", d, n,
                     index / 64, index % 64, index / 64 - 1, index % 64));
    if (index % 64 != 0 && !block_loaded[n][index - 1])
      fail($sformatf("dec%0d image %0d: block (%0d,%0d) released before block (%0d,%0d) to its left was loaded", d,
                     n, index / 64, index % 64, index / 64, index % 64 - 1));
  endfunction

  // the span from the fourth beat leaves out the wait for the release
  function automatic void hop_record_load(int d);
    int slot;
    longint after_release;
    longint span;
    slot = decoder_block_index(d) % 8;
    after_release = cycle - dec_release_cycle[d] + 1;
    span = cycle - dec_block_start[d] + 1;
    if (hop_blocks[slot] == 0 || after_release < hop_after_release_min[slot])
      hop_after_release_min[slot] = after_release;
    if (hop_blocks[slot] == 0 || after_release > hop_after_release_max[slot])
      hop_after_release_max[slot] = after_release;
    if (hop_blocks[slot] == 0 || span < hop_span_min[slot])
      hop_span_min[slot] = span;
    if (hop_blocks[slot] == 0 || span > hop_span_max[slot])
      hop_span_max[slot] = span;
    hop_blocks[slot]++;
    hop_last_input[slot] = cycle;
    if (after_release > HOP_LOAD_CYCLES)
      fail($sformatf("dec%0d to slot %0d: %0d cycles from the fourth beat of a block to its last, over the %0d of the slot's intake",
                     d, slot, after_release, HOP_LOAD_CYCLES));
  endfunction

  function automatic void decoder_step(int d);
    config_t c;
    bit accepted;
    accepted = dec_tvalid[d] && dec_tready[d];
    if (dec_tvalid[d] && !dec_tready[d])
      return;
    if (accepted) begin
      c = configs[image_cfg[dec_job[d].image]];
      last_progress = cycle;
      last_decoder_beat = cycle;
      dec_beats[d]++;
      if (measuring && first_in_cycle < 0)
        first_in_cycle = cycle;
      if (dec_beat[d] == 0)
        dec_block_start[d] = cycle;
      if (dec_beat[d] == 0 && block_inside(c, dec_job[d].tr, dec_job[d].tc, dec_br[d], dec_bc[d]))
        image_offered[dec_job[d].image] = 1;
      if (dec_beat[d] == 3 && block_inside(c, dec_job[d].tr, dec_job[d].tc, dec_br[d], dec_bc[d]))
        release_check(d);
      if (dec_beat[d] == 3)
        dec_release_cycle[d] = cycle;
      dec_beat[d]++;

      // bad input: beat 100 of this block never reaches the port, or the decoder stops before it
      if (inject_pending && dec_beat[d] == 100) begin
        $display("inject %s: dec%0d image %0d block (%0d,%0d) at beat 100, cycle %0d", inject, d,
                 dec_job[d].image, dec_br[d], dec_bc[d], cycle);
        if (inject == "drop_beat")
          dec_beat[d]++;
        else
          dec_hold[d] = 1;
        inject_pending = 0;
      end
      if (dec_beat[d] == BLOCK_BEATS) begin
        load_cycles = cycle - dec_block_start[d] + 1;
        load_min = (load_count == 0 || load_cycles < load_min) ? load_cycles : load_min;
        load_sum += load_cycles;
        load_count++;
        if (block_inside(c, dec_job[d].tr, dec_job[d].tc, dec_br[d], dec_bc[d])) begin
          image_in_left[dec_job[d].image]--;
          block_loaded[dec_job[d].image][decoder_block_index(d)] = 1;
          if (hop_measuring)
            hop_record_load(d);
        end
        if (hold_between_blocks)
          dec_hold[d] = 1;
        dec_beat[d] = 0;
        dec_block[d]++;
        if (dec_block[d] == blocks_per_tile_w(c) * blocks_per_tile_h(c))
          dec_busy[d] = 0;
        else
          decoder_select_block(d);
      end
    end
    if (!dec_busy[d] && dec_jobs[d].size() != 0 && cycle >= dec_start[d] && cycle >= dec_jobs[d][0].start) begin
      dec_job[d] = dec_jobs[d].pop_front();
      dec_busy[d] = 1;
      dec_block[d] = 0;
      dec_beat[d] = 0;
      decoder_select_block(d);
    end
    if (dec_busy[d] && !dec_hold[d] && cycle >= dec_start[d] && int'(random_next() % 100) >= dec_pause_pct[d]
        && !(inject == "decoder_gaps" && cycle % 3 == 0))
      decoder_present(d);
    else
      next_tvalid[d] = 1'b0;
  endfunction

  // drop every delivery; called away from the rising edge
  function automatic void decoders_flush();
    for (int d = 0; d < 4; d++) begin
      dec_jobs[d].delete();
      dec_busy[d] = 0;
      next_tvalid[d] = 1'b0;
      dec_tvalid[d] = 1'b0;
    end
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    for (int d = 0; d < 4; d++)
      decoder_step(d);

    // stalls of 1 to 5 cycles between ready runs of 4 to 16
    for (int p = 0; p < 2; p++) begin
      if (ready_bursts && burst_left[p] == 0) begin
        burst_low[p] = !burst_low[p];
        burst_left[p] = burst_low[p] ? random_range(1, 5) : random_range(4, 16);
        if (burst_low[p])
          burst_lengths[p][burst_left[p]]++;
      end
      if (ready_bursts)
        burst_left[p]--;
      next_tready[p] = !ready_low[p] && !(ready_bursts && burst_low[p])
                       && int'(random_next() % 100) < ready_pct[p]
                       && !(inject == "ready_gaps" && cycle % 5 != 0);
    end
    if (cycle > watchdog_cycles) begin
      fail("watchdog: run exceeded its cycle budget");
      report_state();
      stop_run("watchdog");
    end
    if (!images_done() && cycle - last_progress > stall_limit) begin
      fail($sformatf("no beat moved for %0d cycles with work outstanding", stall_limit));
      report_state();
      stop_run("deadlock");
    end
  end

  // inputs change a quarter period after the edge, as from a real driver
  always @(posedge core_clk) begin
    #(core_period * 0.25);
    for (int d = 0; d < 4; d++) begin
      dec_tvalid[d] = next_tvalid[d];
      dec_tdata[d] = next_tdata[d];
      dec_tuser[d] = next_tuser[d];
      dec_tlast[d] = next_tlast[d];
    end
    for (int p = 0; p < 2; p++)
      out_tready[p] = next_tready[p];
  end

  // output checking

  // output TUSER carries the low two bits of the image number
  // a beat names its image by the low two bits only, so among the images in flight with
  // that number take the oldest whose block at this slot and origin has not started
  function automatic int find_image(int tag, int slot = -1, int x = -1, int y = -1);
    config_t c;
    for (int n = image_oldest; n < image_count; n++)
      if (!image_dead[n] && image_out_left[n] != 0 && image_tag[n] % 4 == tag) begin
        if (slot < 0)
          return n;
        c = configs[image_cfg[n]];
        for (int k = slot; k < out_cols(c); k += 8)
          for (int r = 0; r < out_rows(c); r++)
            if (out_block_rect(c, 0, k).x0 == x && out_block_rect(c, r, 0).y0 == y && block_state[n][r * 64 + k] == 0)
              return n;
      end
    return -1;
  endfunction

  function automatic bit match_pixels(int cfg, int n, int x, int y, int count, logic [255:0] data);
    for (int i = 0; i < count; i++)
      if (data[32 * i +: 32] != out_pixel(configs[cfg], image_seed[n], image_pattern[n], x + i, y))
        return 0;
    return 1;
  endfunction

  function automatic void start_block(int p, int slot, int tag, int x, int y);
    int n;
    int row;
    int col;
    int in_flight;
    config_t c;
    rect_t o;
    n = find_image(tag, slot, x, y);
    if (n < 0) begin
      fail($sformatf("rgba%0d slot %0d: beat of image number %0d (low two bits) at (%0d,%0d) with no such image in flight",
                     p, slot, tag, x, y));
      return;
    end
    c = configs[image_cfg[n]];
    col = -1;
    for (int k = slot; k < out_cols(c); k += 8)
      if (out_block_rect(c, 0, k).x0 == x)
        col = k;
    row = -1;
    for (int k = 0; k < out_rows(c); k++)
      if (out_block_rect(c, k, 0).y0 == y)
        row = k;
    if (col < 0 || row < 0) begin
      fail($sformatf("rgba%0d slot %0d image %0d: beat at (%0d,%0d) is not the first beat of a block of this slot",
                     p, slot, n, x, y));
      return;
    end
    if (block_state[n][row * 64 + col] != 0) begin
      fail($sformatf("rgba%0d slot %0d image %0d: block (%0d,%0d) emitted twice", p, slot, n, row, col));
      return;
    end
    if (row > 0 && block_state[n][(row - 1) * 64 + col] != 2)
      fail($sformatf("slot %0d image %0d: block (%0d,%0d) starts before its upper neighbour", slot, n, row, col));
    if (col >= 8 && block_state[n][row * 64 + col - 8] != 2)
      fail($sformatf("slot %0d image %0d: block (%0d,%0d) starts before block (%0d,%0d)", slot, n, row, col,
                     row, col - 8));
    if (!image_seen[n] && n >= 2 && !image_dead[n - 2] && image_in_left[n - 2] != 0)
      fail($sformatf("image %0d emits pixels while image %0d is still loading", n, n - 2));
    image_seen[n] = 1;
    in_flight = 0;
    for (int k = image_oldest; k < image_count; k++)
      if (!image_dead[k] && image_seen[k] && image_out_left[k] != 0)
        in_flight++;
    most_in_flight = (in_flight > most_in_flight) ? in_flight : most_in_flight;
    o = out_block_rect(c, row, col);
    block_state[n][row * 64 + col] = 1;
    slot_active[slot] = 1;
    slot_image[slot] = n;
    slot_row[slot] = row;
    slot_col[slot] = col;
    slot_beat[slot] = 0;
    slot_beats[slot] = block_beats(o);
    slot_rect[slot] = o;
  endfunction

  // only the slot's own beats count, so the other slots must be quiet
  function automatic void hop_record_output(int p, int slot, int count);
    longint cycles;
    longint latency;
    if (slot_beat[slot] == 0) begin
      out_first_cycle[slot] = cycle;
      out_block_pixels[slot] = 0;
      latency = cycle - hop_last_input[slot];
      if (hop_output_pixels[slot] == 0 || latency < hop_latency_min[slot])
        hop_latency_min[slot] = latency;
      if (hop_output_pixels[slot] == 0 || latency > hop_latency_max[slot])
        hop_latency_max[slot] = latency;
      return;
    end
    out_block_pixels[slot] += count;
    if (slot_beat[slot] != slot_beats[slot] - 1)
      return;
    cycles = cycle - out_first_cycle[slot];
    if (hop_output_pixels[slot] == 0
        || out_block_pixels[slot] * hop_output_cycles_max[slot] < hop_output_pixels[slot] * cycles) begin
      hop_output_pixels[slot] = out_block_pixels[slot];
      hop_output_cycles_max[slot] = cycles;
    end
    if (cycles * LANES > out_block_pixels[slot])
      fail($sformatf("slot %0d: %0d pixels after the first beat of a block took %0d cycles on rgba%0d, %0.3f pixels per cycle, below LANES = %0d",
                     slot, out_block_pixels[slot], cycles, p, real'(out_block_pixels[slot]) / real'(cycles), LANES));
  endfunction

  function automatic void check_beat(int p, logic [255:0] data, logic [31:0] keep, logic [2:0] id,
                                     logic [27:0] user, logic last);
    int slot;
    int tag;
    int x;
    int y;
    int ex;
    int ey;
    int count;
    int n;
    int cfg;
    int unsigned want;
    slot = int'(id);
    tag = int'(user[27:26]);
    y = int'(user[25:13]);
    x = int'(user[12:0]);
    last_progress = cycle;
    beats_out++;
    if (slot / 4 != p) begin
      fail($sformatf("rgba%0d carries TID %0d", p, slot));
      return;
    end
    if (!slot_active[slot])
      start_block(p, slot, tag, x, y);
    if (!slot_active[slot])
      return;
    n = slot_image[slot];
    beat_position(slot_rect[slot], slot_beat[slot], ex, ey, count);
    if (tag != image_tag[n] % 4 || x != ex || y != ey) begin
      fail($sformatf("rgba%0d slot %0d image %0d block (%0d,%0d) beat %0d: TUSER image %0d x %0d y %0d, expected image %0d x %0d y %0d",
                     p, slot, n, slot_row[slot], slot_col[slot], slot_beat[slot], tag, x, y, image_tag[n] % 4, ex,
                     ey));
      slot_active[slot] = 0;
      return;
    end
    if (keep != keep_of(count))
      fail($sformatf("rgba%0d slot %0d image %0d beat at (%0d,%0d): TKEEP %08h, expected %08h", p, slot, n, x, y,
                     keep, keep_of(count)));
    if (last != (slot_beat[slot] == slot_beats[slot] - 1))
      fail($sformatf("rgba%0d slot %0d image %0d beat at (%0d,%0d): TLAST %0d, expected %0d", p, slot, n, x, y,
                     last, slot_beat[slot] == slot_beats[slot] - 1));

    // a second acceptable configuration is settled by the first beat
    cfg = image_cfg[n];
    if (image_alt[n] >= 0) begin
      if (!match_pixels(cfg, n, x, y, count, data) && match_pixels(image_alt[n], n, x, y, count, data))
        image_cfg[n] = image_alt[n];
      image_alt[n] = -1;
      cfg = image_cfg[n];
    end
    for (int i = 0; i < count; i++) begin
      want = out_pixel(configs[cfg], image_seed[n], image_pattern[n], x + i, y);
      if (data[32 * i +: 32] != want)
        fail($sformatf("rgba%0d slot %0d image %0d pixel (%0d,%0d) beat %0d lane %0d: got %08h, expected %08h",
                       p, slot, n, x + i, y, slot_beat[slot], i, data[32 * i +: 32], want));
    end
    pixels_out += count;
    if (measuring)
      last_out_cycle = cycle;
    if (hop_measuring && hold_between_blocks)
      hop_record_output(p, slot, count);
    if (slot_beats_seen[slot] == 0)
      slot_first_seen[slot] = cycle;
    slot_beats_seen[slot]++;
    slot_beat[slot]++;
    if (slot_beat[slot] == slot_beats[slot]) begin
      block_state[n][slot_row[slot] * 64 + slot_col[slot]] = 2;
      image_out_left[n]--;
      slot_active[slot] = 0;
      while (image_oldest < image_count && (image_dead[image_oldest] || image_out_left[image_oldest] == 0))
        image_oldest++;
    end
  endfunction

  always @(posedge core_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (ahb_checks_on && out_tvalid[p] && out_tready[p])
        check_beat(p, out_tdata[p], out_tkeep[p], out_tid[p], out_tuser[p], out_tlast[p]);
    end
  end

  // port rules: a stream keeps its beat until accepted, and no port moves in reset

  always @(posedge core_clk) begin
    bit in_reset;
    if (!core_rst_n) begin
      core_high_edges <= 0;
      if (reset_rise_edges != 0 || !core_reset_seen)
        reset_fall_edges = 0;
      reset_fall_edges++;
      reset_rise_edges = 0;
    end else begin
      core_high_edges <= core_high_edges + 1;
      reset_fall_edges++;
      reset_rise_edges++;
    end

    // the core enters and leaves reset RESET_LATENCY edges after the port; the ports
    // are closed from one edge before that until one edge after
    in_reset = core_reset_seen && reset_fall_edges >= RESET_LATENCY
               && (!core_rst_n || reset_rise_edges <= RESET_LATENCY + 1);
    if (!core_rst_n)
      in_reset = reset_fall_edges >= RESET_LATENCY;
    if (in_reset) begin
      for (int d = 0; d < 4; d++)
        if (dec_tready[d])
          fail($sformatf("dec%0d_tready high while the core is in reset", d));
      for (int p = 0; p < 2; p++)
        if (out_tvalid[p])
          fail($sformatf("rgba%0d_tvalid high while the core is in reset", p));
    end
    if (!core_rst_n)
      core_reset_seen <= 1;

    for (int p = 0; p < 2; p++) begin
      if (hold_valid[p] && core_rst_n && core_high_edges > 8) begin
        if (!out_tvalid[p])
          fail($sformatf("rgba%0d_tvalid dropped before its beat was accepted", p));
        else if (out_tdata[p] != hold_data[p] || out_tkeep[p] != hold_keep[p] || out_tid[p] != hold_id[p]
                 || out_tuser[p] != hold_user[p] || out_tlast[p] != hold_last[p])
          fail($sformatf("rgba%0d beat changed while waiting for tready", p));
      end
      hold_valid[p] <= out_tvalid[p] && !out_tready[p];
      hold_data[p] <= out_tdata[p];
      hold_keep[p] <= out_tkeep[p];
      hold_id[p] <= out_tid[p];
      hold_user[p] <= out_tuser[p];
      hold_last[p] <= out_tlast[p];
    end
  end

  always @(posedge fabric_clk) begin
    if (ahb_checks_on) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("HREADYOUT %0b HRESP %0b, expected 1 and 0", ahb_hreadyout, ahb_hresp));
      if (irq && !irq_allowed)
        fail("irq raised with no order fault expected");
    end
  end

  // AHB-Lite master; the bus changes a fifth of a period after each fabric_clk edge,
  // and every task starts and ends at that point
  task automatic fabric_cycle();
    @(posedge fabric_clk);
    #(fabric_period * 0.2);
  endtask

  task automatic ahb_address(int address, bit write, int size);
    ahb_hsel = 1'b1;
    ahb_haddr = address[11:0];
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size[2:0];
  endtask

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  task automatic ahb_write(int address, int unsigned data, int size = 2);
    ahb_address(address, 1'b1, size);
    fabric_cycle();
    ahb_idle();
    ahb_hwdata = data;
    fabric_cycle();
  endtask

  // read data is taken just before the edge that ends the data phase
  task automatic ahb_read(int address, output int unsigned data, input int size = 2);
    ahb_address(address, 1'b0, size);
    fabric_cycle();
    ahb_idle();
    #(fabric_period * 0.7);
    data = ahb_hrdata;
    fabric_cycle();
  endtask

  task automatic ahb_expect(int address, int unsigned expected, string what);
    int unsigned data;
    ahb_read(address, data);
    if (data != expected)
      fail($sformatf("%s: register 0x%03h read %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic program_config(config_t c);
    ahb_write(REG_CTRL, reg_value(c, REG_CTRL));
    ahb_write(REG_GRID, reg_value(c, REG_GRID));
    ahb_write(REG_TILE, reg_value(c, REG_TILE));
    ahb_write(REG_CANVAS, reg_value(c, REG_CANVAS));
    ahb_write(REG_BACKGROUND, reg_value(c, REG_BACKGROUND));
    ahb_write(REG_CSC_OFFSET, reg_value(c, REG_CSC_OFFSET));
    for (int i = 0; i < 9; i++)
      ahb_write(REG_CSC_COEF0 + 4 * i, reg_value(c, REG_CSC_COEF0 + 4 * i));
    ahb_write(REG_FAULT_LIMIT, reg_value(c, REG_FAULT_LIMIT));
    ahb_write(REG_IRQ_ENABLE, reg_value(c, REG_IRQ_ENABLE));
  endtask

  task automatic wait_commit_clear(string what);
    int unsigned status;
    for (int i = 0; i < 3000; i++) begin
      ahb_read(REG_STATUS, status);
      if (status[0] == 1'b0)
        return;
    end
    fail($sformatf("%s: COMMIT_PENDING never cleared", what));
  endtask

  task automatic commit_config(int cfg);
    program_config(configs[cfg]);
    ahb_write(REG_COMMIT, 1);
    wait_commit_clear("commit");
  endtask

  // waiting

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic void report_state();
    for (int s = 0; s < 8; s++)
      if (slot_active[s])
        $display("  slot %0d: image %0d block (%0d,%0d) beat %0d of %0d", s, slot_image[s], slot_row[s],
                 slot_col[s], slot_beat[s], slot_beats[s]);
    for (int n = image_oldest; n < image_count; n++)
      if (!image_dead[n])
        $display("  image %0d (tag %0d): %0d blocks not loaded, %0d blocks not emitted", n, image_tag[n],
                 image_in_left[n], image_out_left[n]);
    for (int d = 0; d < 4; d++)
      $display("  dec%0d: busy %0d image %0d tile (%0d,%0d) block (%0d,%0d)%s beat %0d, %0d tiles queued, tvalid %0d tready %0d",
               d, dec_busy[d], dec_job[d].image, dec_job[d].tr, dec_job[d].tc, dec_br[d], dec_bc[d],
               block_inside(configs[image_cfg[dec_job[d].image]], dec_job[d].tr, dec_job[d].tc, dec_br[d], dec_bc[d])
               ? "" : " outside the canvas", dec_beat[d], dec_jobs[d].size(), dec_tvalid[d], dec_tready[d]);
  endfunction

  task automatic wait_done(string what);
    while (!images_done())
      @(posedge core_clk);
    for (int s = 0; s < 8; s++)
      if (slot_active[s])
        fail($sformatf("%s: slot %0d stopped inside a block", what, s));
  endtask

  task automatic expect_status(int unsigned expected, string what);
    ahb_expect(REG_STATUS, expected, what);
  endtask

  // resets

  // core reset, asserted asynchronously at a given phase after a core_clk edge
  task automatic core_reset(int length, int phase_ps);
    @(posedge core_clk);
    #(phase_ps * 0.001);
    core_rst_n = 1'b0;
    #(length * core_period);
    core_rst_n = 1'b1;
  endtask

  // the bench forgets what the core lost and restarts the image numbers
  task automatic core_reset_bookkeeping();
    @(negedge core_clk);
    decoders_flush();
    for (int n = image_oldest; n < image_count; n++)
      if (image_out_left[n] != 0)
        image_dead[n] = 1;
    for (int s = 0; s < 8; s++)
      slot_active[s] = 0;
    image_oldest = image_count;
    next_tag = 0;
    tile_rr = 0;
  endtask

  // ahb_hresetn low for length fabric_clk edges; the task after fabric_reset_end
  // drives the first address phase after the release
  task automatic fabric_reset_begin();
    ahb_idle();
    ahb_hresetn = 1'b0;
    fabric_cycle();
  endtask

  task automatic fabric_reset_end(int length);
    repeat (length - 1)
      fabric_cycle();
    ahb_hresetn = 1'b1;
    fabric_cycle();
  endtask

  task automatic reset_values_check(string what);
    config_t d;
    d = default_config();
    ahb_expect(REG_ID, ID_VALUE, what);
    for (int a = REG_CTRL; a <= REG_IRQ_ENABLE; a += 4)
      if (a != REG_COMMIT && a != REG_STATUS)
        ahb_expect(a, reg_value(d, a), what);
    ahb_expect(REG_COMMIT, 0, what);
    ahb_expect(REG_STATUS, 0, what);
  endtask

  // configurations

  function automatic config_t grid_config(int rotate, int mirror, int blend, int cols, int rows, int tile_w,
                                          int tile_h, int canvas_w, int canvas_h);
    config_t c;
    c = default_config();
    c.rotate = rotate;
    c.mirror = mirror;
    c.blend = blend;
    c.grid_cols = cols;
    c.grid_rows = rows;
    c.tile_w = tile_w;
    c.tile_h = tile_h;
    c.canvas_w = canvas_w;
    c.canvas_h = canvas_h;
    c.bg_r = 40;
    c.bg_g = 120;
    c.bg_b = 200;
    return c;
  endfunction

  // colour settings drawn at random around the usual BT.601 matrix
  function automatic config_t random_colour(config_t c);
    c.blend = random_range(0, 1);
    c.bg_r = random_range(0, 255);
    c.bg_g = random_range(0, 255);
    c.bg_b = random_range(0, 255);
    c.off_y = random_range(-40, 10);
    c.off_cb = random_range(-140, -110);
    c.off_cr = random_range(-140, -110);
    for (int i = 0; i < 9; i++)
      c.coef[i] = c.coef[i] + random_range(-300, 300);
    c.coef[8] = random_range(-4096, 4095);
    return c;
  endfunction

  // runs

  task automatic run_images(int cfg, int count, int pattern, string what);
    commit_config(cfg);
    for (int i = 0; i < count; i++)
      void'(new_image(cfg, pattern));
    wait_done(what);
  endtask

  task automatic test_workload();
    config_t c;
    int cfg;
    real rate;
    longint span;
    c = grid_config(1, 0, 1, 2, 2, 256, 256, 512, 512);
    cfg = add_config(c);
    commit_config(cfg);
    measuring = 1;
    for (int i = 0; i < 4; i++)
      void'(new_image(cfg, 0));
    wait_done("workload");
    measuring = 0;
    span = last_out_cycle - first_in_cycle + 1;
    rate = (4.0 * 512.0 * 512.0) / real'(span);
    $display("workload: %0d pixels in %0d cycles from the first input beat to the last output beat", pixels_out,
             span);
    $display("block load at the decoder port, 320 beats: %0d cycles at least, %0.1f on average", load_min,
             real'(load_sum) / real'(load_count));
    $display("at most %0d images emitted pixels at the same time", most_in_flight);
    $display("FIGURE pixels_per_cycle %0.3f", rate);
    if (pixels_out != 4 * 512 * 512)
      fail($sformatf("workload emitted %0d pixels, expected %0d", pixels_out, 4 * 512 * 512));
    if (rate < 12.0)
      fail($sformatf("throughput %0.3f pixels per cycle is below 12.0", rate));
  endtask

  task automatic test_orientations();
    config_t c;
    int cfg;
    for (int r = 0; r < 4; r++)
      for (int m = 0; m < 2; m++) begin
        if (r == 1 && m == 0)
          continue;
        c = grid_config(r, m, 0, 2, 2, 80, 48, 150, 86);
        c = random_colour(c);
        cfg = add_config(c);
        run_images(cfg, 1, (r + m) % 2 == 0 ? 0 : PATTERN_OPAQUE, $sformatf("rotate %0d mirror %0d", r * 90, m));
      end
  endtask

  task automatic test_crop();
    // partial blocks at tile seams, crop at the canvas edge, blocks outside the canvas
    run_images(add_config(grid_config(0, 1, 1, 3, 2, 80, 48, 200, 80)), 1, 0, "tile seams at 0 mirrored");
    run_images(add_config(grid_config(1, 0, 0, 3, 2, 80, 48, 200, 80)), 1, 0, "tile seams at 90");

    // blocks 22 pixels wide and high, which no 8-pixel word boundary divides
    run_images(add_config(grid_config(2, 0, 1, 2, 2, 80, 48, 102, 70)), 1, 0, "22-pixel blocks at 180");
    run_images(add_config(grid_config(1, 1, 0, 2, 2, 80, 48, 102, 70)), 1, 0, "22-pixel blocks at 90 mirrored");

    // 480-wide tiles put a partial block on the wrap from slot 7 to slot 0
    run_images(add_config(grid_config(0, 0, 1, 2, 2, 480, 32, 600, 40)), 1, 0, "480-wide tiles");

    // 26-pixel source columns at 270 give luma lines of two reads beside chroma lines of one,
    // so a tile's luma is the last part to fill; eight output columns reach slot 7
    run_images(add_config(grid_config(3, 0, 1, 1, 1, 32, 256, 26, 256)), 1, 0, "26-pixel blocks at 270");

    // 32 block columns, mirrored, so the column count has its bit 5 set; the blocks load one
    // after another, so a core reset ends the image once its first two columns are checked
    commit_config(add_config(grid_config(0, 1, 0, 16, 1, 80, 16, 1280, 16)));
    void'(new_image(config_count - 1, 0));
    `BENCH_WAIT(slot_active[2])
    core_reset(12, 300);
    core_reset_bookkeeping();

    // one tile cropped inside, and one block
    run_images(add_config(grid_config(3, 0, 1, 1, 1, 144, 96, 120, 60)), 2, 0, "one tile at 270");
    run_images(add_config(grid_config(0, 0, 1, 1, 1, 16, 16, 16, 16)), 3, 0, "one block of 16x16");
    run_images(add_config(grid_config(2, 1, 0, 1, 1, 64, 32, 64, 32)), 3, 0, "one block of 64x32");
  endtask

  task automatic test_backpressure();
    config_t c;
    int cfg;
    int unsigned status;
    c = grid_config(0, 0, 1, 2, 1, 128, 64, 256, 64);
    c.fault_limit = 100;
    c.irq_enable = 1;
    cfg = add_config(c);
    commit_config(cfg);
    ready_pct = '{50, 50};
    for (int i = 0; i < 3; i++)
      void'(new_image(cfg, 0));
    `BENCH_WAIT(beats_out > 100)

    // both outputs stopped far beyond the fault limit
    ready_low = '{1, 1};
    stall_limit = 20000;
    wait_cycles(3000);
    ready_low = '{0, 0};
    `BENCH_WAIT(beats_out > 600)

    // a decoder stopped in the middle of a block
    `BENCH_WAIT(dec_busy[1] && dec_beat[1] > 40)
    dec_hold[1] = 1;
    wait_cycles(2500);
    dec_hold[1] = 0;
    wait_done("backpressure");
    ahb_read(REG_STATUS, status);
    if (status[1] || irq)
      fail("backpressure or a stalled decoder raised ORDER_FAULT");
  endtask

  task automatic test_skew();
    config_t c;
    int cfg;
    int unsigned status;

    // column 7 from decoders 0 and 2, column 8 from decoders 1 and 3, across the wrap hop;
    // all eight slots take part, so every one of them gets a drawn value in each colour word
    c = grid_config(1, 0, 1, 2, 2, 64, 256, 128, 512);
    c = random_colour(c);
    c.blend = 1;
    c.fault_limit = 200;
    c.irq_enable = 1;
    cfg = add_config(c);
    commit_config(cfg);
    ready_pct = '{80, 90};
    dec_pause_pct = '{10, 20, 5, 15};
    dec_start = '{cycle + 1500, cycle + 10, cycle + 2600, cycle + 700};
    for (int i = 0; i < 2; i++)
      void'(new_image(cfg, 0));
    wait_done("skewed decoders");
    ahb_read(REG_STATUS, status);
    if (status[1] || irq)
      fail("late decoders raised ORDER_FAULT");
  endtask

  task automatic test_stall();
    config_t c;
    int cfg;
    c = grid_config(0, 0, 1, 2, 2, 64, 64, 128, 128);
    c.fault_limit = 150;
    c.irq_enable = 1;
    cfg = add_config(c);
    commit_config(cfg);

    // decoder 3 holds its tile of image 0 while the others go on to images 1 and 2
    dec_hold[3] = 1;
    for (int i = 0; i < 4; i++)
      void'(new_image(cfg, 0));
    `BENCH_WAIT(dec_busy[0] && dec_job[0].image == 2 && dec_busy[1] && dec_job[1].image == 2)
    wait_cycles(3000);
    if (image_seen[2])
      fail("image 2 emitted pixels while image 0 was open");
    dec_hold[3] = 0;
    wait_done("decoder stalled across three images");
  endtask

  task automatic test_order();
    config_t c;
    int cfg;
    int unsigned status;
    longint start;

    // image 1 comes out of its output raster order while image 0 still fills
    // the slots; the fault waits until the slots have drained
    c = grid_config(0, 0, 0, 1, 1, 128, 64, 128, 64);
    c.fault_limit = 300;
    c.irq_enable = 1;
    cfg = add_config(c);
    commit_config(cfg);
    ready_low = '{1, 1};
    dec_swap_order[1] = 1;
    void'(new_image(cfg, 0));
    void'(new_image(cfg, 0));
    wait_cycles(1500);
    ready_low = '{0, 0};
    irq_allowed = 1;
    start = cycle;
    while (!irq && cycle - start < 20000)
      fabric_cycle();
    if (!irq)
      fail("out-of-order delivery raised no interrupt");
    ahb_read(REG_STATUS, status);
    if (!status[1])
      fail("ORDER_FAULT not set after out-of-order delivery");

    // the status bit holds under a masked interrupt and clears on a write of one
    ahb_write(REG_IRQ_ENABLE, 0);
    repeat (2)
      fabric_cycle();
    if (irq)
      fail("irq stays high with IRQ_ENABLE clear");
    ahb_read(REG_STATUS, status);
    if (!status[1])
      fail("ORDER_FAULT lost when the interrupt was masked");
    ahb_write(REG_IRQ_ENABLE, 1);
    repeat (2)
      fabric_cycle();
    if (!irq)
      fail("irq not raised again by IRQ_ENABLE");
    ahb_write(REG_STATUS, 2);
    ahb_read(REG_STATUS, status);
    if (status[1])
      fail("ORDER_FAULT not cleared by a write of one");
    repeat (2)
      fabric_cycle();
    if (irq)
      fail("irq stays high after ORDER_FAULT was cleared");
    ahb_write(REG_IRQ_ENABLE, 0);
    irq_allowed = 0;

    // image 2 keeps the slots busy, then image 1's block waits alone again and the
    // fault is set a second time
    void'(new_image(cfg, 0));
    `BENCH_WAIT(image_out_left[2] == 0)
    start = cycle;
    do
      ahb_read(REG_STATUS, status);
    while (!status[1] && cycle - start < 4000);
    if (!status[1])
      fail("a second order fault after ORDER_FAULT was cleared did not set it");
    ahb_write(REG_STATUS, 2);

    // only a core reset frees the engine
    if (image_out_left[0] != 0 || image_out_left[2] != 0)
      fail("images 0 and 2 did not drain before the order fault");
    dec_swap_order[1] = 0;
    core_reset(12, 300);
    core_reset_bookkeeping();
    ahb_write(REG_STATUS, 2);
    ahb_write(REG_IRQ_ENABLE, 1);
    void'(new_image(cfg, 0));
    wait_done("after the order fault");
    ahb_write(REG_STATUS, 2);

    // a late decoder holds a block of another tile, which is no fault
    c = grid_config(0, 0, 1, 2, 1, 64, 64, 128, 64);
    c.fault_limit = 300;
    c.irq_enable = 1;
    cfg = add_config(c);
    commit_config(cfg);
    tile_rr = 0;
    dec_start[0] = cycle + 1500;
    void'(new_image(cfg, 0));
    wait_done("late decoder");
    ahb_read(REG_STATUS, status);
    if (status[1] || irq)
      fail("a late decoder raised ORDER_FAULT");
  endtask

  task automatic test_landing();
    config_t c;
    int cfg;
    longint start;
    longint held_beats;

    // one column of eight blocks for each slot, decoders at full rate
    c = grid_config(1, 0, 1, 2, 2, 256, 128, 512, 256);
    cfg = add_config(c);
    commit_config(cfg);

    // both outputs held until no decoder beat has moved for 300 cycles
    ready_low = '{1, 1};
    stall_limit = 20000;
    void'(new_image(cfg, 0));
    start = cycle;
    `BENCH_WAIT(cycle - last_progress >= 300)
    held_beats = dec_beats[0] + dec_beats[1] + dec_beats[2] + dec_beats[3];
    $display("outputs held: decoders stopped %0d cycles in, after %0d beats (%0d blocks and %0d beats)",
             last_progress - start, held_beats, held_beats / BLOCK_BEATS, held_beats % BLOCK_BEATS);

    // two blocks for each slot, one for each bank, and no more
    if (held_beats / BLOCK_BEATS != 16)
      fail($sformatf("%0d whole blocks taken with both outputs held, expected 16", held_beats / BLOCK_BEATS));

    // released into short stalls
    ready_low = '{0, 0};
    ready_bursts = 1;
    wait_done("stalls of 1 to 5 cycles");
    ready_bursts = 0;
    $display("stalls of 1 to 5 cycles on rgba0: %0d %0d %0d %0d %0d, on rgba1: %0d %0d %0d %0d %0d",
             burst_lengths[0][1], burst_lengths[0][2], burst_lengths[0][3], burst_lengths[0][4],
             burst_lengths[0][5], burst_lengths[1][1], burst_lengths[1][2], burst_lengths[1][3],
             burst_lengths[1][4], burst_lengths[1][5]);
    for (int p = 0; p < 2; p++)
      for (int length = 1; length <= 5; length++)
        if (burst_lengths[p][length] == 0)
          fail($sformatf("rgba%0d had no stall of %0d cycles", p, length));
  endtask

  task automatic test_hop_rate();
    int cfg;
    int n;
    string column;

    // one tile of eight blocks in a row, so each decoder sends one block to each slot in turn.
    // in the first pass the decoder waits after each block until its pixels are out, so that
    // one slot alone is busy while its output rate is measured
    cfg = add_config(grid_config(0, 0, 1, 1, 1, 512, 32, 512, 32));
    commit_config(cfg);
    hop_measuring = 1;
    for (int d = 0; d < 4; d++) begin
      hold_between_blocks = (d == 0);
      tile_rr = d;
      n = new_image(cfg, 0);
      for (int col = 0; col < 8 && hold_between_blocks; col++) begin
        `BENCH_WAIT(dec_hold[d])
        `BENCH_WAIT(block_state[n][col] == 2)
        dec_hold[d] = 0;
      end
      wait_done($sformatf("dec%0d to every slot", d));
    end
    hop_measuring = 0;
    hold_between_blocks = 0;

    $display("hop_rate bounds: %0d cycles from the fourth beat of a block to its last at the decoder port, %0d pixels per cycle at the output",
             HOP_LOAD_CYCLES, LANES);
    for (int s = 0; s < 8; s++) begin
      column = $sformatf("column %0d %s", s < 4 ? s : 7 - s, s < 4 ? "north" : "south");
      if (hop_blocks[s] != 4 || hop_output_pixels[s] == 0) begin
        fail($sformatf("slot %0d (%s): %0d blocks measured at the decoders, expected 4", s, column, hop_blocks[s]));
        continue;
      end
      $display("slot %0d (%s): fourth to last beat %0d to %0d cycles, first to last %0d to %0d; rgba%0d %0.3f pixels per cycle; last input beat to first output beat %0d to %0d cycles",
               s, column, hop_after_release_min[s], hop_after_release_max[s], hop_span_min[s], hop_span_max[s],
               s / 4, real'(hop_output_pixels[s]) / real'(hop_output_cycles_max[s]), hop_latency_min[s],
               hop_latency_max[s]);
    end
  endtask

  // while the outputs are held and no slot is near the end of a block, no bank frees. every beat
  // past the third of a block then needs a bank that was free when the hold began, and each decoder
  // may also hold the first three beats of one more block
  function automatic longint hold_allowance();
    int open [8];
    int slot;
    longint allowance;
    allowance = PRE_RELEASE_BEATS * 4;
    for (int s = 0; s < 8; s++)
      open[s] = 0;
    for (int n = image_oldest; n < image_count; n++)
      if (!image_dead[n])
        for (int b = 0; b < out_rows(configs[image_cfg[n]]) * 64; b++)
          if (block_loaded[n][b] && block_state[n][b] != 2)
            open[b % 8]++;
    for (int d = 0; d < 4; d++)
      if (dec_busy[d] && dec_beat[d] > PRE_RELEASE_BEATS) begin
        slot = decoder_block_index(d) % 8;
        open[slot]++;
        allowance += BLOCK_BEATS - dec_beat[d];
      end
    for (int s = 0; s < 8; s++) begin
      if (open[s] > BANKS)
        fail($sformatf("slot %0d has %0d blocks past their third beat and not yet out, more than its %0d banks", s,
                       open[s], BANKS));
      else
        allowance += (BANKS - open[s]) * BLOCK_BEATS;
    end
    return allowance;
  endfunction

  function automatic longint decoder_beats_total();
    return dec_beats[0] + dec_beats[1] + dec_beats[2] + dec_beats[3];
  endfunction

  task automatic hold_outputs(string what);
    longint start;
    longint allowance;
    longint beats_at_start;
    longint taken;
    allowance = hold_allowance();
    beats_at_start = decoder_beats_total();
    start = cycle;
    ready_low = '{1, 1};
    `BENCH_WAIT(cycle - last_progress >= 2 * HOP_LOAD_CYCLES)
    taken = decoder_beats_total() - beats_at_start;
    $display("%s: decoders stopped %0d cycles in, %0d beats taken against an allowance of %0d", what,
             last_decoder_beat > start ? last_decoder_beat - start : 0, taken, allowance);
    if (taken > allowance)
      fail($sformatf("%s: decoders took %0d beats, over the %0d that the free banks and the beats before a release allow",
                     what, taken, allowance));
    void'(hold_allowance());
    for (int d = 0; d < 4; d++)
      if (dec_busy[d] && dec_beat[d] != PRE_RELEASE_BEATS)
        fail($sformatf("%s: dec%0d stopped at beat %0d of a block, expected %0d, the beats taken before a release",
                       what, d, dec_beat[d], PRE_RELEASE_BEATS));
  endtask

  function automatic bit slots_in_mid_block();
    // bad input: the hold starts as a slot sends the last beat of a block, so a bank frees
    if (inject == "late_hold") begin
      for (int s = 0; s < 8; s++)
        if (slot_active[s] && slot_beats[s] - slot_beat[s] <= 1)
          return 1;
      return 0;
    end

    for (int s = 0; s < 8; s++)
      if (!slot_active[s] || slot_beat[s] < 16 || slot_beats[s] - slot_beat[s] < 32)
        return 0;
    for (int d = 0; d < 4; d++)
      if (dec_busy[d] && dec_beat[d] > PRE_RELEASE_BEATS && dec_beat[d] < BLOCK_BEATS - 32)
        return 1;
    return 0;
  endfunction

  task automatic test_hop_stall();
    int cfg;
    longint start;
    longint beats_before;
    string rates;

    // a column of eight blocks for each slot, decoders at full rate
    cfg = add_config(grid_config(1, 0, 1, 2, 2, 256, 128, 512, 256));
    commit_config(cfg);
    stall_limit = 20000;
    for (int s = 0; s < 8; s++)
      slot_beats_seen[s] = 0;
    for (int p = 0; p < 2; p++)
      for (int length = 0; length <= 5; length++)
        burst_lengths[p][length] = 0;

    // both outputs held from the start, so every slot fills both banks
    ready_low = '{1, 1};
    void'(new_image(cfg, 0));
    hold_outputs("outputs held from the start");

    // every slot sends at full rate, then both outputs stop in mid-block while decoders load;
    // the hold starts at least 32 beats before the end of every slot's block, so no bank can
    // free while the spine's stages fill
    ready_low = '{0, 0};
    start = cycle;
    beats_before = beats_out;
    `BENCH_WAIT(slots_in_mid_block())
    rates = "";
    for (int s = 0; s < 8; s++)
      rates = {rates, $sformatf(" %0.3f", 8.0 * real'(slot_beats_seen[s]) / real'(cycle - slot_first_seen[s] + 1))};
    $display("before the second hold: %0d beats on both outputs in %0d cycles, pixels per cycle of slots 0 to 7:%s",
             beats_out - beats_before, cycle - start, rates);
    inject_pending = (inject == "drop_beat" || inject == "decoder_stop");
    hold_outputs("outputs held in mid-block");
    dec_hold = '{0, 0, 0, 0};

    // released into short stalls
    ready_low = '{0, inject == "ready_low"};
    ready_bursts = 1;
    wait_done("hop_stall");
    ready_bursts = 0;
    $display("stalls of 1 to 5 cycles on rgba0: %0d %0d %0d %0d %0d, on rgba1: %0d %0d %0d %0d %0d",
             burst_lengths[0][1], burst_lengths[0][2], burst_lengths[0][3], burst_lengths[0][4],
             burst_lengths[0][5], burst_lengths[1][1], burst_lengths[1][2], burst_lengths[1][3],
             burst_lengths[1][4], burst_lengths[1][5]);
    for (int p = 0; p < 2; p++)
      for (int length = 1; length <= 5; length++)
        if (burst_lengths[p][length] == 0)
          fail($sformatf("rgba%0d had no stall of %0d cycles", p, length));
  endtask

  task automatic test_reset_mid();
    config_t c;
    int cfg_a;
    int cfg_b;
    longint base;
    int unsigned data;

    c = grid_config(1, 0, 1, 2, 2, 64, 128, 128, 256);
    cfg_a = add_config(c);
    c = random_colour(c);
    c.blend = 1;
    cfg_b = add_config(c);

    // core reset alone: traffic restarts at image 0 with the committed configuration
    commit_config(cfg_a);
    for (int i = 0; i < 3; i++)
      void'(new_image(cfg_a, 0));
    `BENCH_WAIT(beats_out > 700)
    program_config(configs[cfg_b]);
    `BENCH_WAIT(streaming())
    core_reset(20, 500);
    ahb_expect(REG_STATUS, 0, "first access after the core reset");
    ahb_expect(REG_BACKGROUND, reg_value(configs[cfg_b], REG_BACKGROUND), "fabric registers across a core reset");
    core_reset_bookkeeping();
    for (int i = 0; i < 2; i++)
      void'(new_image(cfg_a, 0));
    wait_done("after a core reset");

    // fabric reset alone: traffic goes on, registers return to reset values
    base = beats_out;
    for (int i = 0; i < 3; i++)
      void'(new_image(cfg_a, 0));
    `BENCH_WAIT(beats_out > base + 500)
    fabric_reset_begin();
    fabric_reset_end(3);
    ahb_write(REG_BACKGROUND, 32'h00AB_CDEF);
    ahb_expect(REG_BACKGROUND, 32'h00AB_CDEF, "write in the first cycle after the fabric reset");
    ahb_expect(REG_CTRL, 0, "fabric reset");
    `BENCH_WAIT(beats_out > base + 1500)
    fabric_reset_begin();
    fabric_reset_end(3);
    ahb_read(REG_ID, data);
    if (data != ID_VALUE)
      fail($sformatf("read in the first cycle after the fabric reset gave %08h", data));
    reset_values_check("fabric reset in mid-traffic");
    wait_done("after a fabric reset");

    // a COMMIT while the core is held in reset: the core must fetch that commit rather than
    // the snapshot before it, and a block already offered must wait for it
    c = grid_config(0, 0, 0, 1, 1, 16, 16, 16, 16);
    cfg_a = add_config(c);
    c.blend = 1;
    c.bg_r = 250;
    c.bg_g = 5;
    c.bg_b = 130;
    cfg_b = add_config(c);
    commit_config(cfg_a);
    ahb_write(REG_CTRL, reg_value(configs[cfg_b], REG_CTRL));
    ahb_write(REG_BACKGROUND, reg_value(configs[cfg_b], REG_BACKGROUND));
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    repeat (24)
      fabric_cycle();
    core_reset_bookkeeping();
    ahb_write(REG_COMMIT, 1);
    void'(new_image(cfg_b, 0));
    repeat (4)
      fabric_cycle();
    core_rst_n = 1'b1;
    wait_commit_clear("commit inside a core reset");
    wait_done("commit inside a core reset");
  endtask

  task automatic test_tags();
    int rows_cfg;
    int tiny_cfg;
    int wide_cfg;

    // three decoders on three block rows, so slot 3 still holds the blocks of rows 0 and 1
    // when the seam for row 2 arrives and its seam store fills a third entry
    rows_cfg = add_config(grid_config(0, 0, 0, 1, 3, 256, 32, 256, 96));
    tiny_cfg = add_config(grid_config(0, 0, 0, 1, 1, 16, 16, 16, 16));
    run_images(rows_cfg, 1, 0, "three rows from three decoders");
    run_images(tiny_cfg, 3, 0, "images 1 to 3");

    // image 4, whose low two bits are those of image 0, so each seam has the tag of a seam of the first image
    run_images(rows_cfg, 1, 0, "image 4, low bits of image 0");

    // image 5, an odd number, has 46 block columns. column 45 is a tile of its own, so its
    // block is offered at once and waits until block (0,44) is complete. a core reset
    // ends the image once that wait has been seen
    wide_cfg = add_config(grid_config(0, 0, 1, 4, 1, 960, 32, 2896, 32));
    commit_config(wide_cfg);
    tile_rr = 0;
    void'(new_image(wide_cfg, 0));
    `BENCH_WAIT(dec_busy[3] && dec_beat[3] >= 3)
    wait_cycles(400);
    core_reset(12, 300);
    core_reset_bookkeeping();
  endtask

  // one small image with two acceptable configurations when a commit may have been lost
  task automatic tiny_image(int cfg, int alt, string what);
    int n;
    n = new_image(cfg, 0);
    image_alt[n] = alt;
    wait_done(what);
  endtask

  task automatic test_reset_min();
    config_t c;
    int cfg_x;
    int cfg_y;
    int cfg_r;
    int unsigned data;
    longint threshold;
    int crossing;

    // random traffic first
    c = grid_config(random_range(0, 3), random_range(0, 1), 1, 2, 2, 64, 64, random_range(33, 64) * 2,
                    random_range(33, 64) * 2);
    c = random_colour(c);
    cfg_r = add_config(c);
    commit_config(cfg_r);
    ready_pct = '{70, 85};
    dec_pause_pct = '{10, 0, 20, 5};
    for (int i = 0; i < 3; i++)
      void'(new_image(cfg_r, 0));
    threshold = random_range(100, 900);
    `BENCH_WAIT(beats_out > threshold)

    // core reset alone at its minimum length, a beat offered as it ends
    `BENCH_WAIT(streaming())
    core_reset(4, random_range(1, 880));
    ahb_expect(REG_CTRL, reg_value(configs[cfg_r], REG_CTRL), "first access after the core reset");
    core_reset_bookkeeping();
    void'(new_image(cfg_r, 0));
    void'(new_image(cfg_r, 0));
    threshold = beats_out + random_range(100, 500);
    `BENCH_WAIT(beats_out > threshold)

    // fabric reset alone at its minimum length
    fabric_reset_begin();
    fabric_reset_end(2);
    ahb_read(REG_ID, data);
    if (data != ID_VALUE)
      fail($sformatf("read in the first cycle after the fabric reset gave %08h", data));
    wait_done("after a minimum fabric reset");

    // both at once, then a fresh commit
    void'(new_image(cfg_r, 0));
    threshold = beats_out + random_range(50, 300);
    `BENCH_WAIT(beats_out > threshold)
    fork
      core_reset(4, random_range(1, 880));
      begin
        fabric_reset_begin();
        fabric_reset_end(2);
        ahb_write(REG_BACKGROUND, 32'h0012_3456);
      end
    join
    ahb_expect(REG_BACKGROUND, 32'h0012_3456, "write in the first cycle after both resets");
    core_reset_bookkeeping();
    ready_pct = '{100, 100};
    dec_pause_pct = '{0, 0, 0, 0};
    run_images(cfg_r, 1, 0, "after both resets");

    // a reset in each cycle of a COMMIT crossing; the two settings differ in
    // CTRL and BACKGROUND alone, so two writes switch between them
    c = grid_config(0, 0, 0, 1, 1, 16, 16, 16, 16);
    cfg_x = add_config(c);
    c.blend = 1;
    c.bg_r = 250;
    c.bg_g = 5;
    c.bg_b = 130;
    cfg_y = add_config(c);
    commit_config(cfg_x);
    ahb_write(REG_CTRL, reg_value(configs[cfg_y], REG_CTRL));
    ahb_write(REG_BACKGROUND, reg_value(configs[cfg_y], REG_BACKGROUND));
    ahb_write(REG_COMMIT, 1);
    crossing = 0;
    do begin
      ahb_read(REG_STATUS, data);
      crossing += 2;
    end while (data[0] && crossing < 1000);
    $display("a COMMIT on an idle engine clears COMMIT_PENDING within %0d fabric cycles", crossing);
    tiny_image(cfg_y, -1, "after a measured commit");

    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset <= (kind == 0 ? crossing * 3 : crossing + 1); offset++) begin
        if (kind == 0) begin
          ahb_write(REG_CTRL, reg_value(configs[cfg_x], REG_CTRL));
          ahb_write(REG_BACKGROUND, reg_value(configs[cfg_x], REG_BACKGROUND));
          ahb_write(REG_COMMIT, 1);
          wait_commit_clear("commit between sweeps");
        end else begin
          commit_config(cfg_x);
        end
        ahb_write(REG_CTRL, reg_value(configs[cfg_y], REG_CTRL));
        ahb_write(REG_BACKGROUND, reg_value(configs[cfg_y], REG_BACKGROUND));
        ahb_write(REG_COMMIT, 1);
        if (kind == 0) begin
          // core reset alone, swept in core cycles: the core fetches the committed snapshot
          repeat (offset)
            @(posedge core_clk);
          core_reset(4, random_range(1, 880));
          ahb_read(REG_STATUS, data);
          if (data[1])
            fail($sformatf("STATUS %08h in the first cycle after a core reset", data));
          core_reset_bookkeeping();
          wait_commit_clear("core reset in a commit crossing");
                tiny_image(cfg_y, -1, $sformatf("core reset %0d cycles into a commit", offset));
        end else begin
          // fabric reset alone or with the core, swept in fabric cycles
          repeat (offset)
            fabric_cycle();
          fork
            if (kind == 2)
              core_reset(4, random_range(1, 880));
            begin
              fabric_reset_begin();
              fabric_reset_end(2);
              ahb_read(REG_STATUS, data);
            end
          join
          if (data != 0)
            fail($sformatf("STATUS %08h in the first cycle after a fabric reset", data));
          if (kind == 2) begin
            // the fabric registers are back at reset values, so software commits again
            core_reset_bookkeeping();
            commit_config(cfg_y);
            tiny_image(cfg_y, -1, $sformatf("both resets %0d cycles into a commit", offset));
          end else begin
            // the commit either completed or was abandoned, never half applied
            tiny_image(cfg_x, cfg_y, $sformatf("fabric reset %0d cycles into a commit", offset));
          end
        end
      end
  endtask

  task automatic test_registers();
    config_t d;
    config_t a;
    config_t b;
    int cfg_a;
    int cfg_b;
    int cfg_c;
    int unsigned data;
    int unsigned pattern;
    int offsets [13];
    d = default_config();
    offsets = '{REG_CTRL, REG_GRID, REG_TILE, REG_CANVAS, REG_BACKGROUND, REG_CSC_OFFSET, REG_CSC_COEF0,
                REG_CSC_COEF0 + 4, REG_CSC_COEF0 + 16, REG_CSC_COEF0 + 28, REG_CSC_COEF0 + 32, REG_FAULT_LIMIT,
                REG_IRQ_ENABLE};
    reset_values_check("reset values");

    // read and write with reserved bits
    foreach (offsets[i]) begin
      ahb_write(offsets[i], 32'hFFFF_FFFF);
      ahb_expect(offsets[i], reg_mask(offsets[i]), "all ones");
      pattern = random_next();
      ahb_write(offsets[i], pattern);
      ahb_expect(offsets[i], pattern & reg_mask(offsets[i]), "random pattern");
      ahb_write(offsets[i], 0);
      ahb_expect(offsets[i], 0, "zero");
    end

    // read-only, unmapped and reserved offsets
    ahb_write(REG_ID, 0);
    ahb_expect(REG_ID, ID_VALUE, "ID after a write");
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    ahb_expect(REG_STATUS, 0, "STATUS after writing ones");
    foreach (offsets[i])
      ahb_write(offsets[i], reg_value(d, offsets[i]));
    for (int address = 'h50; address < 'h1000; address += 'h1B4) begin
      ahb_write(address & 'hFFC, 32'hFFFF_FFFF);
      ahb_expect(address & 'hFFC, 0, "unmapped offset");
    end
    ahb_write('hFFC, 32'hFFFF_FFFF);
    ahb_expect('hFFC, 0, "last offset");
    foreach (offsets[i])
      ahb_expect(offsets[i], reg_value(d, offsets[i]), "registers after unmapped writes");

    // byte and halfword writes are ignored, reads of any size return the word
    ahb_write(REG_BACKGROUND, 32'h0011_2233);
    ahb_write(REG_BACKGROUND, 32'h00FF_FFFF, 0);
    ahb_write(REG_BACKGROUND, 32'h00FF_FFFF, 1);
    ahb_expect(REG_BACKGROUND, 32'h0011_2233, "narrow writes");
    ahb_read(REG_BACKGROUND, data, 0);
    if (data != 32'h0011_2233)
      fail($sformatf("byte read gave %08h", data));
    ahb_read(REG_BACKGROUND, data, 1);
    if (data != 32'h0011_2233)
      fail($sformatf("halfword read gave %08h", data));

    // idle transfers and a deselected slave write nothing
    ahb_address(REG_BACKGROUND, 1'b1, 2);
    ahb_htrans = 2'b00;
    fabric_cycle();
    ahb_idle();
    ahb_hwdata = 32'h0044_5566;
    fabric_cycle();
    ahb_address(REG_BACKGROUND, 1'b1, 2);
    ahb_hsel = 1'b0;
    fabric_cycle();
    ahb_idle();
    ahb_hwdata = 32'h0077_8899;
    fabric_cycle();
    ahb_expect(REG_BACKGROUND, 32'h0011_2233, "IDLE and deselected writes");

    // an address phase held by HREADY low is taken once, when HREADY is high
    ahb_address(REG_BACKGROUND, 1'b1, 2);
    ahb_hready = 1'b0;
    ahb_hwdata = 32'h00DE_AD00;
    fabric_cycle();
    ahb_hready = 1'b1;
    fabric_cycle();
    ahb_idle();
    ahb_hwdata = 32'h0012_3456;
    fabric_cycle();
    ahb_expect(REG_BACKGROUND, 32'h0012_3456, "write held by HREADY");

    // a write with the read of the same register in its data phase
    ahb_address(REG_BACKGROUND, 1'b1, 2);
    fabric_cycle();
    ahb_hwdata = 32'h0055_AA55;
    ahb_address(REG_BACKGROUND, 1'b0, 2);
    fabric_cycle();
    ahb_idle();
    #(fabric_period * 0.7);
    if (ahb_hrdata != 32'h0055_AA55)
      fail($sformatf("read right after a write gave %08h", ahb_hrdata));
    fabric_cycle();

    // two writes back to back with SEQ
    ahb_address(REG_CSC_COEF0, 1'b1, 2);
    fabric_cycle();
    ahb_hwdata = 32'h0000_0123;
    ahb_address(REG_CSC_COEF0 + 4, 1'b1, 2);
    ahb_htrans = 2'b11;
    fabric_cycle();
    ahb_idle();
    ahb_hwdata = 32'h0000_0456;
    fabric_cycle();
    ahb_expect(REG_CSC_COEF0, 32'h0000_0123, "first of two pipelined writes");
    ahb_expect(REG_CSC_COEF0 + 4, 32'h0000_0456, "second of two pipelined writes");

    // COMMIT is held while images are in flight, and a second COMMIT is ignored
    a = grid_config(0, 0, 1, 2, 1, 64, 64, 128, 64);
    cfg_a = add_config(a);
    b = a;
    b.bg_r = 255;
    b.bg_g = 0;
    b.bg_b = 77;
    cfg_b = add_config(b);
    a.bg_r = 1;
    a.bg_g = 2;
    a.bg_b = 3;
    cfg_c = add_config(a);
    commit_config(cfg_a);
    ready_low = '{1, 1};
    void'(new_image(cfg_a, 0));
    void'(new_image(cfg_a, 0));
    `BENCH_WAIT(dec_beats[0] + dec_beats[1] + dec_beats[2] + dec_beats[3] > 2 * BLOCK_BEATS)
    program_config(configs[cfg_b]);
    ahb_write(REG_COMMIT, 1);

    // the decoders of the next image start while the commit is held
    repeat (20)
      fabric_cycle();
    void'(new_image(cfg_b, 0));
    for (int i = 0; i < 20; i++) begin
      ahb_read(REG_STATUS, data);
      if (data[0] != 1'b1)
        fail("COMMIT_PENDING cleared while images are in flight");
    end
    program_config(configs[cfg_c]);
    ahb_write(REG_COMMIT, 1);
    ready_low = '{0, 0};
    wait_commit_clear("commit held while busy");
    wait_done("images around the held commit");
    tiny_image(cfg_b, -1, "image after the held commit");
    ahb_write(REG_COMMIT, 1);
    wait_commit_clear("third commit");
    tiny_image(cfg_c, -1, "image after the third commit");
  endtask

  // a tile held back until the bench lets it go
  localparam longint HELD = 64'h7FFF_FFFF_FFFF_FFFF;

  // every block goes to slot 0, and image numbers four apart share their low two bits, which
  // is all that the slots and the outputs see
  task automatic test_alias_rows();
    int cfg;
    int n [8];
    longint base;
    longint waited;
    cfg = add_config(grid_config(0, 0, 0, 1, 2, 64, 64, 64, 128));
    commit_config(cfg);
    stall_limit = 20000;
    for (int i = 0; i < 8; i++)
      n[i] = add_image(cfg, 0);

    // decoder 0 goes on to image 4 while decoder 1 brings image 0's lower tile late, and
    // decoder 3 holds image 2's lower tile until decoder 2 offers image 6
    base = cycle;
    queue_tile(0, n[0], 0, 0, 0);
    queue_tile(0, n[4], 0, 0, 0);
    queue_tile(0, n[5], 0, 0, 0);
    queue_tile(1, n[0], 1, 0, base + 4000);
    queue_tile(1, n[4], 1, 0, 0);
    queue_tile(1, n[5], 1, 0, 0);
    foreach (n[i])
      if (i != 0 && i != 4 && i != 5) begin
        queue_tile(2, n[i], 0, 0, 0);
        queue_tile(3, n[i], 1, 0, i == 2 ? HELD : 0);
      end

    // image 4's first block stops at its fourth beat while image 0 is open
    `BENCH_WAIT(dec_busy[0] && dec_job[0].image == n[4] && dec_beat[0] == PRE_RELEASE_BEATS)
    if (image_in_left[n[0]] == 0)
      fail("decoder 0 reached image 4 only after image 0 was loaded, so no block of image 4 met an open image 0");
    waited = cycle;

    // image 6's first block stops likewise while image 2 is open
    `BENCH_WAIT(dec_busy[2] && dec_job[2].image == n[6] && dec_beat[2] == PRE_RELEASE_BEATS)
    wait_cycles(300);
    if (dec_beat[2] != PRE_RELEASE_BEATS || image_in_left[n[2]] == 0)
      fail($sformatf("image 6's first block at beat %0d with %0d blocks of image 2 to load, expected it held at beat 3 with image 2 open",
                     dec_beat[2], image_in_left[n[2]]));
    if (dec_busy[3] || dec_jobs[3].size() == 0 || dec_jobs[3][0].image != n[2])
      fail("decoder 3 is not holding image 2's lower tile");
    else
      dec_jobs[3][0].start = 0;
    `BENCH_WAIT(dec_job[0].image != n[4] || dec_beat[0] > PRE_RELEASE_BEATS)
    $display("image 4's first block waited %0d cycles at its fourth beat, from cycle %0d", cycle - waited,
             waited - base);
    wait_done("alias_rows");
  endtask

  // decoder 0 runs four images ahead on the other tile of the column
  task automatic test_alias_tiles();
    int cfg;
    int n [5];
    longint base;
    cfg = add_config(grid_config(0, 0, 1, 1, 2, 64, 64, 64, 128));
    commit_config(cfg);
    stall_limit = 20000;
    for (int i = 0; i < 5; i++)
      n[i] = add_image(cfg, 0);
    base = cycle;
    queue_tile(0, n[0], 0, 0, 0);
    queue_tile(0, n[4], 1, 0, 0);
    queue_tile(1, n[0], 1, 0, base + 4000);
    for (int i = 1; i < 4; i++) begin
      queue_tile(2, n[i], 0, 0, 0);
      queue_tile(3, n[i], 1, 0, 0);
    end
    queue_tile(2, n[4], 0, 0, 0);

    // image 4's lower tile is offered while image 0 is open and its lower tile missing
    `BENCH_WAIT(dec_busy[0] && dec_job[0].image == n[4] && dec_beat[0] == PRE_RELEASE_BEATS)
    if (image_in_left[n[0]] == 0)
      fail("decoder 0 reached image 4 only after image 0 was loaded, so no block of image 4 met an open image 0");
    wait_done("alias_tiles");
  endtask


  // true once a block of image n inside the canvas has passed its fourth beat
  function automatic bit image_released(int n);
    config_t c;
    c = configs[image_cfg[n]];
    for (int d = 0; d < 4; d++)
      if (dec_busy[d] && dec_job[d].image == n && dec_beat[d] > PRE_RELEASE_BEATS
          && block_inside(c, dec_job[d].tr, dec_job[d].tc, dec_br[d], dec_bc[d]))
        return 1;
    return image_in_left[n] != out_rows(c) * out_cols(c);
  endfunction

  // a block of image 0 in slot 4 still sends pixels (rgba1 held) when image 4 could
  // release its block (0,3) into slot 3, whose seam for block (0,4) carries the same
  // low two bits as image 0's seam still held in slot 4's store
  task automatic test_seam_alias();
    int cfg;
    int n [5];
    cfg = add_config(grid_config(0, 0, 0, 2, 1, 256, 32, 320, 32));
    commit_config(cfg);
    stall_limit = 20000;
    for (int i = 0; i < 5; i++)
      n[i] = add_image(cfg, 0);
    queue_tile(0, n[0], 0, 0, 0);
    queue_tile(0, n[4], 0, 0, 0);
    queue_tile(1, n[0], 0, 1, HELD);
    queue_tile(1, n[4], 0, 1, 0);
    for (int i = 1; i < 4; i++) begin
      queue_tile(2, n[i], 0, 0, 0);
      queue_tile(3, n[i], 0, 1, 0);
    end
    `BENCH_WAIT(image_out_left[n[1]] == 0)
    $display("image 1 out at cycle %0d; rgba1 held low, image 0's right tile let go", cycle);
    ready_low[1] = 1;
    dec_jobs[1][0].start = 0;
    `BENCH_WAIT(image_in_left[n[2]] == 0)
    begin
      longint held;
      held = cycle;
      while (!block_loaded[n[4]][3] && cycle - held < 6000) begin
        if (image_released(n[4]) && image_out_left[n[0]] != 0) begin
          fail($sformatf("image %0d (number %0d) opened while slot 4 still held a block of image %0d (number %0d)",
                         n[4], image_tag[n[4]], n[0], image_tag[n[0]]));
          break;
        end
        @(posedge core_clk);
      end
    end
    if (block_loaded[n[4]][3] && image_out_left[n[0]] != 0)
      fail("image 4's block (0,3) loaded while a block of image 0 was still in a slot");
    $display("image 4 block (0,3) %s at cycle %0d with %0d pixels of image 0 still to leave",
             block_loaded[n[4]][3] ? "loaded" : "held", cycle, image_out_left[n[0]]);
    wait_cycles(200);
    ready_low[1] = 0;
    wait_done("seam_alias");
  endtask

  // numbers 4 and 8 share the low two bits 0. after a core reset and one block in slot 2,
  // image 4's block (0,2) takes slot 2's first entry and stays there (rgba0 held) while the
  // blocks of image 4 in slots 0 and 1 have left, so only that entry keeps image 8 waiting
  task automatic test_entry_alias();
    int pad_cfg;
    int cfg;
    int n [5];
    pad_cfg = add_config(grid_config(0, 0, 0, 1, 1, 16, 16, 16, 16));
    cfg = add_config(grid_config(0, 0, 0, 2, 1, 128, 32, 192, 32));
    core_reset(12, 300);
    core_reset_bookkeeping();
    run_images(cfg, 1, 0, "image 0, one block in slot 2");
    run_images(pad_cfg, 3, 0, "images 1 to 3");
    commit_config(cfg);
    stall_limit = 20000;
    for (int i = 0; i < 5; i++)
      n[i] = add_image(cfg, 0);

    // image 7 is offered only by its right tile, so it opens without taking slot 0
    queue_tile(0, n[0], 0, 0, 0);
    queue_tile(0, n[4], 0, 0, 0);
    queue_tile(1, n[0], 0, 1, HELD);
    queue_tile(1, n[4], 0, 1, 0);
    for (int i = 1; i < 4; i++) begin
      queue_tile(2, n[i], 0, 0, i == 3 ? HELD : 0);
      queue_tile(3, n[i], 0, 1, 0);
    end
    `BENCH_WAIT(image_out_left[n[1]] == 0)
    dec_jobs[1][0].start = 0;
    `BENCH_WAIT(block_state[n[0]][1] == 2)
    ready_low[0] = 1;
    if (image_out_left[n[0]] != 1)
      fail("image 4's block (0,2) left before rgba0 was held");
    `BENCH_WAIT(image_in_left[n[2]] == 0)
    begin
      longint held;
      held = cycle;
      while (cycle - held < 3000) begin
        if (image_released(n[4]) && image_out_left[n[0]] != 0) begin
          fail($sformatf("image %0d (number %0d) opened while slot 2 still held a block of image %0d (number %0d)",
                         n[4], image_tag[n[4]], n[0], image_tag[n[0]]));
          break;
        end
        @(posedge core_clk);
      end
    end
    $display("image 8 %s at cycle %0d with %0d blocks of image 4 still to leave",
             image_released(n[4]) ? "released" : "held", cycle, image_out_left[n[0]]);
    ready_low[0] = 0;
    dec_jobs[2][0].start = 0;
    wait_done("entry_alias");
  endtask

  // two tiles side by side, four blocks wide each. decoder 2 offers image 4's block (0,4)
  // from the start, while image 0's right tile comes late on decoder 1, so image 0's edge
  // block (0,3) waits beside a block whose number has the same low two bits as its own.
  // the edge block must wait for image 0's (0,4) from decoder 1
  task automatic test_edge_alias();
    int cfg;
    int n [5];
    longint base;
    longint held;
    cfg = add_config(grid_config(0, 0, 0, 2, 1, 256, 64, 512, 64));
    commit_config(cfg);
    stall_limit = 20000;
    for (int i = 0; i < 5; i++)
      n[i] = add_image(cfg, 0);
    base = cycle;
    queue_tile(0, n[0], 0, 0, 0);
    queue_tile(0, n[2], 0, 1, 0);
    queue_tile(0, n[3], 0, 1, 0);
    queue_tile(1, n[0], 0, 1, base + 4000);
    queue_tile(1, n[1], 0, 1, 0);
    queue_tile(2, n[4], 0, 1, 0);
    for (int i = 1; i < 5; i++)
      queue_tile(3, n[i], 0, 0, 0);

    // image 0's edge block at its fourth beat, image 4's (0,4) offered, image 0's (0,4) not yet
    `BENCH_WAIT(dec_busy[0] && dec_job[0].image == n[0] && decoder_block_index(0) == 3
                && dec_beat[0] == PRE_RELEASE_BEATS)
    if (!dec_busy[2] || dec_job[2].image != n[4] || decoder_block_index(2) != 4 || dec_beat[2] != PRE_RELEASE_BEATS)
      fail("image 0's edge block (0,3) reached its fourth beat without image 4's block (0,4) waiting on decoder 2");
    if (dec_busy[1])
      fail("image 0's right tile started before image 0's edge block (0,3) reached its fourth beat");
    held = cycle;
    while (!dec_busy[1] && !stopped) begin
      if (dec_job[0].image != n[0] || decoder_block_index(0) != 3 || dec_beat[0] != PRE_RELEASE_BEATS) begin
        fail($sformatf("image 0's edge block (0,3) released %0d cycles after its fourth beat was offered, before decoder 1 offered image 0's block (0,4)",
                       cycle - held));
        break;
      end
      @(posedge core_clk);
    end
    $display("image 0's edge block (0,3) held %0d cycles beside image 4's block (0,4), until cycle %0d", cycle - held,
             cycle - base);
    wait_done("edge_alias");
  endtask

  // one-block images, with image 0 late and image 4 offered first from the fourth decoder
  task automatic test_open_order();
    int cfg;
    int n [5];
    longint base;
    cfg = add_config(grid_config(0, 0, 1, 1, 1, 64, 32, 64, 32));
    commit_config(cfg);
    for (int i = 0; i < 5; i++)
      n[i] = add_image(cfg, 0);
    base = cycle;
    queue_tile(0, n[0], 0, 0, base + 2000);
    queue_tile(1, n[1], 0, 0, 0);
    queue_tile(2, n[2], 0, 0, 0);
    queue_tile(2, n[3], 0, 0, 0);
    queue_tile(3, n[4], 0, 0, 0);

    // images 1 and 4 wait at their fourth beat until image 0 is offered
    wait_cycles(1900);
    if (dec_beat[1] != PRE_RELEASE_BEATS || dec_beat[3] != PRE_RELEASE_BEATS || dec_busy[0])
      fail($sformatf("before image 0 starts: image 1 at beat %0d and image 4 at beat %0d, expected both held at beat 3",
                     dec_beat[1], dec_beat[3]));
    wait_done("open_order");
  endtask

  // one block inside the canvas and fifteen outside it, so each image closes while its
  // decoder still sends blocks of it
  task automatic test_late_outside();
    config_t c;
    int cfg;
    int next_cfg;
    int n [4];
    int unsigned status;
    int fabric_cycles;
    longint base;
    c = grid_config(0, 0, 0, 1, 1, 256, 128, 24, 18);
    cfg = add_config(c);
    c.rotate = 2;
    c.mirror = 1;
    c.blend = 1;
    c.bg_r = 17;
    c.bg_g = 230;
    c.bg_b = 96;
    next_cfg = add_config(c);
    commit_config(cfg);
    base = cycle;
    for (int i = 0; i < 4; i++) begin
      n[i] = add_image(cfg, 0);
      queue_tile(i, n[i], 0, 0, 0);
    end
    `BENCH_WAIT(image_in_left[n[3]] == 0)
    if (!dec_busy[0] || dec_job[0].image != n[0])
      fail("image 3's block loaded only after decoder 0 had finished image 0");
    $display("image 3's block loaded at cycle %0d with decoder 0 at block %0d of image 0", cycle - base,
             dec_block[0]);
    wait_done("late_outside");
    $display("the decoders delivered their 64 blocks in %0d cycles", last_decoder_beat - base + 1);

    // a commit with every image closed and the slots idle
    ahb_write(REG_CTRL, reg_value(configs[next_cfg], REG_CTRL));
    ahb_write(REG_BACKGROUND, reg_value(configs[next_cfg], REG_BACKGROUND));
    ahb_write(REG_COMMIT, 1);
    fabric_cycles = 0;
    do begin
      ahb_read(REG_STATUS, status);
      fabric_cycles += 2;
    end while (status[0] && fabric_cycles < COMMIT_BOUND);
    if (status[0]) begin
      fail($sformatf("COMMIT_PENDING still 1 %0d fabric cycles after a COMMIT with no image open and the slots idle",
                     fabric_cycles));
      return;
    end
    $display("COMMIT_PENDING cleared within %0d fabric cycles", fabric_cycles);
    void'(new_image(next_cfg, 0));
    wait_done("image after the commit");
  endtask

  // true once the decoder of block (0,0) of image n has had more than k beats taken
  function automatic bit first_block_past(int n, int k);
    for (int d = 0; d < 4; d++)
      if (dec_busy[d] && dec_job[d].image == n && decoder_block_index(d) == 0 && dec_beat[d] > k)
        return 1;
    return 0;
  endfunction

  // slot 0 sends the seam of block (0,0) to slot 1 while it takes the chroma beats, with the
  // eight Cb words in a row and the last seven Cr words in a row. a core reset lands in each
  // of these bursts, and the image after it must still come out whole and right
  task automatic test_reset_seam();
    int cfg;
    int n;
    int delays [2];
    delays = '{SEAM_CB_DELAY, SEAM_CR_DELAY};
    cfg = add_config(grid_config(0, 0, 1, 2, 1, 16, 16, 32, 16));
    commit_config(cfg);
    ready_low = '{0, 0};
    ready_pct = '{100, 100};
    dec_pause_pct = '{0, 0, 0, 0};
    foreach (delays[i]) begin
      n = new_image(cfg, 0);
      `BENCH_WAIT(first_block_past(n, 255))
      wait_cycles(delays[i]);
      core_reset(4, 300);
      core_reset_bookkeeping();
      void'(new_image(cfg, 0));
      wait_done($sformatf("image after a core reset %0d cycles past the first Cb beat", delays[i]));
    end
  endtask

  // the corner sample for the block below is kept by image parity and by group of eight
  // columns. an odd image of 17 output columns and two rows reaches the group of columns
  // 16 to 23
  task automatic test_wide_corner();
    int pair_cfg;
    int wide_cfg;
    pair_cfg = add_config(grid_config(0, 0, 1, 2, 1, 16, 16, 32, 16));
    wide_cfg = add_config(grid_config(1, 0, 0, 2, 2, 16, 288, 32, 544));
    ready_low = '{0, 0};
    ready_pct = '{100, 100};
    dec_pause_pct = '{0, 0, 0, 0};
    if (next_tag % 2 == 0)
      run_images(pair_cfg, 1, 0, "image before the odd one");
    run_images(wide_cfg, 1, 0, "odd image 17 columns wide");
  endtask

  // one output row per decoder at 90 degrees, twelve columns. with rgba1 held, slot 4 keeps
  // the blocks of rows 0 and 1, and its store the seams of all four rows from slot 3, one in
  // each entry. slot 3 and rgba0 go on, so row 0 still loads to its last column, whose block
  // in slot 3 follows the fourth seam out of that slot
  task automatic test_seam_store();
    int cfg;
    int n;
    cfg = add_config(grid_config(1, 0, 1, 4, 1, 16, 384, 64, 384));
    commit_config(cfg);
    ready_low = '{0, 1};
    ready_pct = '{100, 100};
    dec_pause_pct = '{0, 0, 0, 0};
    stall_limit = 20000;
    n = new_image(cfg, 0);
    `BENCH_WAIT(block_loaded[n][11])
    if (!block_loaded[n][3 * 64 + 3])
      fail("block (0,11) was loaded before block (3,3), so it did not follow the fourth seam out of slot 3");
    $display("row 0 loaded at cycle %0d with rgba1 held", cycle);
    core_reset(12, 300);
    core_reset_bookkeeping();
    ready_low = '{0, 0};
  endtask

  // run control

  initial begin
    int model_errors;
    int run_seed;
    int start;
    string test_list;
    string tests [$];

    // plain starting values; a netlist run starts from random ones
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    scan_in = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    for (int d = 0; d < 4; d++) begin
      dec_tvalid[d] = 1'b0;
      dec_tdata[d] = '0;
      dec_tuser[d] = '0;
      dec_tlast[d] = 1'b0;
      dec_busy[d] = 0;
      dec_block[d] = 0;
      dec_br[d] = 0;
      dec_bc[d] = 0;
      dec_beat[d] = 0;
      dec_pause_pct[d] = 0;
      dec_hold[d] = 0;
      dec_start[d] = 0;
      dec_swap_order[d] = 0;
      dec_beats[d] = 0;
      dec_block_start[d] = 0;
      next_tvalid[d] = 1'b0;
      next_tdata[d] = '0;
      next_tuser[d] = '0;
      next_tlast[d] = 1'b0;
      dec_job[d] = '{0, 0, 0, 0};
    end
    for (int p = 0; p < 2; p++) begin
      out_tready[p] = 1'b0;
      next_tready[p] = 1'b0;
      ready_pct[p] = 100;
      ready_low[p] = 0;
      burst_left[p] = 0;
      burst_low[p] = 0;
      for (int length = 0; length <= 5; length++)
        burst_lengths[p][length] = 0;
      hold_valid[p] = 0;
    end
    for (int s = 0; s < 8; s++) begin
      slot_active[s] = 0;
      hop_blocks[s] = 0;
      hop_output_pixels[s] = 0;
      slot_beats_seen[s] = 0;
    end

    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    run_seed = 0;
    for (int i = 0; i < test_list.len(); i++)
      run_seed = run_seed * 31 + test_list[i];
    if (!$value$plusargs("seed=%d", seed))
      seed = run_seed;
    random_state = mix(seed) | 1;
    fabric_phase = real'(random_next() % 2500) * 0.001;
    $display("run %s seed %0d core period %0.4f ns", test_list, seed, core_period);
    if (!$value$plusargs("inject=%s", inject))
      inject = "";
    else
      $display("bad input injected: %s", inject);

    model_errors = self_check();
    if (model_errors != 0)
      fail($sformatf("reference model self-check found %0d errors", model_errors));
    configs[0] = default_config();
    config_count = 1;

    // power-on reset of both domains
    #(core_period * 10.5);
    repeat (4)
      fabric_cycle();
    ahb_hresetn = 1'b1;
    core_rst_n = 1'b1;
    fabric_cycle();
    ahb_checks_on = 1;

    // tests separated by commas run one after another
    start = 0;
    for (int i = 0; i <= test_list.len(); i++)
      if (i == test_list.len() || test_list[i] == ",") begin
        tests.push_back(test_list.substr(start, i - 1));
        start = i + 1;
      end
    watchdog_cycles = 0;
    foreach (tests[i])
      watchdog_cycles += (tests[i] == "workload" || tests[i] == "reset_min") ? 150000 : 100000;

    foreach (tests[i]) begin
      test_name = tests[i];
      case (test_name)
        "workload": test_workload();
        "orientations": test_orientations();
        "crop": test_crop();
        "backpressure": test_backpressure();
        "skew": test_skew();
        "stall": test_stall();
        "order": test_order();
        "reset_mid": test_reset_mid();
        "reset_min": test_reset_min();
        "registers": test_registers();
        "landing": test_landing();
        "tags": test_tags();
        "hop_rate": test_hop_rate();
        "hop_stall": test_hop_stall();
        "alias_rows": test_alias_rows();
        "alias_tiles": test_alias_tiles();
        "late_outside": test_late_outside();
        "open_order": test_open_order();
        "seam_alias": test_seam_alias();
        "entry_alias": test_entry_alias();
        "edge_alias": test_edge_alias();
        "reset_seam": test_reset_seam();
        "wide_corner": test_wide_corner();
        "seam_store": test_seam_store();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end

    for (int s = 0; s < 8; s++)
      if (slot_active[s])
        fail($sformatf("slot %0d left inside a block", s));
    if (stopped)
      wait (0);
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d images, %0d beats and %0d pixels checked, %0d decoder beats, %0d cycles", test_list,
             image_count, beats_out, pixels_out, dec_beats[0] + dec_beats[1] + dec_beats[2] + dec_beats[3], cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
