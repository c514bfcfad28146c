module gce_cfg_bcast
  import gce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // snapshot from the register block
  input  logic                  snap_pending,
  input  logic [SNAP_W-1:0]     snap_data,
  output logic                  snap_take,

  // engine state
  input  logic                  image_open,
  input  logic                  slots_idle,

  // slot configuration bus
  output logic                  cfg_valid,
  output logic [CFG_ADDR_W-1:0] cfg_addr,
  output logic [31:0]           cfg_data,

  // applied configuration
  output logic                  started,
  output logic                  cfg_ready,
  output logic                  open_allowed,
  output logic [1:0]            cfg_rotate,
  output logic                  cfg_mirror,
  output logic [10:0]           cfg_tile_w,
  output logic [10:0]           cfg_tile_h,
  output logic [12:0]           cfg_canvas_w,
  output logic [12:0]           cfg_canvas_h,
  output logic [4:0]            cfg_bptw,
  output logic [5:0]            cfg_bpth,
  output logic [COL_W-1:0]      cfg_nc_last,
  output logic [ROW_W-1:0]      cfg_nr_last,
  output logic [COL_W-1:0]      cfg_nco_last,
  output logic [ROW_W-1:0]      cfg_nro_last,
  output logic [12:0]           cfg_out_w,
  output logic [23:0]           fault_limit
);

  localparam logic [23:0] FAULT_LIMIT_RESET = 24'h010000;

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    TAKE
  } state_t;

  // binary-coded as written: synthesis keeps the encoding (no FSM recoding), so that
  // the state register keeps its RTL name and bits for the equivalence check
  (* fsm_encoding = "none" *) state_t state;
  logic [CFG_ADDR_W-1:0]   index;
  logic                    taken;
  logic                    apply;
  logic [3:0]              grid_cols_last;
  logic [3:0]              grid_rows_last;
  logic [31:0]             word;

  assign apply = (state == IDLE) && snap_pending && !taken && !image_open && slots_idle;

  // slot word i is snapshot word 0 for CTRL, else i + 3
  always_comb begin
    if (index == '0) begin
      word = snap_data[31:0];
    end else begin
      word = snap_data[(32'(index) + 3) * 32 +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      index <= '0;
      taken <= 1'b0;
      started <= 1'b0;
      snap_take <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_addr <= '0;
    end else begin
      snap_take <= 1'b0;
      cfg_valid <= 1'b0;
      if (!snap_pending) begin
        taken <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (apply) begin
            state <= SEND;
            index <= '0;
          end
        end
        SEND: begin
          cfg_valid <= 1'b1;
          cfg_addr <= index;
          index <= index + 1'b1;
          if (index == CFG_ADDR_W'(CFG_WORDS - 1)) begin
            state <= TAKE;
          end
        end
        default: begin
          snap_take <= 1'b1;
          taken <= 1'b1;
          started <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == SEND) begin
      cfg_data <= word;
    end
  end

  // own copy of the geometry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rotate <= '0;
      cfg_mirror <= 1'b0;
      grid_cols_last <= '0;
      grid_rows_last <= '0;
      cfg_tile_w <= '0;
      cfg_tile_h <= '0;
      cfg_canvas_w <= '0;
      cfg_canvas_h <= '0;
    end else if (apply) begin
      cfg_rotate <= snap_data[1:0];
      cfg_mirror <= snap_data[2];
      grid_cols_last <= snap_data[32 +: 4];
      grid_rows_last <= snap_data[40 +: 4];
      cfg_tile_w <= snap_data[64 +: 11];
      cfg_tile_h <= snap_data[80 +: 11];
      cfg_canvas_w <= snap_data[96 +: 13];
      cfg_canvas_h <= snap_data[112 +: 13];
    end
  end

  if (SNAP_WORDS > 15) begin : g_fault_limit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fault_limit <= FAULT_LIMIT_RESET;
      end else if (apply) begin
        fault_limit <= snap_data[15*32 +: 24];
      end
    end
  end else begin : g_fault_limit_fixed
    assign fault_limit = FAULT_LIMIT_RESET;
  end

  // derived block counts; each stage settles one cycle after the one
  // before, all within the twelve cycles of the broadcast
  logic [4:0]  bptw;
  logic [5:0]  bpth;
  logic [14:0] crop_x;
  logic [14:0] crop_y;
  logic [12:0] rest_x;
  logic [12:0] rest_y;
  logic [7:0]  base_cols;
  logic [8:0]  base_rows;
  logic [7:0]  nc_last;
  logic [8:0]  nr_last;

  always_ff @(posedge clk) begin
    bptw <= 5'(({1'b0, cfg_tile_w} + 12'd63) >> 6);
    bpth <= 6'(({1'b0, cfg_tile_h} + 12'd31) >> 5);
    crop_x <= 15'(grid_cols_last * cfg_tile_w);
    crop_y <= 15'(grid_rows_last * cfg_tile_h);
    rest_x <= 13'({2'd0, cfg_canvas_w} - crop_x);
    rest_y <= 13'({2'd0, cfg_canvas_h} - crop_y);
    base_cols <= 8'(grid_cols_last * bptw);
    base_rows <= 9'(grid_rows_last * bpth);
    nc_last <= base_cols + 8'(({1'b0, rest_x} + 14'd63) >> 6) - 8'd1;
    nr_last <= base_rows + 9'(({1'b0, rest_y} + 14'd31) >> 5) - 9'd1;
    cfg_nco_last <= cfg_rotate[0] ? nr_last[COL_W-1:0] : nc_last[COL_W-1:0];
    cfg_nro_last <= cfg_rotate[0] ? nc_last[ROW_W-1:0] : nr_last[ROW_W-1:0];
    cfg_out_w <= cfg_rotate[0] ? cfg_canvas_h : cfg_canvas_w;
  end

  assign cfg_bptw = bptw;
  assign cfg_bpth = bpth;
  assign cfg_nc_last = nc_last[COL_W-1:0];
  assign cfg_nr_last = nr_last[ROW_W-1:0];

  assign cfg_ready = started && (state == IDLE);
  assign open_allowed = cfg_ready && !(snap_pending && !taken);

endmodule
