module slot_blend
  import gce_pkg::*;
(
  input  logic               core_clk,
  input  logic               advance,
  input  logic               blend,
  input  logic [31:0]        cfg_background,
  input  logic [LANES*8-1:0] red_in,
  input  logic [LANES*8-1:0] green_in,
  input  logic [LANES*8-1:0] blue_in,
  input  logic [LANES*8-1:0] alpha_in,
  output logic [LANES*8-1:0] red_out,
  output logic [LANES*8-1:0] green_out,
  output logic [LANES*8-1:0] blue_out,
  output logic [LANES*8-1:0] alpha_out
);

  // a*c + (255-a)*bg + 128 is computed as a*(c-bg) + (255*bg + 128)
  logic [7:0]  background [3];
  logic [15:0] base [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      background[k] = cfg_background[8*k +: 8];
      base[k] = {background[k], 8'h00} - {8'h00, background[k]} + 16'd128;
    end
  end

  // difference to the background
  logic [7:0]        color [LANES][3];
  logic signed [8:0] difference [LANES][3];
  logic [7:0]        weight [LANES];
  logic [7:0]        alpha_keep [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      color[l][0] = red_in[8*l +: 8];
      color[l][1] = green_in[8*l +: 8];
      color[l][2] = blue_in[8*l +: 8];
    end
  end

  // without blending a weight of 255 returns the colour unchanged
  always_ff @(posedge core_clk) begin
    if (advance) begin
      for (int l = 0; l < LANES; l++) begin
        for (int k = 0; k < 3; k++) begin
          difference[l][k] <= $signed({1'b0, color[l][k]}) - $signed({1'b0, background[k]});
        end
        weight[l] <= blend ? alpha_in[8*l +: 8] : 8'hff;
        alpha_keep[l] <= blend ? 8'hff : alpha_in[8*l +: 8];
      end
    end
  end

  // weighted sum
  logic signed [17:0] scaled [LANES][3];
  logic [15:0]        mixed [LANES][3];
  logic [7:0]         alpha_mixed [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < 3; k++) begin
        scaled[l][k] = $signed({1'b0, weight[l]}) * difference[l][k] + $signed({2'b00, base[k]});
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      for (int l = 0; l < LANES; l++) begin
        for (int k = 0; k < 3; k++) begin
          mixed[l][k] <= scaled[l][k][15:0];
        end
        alpha_mixed[l] <= alpha_keep[l];
      end
    end
  end

  // division by 255 with rounding
  logic [16:0] rounded [LANES][3];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < 3; k++) begin
        rounded[l][k] = {1'b0, mixed[l][k]} + {9'd0, mixed[l][k][15:8]};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      for (int l = 0; l < LANES; l++) begin
        red_out[8*l +: 8] <= rounded[l][0][15:8];
        green_out[8*l +: 8] <= rounded[l][1][15:8];
        blue_out[8*l +: 8] <= rounded[l][2][15:8];
        alpha_out[8*l +: 8] <= alpha_mixed[l];
      end
    end
  end

endmodule
