`timescale 1ns/1ps
module csc_tb;
  import gce_pkg::*;

  localparam int LATENCY = 4;
  localparam int ROUNDS = 400;
  localparam int BEATS = 200;

  logic               core_clk = 1'b0;
  logic               advance;
  logic [31:0]        cfg_csc_offset;
  logic [9*32-1:0]    cfg_coef;
  logic [LANES*8-1:0] luma_in;
  logic [LANES*8-1:0] cb_in;
  logic [LANES*8-1:0] cr_in;
  logic [LANES*8-1:0] alpha_in;
  logic [LANES*8-1:0] red_out;
  logic [LANES*8-1:0] green_out;
  logic [LANES*8-1:0] blue_out;
  logic [LANES*8-1:0] alpha_out;

  slot_csc dut (.*);

  always #1 core_clk = !core_clk;

  // matrix rule
  function automatic logic [7:0] expected(input int channel, input int lane);
    longint accumulator;
    longint shifted;
    longint level [3];
    level[0] = longint'(luma_in[8*lane +: 8]) + longint'($signed(cfg_csc_offset[8:0]));
    level[1] = longint'(cb_in[8*lane +: 8]) + longint'($signed(cfg_csc_offset[17:9]));
    level[2] = longint'(cr_in[8*lane +: 8]) + longint'($signed(cfg_csc_offset[26:18]));
    accumulator = 512;
    for (int j = 0; j < 3; j++) begin
      accumulator += longint'($signed(cfg_coef[32*(3*channel + j) +: 13])) * level[j];
    end
    shifted = accumulator >>> 10;
    if (shifted < 0)
      return 8'd0;
    if (shifted > 255)
      return 8'd255;
    return 8'(shifted);
  endfunction

  // extremes are drawn often
  function automatic logic [8:0] pick_offset();
    case ($urandom_range(3))
      0: return 9'h100;
      1: return 9'h0ff;
      default: return 9'($urandom);
    endcase
  endfunction

  function automatic logic [12:0] pick_coef();
    case ($urandom_range(5))
      0: return 13'h1000;
      1: return 13'h0fff;
      2: return 13'h0000;
      3: return 13'h1fff;
      default: return 13'($urandom);
    endcase
  endfunction

  function automatic logic [7:0] pick_sample();
    case ($urandom_range(3))
      0: return 8'h00;
      1: return 8'hff;
      default: return 8'($urandom);
    endcase
  endfunction

  // reference delay line moving with advance
  logic [LANES*32-1:0] want;
  logic                want_valid;
  logic [LANES*32-1:0] line [LATENCY];
  logic                line_valid [LATENCY] = '{default: 1'b0};
  logic [LANES*32-1:0] got;
  logic                moved = 1'b0;
  int                  checked = 0;
  int                  errors = 0;

  always @(posedge core_clk) begin
    moved <= advance;
    if (advance) begin
      for (int i = LATENCY - 1; i > 0; i--) begin
        line[i] <= line[i - 1];
        line_valid[i] <= line_valid[i - 1];
      end
      line[0] <= want;
      line_valid[0] <= want_valid;
    end
  end

  // outputs are compared half a cycle after each edge, and must hold in a stall
  always @(negedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      got[32*l +: 32] = {alpha_out[8*l +: 8], blue_out[8*l +: 8], green_out[8*l +: 8], red_out[8*l +: 8]};
    end
    if (line_valid[LATENCY - 1]) begin
      checked <= checked + int'(moved);
      if (got !== line[LATENCY - 1]) begin
        errors <= errors + 1;
        if (errors < 10)
          $display("mismatch at %t: got %h, expected %h", $time, got, line[LATENCY - 1]);
      end
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    @(negedge core_clk);
    for (int round = 0; round < ROUNDS; round++) begin
      // configuration changes only while the pipeline is empty
      cfg_csc_offset = {5'($urandom), pick_offset(), pick_offset(), pick_offset()};
      for (int i = 0; i < 9; i++) begin
        cfg_coef[32*i +: 32] = {19'($urandom), pick_coef()};
      end
      // register reset values first
      if (round == 0) begin
        cfg_csc_offset = {5'd0, 9'h180, 9'h180, 9'h1f0};
        cfg_coef = {32'd0, 32'd2066, 32'd1192, 32'(-832), 32'(-401), 32'd1192, 32'd1634, 32'd0, 32'd1192};
      end
      for (int beat = 0; beat < BEATS + 2 * LATENCY; beat++) begin
        want_valid = beat < BEATS;
        advance = ($urandom_range(3) != 0) || !want_valid;
        for (int l = 0; l < LANES; l++) begin
          luma_in[8*l +: 8] = pick_sample();
          cb_in[8*l +: 8] = pick_sample();
          cr_in[8*l +: 8] = pick_sample();
          alpha_in[8*l +: 8] = 8'($urandom);
          for (int c = 0; c < 3; c++) begin
            want[32*l + 8*c +: 8] = expected(c, l);
          end
          want[32*l + 24 +: 8] = alpha_in[8*l +: 8];
        end
        @(negedge core_clk);
      end
    end
    @(negedge core_clk);
    $display("%0d transfers checked, %0d mismatches", checked, errors);
    if (errors == 0 && checked > 0)
      $display("CSC PASS");
    else
      $display("CSC FAIL");
    $finish;
  end

endmodule
