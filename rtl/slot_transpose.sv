module slot_transpose
  import gce_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,
  input  logic                 transposed,
  input  logic                 luma_valid,
  input  logic                 luma_bank,
  input  logic                 luma_parity,
  input  logic [2:0]           luma_offset,
  input  logic                 luma_increasing,
  input  logic [7:0]           luma_enable,
  input  logic                 luma_slice,
  input  logic [2:0]           luma_line,
  input  logic                 luma_last,
  input  logic [63:0]          bank_rdata0_even,
  input  logic [63:0]          bank_rdata0_odd,
  input  logic [63:0]          bank_rdata1_even,
  input  logic [63:0]          bank_rdata1_odd,
  output logic [1:0]           slice_written,
  input  logic                 advance,
  input  logic                 rec_slice,
  input  logic [1:0]           rec_row,
  input  logic [2:0]           rec_col,
  output logic [LANES*8-1:0]   luma_out,
  output logic [LANES*8-1:0]   alpha_out
);

  // read in flight
  logic       read_valid;
  logic       read_bank;
  logic       read_parity;
  logic [2:0] read_offset;
  logic       read_increasing;
  logic [7:0] read_enable;
  logic       read_slice;
  logic [2:0] read_line;
  logic       read_last;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= luma_valid;
  end

  always_ff @(posedge core_clk) begin
    read_bank <= luma_bank;
    read_parity <= luma_parity;
    read_offset <= luma_offset;
    read_increasing <= luma_increasing;
    read_enable <= luma_enable;
    read_slice <= luma_slice;
    read_line <= luma_line;
    read_last <= luma_last;
  end

  // macro outputs captured directly
  logic        bank0_clk;
  logic        bank1_clk;
  logic [63:0] data0_even;
  logic [63:0] data0_odd;
  logic [63:0] data1_even;
  logic [63:0] data1_odd;

  gce_clock_gate u_gate_bank0 (
    .clk         (core_clk),
    .enable      (read_valid & !read_bank),
    .test_enable (scan_en),
    .gclk        (bank0_clk)
  );

  gce_clock_gate u_gate_bank1 (
    .clk         (core_clk),
    .enable      (read_valid & read_bank),
    .test_enable (scan_en),
    .gclk        (bank1_clk)
  );

  always_ff @(posedge bank0_clk) begin
    data0_even <= bank_rdata0_even;
    data0_odd <= bank_rdata0_odd;
  end

  always_ff @(posedge bank1_clk) begin
    data1_even <= bank_rdata1_even;
    data1_odd <= bank_rdata1_odd;
  end

  // align
  logic       data_valid;
  logic       data_bank;
  logic       data_parity;
  logic [2:0] data_offset;
  logic       data_increasing;
  logic [7:0] data_enable;
  logic       data_slice;
  logic [2:0] data_line;
  logic       data_last;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      data_valid <= 1'b0;
    else
      data_valid <= read_valid;
  end

  always_ff @(posedge core_clk) begin
    data_bank <= read_bank;
    data_parity <= read_parity;
    data_offset <= read_offset;
    data_increasing <= read_increasing;
    data_enable <= read_enable;
    data_slice <= read_slice;
    data_line <= read_line;
    data_last <= read_last;
  end

  logic [63:0] word_luma;
  logic [63:0] word_alpha;
  logic [7:0]  aligned_luma [8];
  logic [7:0]  aligned_alpha [8];

  always_comb begin
    if (data_bank) begin
      word_luma = data_parity ? data1_odd : data1_even;
      word_alpha = data_parity ? data1_even : data1_odd;
    end else begin
      word_luma = data_parity ? data0_odd : data0_even;
      word_alpha = data_parity ? data0_even : data0_odd;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [2:0] index;
      index = data_increasing ? data_offset + i[2:0] : data_offset - i[2:0];
      aligned_luma[i] = word_luma[8*index +: 8];
      aligned_alpha[i] = word_alpha[8*index +: 8];
    end
  end

  logic       line_valid;
  logic [7:0] line_enable;
  logic       line_slice;
  logic [2:0] line_index;
  logic       line_last;
  logic [7:0] line_luma [8];
  logic [7:0] line_alpha [8];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      line_valid <= 1'b0;
    else
      line_valid <= data_valid;
  end

  always_ff @(posedge core_clk) begin
    line_enable <= data_enable;
    line_slice <= data_slice;
    line_index <= data_line;
    line_last <= data_last;
    line_luma <= aligned_luma;
    line_alpha <= aligned_alpha;
  end

  // slice buffers, four output rows by eight columns
  logic [1:0]         slice_clk;
  logic [LANES*8-1:0] slice_read_luma [2];
  logic [LANES*8-1:0] slice_read_alpha [2];

  for (genvar b = 0; b < 2; b++) begin : g_slice
    logic [7:0] luma [4][8];
    logic [7:0] alpha [4][8];

    gce_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (line_valid & (line_slice == b)),
      .test_enable (scan_en),
      .gclk        (slice_clk[b])
    );

    always_ff @(posedge slice_clk[b]) begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 8; c++) begin
          if (transposed) begin
            if (line_valid && (line_slice == b) && (line_index == 3'(c)) && line_enable[r]) begin
              luma[r][c] <= line_luma[r];
              alpha[r][c] <= line_alpha[r];
            end
          end else begin
            if (line_valid && (line_slice == b) && (line_index == 3'(r)) && line_enable[c]) begin
              luma[r][c] <= line_luma[c];
              alpha[r][c] <= line_alpha[c];
            end
          end
        end
      end
    end

    // row first, then the lanes within it
    logic [7:0] row_luma [8];
    logic [7:0] row_alpha [8];

    assign row_luma = luma[rec_row];
    assign row_alpha = alpha[rec_row];

    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        if (LANES == 2) begin
          slice_read_luma[b][8*l +: 8] = row_luma[{rec_col[2:1], 1'(l)}];
          slice_read_alpha[b][8*l +: 8] = row_alpha[{rec_col[2:1], 1'(l)}];
        end else begin
          slice_read_luma[b][8*l +: 8] = row_luma[rec_col];
          slice_read_alpha[b][8*l +: 8] = row_alpha[rec_col];
        end
      end
    end

    assign slice_written[b] = line_valid & line_last & (line_slice == b);
  end

  // emission read
  always_ff @(posedge core_clk) begin
    if (advance) begin
      luma_out <= slice_read_luma[rec_slice];
      alpha_out <= slice_read_alpha[rec_slice];
    end
  end

endmodule
