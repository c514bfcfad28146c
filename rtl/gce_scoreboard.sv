module gce_scoreboard
  import gce_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // configuration
  input  logic                           open_allowed,
  input  logic [COL_W-1:0]               cfg_nco_last,
  input  logic [23:0]                    fault_limit,

  // offered blocks, one per decoder
  input  logic [DECODERS-1:0]            req_valid,
  input  logic [DECODERS*BLK_USER_W-1:0] req_user,
  input  logic [DECODERS*IMAGE_NUMBER_W-1:0] req_image_number,
  input  logic [DECODERS-1:0]            req_up_same,
  input  logic [DECODERS-1:0]            req_left_same,
  input  logic [DECODERS-1:0]            req_right_same,

  // release, decided in the cycle
  output logic [SLOTS-1:0]               grant_valid,
  output logic [SLOTS*2-1:0]             grant_decoder,
  output logic [DECODERS-1:0]            decoder_grant,
  output logic [DECODERS-1:0]            decoder_image_ready,

  // slot events
  input  logic [SLOTS-1:0]               slot_busy,
  input  logic [SLOTS-1:0]               slot_done,
  input  logic [SLOTS-1:0]               slot_finish,

  output logic                           image_open,
  output logic                           slots_idle,
  output logic                           fault_event
);

  localparam int CTX = 2;
  localparam int COLS = 1 << COL_W;
  localparam int CREDIT_W = $clog2(SEAM_DEPTH + 1);

  // every array here is packed: synthesis flattens an unpacked register array into
  // one vector (and numbers a one-bit array's bits the other way), so the RTL check
  // could not pair its registers by name

  // request fields
  logic [DECODERS-1:0][IMAGE_NUMBER_W-1:0] req_image;
  logic [DECODERS-1:0] req_ctx;
  logic [DECODERS-1:0][ROW_W-1:0] req_row;
  logic [DECODERS-1:0][COL_W-1:0] req_col;
  logic [DECODERS-1:0][2:0] req_slot;
  logic [DECODERS-1:0][2:0] req_left_slot;
  logic [DECODERS-1:0] req_first_col;
  logic [DECODERS-1:0] req_first_row;
  logic [DECODERS-1:0] req_last_col;
  logic [DECODERS-1:0] req_last_row;

  always_comb begin
    for (int d = 0; d < DECODERS; d++) begin
      req_image[d] = req_image_number[d*IMAGE_NUMBER_W +: IMAGE_NUMBER_W];
      req_ctx[d] = req_user[d*BLK_USER_W];
      req_row[d] = req_user[d*BLK_USER_W + 2 +: ROW_W];
      req_col[d] = req_user[d*BLK_USER_W + 9 +: COL_W];
      req_slot[d] = req_user[d*BLK_USER_W + 9 +: 3];
      req_left_slot[d] = req_user[d*BLK_USER_W + 9 +: 3] - 3'd1;
      req_first_col[d] = req_user[d*BLK_USER_W + 55];
      req_first_row[d] = req_user[d*BLK_USER_W + 56];
      req_last_col[d] = req_user[d*BLK_USER_W + 57];
      req_last_row[d] = req_user[d*BLK_USER_W + 58];
    end
  end

  // image contexts, indexed by image[0]
  logic [CTX-1:0] ctx_open;
  logic [CTX-1:0][IMAGE_NUMBER_W-1:0] ctx_image;
  logic [IMAGE_NUMBER_W-1:0] next_image;
  logic [DECODERS-1:0] image_ready;
  logic               open_request;
  logic [CTX-1:0]     ctx_close;
  logic [3:0]         number_held;

  always_comb begin
    open_request = 1'b0;
    for (int d = 0; d < DECODERS; d++) begin
      image_ready[d] = ctx_open[req_ctx[d]] && (ctx_image[req_ctx[d]] == req_image[d]);
      decoder_image_ready[d] = image_ready[d];
      if (req_valid[d] && (req_image[d] == next_image)) begin
        open_request = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_image <= '0;
      for (int c = 0; c < CTX; c++) begin
        ctx_open[c] <= 1'b0;
        ctx_image[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CTX; c++) begin
        if (ctx_close[c]) begin
          ctx_open[c] <= 1'b0;
        end
      end
      if (open_request && open_allowed && !ctx_open[next_image[0]] && !number_held[next_image[1:0]]) begin
        ctx_open[next_image[0]] <= 1'b1;
        ctx_image[next_image[0]] <= next_image;
        next_image <= next_image + 1'b1;
      end
    end
  end

  assign image_open = ctx_open[0] || ctx_open[1];

  // released blocks of each slot, oldest first. an entry is freed once both
  // its done pulse and its last pixel have been seen, in either order, and a
  // release needs the entry it will fill, so the list never overflows
  logic [SLOTS-1:0][1:0] entry_valid;
  logic [SLOTS-1:0][1:0] entry_done;
  logic [SLOTS-1:0][1:0] entry_finished;
  logic [SLOTS-1:0][1:0] entry_ctx;
  logic [SLOTS-1:0][1:0] entry_number_high;
  logic [SLOTS-1:0][1:0][ROW_W-1:0] entry_row;
  logic [SLOTS-1:0][1:0][2:0] entry_col_high;
  logic [SLOTS-1:0][1:0] entry_first_col;
  logic [SLOTS-1:0][1:0] entry_last_row;
  logic [SLOTS-1:0] write_pointer;
  logic [SLOTS-1:0] done_pointer;
  logic [SLOTS-1:0] finish_pointer;
  logic [SLOTS-1:0]   done_q;
  logic [SLOTS-1:0]   finish_q;

  // completion events, one cycle after the done pulse at the slot port
  logic [SLOTS-1:0] event_valid;
  logic [SLOTS-1:0] event_ctx;
  logic [SLOTS-1:0][ROW_W-1:0] event_row;
  logic [SLOTS-1:0][2:0] event_col_high;
  logic [SLOTS-1:0] event_last_row;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      event_valid[s] = done_q[s];
      event_ctx[s] = entry_ctx[s][done_pointer[s]];
      event_row[s] = entry_row[s][done_pointer[s]];
      event_col_high[s] = entry_col_high[s][done_pointer[s]];
      event_last_row[s] = entry_last_row[s][done_pointer[s]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= '0;
      finish_q <= '0;
    end else begin
      done_q <= slot_done;
      finish_q <= slot_finish;
    end
  end

  // completed rows of every column, per context; column k lives in slot
  // k mod 8, which completes at most one block a cycle, so each slot has one
  // incrementer for its sixteen counters
  logic [CTX-1:0][COLS-1:0][ROW_W:0] column_count;
  logic [SLOTS-1:0][ROW_W:0] count_next;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      count_next[s] = column_count[event_ctx[s]][event_col_high[s] * SLOTS + s] + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CTX; c++) begin
      for (int k = 0; k < COLS; k++) begin
        if (!rst_n || ctx_close[c]) begin
          column_count[c][k] <= '0;
        end else if (event_valid[k % SLOTS] && (event_ctx[k % SLOTS] == c[0])
                     && (event_col_high[k % SLOTS] == 3'(k / SLOTS))) begin
          column_count[c][k] <= count_next[k % SLOTS];
        end
      end
    end
  end

  // an image closes when every column has completed its last row
  logic [CTX-1:0][3:0] last_row_sum;
  logic [CTX-1:0][3:0] last_row_events;
  logic [CTX-1:0][COL_W:0] last_row_count;

  always_comb begin
    for (int c = 0; c < CTX; c++) begin
      last_row_sum[c] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        last_row_sum[c] = last_row_sum[c] + 4'(event_valid[s] && event_last_row[s] && (event_ctx[s] == c[0]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CTX; c++) begin
      if (!rst_n || ctx_close[c]) begin
        last_row_events[c] <= '0;
        last_row_count[c] <= '0;
      end else begin
        last_row_events[c] <= last_row_sum[c];
        last_row_count[c] <= last_row_count[c] + (COL_W + 1)'(last_row_events[c]);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CTX; c++) begin
      ctx_close[c] = ctx_open[c] && (last_row_count[c] == {1'b0, cfg_nco_last} + 1'b1);
    end
  end

  // neighbour completions seen this cycle
  logic [DECODERS-1:0] up_event;
  logic [DECODERS-1:0] left_event;
  logic [DECODERS-1:0][ROW_W-1:0] req_row_above;
  logic [DECODERS-1:0][COL_W-1:0] req_col_left;

  always_comb begin
    for (int d = 0; d < DECODERS; d++) begin
      req_row_above[d] = req_row[d] - 1'b1;
      req_col_left[d] = req_col[d] - 1'b1;
      up_event[d] = event_valid[req_slot[d]]
                    && (event_ctx[req_slot[d]] == req_ctx[d])
                    && (event_col_high[req_slot[d]] == req_col[d][5:3])
                    && (event_row[req_slot[d]] == req_row_above[d]);
      left_event[d] = event_valid[req_left_slot[d]]
                      && (event_ctx[req_left_slot[d]] == req_ctx[d])
                      && (event_col_high[req_left_slot[d]] == req_col_left[d][5:3])
                      && (event_row[req_left_slot[d]] == req_row[d]);
    end
  end

  // one shared lookup of the column counters, in two steps: a request is
  // picked and its column registered, then the counter is read and compared
  // in the next cycle. a completion in the picking cycle is already in the
  // counter, and one in the reading cycle comes in through the event match
  logic [DECODERS-1:0] up_known;
  logic [DECODERS-1:0] left_known;
  logic [DECODERS-1:0] up_ok;
  logic [DECODERS-1:0] left_ok;
  logic                  pick_valid;
  logic [1:0]            pick_decoder;
  logic                  pick_left;
  logic                  lookup_valid;
  // kept binary, as written (no FSM recoding by synthesis)
  (* fsm_encoding = "none" *) logic [1:0] lookup_decoder;
  logic                  lookup_left;
  logic                  lookup_ctx;
  logic [COL_W-1:0]      lookup_col;
  logic [ROW_W:0]        lookup_threshold;
  logic [ROW_W:0]        lookup_count;
  logic                  lookup_ok;

  always_comb begin
    pick_valid = 1'b0;
    pick_decoder = '0;
    pick_left = 1'b0;
    for (int d = DECODERS - 1; d >= 0; d--) begin
      if (req_valid[d] && image_ready[d] && !left_known[d] && !req_first_col[d]
          && !(lookup_valid && lookup_left && (lookup_decoder == 2'(d)))) begin
        pick_valid = 1'b1;
        pick_decoder = 2'(d);
        pick_left = 1'b1;
      end
      if (req_valid[d] && image_ready[d] && !up_known[d] && !req_first_row[d]
          && !(lookup_valid && !lookup_left && (lookup_decoder == 2'(d)))) begin
        pick_valid = 1'b1;
        pick_decoder = 2'(d);
        pick_left = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_decoder <= pick_decoder;
    lookup_left <= pick_left;
    lookup_ctx <= req_ctx[pick_decoder];
    lookup_col <= pick_left ? req_col_left[pick_decoder] : req_col[pick_decoder];
    lookup_threshold <= {1'b0, req_row[pick_decoder]} + (ROW_W + 1)'(pick_left);
  end

  always_comb begin
    lookup_count = column_count[lookup_ctx][lookup_col];
    lookup_ok = lookup_count >= lookup_threshold;
  end

  logic [DECODERS-1:0] wait_own_tile;
  logic [DECODERS-1:0] eligible;

  always_ff @(posedge clk) begin
    for (int d = 0; d < DECODERS; d++) begin
      if (!rst_n || !req_valid[d]) begin
        up_known[d] <= 1'b0;
        left_known[d] <= 1'b0;
        up_ok[d] <= 1'b0;
        left_ok[d] <= 1'b0;
      end else if (image_ready[d]) begin
        if (!up_known[d]) begin
          if (req_first_row[d]) begin
            up_known[d] <= 1'b1;
            up_ok[d] <= 1'b1;
          end else if (lookup_valid && !lookup_left && (lookup_decoder == 2'(d))) begin
            up_known[d] <= 1'b1;
            up_ok[d] <= lookup_ok || up_event[d];
          end
        end else if (up_event[d]) begin
          up_ok[d] <= 1'b1;
        end
        if (!left_known[d]) begin
          if (req_first_col[d]) begin
            left_known[d] <= 1'b1;
            left_ok[d] <= 1'b1;
          end else if (lookup_valid && lookup_left && (lookup_decoder == 2'(d))) begin
            left_known[d] <= 1'b1;
            left_ok[d] <= lookup_ok || left_event[d];
          end
        end else if (left_event[d]) begin
          left_ok[d] <= 1'b1;
        end
      end
    end
  end

  // tile edge rendezvous: a block whose right neighbour lies in another tile
  // waits until another decoder offers that neighbour. without it a decoder
  // that runs ahead fills the next slot's seam store with seams for rows that
  // a slower decoder reaches much later, and a tile as wide as the ring then
  // deadlocks on the credits at any store depth
  logic [DECODERS-1:0] needs_partner;
  logic [DECODERS-1:0] partner_match;
  logic [DECODERS-1:0] partner_offered;

  always_comb begin
    for (int d = 0; d < DECODERS; d++) begin
      needs_partner[d] = !req_last_col[d] && !req_right_same[d];
      partner_match[d] = 1'b0;
      for (int e = 0; e < DECODERS; e++) begin
        if ((e != d) && req_valid[e] && (req_image[e] == req_image[d])
            && (req_row[e] == req_row[d]) && (req_col_left[e] == req_col[d])) begin
          partner_match[d] = 1'b1;
        end
      end
    end
  end

  // the neighbour cannot be released before this block completes, so a
  // match registered one cycle earlier still holds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partner_offered <= '0;
    end else begin
      partner_offered <= req_valid & partner_match;
    end
  end

  // seam credits of each slot's store
  logic [SLOTS-1:0][CREDIT_W-1:0] credit;
  logic [SLOTS-1:0] credit_free;
  logic [SLOTS-1:0] slot_free;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      credit_free[s] = credit[s] != '0;
      slot_free[s] = !slot_busy[s] && !entry_valid[s][write_pointer[s]];
    end
    for (int d = 0; d < DECODERS; d++) begin
      eligible[d] = req_valid[d] && image_ready[d]
                    && up_known[d] && left_known[d] && up_ok[d] && left_ok[d]
                    && slot_free[req_slot[d]]
                    && (req_last_col[d] || credit_free[3'(req_slot[d] + 3'd1)])
                    && (!needs_partner[d] || partner_offered[d]);
      wait_own_tile[d] = req_valid[d] && image_ready[d] && up_known[d] && left_known[d]
                         && ((!up_ok[d] && req_up_same[d]) || (!left_ok[d] && req_left_same[d]));
    end
  end

  // one grant per slot, round robin over the decoders
  logic [SLOTS-1:0][1:0] round_robin;

  always_comb begin
    logic [1:0] candidate;
    decoder_grant = '0;
    for (int s = 0; s < SLOTS; s++) begin
      grant_valid[s] = 1'b0;
      grant_decoder[s*2 +: 2] = round_robin[s];
      for (int k = DECODERS - 1; k >= 0; k--) begin
        candidate = round_robin[s] + 2'(k);
        if (eligible[candidate] && (req_slot[candidate] == 3'(s))) begin
          grant_valid[s] = 1'b1;
          grant_decoder[s*2 +: 2] = candidate;
        end
      end
      if (grant_valid[s]) begin
        decoder_grant[grant_decoder[s*2 +: 2]] = 1'b1;
      end
    end
  end

  // slot queues and credits
  logic [SLOTS-1:0] take_credit;
  logic [SLOTS-1:0] return_credit;
  logic [SLOTS-1:0] granted_last_col;
  logic [SLOTS-1:0][1:0] next_done;
  logic [SLOTS-1:0][1:0] next_finished;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      granted_last_col[s] = req_last_col[grant_decoder[s*2 +: 2]];
    end
    for (int s = 0; s < SLOTS; s++) begin
      take_credit[s] = grant_valid[(s + SLOTS - 1) % SLOTS] && !granted_last_col[(s + SLOTS - 1) % SLOTS];
      return_credit[s] = finish_q[s] && !entry_first_col[s][finish_pointer[s]];
      for (int e = 0; e < 2; e++) begin
        next_done[s][e] = entry_done[s][e] || (done_q[s] && (done_pointer[s] == e[0]));
        next_finished[s][e] = entry_finished[s][e] || (finish_q[s] && (finish_pointer[s] == e[0]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        write_pointer[s] <= 1'b0;
        done_pointer[s] <= 1'b0;
        finish_pointer[s] <= 1'b0;
        credit[s] <= CREDIT_W'(SEAM_DEPTH);
        round_robin[s] <= '0;
        for (int e = 0; e < 2; e++) begin
          entry_valid[s][e] <= 1'b0;
          entry_done[s][e] <= 1'b0;
          entry_finished[s][e] <= 1'b0;
        end
      end else begin
        if (done_q[s]) begin
          done_pointer[s] <= !done_pointer[s];
        end
        if (finish_q[s]) begin
          finish_pointer[s] <= !finish_pointer[s];
        end
        for (int e = 0; e < 2; e++) begin
          entry_done[s][e] <= next_done[s][e];
          entry_finished[s][e] <= next_finished[s][e];
          if (next_done[s][e] && next_finished[s][e]) begin
            entry_valid[s][e] <= 1'b0;
            entry_done[s][e] <= 1'b0;
            entry_finished[s][e] <= 1'b0;
          end
        end
        if (grant_valid[s]) begin
          write_pointer[s] <= !write_pointer[s];
          entry_valid[s][write_pointer[s]] <= 1'b1;
          entry_done[s][write_pointer[s]] <= 1'b0;
          entry_finished[s][write_pointer[s]] <= 1'b0;
          round_robin[s] <= grant_decoder[s*2 +: 2] + 2'd1;
        end
        if (take_credit[s] && !return_credit[s]) begin
          credit[s] <= credit[s] - 1'b1;
        end else if (return_credit[s] && !take_credit[s]) begin
          credit[s] <= credit[s] + 1'b1;
        end
      end
    end
  end

  // queue payload, read only behind entry_valid
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (grant_valid[s]) begin
        entry_ctx[s][write_pointer[s]] <= req_ctx[grant_decoder[s*2 +: 2]];
        entry_number_high[s][write_pointer[s]] <= req_image[grant_decoder[s*2 +: 2]][1];
        entry_row[s][write_pointer[s]] <= req_row[grant_decoder[s*2 +: 2]];
        entry_col_high[s][write_pointer[s]] <= req_col[grant_decoder[s*2 +: 2]][5:3];
        entry_first_col[s][write_pointer[s]] <= req_first_col[grant_decoder[s*2 +: 2]];
        entry_last_row[s][write_pointer[s]] <= req_last_row[grant_decoder[s*2 +: 2]];
      end
    end
  end

  // low two bits of the numbers still held in a slot. the slots name an image by
  // those bits only, so image k + 4 opens only once every block of image k has
  // completed and sent its last pixel; until then its seams can still sit in a
  // seam store under the same tag. registered: a release only ever adds a number
  // of an open image, never the next one, so the copy is late only in freeing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      number_held <= '0;
    end else begin
      number_held <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        for (int e = 0; e < 2; e++) begin
          if (entry_valid[s][e]) begin
            number_held[{entry_number_high[s][e], entry_ctx[s][e]}] <= 1'b1;
          end
        end
      end
    end
  end

  // a slot is idle only when every block released to it has completed and
  // left as pixels. the pixels of a short block can leave before its seam is
  // accepted, and its right neighbour waits for it meanwhile
  always_comb begin
    slots_idle = 1'b1;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_busy[s] || entry_valid[s][0] || entry_valid[s][1]) begin
        slots_idle = 1'b0;
      end
    end
  end

  // order fault: a block waits for a neighbour of its own tile while the slots have run dry
  logic [23:0] fault_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_count <= '0;
      fault_event <= 1'b0;
    end else begin
      fault_event <= 1'b0;
      if (slots_idle && (wait_own_tile != '0)) begin
        if (fault_count != '1) begin
          fault_count <= fault_count + 24'd1;
        end
        if ((fault_limit != '0) && (fault_count + 24'd1 == fault_limit)) begin
          fault_event <= 1'b1;
        end
      end else begin
        fault_count <= '0;
      end
    end
  end

endmodule
