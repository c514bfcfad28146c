module gce_top
  import gce_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  fabric_clk,
  input  logic                  core_rst_n,

  input  logic                  dec0_tvalid,
  output logic                  dec0_tready,
  input  logic [BEAT_W-1:0]     dec0_tdata,
  input  logic [DEC_USER_W-1:0] dec0_tuser,
  input  logic                  dec0_tlast,
  input  logic                  dec1_tvalid,
  output logic                  dec1_tready,
  input  logic [BEAT_W-1:0]     dec1_tdata,
  input  logic [DEC_USER_W-1:0] dec1_tuser,
  input  logic                  dec1_tlast,
  input  logic                  dec2_tvalid,
  output logic                  dec2_tready,
  input  logic [BEAT_W-1:0]     dec2_tdata,
  input  logic [DEC_USER_W-1:0] dec2_tuser,
  input  logic                  dec2_tlast,
  input  logic                  dec3_tvalid,
  output logic                  dec3_tready,
  input  logic [BEAT_W-1:0]     dec3_tdata,
  input  logic [DEC_USER_W-1:0] dec3_tuser,
  input  logic                  dec3_tlast,

  output logic                  rgba0_tvalid,
  input  logic                  rgba0_tready,
  output logic [OUT_DATA_W-1:0] rgba0_tdata,
  output logic [31:0]           rgba0_tkeep,
  output logic [2:0]            rgba0_tid,
  output logic [OUT_USER_W-1:0] rgba0_tuser,
  output logic                  rgba0_tlast,
  output logic                  rgba1_tvalid,
  input  logic                  rgba1_tready,
  output logic [OUT_DATA_W-1:0] rgba1_tdata,
  output logic [31:0]           rgba1_tkeep,
  output logic [2:0]            rgba1_tid,
  output logic [OUT_USER_W-1:0] rgba1_tuser,
  output logic                  rgba1_tlast,

  input  logic                  ahb_hresetn,
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [2:0]            ahb_hburst,
  input  logic [3:0]            ahb_hprot,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hresp,
  output logic                  irq,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [SCAN_TOP-1:0]   scan_in,
  output logic [SCAN_TOP-1:0]   scan_out
);

  // reset tree
  logic             sync_rst_n;
  logic             port_enable;
  logic             rst_trunk;
  logic             rst_n;
  logic [SLOTS-1:0] slot_rst_n;
  logic             enable_trunk;
  logic             port_ready;
  logic             port_block_east;

  gce_reset u_reset (
    .core_clk        (core_clk),
    .core_rst_n_raw  (core_rst_n),
    .rst_n           (sync_rst_n),
    .port_enable     (port_enable)
  );

  // equal depth to the top logic and to every slot (whose second stage is its
  // own port register); the port enable is
  // delayed by the same depth so that it still leads entry into reset.
  // port_ready opens the decoder ports on the west edge and port_block_east, its
  // complement, the pixel ports on the east edge: one register served both edges,
  // 640 um apart, so that one of its two port paths always ran across the die. The east
  // copy is held inverted so that synthesis, which merges equal registers, keeps it apart
  always_ff @(posedge core_clk) begin
    rst_trunk <= sync_rst_n;
    rst_n <= rst_trunk;
    slot_rst_n <= {SLOTS{sync_rst_n}};
    enable_trunk <= port_enable && sync_rst_n;
    port_ready <= enable_trunk && rst_trunk;
    port_block_east <= !(enable_trunk && rst_trunk);
  end

  // register block and snapshot crossing
  logic              snap_pending;
  logic [SNAP_W-1:0] snap_data;
  logic              snap_take;
  logic              fault_event;

  gce_regs u_regs (
    .fabric_clk    (fabric_clk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .core_clk      (core_clk),
    .core_rst_n    (rst_n),
    .snap_pending  (snap_pending),
    .snap_data     (snap_data),
    .snap_take     (snap_take),
    .fault_event   (fault_event)
  );

  // configuration
  logic                  cfg_valid;
  logic [CFG_ADDR_W-1:0] cfg_addr;
  logic [31:0]           cfg_data;
  logic                  started;
  logic                  cfg_ready;
  logic                  open_allowed;
  logic [1:0]            cfg_rotate;
  logic                  cfg_mirror;
  logic [10:0]           cfg_tile_w;
  logic [10:0]           cfg_tile_h;
  logic [12:0]           cfg_canvas_w;
  logic [12:0]           cfg_canvas_h;
  logic [4:0]            cfg_bptw;
  logic [5:0]            cfg_bpth;
  logic [COL_W-1:0]      cfg_nc_last;
  logic [ROW_W-1:0]      cfg_nr_last;
  logic [COL_W-1:0]      cfg_nco_last;
  logic [ROW_W-1:0]      cfg_nro_last;
  logic [12:0]           cfg_out_w;
  logic [23:0]           fault_limit;
  logic                  image_open;
  logic                  slots_idle;

  gce_cfg_bcast u_cfg (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .snap_pending (snap_pending),
    .snap_data    (snap_data),
    .snap_take    (snap_take),
    .image_open   (image_open),
    .slots_idle   (slots_idle),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .started      (started),
    .cfg_ready    (cfg_ready),
    .open_allowed (open_allowed),
    .cfg_rotate   (cfg_rotate),
    .cfg_mirror   (cfg_mirror),
    .cfg_tile_w   (cfg_tile_w),
    .cfg_tile_h   (cfg_tile_h),
    .cfg_canvas_w (cfg_canvas_w),
    .cfg_canvas_h (cfg_canvas_h),
    .cfg_bptw     (cfg_bptw),
    .cfg_bpth     (cfg_bpth),
    .cfg_nc_last  (cfg_nc_last),
    .cfg_nr_last  (cfg_nr_last),
    .cfg_nco_last (cfg_nco_last),
    .cfg_nro_last (cfg_nro_last),
    .cfg_out_w    (cfg_out_w),
    .fault_limit  (fault_limit)
  );

  // west strip: decoder ports
  logic [DECODERS-1:0]            dec_tvalid;
  logic [DECODERS-1:0]            dec_tready;
  logic [DECODERS*BEAT_W-1:0]     dec_tdata;
  logic [DECODERS*DEC_USER_W-1:0] dec_tuser;
  logic [DECODERS-1:0]            dec_tlast;
  logic                           dec_enable;

  assign dec_tvalid = {dec3_tvalid, dec2_tvalid, dec1_tvalid, dec0_tvalid};
  assign dec_tdata = {dec3_tdata, dec2_tdata, dec1_tdata, dec0_tdata};
  assign dec_tuser = {dec3_tuser, dec2_tuser, dec1_tuser, dec0_tuser};
  assign dec_tlast = {dec3_tlast, dec2_tlast, dec1_tlast, dec0_tlast};
  assign dec0_tready = dec_tready[0];
  assign dec1_tready = dec_tready[1];
  assign dec2_tready = dec_tready[2];
  assign dec3_tready = dec_tready[3];

  // no beat is taken until the first configuration has reached the slots
  assign dec_enable = port_ready && started;

  logic [DECODERS-1:0]            head_valid;
  logic [DECODERS-1:0]            head_ready;
  logic [DECODERS*BEAT_W-1:0]     head_data;
  logic [DECODERS-1:0]            head_last;
  logic [DECODERS-1:0]            head_fire;
  logic [DECODERS*DEC_USER_W-1:0] first_user;

  for (genvar d = 0; d < DECODERS; d++) begin : g_decoder
    logic              west_valid;
    logic [BEAT_W:0]   west_data;
    logic              spine_ready;
    logic [BEAT_W:0]   spine_data;
    logic              first_beat;
    logic              accept;

    // the west register takes a beat whenever the spine slice, whose ready
    // is a flop, can take the one it holds
    assign dec_tready[d] = (!west_valid || spine_ready) && dec_enable;
    assign accept = dec_tvalid[d] && dec_tready[d];

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        west_valid <= 1'b0;
        first_beat <= 1'b1;
      end else begin
        if (accept) begin
          west_valid <= 1'b1;
          first_beat <= dec_tlast[d];
        end else if (spine_ready) begin
          west_valid <= 1'b0;
        end
      end
    end

    // the payload registers load whenever tready is high, valid or not, so that their
    // clock gates' enables come from registers and not from the port: a gate is clocked
    // about 230 ps ahead of the port registers' mean arrival (record r23)
    always_ff @(posedge core_clk) begin
      if (dec_tready[d]) begin
        west_data <= {dec_tlast[d], dec_tdata[d*BEAT_W +: BEAT_W]};
      end
    end

    // TUSER is constant over a block, so only the first beat's copy is kept; until that
    // beat arrives the register follows the idle port and is not read
    always_ff @(posedge core_clk) begin
      if (dec_tready[d] && first_beat) begin
        first_user[d*DEC_USER_W +: DEC_USER_W] <= dec_tuser[d*DEC_USER_W +: DEC_USER_W];
      end
    end

    // spine slice at the middle of the die
    gce_slice #(
      .WIDTH (BEAT_W + 1)
    ) u_spine (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .in_valid  (west_valid),
      .in_ready  (spine_ready),
      .in_data   (west_data),
      .out_valid (head_valid[d]),
      .out_ready (head_ready[d]),
      .out_data  (spine_data)
    );

    assign head_last[d] = spine_data[BEAT_W];
    assign head_data[d*BEAT_W +: BEAT_W] = spine_data[BEAT_W-1:0];
  end

  assign head_fire = head_valid & head_ready;

  // block mapping and offered blocks
  logic [DECODERS-1:0]            map_want;
  logic                           map_valid;
  logic [1:0]                     map_decoder;
  logic [BLK_USER_W-1:0]          map_user;
  logic [IMAGE_NUMBER_W-1:0]      map_image;
  logic                           map_discard;
  logic                           map_up_same;
  logic                           map_left_same;
  logic                           map_right_same;
  logic [DECODERS-1:0]            req_valid;
  logic [DECODERS*BLK_USER_W-1:0] req_user;
  logic [DECODERS*IMAGE_NUMBER_W-1:0] req_image;
  logic [DECODERS-1:0]            req_up_same;
  logic [DECODERS-1:0]            req_left_same;
  logic [DECODERS-1:0]            req_right_same;
  logic [DECODERS-1:0]            decoder_grant;
  logic [DECODERS-1:0]            decoder_image_ready;
  logic [DECODERS-1:0]            drop;
  logic [DECODERS-1:0]            stream_ready;
  logic [DECODERS-1:0]            decoder_busy;

  gce_map u_map (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_ready         (cfg_ready),
    .cfg_rotate        (cfg_rotate),
    .cfg_mirror        (cfg_mirror),
    .cfg_tile_w        (cfg_tile_w),
    .cfg_tile_h        (cfg_tile_h),
    .cfg_canvas_w      (cfg_canvas_w),
    .cfg_canvas_h      (cfg_canvas_h),
    .cfg_bptw          (cfg_bptw),
    .cfg_bpth          (cfg_bpth),
    .cfg_nc_last       (cfg_nc_last),
    .cfg_nr_last       (cfg_nr_last),
    .cfg_nco_last      (cfg_nco_last),
    .cfg_nro_last      (cfg_nro_last),
    .cfg_out_w         (cfg_out_w),
    .want              (map_want),
    .user              (first_user),
    .result_valid      (map_valid),
    .result_decoder    (map_decoder),
    .result_user       (map_user),
    .result_image      (map_image),
    .result_discard    (map_discard),
    .result_up_same    (map_up_same),
    .result_left_same  (map_left_same),
    .result_right_same (map_right_same)
  );

  for (genvar d = 0; d < DECODERS; d++) begin : g_request
    gce_request #(
      .INDEX (d)
    ) u_request (
      .clk            (core_clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .cfg_ready      (cfg_ready),
      .head_valid     (head_valid[d]),
      .head_fire      (head_fire[d]),
      .head_last      (head_last[d]),
      .want           (map_want[d]),
      .map_valid      (map_valid),
      .map_decoder    (map_decoder),
      .map_user       (map_user),
      .map_image      (map_image),
      .map_discard    (map_discard),
      .map_up_same    (map_up_same),
      .map_left_same  (map_left_same),
      .map_right_same (map_right_same),
      .req_valid      (req_valid[d]),
      .req_user       (req_user[d*BLK_USER_W +: BLK_USER_W]),
      .req_image      (req_image[d*IMAGE_NUMBER_W +: IMAGE_NUMBER_W]),
      .req_up_same    (req_up_same[d]),
      .req_left_same  (req_left_same[d]),
      .req_right_same (req_right_same[d]),
      .grant          (decoder_grant[d]),
      .image_ready    (decoder_image_ready[d]),
      .config_settled (open_allowed),
      .connected      (decoder_busy[d]),
      .drop           (drop[d])
    );
  end

  // discarded blocks are taken at one beat a cycle and dropped
  assign head_ready = stream_ready | drop;

  // release
  logic [SLOTS-1:0]   grant_valid;
  logic [SLOTS*2-1:0] grant_decoder;
  logic [SLOTS-1:0]   slot_busy;
  logic [SLOTS-1:0]   slot_done;
  logic [SLOTS-1:0]   slot_finish;

  gce_scoreboard u_scoreboard (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .open_allowed        (open_allowed),
    .cfg_nco_last        (cfg_nco_last),
    .fault_limit         (fault_limit),
    .req_valid           (req_valid),
    .req_user            (req_user),
    .req_image_number    (req_image),
    .req_up_same         (req_up_same),
    .req_left_same       (req_left_same),
    .req_right_same      (req_right_same),
    .grant_valid         (grant_valid),
    .grant_decoder       (grant_decoder),
    .decoder_grant       (decoder_grant),
    .decoder_image_ready (decoder_image_ready),
    .slot_busy           (slot_busy),
    .slot_done           (slot_done),
    .slot_finish         (slot_finish),
    .image_open          (image_open),
    .slots_idle          (slots_idle),
    .fault_event         (fault_event)
  );

  // crossbar
  logic [SLOTS-1:0]            blk_tvalid;
  logic [SLOTS-1:0]            blk_tready;
  logic [SLOTS*BEAT_W-1:0]     blk_tdata;
  logic [SLOTS-1:0]            blk_tlast;
  logic [SLOTS*BLK_USER_W-1:0] blk_tuser;

  gce_xbar u_xbar (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .head_valid    (head_valid),
    .head_ready    (stream_ready),
    .head_data     (head_data),
    .head_last     (head_last),
    .head_user     (req_user),
    .grant_valid   (grant_valid),
    .grant_decoder (grant_decoder),
    .slot_busy     (slot_busy),
    .decoder_busy  (decoder_busy),
    .blk_tvalid    (blk_tvalid),
    .blk_tready    (blk_tready),
    .blk_tdata     (blk_tdata),
    .blk_tlast     (blk_tlast),
    .blk_tuser     (blk_tuser)
  );

  // slot pixel streams
  logic [SLOTS-1:0]            pix_tvalid;
  logic [SLOTS-1:0]            pix_tready;
  logic [SLOTS*LANES*32-1:0]   pix_tdata;
  logic [SLOTS*PIX_USER_W-1:0] pix_tuser;
  logic [SLOTS-1:0]            pix_tlast;

  // a block has left its slot once its last group is taken at the port
  assign slot_finish = pix_tvalid & pix_tready & pix_tlast;

  // gather and east strip
  logic [1:0]              rgba_tvalid;
  logic [1:0]              rgba_tready;
  logic [2*OUT_DATA_W-1:0] rgba_tdata;
  logic [63:0]             rgba_tkeep;
  logic [5:0]              rgba_tid;
  logic [2*OUT_USER_W-1:0] rgba_tuser;
  logic [1:0]              rgba_tlast;

  gce_gather u_gather (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .port_enable (!port_block_east),
    .pix_tvalid  (pix_tvalid),
    .pix_tready  (pix_tready),
    .pix_tdata   (pix_tdata),
    .pix_tuser   (pix_tuser),
    .pix_tlast   (pix_tlast),
    .rgba_tvalid (rgba_tvalid),
    .rgba_tready (rgba_tready),
    .rgba_tdata  (rgba_tdata),
    .rgba_tkeep  (rgba_tkeep),
    .rgba_tid    (rgba_tid),
    .rgba_tuser  (rgba_tuser),
    .rgba_tlast  (rgba_tlast)
  );

  assign rgba_tready = {rgba1_tready, rgba0_tready};
  assign rgba0_tvalid = rgba_tvalid[0];
  assign rgba0_tdata = rgba_tdata[0 +: OUT_DATA_W];
  assign rgba0_tkeep = rgba_tkeep[0 +: 32];
  assign rgba0_tid = rgba_tid[0 +: 3];
  assign rgba0_tuser = rgba_tuser[0 +: OUT_USER_W];
  assign rgba0_tlast = rgba_tlast[0];
  assign rgba1_tvalid = rgba_tvalid[1];
  assign rgba1_tdata = rgba_tdata[OUT_DATA_W +: OUT_DATA_W];
  assign rgba1_tkeep = rgba_tkeep[32 +: 32];
  assign rgba1_tid = rgba_tid[3 +: 3];
  assign rgba1_tuser = rgba_tuser[OUT_USER_W +: OUT_USER_W];
  assign rgba1_tlast = rgba_tlast[1];

  // seam ring; the two hops that cross the spine at the strips get a slice
  logic [SLOTS-1:0]        seam_out_valid;
  logic [SLOTS-1:0]        seam_out_ready;
  logic [SLOTS*SEAM_W-1:0] seam_out_data;
  logic [SLOTS-1:0]        seam_in_valid;
  logic [SLOTS-1:0]        seam_in_ready;
  logic [SLOTS*SEAM_W-1:0] seam_in_data;

  for (genvar s = 0; s < SLOTS; s++) begin : g_seam
    localparam int NEXT = (s + 1) % SLOTS;

    if ((s == 3) || (s == 7)) begin : g_slice
      gce_slice #(
        .WIDTH (SEAM_W)
      ) u_hop (
        .clk       (core_clk),
        .rst_n     (rst_n),
        .in_valid  (seam_out_valid[s]),
        .in_ready  (seam_out_ready[s]),
        .in_data   (seam_out_data[s*SEAM_W +: SEAM_W]),
        .out_valid (seam_in_valid[NEXT]),
        .out_ready (seam_in_ready[NEXT]),
        .out_data  (seam_in_data[NEXT*SEAM_W +: SEAM_W])
      );
    end else begin : g_wire
      assign seam_in_valid[NEXT] = seam_out_valid[s];
      assign seam_out_ready[s] = seam_in_ready[NEXT];
      assign seam_in_data[NEXT*SEAM_W +: SEAM_W] = seam_out_data[s*SEAM_W +: SEAM_W];
    end
  end

  // slots
  logic [SLOTS*SCAN_SLOT-1:0] slot_scan_out;

  for (genvar s = 0; s < SLOTS; s++) begin : g_scan
    assign scan_out[s] = slot_scan_out[s*SCAN_SLOT + 1];
  end

  assign scan_out[SCAN_TOP-1:SLOTS] = '0;

  gce_slot u_slot0 (
    .core_clk       (core_clk),
    .core_rst_n     (slot_rst_n[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({slot_scan_out[0*SCAN_SLOT], scan_in[0]}),
    .scan_out       (slot_scan_out[0*SCAN_SLOT +: SCAN_SLOT]),
    .blk_tvalid     (blk_tvalid[0]),
    .blk_tready     (blk_tready[0]),
    .blk_tdata      (blk_tdata[0*BEAT_W +: BEAT_W]),
    .blk_tuser      (blk_tuser[0*BLK_USER_W +: BLK_USER_W]),
    .blk_tlast      (blk_tlast[0]),
    .pix_tvalid     (pix_tvalid[0]),
    .pix_tready     (pix_tready[0]),
    .pix_tdata      (pix_tdata[0*LANES*32 +: LANES*32]),
    .pix_tuser      (pix_tuser[0*PIX_USER_W +: PIX_USER_W]),
    .pix_tlast      (pix_tlast[0]),
    .done           (slot_done[0]),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .seam_in_valid  (seam_in_valid[0]),
    .seam_in_ready  (seam_in_ready[0]),
    .seam_in_data   (seam_in_data[0*SEAM_W +: SEAM_W]),
    .seam_out_valid (seam_out_valid[0]),
    .seam_out_ready (seam_out_ready[0]),
    .seam_out_data  (seam_out_data[0*SEAM_W +: SEAM_W])
  );

  gce_slot u_slot1 (
    .core_clk       (core_clk),
    .core_rst_n     (slot_rst_n[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({slot_scan_out[1*SCAN_SLOT], scan_in[1]}),
    .scan_out       (slot_scan_out[1*SCAN_SLOT +: SCAN_SLOT]),
    .blk_tvalid     (blk_tvalid[1]),
    .blk_tready     (blk_tready[1]),
    .blk_tdata      (blk_tdata[1*BEAT_W +: BEAT_W]),
    .blk_tuser      (blk_tuser[1*BLK_USER_W +: BLK_USER_W]),
    .blk_tlast      (blk_tlast[1]),
    .pix_tvalid     (pix_tvalid[1]),
    .pix_tready     (pix_tready[1]),
    .pix_tdata      (pix_tdata[1*LANES*32 +: LANES*32]),
    .pix_tuser      (pix_tuser[1*PIX_USER_W +: PIX_USER_W]),
    .pix_tlast      (pix_tlast[1]),
    .done           (slot_done[1]),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .seam_in_valid  (seam_in_valid[1]),
    .seam_in_ready  (seam_in_ready[1]),
    .seam_in_data   (seam_in_data[1*SEAM_W +: SEAM_W]),
    .seam_out_valid (seam_out_valid[1]),
    .seam_out_ready (seam_out_ready[1]),
    .seam_out_data  (seam_out_data[1*SEAM_W +: SEAM_W])
  );

  gce_slot u_slot2 (
    .core_clk       (core_clk),
    .core_rst_n     (slot_rst_n[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({slot_scan_out[2*SCAN_SLOT], scan_in[2]}),
    .scan_out       (slot_scan_out[2*SCAN_SLOT +: SCAN_SLOT]),
    .blk_tvalid     (blk_tvalid[2]),
    .blk_tready     (blk_tready[2]),
    .blk_tdata      (blk_tdata[2*BEAT_W +: BEAT_W]),
    .blk_tuser      (blk_tuser[2*BLK_USER_W +: BLK_USER_W]),
    .blk_tlast      (blk_tlast[2]),
    .pix_tvalid     (pix_tvalid[2]),
    .pix_tready     (pix_tready[2]),
    .pix_tdata      (pix_tdata[2*LANES*32 +: LANES*32]),
    .pix_tuser      (pix_tuser[2*PIX_USER_W +: PIX_USER_W]),
    .pix_tlast      (pix_tlast[2]),
    .done           (slot_done[2]),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .seam_in_valid  (seam_in_valid[2]),
    .seam_in_ready  (seam_in_ready[2]),
    .seam_in_data   (seam_in_data[2*SEAM_W +: SEAM_W]),
    .seam_out_valid (seam_out_valid[2]),
    .seam_out_ready (seam_out_ready[2]),
    .seam_out_data  (seam_out_data[2*SEAM_W +: SEAM_W])
  );

  gce_slot u_slot3 (
    .core_clk       (core_clk),
    .core_rst_n     (slot_rst_n[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({slot_scan_out[3*SCAN_SLOT], scan_in[3]}),
    .scan_out       (slot_scan_out[3*SCAN_SLOT +: SCAN_SLOT]),
    .blk_tvalid     (blk_tvalid[3]),
    .blk_tready     (blk_tready[3]),
    .blk_tdata      (blk_tdata[3*BEAT_W +: BEAT_W]),
    .blk_tuser      (blk_tuser[3*BLK_USER_W +: BLK_USER_W]),
    .blk_tlast      (blk_tlast[3]),
    .pix_tvalid     (pix_tvalid[3]),
    .pix_tready     (pix_tready[3]),
    .pix_tdata      (pix_tdata[3*LANES*32 +: LANES*32]),
    .pix_tuser      (pix_tuser[3*PIX_USER_W +: PIX_USER_W]),
    .pix_tlast      (pix_tlast[3]),
    .done           (slot_done[3]),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .seam_in_valid  (seam_in_valid[3]),
    .seam_in_ready  (seam_in_ready[3]),
    .seam_in_data   (seam_in_data[3*SEAM_W +: SEAM_W]),
    .seam_out_valid (seam_out_valid[3]),
    .seam_out_ready (seam_out_ready[3]),
    .seam_out_data  (seam_out_data[3*SEAM_W +: SEAM_W])
  );

  gce_slot u_slot4 (
    .core_clk       (core_clk),
    .core_rst_n     (slot_rst_n[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({slot_scan_out[4*SCAN_SLOT], scan_in[4]}),
    .scan_out       (slot_scan_out[4*SCAN_SLOT +: SCAN_SLOT]),
    .blk_tvalid     (blk_tvalid[4]),
    .blk_tready     (blk_tready[4]),
    .blk_tdata      (blk_tdata[4*BEAT_W +: BEAT_W]),
    .blk_tuser      (blk_tuser[4*BLK_USER_W +: BLK_USER_W]),
    .blk_tlast      (blk_tlast[4]),
    .pix_tvalid     (pix_tvalid[4]),
    .pix_tready     (pix_tready[4]),
    .pix_tdata      (pix_tdata[4*LANES*32 +: LANES*32]),
    .pix_tuser      (pix_tuser[4*PIX_USER_W +: PIX_USER_W]),
    .pix_tlast      (pix_tlast[4]),
    .done           (slot_done[4]),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .seam_in_valid  (seam_in_valid[4]),
    .seam_in_ready  (seam_in_ready[4]),
    .seam_in_data   (seam_in_data[4*SEAM_W +: SEAM_W]),
    .seam_out_valid (seam_out_valid[4]),
    .seam_out_ready (seam_out_ready[4]),
    .seam_out_data  (seam_out_data[4*SEAM_W +: SEAM_W])
  );

  gce_slot u_slot5 (
    .core_clk       (core_clk),
    .core_rst_n     (slot_rst_n[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({slot_scan_out[5*SCAN_SLOT], scan_in[5]}),
    .scan_out       (slot_scan_out[5*SCAN_SLOT +: SCAN_SLOT]),
    .blk_tvalid     (blk_tvalid[5]),
    .blk_tready     (blk_tready[5]),
    .blk_tdata      (blk_tdata[5*BEAT_W +: BEAT_W]),
    .blk_tuser      (blk_tuser[5*BLK_USER_W +: BLK_USER_W]),
    .blk_tlast      (blk_tlast[5]),
    .pix_tvalid     (pix_tvalid[5]),
    .pix_tready     (pix_tready[5]),
    .pix_tdata      (pix_tdata[5*LANES*32 +: LANES*32]),
    .pix_tuser      (pix_tuser[5*PIX_USER_W +: PIX_USER_W]),
    .pix_tlast      (pix_tlast[5]),
    .done           (slot_done[5]),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .seam_in_valid  (seam_in_valid[5]),
    .seam_in_ready  (seam_in_ready[5]),
    .seam_in_data   (seam_in_data[5*SEAM_W +: SEAM_W]),
    .seam_out_valid (seam_out_valid[5]),
    .seam_out_ready (seam_out_ready[5]),
    .seam_out_data  (seam_out_data[5*SEAM_W +: SEAM_W])
  );

  gce_slot u_slot6 (
    .core_clk       (core_clk),
    .core_rst_n     (slot_rst_n[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({slot_scan_out[6*SCAN_SLOT], scan_in[6]}),
    .scan_out       (slot_scan_out[6*SCAN_SLOT +: SCAN_SLOT]),
    .blk_tvalid     (blk_tvalid[6]),
    .blk_tready     (blk_tready[6]),
    .blk_tdata      (blk_tdata[6*BEAT_W +: BEAT_W]),
    .blk_tuser      (blk_tuser[6*BLK_USER_W +: BLK_USER_W]),
    .blk_tlast      (blk_tlast[6]),
    .pix_tvalid     (pix_tvalid[6]),
    .pix_tready     (pix_tready[6]),
    .pix_tdata      (pix_tdata[6*LANES*32 +: LANES*32]),
    .pix_tuser      (pix_tuser[6*PIX_USER_W +: PIX_USER_W]),
    .pix_tlast      (pix_tlast[6]),
    .done           (slot_done[6]),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .seam_in_valid  (seam_in_valid[6]),
    .seam_in_ready  (seam_in_ready[6]),
    .seam_in_data   (seam_in_data[6*SEAM_W +: SEAM_W]),
    .seam_out_valid (seam_out_valid[6]),
    .seam_out_ready (seam_out_ready[6]),
    .seam_out_data  (seam_out_data[6*SEAM_W +: SEAM_W])
  );

  gce_slot u_slot7 (
    .core_clk       (core_clk),
    .core_rst_n     (slot_rst_n[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({slot_scan_out[7*SCAN_SLOT], scan_in[7]}),
    .scan_out       (slot_scan_out[7*SCAN_SLOT +: SCAN_SLOT]),
    .blk_tvalid     (blk_tvalid[7]),
    .blk_tready     (blk_tready[7]),
    .blk_tdata      (blk_tdata[7*BEAT_W +: BEAT_W]),
    .blk_tuser      (blk_tuser[7*BLK_USER_W +: BLK_USER_W]),
    .blk_tlast      (blk_tlast[7]),
    .pix_tvalid     (pix_tvalid[7]),
    .pix_tready     (pix_tready[7]),
    .pix_tdata      (pix_tdata[7*LANES*32 +: LANES*32]),
    .pix_tuser      (pix_tuser[7*PIX_USER_W +: PIX_USER_W]),
    .pix_tlast      (pix_tlast[7]),
    .done           (slot_done[7]),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .seam_in_valid  (seam_in_valid[7]),
    .seam_in_ready  (seam_in_ready[7]),
    .seam_in_data   (seam_in_data[7*SEAM_W +: SEAM_W]),
    .seam_out_valid (seam_out_valid[7]),
    .seam_out_ready (seam_out_ready[7]),
    .seam_out_data  (seam_out_data[7*SEAM_W +: SEAM_W])
  );

endmodule
