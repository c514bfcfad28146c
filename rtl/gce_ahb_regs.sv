module gce_ahb_regs
  import gce_pkg::*;
(
  input  logic              fabric_clk,
  input  logic              ahb_hresetn,
  input  logic              ahb_hsel,
  input  logic [11:0]       ahb_haddr,
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  output logic              ahb_hreadyout,
  output logic [31:0]       ahb_hrdata,
  output logic              ahb_hresp,
  output logic              irq,
  output logic              fabric_rst_n,
  output logic              commit_pending,
  input  logic              commit_done,
  input  logic              hold_load,
  output logic [SNAP_W-1:0] snapshot,
  input  logic              fault_set
);

  // configuration fields, packed without reserved bits
  localparam int CTRL_AT = 0;
  localparam int GRID_AT = 4;
  localparam int TILE_AT = 12;
  localparam int CANVAS_AT = 34;
  localparam int BACKGROUND_AT = 60;
  localparam int OFFSET_AT = 84;
  localparam int COEF_AT = 111;
  localparam int COEF_W = 13;
  localparam int LIMIT_AT = COEF_AT + 9 * COEF_W;
  localparam int CONFIG_W = LIMIT_AT + 24;

  localparam logic [CONFIG_W-1:0] CONFIG_RESET = {
    24'h01_0000,
    13'd0, 13'd2066, 13'd1192,
    -13'sd832, -13'sd401, 13'd1192,
    13'd1634, 13'd0, 13'd1192,
    -9'sd128, -9'sd128, -9'sd16,
    24'd0,
    13'd256, 13'd256,
    11'd256, 11'd256,
    8'd0,
    4'd0
  };

  // word offsets
  localparam logic [4:0] ID = 5'h00;
  localparam logic [4:0] CTRL = 5'h01;
  localparam logic [4:0] GRID = 5'h02;
  localparam logic [4:0] TILE = 5'h03;
  localparam logic [4:0] CANVAS = 5'h04;
  localparam logic [4:0] BACKGROUND = 5'h05;
  localparam logic [4:0] CSC_OFFSET = 5'h06;
  localparam logic [4:0] CSC_COEF0 = 5'h07;
  localparam logic [4:0] FAULT_LIMIT = 5'h10;
  localparam logic [4:0] COMMIT = 5'h11;
  localparam logic [4:0] STATUS = 5'h12;
  localparam logic [4:0] IRQ_ENABLE = 5'h13;

  localparam logic [31:0] ID_VALUE = 32'h4743_4501;

  logic                data_phase;
  logic                data_write;
  logic                data_word;
  logic [11:2]         data_address;
  logic                mapped;
  logic [4:0]          index;
  logic                write_enable;
  logic [CONFIG_W-1:0] config_fields;
  logic [CONFIG_W-1:0] committed;
  logic [CONFIG_W-1:0] hold;
  logic [SNAP_W-1:0]   config_words;
  logic                irq_enable;
  logic                irq_enable_next;
  logic                order_fault;
  logic                order_fault_next;
  logic                fault_clear;
  logic                commit_write;
  logic                commit_accept;

  function automatic logic [SNAP_W-1:0] to_words(input logic [CONFIG_W-1:0] fields);
    logic [SNAP_W-1:0] words;
    words = '0;
    words[0*32 +: 32] = {28'd0, fields[CTRL_AT +: 4]};
    words[1*32 +: 32] = {20'd0, fields[GRID_AT + 4 +: 4], 4'd0, fields[GRID_AT +: 4]};
    words[2*32 +: 32] = {5'd0, fields[TILE_AT + 11 +: 11], 5'd0, fields[TILE_AT +: 11]};
    words[3*32 +: 32] = {3'd0, fields[CANVAS_AT + 13 +: 13], 3'd0, fields[CANVAS_AT +: 13]};
    words[4*32 +: 32] = {8'd0, fields[BACKGROUND_AT +: 24]};
    words[5*32 +: 32] = {5'd0, fields[OFFSET_AT +: 27]};
    for (int i = 0; i < 9; i++) begin
      words[(6 + i)*32 +: 32] = {19'd0, fields[COEF_AT + COEF_W*i +: COEF_W]};
    end
    words[15*32 +: 32] = {8'd0, fields[LIMIT_AT +: 24]};
    return words;
  endfunction

  // address phase
  // these flops take ahb_hresetn directly, so the first address phase after
  // its release is captured although the rest of the block leaves reset a cycle later
  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      data_phase <= 1'b0;
      data_write <= 1'b0;
      data_word <= 1'b0;
      data_address <= '0;
    end else if (ahb_hready) begin
      data_phase <= ahb_hsel & ahb_htrans[1];
      data_write <= ahb_hwrite;
      data_word <= ahb_hsize == 3'b010;
      data_address <= ahb_haddr[11:2];
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      fabric_rst_n <= 1'b0;
    end else begin
      fabric_rst_n <= 1'b1;
    end
  end

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // decode
  assign mapped = data_address[11:7] == 5'd0;
  assign index = data_address[6:2];
  assign write_enable = data_phase & data_write & data_word & mapped;

  // configuration registers
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      config_fields <= CONFIG_RESET;
    end else if (write_enable) begin
      case (index)
        CTRL: config_fields[CTRL_AT +: 4] <= ahb_hwdata[3:0];
        GRID: config_fields[GRID_AT +: 8] <= {ahb_hwdata[11:8], ahb_hwdata[3:0]};
        TILE: config_fields[TILE_AT +: 22] <= {ahb_hwdata[26:16], ahb_hwdata[10:0]};
        CANVAS: config_fields[CANVAS_AT +: 26] <= {ahb_hwdata[28:16], ahb_hwdata[12:0]};
        BACKGROUND: config_fields[BACKGROUND_AT +: 24] <= ahb_hwdata[23:0];
        CSC_OFFSET: config_fields[OFFSET_AT +: 27] <= ahb_hwdata[26:0];
        FAULT_LIMIT: config_fields[LIMIT_AT +: 24] <= ahb_hwdata[23:0];
        default: begin
          for (int i = 0; i < 9; i++) begin
            if (index == CSC_COEF0 + 5'(i)) begin
              config_fields[COEF_AT + COEF_W*i +: COEF_W] <= ahb_hwdata[COEF_W-1:0];
            end
          end
        end
      endcase
    end
  end

  // commit
  // a COMMIT in the cycle that the previous one completes is taken, as set wins over clear
  assign commit_write = write_enable & (index == COMMIT) & ahb_hwdata[0];
  assign commit_accept = commit_write & (!commit_pending | commit_done);

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      commit_pending <= 1'b0;
    end else begin
      commit_pending <= commit_accept | (commit_pending & !commit_done);
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      committed <= CONFIG_RESET;
    end else if (commit_accept) begin
      committed <= config_fields;
    end
  end

  // held for the core
  // no reset: hold changes only while the crossing is idle and the core reads it
  // only while req is high, which a fabric reset does not end
  always_ff @(posedge fabric_clk) begin
    if (hold_load) begin
      hold <= committed;
    end
  end

  assign snapshot = to_words(hold);

  assign fault_clear = write_enable & (index == STATUS) & ahb_hwdata[1];

  // status and interrupt
  // a fault and a W1C of ORDER_FAULT in the same cycle leave the bit set
  assign order_fault_next = fault_set | (order_fault & !fault_clear);

  always_comb begin
    irq_enable_next = irq_enable;
    if (write_enable && index == IRQ_ENABLE) begin
      irq_enable_next = ahb_hwdata[0];
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      order_fault <= 1'b0;
      irq_enable <= 1'b0;
      irq <= 1'b0;
    end else begin
      order_fault <= order_fault_next;
      irq_enable <= irq_enable_next;
      irq <= order_fault_next & irq_enable_next;
    end
  end

  // read data
  assign config_words = to_words(config_fields);

  always_comb begin
    ahb_hrdata = '0;
    if (mapped) begin
      case (index)
        ID: ahb_hrdata = ID_VALUE;
        STATUS: ahb_hrdata = {30'd0, order_fault, commit_pending};
        IRQ_ENABLE: ahb_hrdata = {31'd0, irq_enable};
        default: begin
          for (int i = 0; i < SNAP_WORDS; i++) begin
            if (index == CTRL + 5'(i)) begin
              ahb_hrdata = config_words[32*i +: 32];
            end
          end
        end
      endcase
    end
  end

endmodule
