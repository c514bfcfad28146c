module slot_cfg
  import gce_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  input  logic                  cfg_valid,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [31:0]           cfg_data,

  output logic [31:0]           cfg_ctrl,
  output logic [31:0]           cfg_background,
  output logic [31:0]           cfg_csc_offset,
  output logic [9*32-1:0]       cfg_coef
);

  // reset values of the register map
  localparam logic [26:0] OFFSET_RESET = {9'h180, 9'h180, 9'h1f0};
  // coefficient i at bits 13i+12:13i, M[2][2] first
  localparam logic [9*13-1:0] COEF_RESET = {
    13'd0,    13'd2066, 13'd1192,
    13'h1cc0, 13'h1e6f, 13'd1192,
    13'd1634, 13'd0,    13'd1192
  };

  logic                  write_valid;
  logic [CFG_ADDR_W-1:0] write_addr;
  logic [31:0]           write_data;

  logic [3:0]            ctrl;
  logic [23:0]           background;
  logic [26:0]           csc_offset;
  logic [CFG_WORDS-1:0]  word_enable;
  logic [CFG_WORDS-1:0]  word_clk;

  // port registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= cfg_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    write_addr <= cfg_addr;
    write_data <= cfg_data;
  end

  // each word is clocked only in reset and when written
  for (genvar i = 0; i < CFG_WORDS; i++) begin : g_gate
    assign word_enable[i] = !core_rst_n || (write_valid && write_addr == CFG_ADDR_W'(i));

    gce_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (word_enable[i]),
      .test_enable (scan_en),
      .gclk        (word_clk[i])
    );
  end

  always_ff @(posedge word_clk[CFG_CTRL]) begin
    if (!core_rst_n) begin
      ctrl <= '0;
    end else begin
      ctrl <= write_data[3:0];
    end
  end

  always_ff @(posedge word_clk[CFG_BACKGROUND]) begin
    if (!core_rst_n) begin
      background <= '0;
    end else begin
      background <= write_data[23:0];
    end
  end

  always_ff @(posedge word_clk[CFG_CSC_OFFSET]) begin
    if (!core_rst_n) begin
      csc_offset <= OFFSET_RESET;
    end else begin
      csc_offset <= write_data[26:0];
    end
  end

  for (genvar i = 0; i < 9; i++) begin : g_coef
    logic [12:0] coef;

    always_ff @(posedge word_clk[CFG_CSC_COEF0 + i]) begin
      if (!core_rst_n) begin
        coef <= COEF_RESET[13*i +: 13];
      end else begin
        coef <= write_data[12:0];
      end
    end

    assign cfg_coef[32*i +: 32] = {19'd0, coef};
  end

  // reserved bits read as zero
  assign cfg_ctrl = {28'd0, ctrl};
  assign cfg_background = {8'd0, background};
  assign cfg_csc_offset = {5'd0, csc_offset};

endmodule
