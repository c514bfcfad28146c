module gce_gather
  import gce_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          port_enable,

  // slot pixel streams
  input  logic [SLOTS-1:0]              pix_tvalid,
  output logic [SLOTS-1:0]              pix_tready,
  input  logic [SLOTS*LANES*32-1:0]     pix_tdata,
  input  logic [SLOTS*PIX_USER_W-1:0]   pix_tuser,
  input  logic [SLOTS-1:0]              pix_tlast,

  // two outputs, slots 0 to 3 and 4 to 7
  output logic [1:0]                    rgba_tvalid,
  input  logic [1:0]                    rgba_tready,
  output logic [2*OUT_DATA_W-1:0]       rgba_tdata,
  output logic [2*OUT_DATA_W/8-1:0]     rgba_tkeep,
  output logic [2*3-1:0]                rgba_tid,
  output logic [2*OUT_USER_W-1:0]       rgba_tuser,
  output logic [1:0]                    rgba_tlast
);

  localparam int GROUP = SLOTS / 2;
  localparam int OUT_W = OUT_DATA_W + OUT_USER_W + 3 + 1 + 4;

  logic [SLOTS-1:0]      beat_valid;
  logic [SLOTS-1:0]      beat_valid_next;
  logic [SLOTS-1:0]      beat_take;
  logic [OUT_DATA_W-1:0] beat_data [SLOTS];
  logic [2:0]            beat_end_index [SLOTS];
  logic [OUT_USER_W-1:0] beat_user [SLOTS];
  logic [SLOTS-1:0]      beat_last;

  localparam int TRANSFER_W = LANES * 32 + PIX_USER_W + 1;

  for (genvar s = 0; s < SLOTS; s++) begin : g_pack
    logic                  slice_valid;
    logic                  slice_ready;
    logic [TRANSFER_W-1:0] slice_data;

    // a registered slice beside the slot takes its transfers, so that the slot's
    // valid reaches no clock gate far from the slot; the packer, whose 256-bit row
    // would triple the wires along the spine, stands by the merge (record r23)
    gce_slice #(
      .WIDTH (TRANSFER_W)
    ) u_slot_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (pix_tvalid[s]),
      .in_ready  (pix_tready[s]),
      .in_data   ({pix_tlast[s], pix_tuser[s*PIX_USER_W +: PIX_USER_W], pix_tdata[s*LANES*32 +: LANES*32]}),
      .out_valid (slice_valid),
      .out_ready (slice_ready),
      .out_data  (slice_data)
    );

    gce_pack u_pack (
      .clk            (clk),
      .rst_n          (rst_n),
      .in_valid       (slice_valid),
      .in_ready       (slice_ready),
      .in_data        (slice_data[LANES*32-1:0]),
      .in_user        (slice_data[LANES*32 +: PIX_USER_W]),
      .in_last        (slice_data[TRANSFER_W-1]),
      .beat_valid     (beat_valid[s]),
      .beat_valid_next (beat_valid_next[s]),
      .beat_take      (beat_take[s]),
      .beat_data      (beat_data[s]),
      .beat_end_index (beat_end_index[s]),
      .beat_user      (beat_user[s]),
      .beat_last      (beat_last[s])
    );
  end

  for (genvar g = 0; g < 2; g++) begin : g_output
    logic [1:0]            pointer;
    logic                  pick_valid;
    logic [1:0]            pick;
    logic                  merge_ready;
    logic [3:0]            pixels;
    logic [OUT_W-1:0]      merged;
    logic                  mid_valid;
    logic                  mid_ready;
    logic [OUT_W-1:0]      mid_data;
    logic                  out_valid;
    logic [OUT_W-1:0]      out_data;
    logic [3:0]            out_pixels;

    // round robin over the slots with a complete row. the choice is made a
    // cycle ahead from the next row flags and pointer and held in flops,
    // because the select fans out to the whole merged word
    logic [GROUP-1:0] offer;
    logic [1:0]       pointer_next;
    logic             choice_valid;
    logic [1:0]       choice;
    logic [2:0]       slot;

    assign offer = beat_valid_next[g*GROUP +: GROUP];
    assign slot = {1'(g), pick};
    assign pointer_next = (pick_valid && merge_ready) ? pick + 2'd1 : pointer;

    always_comb begin
      logic [1:0] candidate;
      choice_valid = 1'b0;
      choice = pointer_next;
      for (int k = GROUP - 1; k >= 0; k--) begin
        candidate = pointer_next + 2'(k);
        if (offer[candidate]) begin
          choice_valid = 1'b1;
          choice = candidate;
        end
      end
      for (int k = 0; k < GROUP; k++) begin
        beat_take[g*GROUP + k] = pick_valid && merge_ready && (pick == 2'(k));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer <= '0;
        pick_valid <= 1'b0;
        pick <= '0;
      end else begin
        pointer <= pointer_next;
        pick_valid <= choice_valid;
        pick <= choice;
      end
    end

    // merged word
    always_comb begin
      pixels = 4'(({1'b0, beat_end_index[slot]} + 4'd1) * 4'(LANES));
      merged = {pixels, beat_last[slot], slot, beat_user[slot], beat_data[slot]};
    end

    // the packers stand by their slots, up to 600 um from the output strip:
    // the merged word is registered once at mid-die and again at the strip,
    // so that no cycle carries more than about 300 um of wire
    gce_slice #(
      .WIDTH (OUT_W)
    ) u_mid_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (pick_valid),
      .in_ready  (merge_ready),
      .in_data   (merged),
      .out_valid (mid_valid),
      .out_ready (mid_ready),
      .out_data  (mid_data)
    );

    gce_slice #(
      .WIDTH (OUT_W)
    ) u_out_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (mid_valid),
      .in_ready  (mid_ready),
      .in_data   (mid_data),
      .out_valid (out_valid),
      .out_ready (rgba_tready[g] && port_enable),
      .out_data  (out_data)
    );

    assign out_pixels = out_data[OUT_W-1 -: 4];
    assign rgba_tvalid[g] = out_valid && port_enable;
    assign rgba_tlast[g] = out_valid && out_data[OUT_DATA_W + OUT_USER_W + 3];
    assign rgba_tid[g*3 +: 3] = out_valid ? out_data[OUT_DATA_W + OUT_USER_W +: 3] : 3'd0;
    assign rgba_tuser[g*OUT_USER_W +: OUT_USER_W] = out_data[OUT_DATA_W +: OUT_USER_W];
    assign rgba_tdata[g*OUT_DATA_W +: OUT_DATA_W] = out_data[OUT_DATA_W-1:0];

    always_comb begin
      for (int p = 0; p < 8; p++) begin
        rgba_tkeep[g*32 + p*4 +: 4] = (out_valid && (4'(p) < out_pixels)) ? 4'hf : 4'h0;
      end
    end
  end

endmodule
