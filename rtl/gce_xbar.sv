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

  // a beat moves at t, is in the landing buffer at t+1 and can leave it then,
  // its credit is registered beside the slot at t+2 and counted at t+3: three
  // entries keep one beat a cycle moving
  localparam int LAND_DEPTH = 3;
  localparam int CREDIT_W = $clog2(LAND_DEPTH + 1);

  // packed, so that the RTL check pairs these registers by name
  logic [SLOTS-1:0][1:0]          select;
  logic [SLOTS-1:0][CREDIT_W-1:0] credit;
  logic [SLOTS-1:0]               feed;
  logic [SLOTS-1:0]               connect;
  logic [SLOTS-1:0]               send;
  logic [SLOTS-1:0]               pull;
  logic [SLOTS-1:0]               credit_return;

  always_comb begin
    head_ready = '0;
    decoder_busy = '0;
    for (int s = 0; s < SLOTS; s++) begin
      send[s] = feed[s] && (credit[s] != '0);
      pull[s] = send[s] && head_valid[select[s]];
      slot_busy[s] = feed[s] || (credit[s] != CREDIT_W'(LAND_DEPTH));
      if (send[s]) begin
        head_ready[select[s]] = 1'b1;
      end
      if (slot_busy[s]) begin
        decoder_busy[select[s]] = 1'b1;
      end
    end
  end

  // connection state and credits, kept beside the decoder heads
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        select[s] <= '0;
        feed[s] <= 1'b0;
        connect[s] <= 1'b0;
        credit[s] <= CREDIT_W'(LAND_DEPTH);
      end else begin
        connect[s] <= grant_valid[s];
        if (grant_valid[s]) begin
          select[s] <= grant_decoder[s*2 +: 2];
          feed[s] <= 1'b1;
        end else if (pull[s] && head_last[select[s]]) begin
          feed[s] <= 1'b0;
        end
        credit[s] <= credit[s] - CREDIT_W'(pull[s]) + CREDIT_W'(credit_return[s]);
      end
    end
  end

  // landing buffers beside the slots
  for (genvar s = 0; s < SLOTS; s++) begin : g_land
    gce_land #(
      .DEPTH (LAND_DEPTH)
    ) u_land (
      .clk           (clk),
      .rst_n         (rst_n),
      .source        (select[s]),
      .push          (pull[s]),
      .head_data     (head_data),
      .head_last     (head_last),
      .load_user     (connect[s]),
      .head_user     (head_user),
      .credit_return (credit_return[s]),
      .blk_tvalid    (blk_tvalid[s]),
      .blk_tready    (blk_tready[s]),
      .blk_tdata     (blk_tdata[s*BEAT_W +: BEAT_W]),
      .blk_tlast     (blk_tlast[s]),
      .blk_tuser     (blk_tuser[s*BLK_USER_W +: BLK_USER_W])
    );
  end

`ifndef SYNTHESIS
  // credits, beats held and credits on their way back add up to the depth, once a
  // reset has acted: before it the registers hold whatever they powered up with
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_check
    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (int'(credit[s]) + int'(g_land[s].u_land.count) + int'(credit_return[s]) == LAND_DEPTH)
          else $error("gce_xbar: slot %0d has %0d credits, %0d beats held and %0d returning", s, credit[s],
                      g_land[s].u_land.count, credit_return[s]);
      end
    end
  end
`endif

endmodule
