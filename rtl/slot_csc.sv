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

  // partial products, digits 0 to 2 and digits 3 to 4 summed apart, with the
  // two's complement of a negative digit completed by its carry-in bit and the
  // sign of each product inverted, so one bias replaces the sign extensions
  localparam logic signed [20:0] LOW_BIAS = -21'sd516096;
  localparam logic signed [20:0] HIGH_BIAS = -21'sd122880;
  logic signed [13:0] multiple [LANES][3][3][5];
  logic signed [20:0] sum_low [LANES][3];
  logic signed [20:0] sum_high [LANES][3];
  logic signed [20:0] next_low [LANES][3];
  logic signed [20:0] next_high [LANES][3];
  logic [7:0]         alpha_sum [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < 3; c++) begin
        next_low[l][c] = LOW_BIAS;
        next_high[l][c] = HIGH_BIAS;
        for (int j = 0; j < 3; j++) begin
          for (int k = 0; k < 5; k++) begin
            logic signed [13:0] magnitude;
            if (digit_one[l][j][k])
              magnitude = 14'(coef[3*c + j]);
            else if (digit_two[l][j][k])
              magnitude = {coef[3*c + j], 1'b0};
            else
              magnitude = '0;
            multiple[l][c][j][k] = digit_neg[l][j][k] ? ~magnitude : magnitude;
          end
          for (int k = 0; k < 3; k++) begin
            next_low[l][c] = next_low[l][c] + (21'({!multiple[l][c][j][k][13], multiple[l][c][j][k][12:0]}) << (2*k));
            next_low[l][c] = next_low[l][c] + (21'(digit_neg[l][j][k]) << (2*k));
          end
          for (int k = 3; k < 5; k++) begin
            next_high[l][c] = next_high[l][c] + (21'({!multiple[l][c][j][k][13], multiple[l][c][j][k][12:0]}) << (2*k - 6));
            next_high[l][c] = next_high[l][c] + (21'(digit_neg[l][j][k]) << (2*k - 6));
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      for (int l = 0; l < LANES; l++) begin
        for (int c = 0; c < 3; c++) begin
          sum_low[l][c] <= next_low[l][c];
          sum_high[l][c] <= next_high[l][c];
        end
        alpha_sum[l] <= alpha_level[l];
      end
    end
  end

  // final sum, shift and clamp
  logic signed [25:0] total [LANES][3];
  logic [7:0]         clamped [LANES][3];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < 3; k++) begin
        total[l][k] = (26'(sum_high[l][k]) <<< 6) + 26'(sum_low[l][k]) + 26'sd512;
        if (total[l][k][25])
          clamped[l][k] = 8'd0;
        else if (|total[l][k][24:18])
          clamped[l][k] = 8'd255;
        else
          clamped[l][k] = total[l][k][17:10];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      for (int l = 0; l < LANES; l++) begin
        red_out[8*l +: 8] <= clamped[l][0];
        green_out[8*l +: 8] <= clamped[l][1];
        blue_out[8*l +: 8] <= clamped[l][2];
        alpha_out[8*l +: 8] <= alpha_sum[l];
      end
    end
  end

endmodule
