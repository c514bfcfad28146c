module gce_pack
  import gce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // pixel transfers of one slot
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [LANES*32-1:0]     in_data,
  input  logic [PIX_USER_W-1:0]   in_user,
  input  logic                    in_last,

  // one tile row, waiting for the merge
  output logic                    beat_valid,
  output logic                    beat_valid_next,
  input  logic                    beat_take,
  output logic [OUT_DATA_W-1:0]   beat_data,
  output logic [2:0]              beat_end_index,
  output logic [OUT_USER_W-1:0]   beat_user,
  output logic                    beat_last
);

  localparam int TRANSFERS = 8 / LANES;
  localparam int LANE_BITS = LANES * 32;
  localparam int INDEX_W = $clog2(TRANSFERS);

  logic [LANE_BITS-1:0]  slot_data [TRANSFERS];
  logic [INDEX_W-1:0]    count;
  logic                  full;
  logic                  accept;
  logic                  in_end;
  logic                  restart;
  logic [INDEX_W-1:0]    position;

  // the slice ahead registers its ready, so the row that leaves this cycle can
  // make room for the next transfer without a spare register
  assign in_ready = !full || beat_take;
  assign accept = in_valid && in_ready;
  assign in_end = in_user[PIX_USER_W-1];
  assign restart = full && beat_take;
  assign position = restart ? '0 : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
      count <= '0;
      beat_last <= 1'b0;
    end else begin
      if (accept) begin
        full <= in_end;
        beat_last <= in_last;
        if (!in_end) begin
          count <= position + 1'b1;
        end else begin
          count <= position;
        end
      end else if (restart) begin
        full <= 1'b0;
        count <= '0;
      end
    end
  end

  // row payload, read only behind full. An entry loads whenever the packer is ready
  // and points at it, valid or not: the entry at the write position holds no live
  // transfer (before the row is full it is the next free one, and on a restart the row
  // leaves in this cycle), and the last load before the transfer is accepted is the
  // transfer itself. The clock gates' enables then come from local registers and
  // beat_take, not from the slot's pixel slice in the slot's band, whose valid reached
  // them at -30.7 ps after the tree (record r29, run H)
  always_ff @(posedge clk) begin
    for (int k = 0; k < TRANSFERS; k++) begin
      if (in_ready && (position == INDEX_W'(k))) begin
        slot_data[k] <= in_data;
      end
    end
    if (in_ready && (position == '0)) begin
      beat_user <= in_user[OUT_USER_W-1:0];
    end
  end

  // transfers past the row end are cleared here, from the local count, so
  // the merge select does not reach the mask
  always_comb begin
    for (int k = 0; k < TRANSFERS; k++) begin
      beat_data[k*LANE_BITS +: LANE_BITS] = (INDEX_W'(k) <= count) ? slot_data[k] : '0;
    end
  end

  assign beat_valid = full;
  assign beat_valid_next = accept ? in_end : (full && !restart);
  assign beat_end_index = 3'(count);

endmodule
