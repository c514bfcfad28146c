module slot_seam_store
  import gce_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              scan_en,

  input  logic              seam_in_valid,
  input  logic [SEAM_W-1:0] seam_in_data,
  output logic              seam_in_ready,

  input  logic [14:0]       seam_tag,
  output logic              seam_hit,
  output logic [511:0]      seam_samples,
  input  logic              seam_free
);

  localparam int ENTRY_W = $clog2(SEAM_DEPTH);

  // input skid buffer
  logic              head_valid;
  logic [SEAM_W-1:0] head_data;
  logic              skid_valid;
  logic [SEAM_W-1:0] skid_data;
  logic              head_pop;
  logic              link_take;
  logic              head_load;
  logic              head_valid_next;
  logic              skid_valid_next;

  assign link_take = seam_in_valid && seam_in_ready;
  assign head_load = !head_valid || head_pop;
  assign head_valid_next = head_load ? (skid_valid || link_take) : 1'b1;
  assign skid_valid_next = head_load ? 1'b0 : (skid_valid || link_take);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      seam_in_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      seam_in_ready <= !skid_valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_load) begin
      head_data <= skid_valid ? skid_data : seam_in_data;
    end
    if (!skid_valid) begin
      skid_data <= seam_in_data;
    end
  end

  // entry state
  logic [SEAM_DEPTH-1:0] valid;
  logic [SEAM_DEPTH-1:0] found;
  logic [SEAM_DEPTH-1:0] match;
  logic [SEAM_DEPTH-1:0] shift;
  logic [SEAM_DEPTH-1:0] claim;
  logic [SEAM_DEPTH-1:0] complete;
  logic [511:0]          matched [SEAM_DEPTH];

  logic               filling;
  logic [ENTRY_W-1:0] fill_entry;
  logic [3:0]         fill_count;
  logic               have_free;
  logic [ENTRY_W-1:0] free_entry;

  // lowest free entry, only taken between seams, so the entry being filled is never chosen
  always_comb begin
    have_free = 1'b0;
    free_entry = '0;
    for (int e = SEAM_DEPTH - 1; e >= 0; e--) begin
      if (!valid[e]) begin
        have_free = 1'b1;
        free_entry = ENTRY_W'(e);
      end
    end
  end

  // a header waits for a free entry, sample words never wait
  assign head_pop = head_valid && (filling || have_free);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      filling <= 1'b0;
      fill_entry <= '0;
      fill_count <= '0;
    end else if (head_pop) begin
      if (!filling) begin
        filling <= 1'b1;
        fill_entry <= free_entry;
        fill_count <= '0;
      end else begin
        filling <= (fill_count != 4'd15);
        fill_count <= fill_count + 4'd1;
      end
    end
  end

  for (genvar e = 0; e < SEAM_DEPTH; e++) begin : g_entry
    logic         gated_clk;
    logic [511:0] words;
    logic [14:0]  tag;

    assign claim[e] = head_pop && !filling && free_entry == ENTRY_W'(e);
    assign shift[e] = head_pop && filling && fill_entry == ENTRY_W'(e);
    assign complete[e] = shift[e] && fill_count == 4'd15;
    assign found[e] = valid[e] && tag == seam_tag;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        valid[e] <= 1'b0;
        match[e] <= 1'b0;
      end else begin
        if (complete[e]) begin
          valid[e] <= 1'b1;
        end else if (seam_free && found[e]) begin
          valid[e] <= 1'b0;
        end
        match[e] <= found[e] && !seam_free;
      end
    end

    // the header and the sample words shift in from the top, so after the last word the
    // header has passed into the tag and word 1 sits at bits 31:0
    gce_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (claim[e] || shift[e]),
      .test_enable (scan_en),
      .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      words <= {head_data, words[511:SEAM_W]};
      tag <= words[14:0];
    end

    assign matched[e] = words & {512{match[e]}};
  end

  // lookup, one cycle after seam_tag
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      seam_hit <= 1'b0;
    end else begin
      seam_hit <= |found && !seam_free;
    end
  end

  always_comb begin
    seam_samples = '0;
    for (int e = 0; e < SEAM_DEPTH; e++) begin
      seam_samples = seam_samples | matched[e];
    end
  end

endmodule
