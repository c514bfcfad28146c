module gce_xbar
  import gce_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // decoder heads
  input  logic [DECODERS-1:0]            head_valid,
  output logic [DECODERS-1:0]            head_ready,
  input  logic [DECODERS*BEAT_W-1:0]     head_data,
  input  logic [DECODERS-1:0]            head_last,
  input  logic [DECODERS*BLK_USER_W-1:0] head_user,

  // connection of one decoder to one slot for a whole block
  input  logic [SLOTS-1:0]               grant_valid,
  input  logic [SLOTS*2-1:0]             grant_decoder,
  output logic [SLOTS-1:0]               slot_busy,
  output logic [DECODERS-1:0]            decoder_busy,

  // slot block inputs
  output logic [SLOTS-1:0]               blk_tvalid,
  input  logic [SLOTS-1:0]               blk_tready,
  output logic [SLOTS*BEAT_W-1:0]        blk_tdata,
  output logic [SLOTS-1:0]               blk_tlast,
  output logic [SLOTS*BLK_USER_W-1:0]    blk_tuser
);

  // packed, so that the RTL check pairs these registers by name
  logic [SLOTS-1:0][1:0] select;
  logic [SLOTS-1:0] feed;
  logic [SLOTS-1:0] load;
  logic [SLOTS-1:0] pull;

  always_comb begin
    head_ready = '0;
    decoder_busy = '0;
    for (int s = 0; s < SLOTS; s++) begin
      load[s] = !blk_tvalid[s] || blk_tready[s];
      pull[s] = feed[s] && head_valid[select[s]] && load[s];
      slot_busy[s] = feed[s] || blk_tvalid[s];
      if (feed[s] && load[s]) begin
        head_ready[select[s]] = 1'b1;
      end
      if (slot_busy[s]) begin
        decoder_busy[select[s]] = 1'b1;
      end
    end
  end

  // connection state
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        select[s] <= '0;
        feed[s] <= 1'b0;
        blk_tvalid[s] <= 1'b0;
      end else begin
        if (grant_valid[s]) begin
          select[s] <= grant_decoder[s*2 +: 2];
          feed[s] <= 1'b1;
        end else if (pull[s] && head_last[select[s]]) begin
          feed[s] <= 1'b0;
        end
        if (load[s]) begin
          blk_tvalid[s] <= pull[s];
        end
      end
    end
  end

  // registered selects, payload read only behind blk_tvalid
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (pull[s]) begin
        blk_tdata[s*BEAT_W +: BEAT_W] <= head_data[select[s]*BEAT_W +: BEAT_W];
        blk_tlast[s] <= head_last[select[s]];
      end
    end
  end

  // the descriptor register of the connected decoder holds still until
  // the block's last beat has entered the slot
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      blk_tuser[s*BLK_USER_W +: BLK_USER_W] = head_user[select[s]*BLK_USER_W +: BLK_USER_W];
    end
  end

endmodule
