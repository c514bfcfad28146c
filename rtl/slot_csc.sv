module slot_csc
  import gce_pkg::*;
(
  input  logic               core_clk,
  input  logic               advance,
  input  logic [31:0]        cfg_csc_offset,
  input  logic [9*32-1:0]    cfg_coef,
  input  logic [LANES*8-1:0] luma_in,
  input  logic [LANES*8-1:0] cb_in,
  input  logic [LANES*8-1:0] cr_in,
  input  logic [LANES*8-1:0] alpha_in,
  output logic [LANES*8-1:0] red_out,
  output logic [LANES*8-1:0] green_out,
  output logic [LANES*8-1:0] blue_out,
  output logic [LANES*8-1:0] alpha_out
);

  logic signed [8:0]  offset [3];
  logic signed [12:0] coef [9];

  assign offset[0] = cfg_csc_offset[8:0];
  assign offset[1] = cfg_csc_offset[17:9];
  assign offset[2] = cfg_csc_offset[26:18];

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      coef[i] = cfg_coef[32*i +: 13];
    end
  end

  // offsets, then radix-4 recoding of each level into five digits
  logic [4:0] digit_one [LANES][3];
  logic [4:0] digit_two [LANES][3];
  logic [4:0] digit_neg [LANES][3];
  logic [7:0] alpha_level [LANES];
  logic [9:0] level [LANES][3];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      level[l][0] = 10'($signed({2'b00, luma_in[8*l +: 8]}) + offset[0]);
      level[l][1] = 10'($signed({2'b00, cb_in[8*l +: 8]}) + offset[1]);
      level[l][2] = 10'($signed({2'b00, cr_in[8*l +: 8]}) + offset[2]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      for (int l = 0; l < LANES; l++) begin
        for (int j = 0; j < 3; j++) begin
          for (int k = 0; k < 5; k++) begin
            logic high;
            logic middle;
            logic low;
            high = level[l][j][2*k + 1];
            middle = level[l][j][2*k];
            low = (k == 0) ? 1'b0 : level[l][j][2*k - 1];
            digit_one[l][j][k] <= middle ^ low;
            digit_two[l][j][k] <= (high & !middle & !low) | (!high & middle & low);
            digit_neg[l][j][k] <= high & !(middle & low);
          end
        end
        alpha_level[l] <= alpha_in[8*l +: 8];
      end
    end
  end

  // partial products, with the two's complement of a negative digit completed
  // by its carry-in bit and the sign of each product inverted, so one bias
  // replaces the sign extensions. Coefficients of at most 4096 and levels of
  // -256 to 510 keep the sum within 24 bits.
  localparam int WIDTH = 24;
  localparam int ROWS = 19;
  localparam logic [WIDTH-1:0] BIAS = WIDTH'(512 - 3 * ((2**13) + (2**15) + (2**17) + (2**19) + (2**21)));
  logic [WIDTH-1:0] row [LANES][3][ROWS];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < 3; c++) begin
        for (int j = 0; j < 3; j++) begin
          row[l][c][15 + j] = '0;
          for (int k = 0; k < 5; k++) begin
            logic [13:0] magnitude;
            logic [13:0] multiple;
            if (digit_one[l][j][k])
              magnitude = 14'(coef[3*c + j]);
            else if (digit_two[l][j][k])
              magnitude = {coef[3*c + j], 1'b0};
            else
              magnitude = '0;
            multiple = digit_neg[l][j][k] ? ~magnitude : magnitude;
            row[l][c][5*j + k] = WIDTH'({!multiple[13], multiple[12:0]}) << (2*k);
            row[l][c][15 + j][2*k] = digit_neg[l][j][k];
          end
        end
        row[l][c][ROWS - 1] = BIAS;
      end
    end
  end

  // carry-save reduction, three rows into two per level
  localparam int LEVELS = 6;
  localparam int COUNT [LEVELS + 1] = '{ROWS, 13, 9, 6, 4, 3, 2};
  logic [WIDTH-1:0] tree [LANES][3][LEVELS + 1][ROWS];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < 3; c++) begin
        tree[l][c][0] = row[l][c];
        for (int v = 0; v < LEVELS; v++) begin
          tree[l][c][v + 1] = '{default: '0};
          for (int g = 0; g < COUNT[v] / 3; g++) begin
            logic [WIDTH-1:0] first;
            logic [WIDTH-1:0] second;
            logic [WIDTH-1:0] third;
            first = tree[l][c][v][3*g];
            second = tree[l][c][v][3*g + 1];
            third = tree[l][c][v][3*g + 2];
            tree[l][c][v + 1][2*g] = first ^ second ^ third;
            tree[l][c][v + 1][2*g + 1] = ((first & second) | (first & third) | (second & third)) << 1;
          end
          for (int i = 3 * (COUNT[v] / 3); i < COUNT[v]; i++) begin
            tree[l][c][v + 1][i - COUNT[v] / 3] = tree[l][c][v][i];
          end
        end
      end
    end
  end

  // packed, so that synthesis and the equivalence reader give these registers
  // the same names. The upper bits of the sums behave too much alike to be
  // paired by behaviour alone.
  logic [LANES-1:0][2:0][WIDTH-1:0] partial_sum;
  logic [LANES-1:0][2:0][WIDTH-1:0] partial_carry;
  logic [7:0]                       alpha_partial [LANES];

  always_ff @(posedge core_clk) begin
    if (advance) begin
      for (int l = 0; l < LANES; l++) begin
        for (int c = 0; c < 3; c++) begin
          partial_sum[l][c] <= tree[l][c][LEVELS][0];
          partial_carry[l][c] <= tree[l][c][LEVELS][1];
        end
        alpha_partial[l] <= alpha_level[l];
      end
    end
  end

  // carry-propagate add, keeping the integer part
  logic [WIDTH-1:0]                  total [LANES][3];
  logic [LANES-1:0][2:0][WIDTH-11:0] integer_part;
  logic [7:0]                        alpha_total [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < 3; c++) begin
        total[l][c] = partial_sum[l][c] + partial_carry[l][c];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      for (int l = 0; l < LANES; l++) begin
        for (int c = 0; c < 3; c++) begin
          integer_part[l][c] <= total[l][c][WIDTH-1:10];
        end
        alpha_total[l] <= alpha_partial[l];
      end
    end
  end

  // clamp to 0..255
  logic [7:0] clamped [LANES][3];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < 3; c++) begin
        if (integer_part[l][c][WIDTH-11])
          clamped[l][c] = 8'd0;
        else if (|integer_part[l][c][WIDTH-12:8])
          clamped[l][c] = 8'd255;
        else
          clamped[l][c] = integer_part[l][c][7:0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      for (int l = 0; l < LANES; l++) begin
        red_out[8*l +: 8] <= clamped[l][0];
        green_out[8*l +: 8] <= clamped[l][1];
        blue_out[8*l +: 8] <= clamped[l][2];
        alpha_out[8*l +: 8] <= alpha_total[l];
      end
    end
  end

endmodule
