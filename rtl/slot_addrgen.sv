module slot_addrgen
  import gce_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic [1:0]            rotate,
  input  logic                  mirror,
  input  logic                  bank_full0,
  input  logic                  bank_full1,
  input  logic [BLK_USER_W-1:0] bank_desc0,
  input  logic [BLK_USER_W-1:0] bank_desc1,
  output logic                  bank_ce0,
  output logic                  bank_ce1,
  output logic [7:0]            bank_addr_even,
  output logic [7:0]            bank_addr_odd,
  output logic                  luma_valid,
  output logic                  luma_bank,
  output logic                  luma_parity,
  output logic [2:0]            luma_offset,
  output logic                  luma_increasing,
  output logic [7:0]            luma_enable,
  output logic                  luma_slice,
  output logic [2:0]            luma_line,
  output logic                  luma_last,
  output logic                  chroma_re,
  output logic [7:0]            chroma_addr,
  output logic                  chroma_plane,
  output logic [2:0]            chroma_offset,
  output logic                  chroma_increasing,
  output logic [3:0]            chroma_enable,
  output logic                  chroma_buffer,
  output logic [1:0]            chroma_line,
  output logic                  chroma_last,
  input  logic [1:0]            slice_written,
  input  logic [1:0]            tile_written,
  input  logic                  advance,
  input  logic                  start_ready,
  input  logic                  start_done,
  output logic                  block_start,
  output logic [BLK_USER_W-1:0] block_desc,
  output logic                  rec_valid,
  output logic                  rec_slice,
  output logic                  rec_buffer,
  output logic [1:0]            rec_row,
  output logic [2:0]            rec_col,
  output logic [2:0]            rec_tile_col,
  output logic [2:0]            rec_tile_row,
  output logic [1:0]            rec_chroma_row,
  output logic [1:0]            rec_chroma_bottom,
  output logic                  rec_beat_end,
  output logic                  rec_tile_last,
  output logic                  rec_row_end,
  output logic                  rec_bottom,
  output logic                  rec_block_last
);

  localparam logic [1:0] JOB_WAIT = 2'd0;
  localparam logic [1:0] JOB_RUN = 2'd1;
  localparam logic [1:0] JOB_DONE = 2'd2;

  localparam logic [1:0] EMIT_IDLE = 2'd0;
  localparam logic [1:0] EMIT_START = 2'd1;
  localparam logic [1:0] EMIT_RUN = 2'd2;

  // walk direction in the source block
  logic transposed;
  logic rows_up;
  logic bytes_up;

  assign transposed = rotate[0];
  assign rows_up = (rotate == 2'd0) | ((rotate == 2'd1) & mirror) | ((rotate == 2'd3) & !mirror);
  assign bytes_up = ((rotate == 2'd0) & !mirror) | ((rotate == 2'd2) & mirror) | (rotate == 2'd1);

  // bank ownership
  logic [1:0]            bank_full;
  logic [1:0]            bank_busy;
  logic [1:0]            bank_pending;
  logic                  fill_active;
  logic                  fill_bank;
  logic                  fill_take;
  logic                  fill_end;
  logic [BLK_USER_W-1:0] fill_desc;
  logic                  emit_bank;
  logic                  emit_take;

  assign bank_full = {bank_full1, bank_full0};
  assign fill_take = !fill_active & bank_full[fill_bank] & !bank_busy[fill_bank];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fill_active <= 1'b0;
      fill_bank <= 1'b0;
      bank_busy <= 2'b00;
      bank_pending <= 2'b00;
    end else begin
      if (fill_take)
        fill_active <= 1'b1;
      else if (fill_end)
        fill_active <= 1'b0;
      if (fill_end)
        fill_bank <= !fill_bank;
      for (int b = 0; b < 2; b++) begin
        if (!bank_full[b])
          bank_busy[b] <= 1'b0;
        else if (fill_take && (fill_bank == b[0]))
          bank_busy[b] <= 1'b1;
        if (fill_take && (fill_bank == b[0]))
          bank_pending[b] <= 1'b1;
        else if (emit_take && (emit_bank == b[0]))
          bank_pending[b] <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (fill_take)
      fill_desc <= fill_bank ? bank_desc1 : bank_desc0;
  end

  // tile buffer occupancy
  logic [1:0] slice_full;
  logic [1:0] tile_full;
  logic       rec_half_last;
  logic [1:0] slice_release;
  logic [1:0] tile_release;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      slice_release[b] = rec_valid & advance & rec_half_last & (rec_slice == b[0]);
      tile_release[b] = rec_valid & advance & rec_tile_last & (rec_buffer == b[0]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slice_full <= 2'b00;
      tile_full <= 2'b00;
    end else begin
      slice_full <= (slice_full | slice_written) & ~slice_release;
      tile_full <= (tile_full | tile_written) & ~tile_release;
    end
  end

  // fill tile geometry
  logic [2:0] fill_tx;
  logic [2:0] fill_ty;
  logic [6:0] fill_wo;
  logic [6:0] fill_ho;
  logic [6:0] cols_left;
  logic [6:0] rows_left;
  logic [3:0] fill_cols;
  logic [3:0] fill_rows;
  logic [6:0] line_base;
  logic [6:0] line_extent;
  logic [6:0] byte_base;
  logic [6:0] byte_extent;
  logic [6:0] line_origin;
  logic [6:0] byte_origin;

  assign fill_wo = fill_desc[47:41];
  assign fill_ho = fill_desc[54:48];
  assign cols_left = fill_wo - {1'b0, fill_tx, 3'b000};
  assign rows_left = fill_ho - {1'b0, fill_ty, 3'b000};
  assign fill_cols = (cols_left > 7'd8) ? 4'd8 : cols_left[3:0];
  assign fill_rows = (rows_left > 7'd8) ? 4'd8 : rows_left[3:0];
  assign line_base = transposed ? {1'b0, fill_tx, 3'b000} : {1'b0, fill_ty, 3'b000};
  assign line_extent = transposed ? fill_wo : fill_ho;
  assign byte_base = transposed ? {1'b0, fill_ty, 3'b000} : {1'b0, fill_tx, 3'b000};
  assign byte_extent = transposed ? fill_ho : fill_wo;
  assign line_origin = rows_up ? line_base : line_extent - 7'd1 - line_base;
  assign byte_origin = bytes_up ? byte_base : byte_extent - 7'd1 - byte_base;

  // luma half geometry
  logic       fill_half;
  logic [3:0] rows_rest;
  logic [3:0] half_rows;
  logic [3:0] half_lines;
  logic [3:0] half_count;
  logic [6:0] half_byte_skip;
  logic [6:0] half_line_skip;
  logic [6:0] span_start;
  logic [6:0] span_row;
  logic [3:0] span_first;

  assign rows_rest = fill_half ? fill_rows - 4'd4 : fill_rows;
  assign half_rows = (rows_rest > 4'd4) ? 4'd4 : rows_rest;
  assign half_lines = transposed ? fill_cols : half_rows;
  assign half_count = transposed ? half_rows : fill_cols;
  assign half_byte_skip = (transposed & fill_half) ? 7'd4 : 7'd0;
  assign half_line_skip = (!transposed & fill_half) ? 7'd4 : 7'd0;
  assign span_start = bytes_up ? byte_origin + half_byte_skip : byte_origin - half_byte_skip;
  assign span_row = rows_up ? line_origin + half_line_skip : line_origin - half_line_skip;
  assign span_first = bytes_up ? 4'd8 - {1'b0, span_start[2:0]} : {1'b0, span_start[2:0]} + 4'd1;

  // chroma tile geometry
  logic [2:0] tile_chroma_lines;
  logic [2:0] tile_chroma_count;
  logic [3:0] tile_chroma_first;
  logic [3:0] tile_chroma_row;
  logic [4:0] tile_chroma_byte;

  assign tile_chroma_lines = transposed ? fill_cols[3:1] : fill_rows[3:1];
  assign tile_chroma_count = transposed ? fill_rows[3:1] : fill_cols[3:1];
  assign tile_chroma_row = line_origin[4:1];
  assign tile_chroma_byte = byte_origin[5:1];
  assign tile_chroma_first = bytes_up ? 4'd8 - {1'b0, tile_chroma_byte[2:0]} : {1'b0, tile_chroma_byte[2:0]} + 4'd1;

  // luma job
  logic [1:0] luma_state;
  logic       fill_slice;
  logic [4:0] luma_row;
  logic [2:0] luma_word;
  logic [2:0] luma_off;
  logic [3:0] luma_first;
  logic [3:0] luma_count;
  logic [3:0] luma_lines;
  logic       luma_split;
  logic [2:0] luma_index;
  logic       luma_part;
  logic [2:0] luma_op_word;
  logic [7:0] luma_op_enable;
  logic       luma_op_last;
  logic       luma_line_last;

  assign luma_op_word = !luma_part ? luma_word : (bytes_up ? luma_word + 3'd1 : luma_word - 3'd1);
  assign luma_line_last = ({1'b0, luma_index} == luma_lines - 4'd1);
  assign luma_op_last = luma_line_last & (!luma_split | luma_part);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      luma_op_enable[i] = (i < luma_count) & ((i < luma_first) ^ luma_part);
    end
  end

  // chroma job
  logic [1:0] chroma_state;
  logic       fill_buffer;
  logic [3:0] chroma_origin;
  logic [3:0] chroma_row;
  logic [1:0] chroma_word;
  logic [2:0] chroma_off;
  logic [3:0] chroma_first;
  logic [2:0] chroma_count;
  logic [2:0] chroma_lines;
  logic       chroma_split;
  logic       chroma_pass;
  logic [1:0] chroma_index;
  logic       chroma_part;
  logic [1:0] chroma_op_word;
  logic [3:0] chroma_op_enable;
  logic       chroma_line_last;
  logic       chroma_op_last;

  assign chroma_op_word = !chroma_part ? chroma_word : (bytes_up ? chroma_word + 2'd1 : chroma_word - 2'd1);
  assign chroma_line_last = ({1'b0, chroma_index} == chroma_lines - 3'd1) & (!chroma_split | chroma_part);
  assign chroma_op_last = chroma_line_last & chroma_pass;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      chroma_op_enable[i] = (i < chroma_count) & ((i < chroma_first) ^ chroma_part);
    end
  end

  // tile stepping
  logic tile_step;
  logic fill_col_last;
  logic fill_row_last;

  assign fill_col_last = (cols_left <= 7'd8);
  assign fill_row_last = (rows_left <= 7'd8);
  assign tile_step = fill_active & (luma_state == JOB_DONE) & (chroma_state == JOB_DONE);
  assign fill_end = tile_step & fill_col_last & fill_row_last;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fill_tx <= 3'd0;
      fill_ty <= 3'd0;
      fill_half <= 1'b0;
      fill_slice <= 1'b0;
      fill_buffer <= 1'b0;
      luma_state <= JOB_WAIT;
      chroma_state <= JOB_WAIT;
    end else begin
      if (fill_take) begin
        fill_tx <= 3'd0;
        fill_ty <= 3'd0;
        fill_half <= 1'b0;
        luma_state <= JOB_WAIT;
        chroma_state <= JOB_WAIT;
      end else if (tile_step) begin
        fill_half <= 1'b0;
        luma_state <= JOB_WAIT;
        chroma_state <= JOB_WAIT;
        if (!fill_col_last) begin
          fill_tx <= fill_tx + 3'd1;
        end else begin
          fill_tx <= 3'd0;
          fill_ty <= fill_ty + 3'd1;
        end
      end else if (fill_active) begin
        case (luma_state)
          JOB_WAIT: begin
            if (!slice_full[fill_slice])
              luma_state <= JOB_RUN;
          end
          JOB_RUN: begin
            if (luma_op_last) begin
              fill_slice <= !fill_slice;
              if (!fill_half && (fill_rows > 4'd4)) begin
                fill_half <= 1'b1;
                luma_state <= JOB_WAIT;
              end else begin
                luma_state <= JOB_DONE;
              end
            end
          end
          default: begin
          end
        endcase
        case (chroma_state)
          JOB_WAIT: begin
            if (!tile_full[fill_buffer])
              chroma_state <= JOB_RUN;
          end
          JOB_RUN: begin
            if (chroma_op_last) begin
              fill_buffer <= !fill_buffer;
              chroma_state <= JOB_DONE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // job counters
  always_ff @(posedge core_clk) begin
    if (luma_state == JOB_WAIT) begin
      luma_row <= span_row[4:0];
      luma_word <= span_start[5:3];
      luma_off <= span_start[2:0];
      luma_first <= span_first;
      luma_count <= half_count;
      luma_lines <= half_lines;
      luma_split <= (half_count > span_first);
      luma_index <= 3'd0;
      luma_part <= 1'b0;
    end else if (luma_state == JOB_RUN) begin
      if (luma_split && !luma_part) begin
        luma_part <= 1'b1;
      end else begin
        luma_part <= 1'b0;
        luma_index <= luma_index + 3'd1;
        luma_row <= rows_up ? luma_row + 5'd1 : luma_row - 5'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (chroma_state == JOB_WAIT) begin
      chroma_origin <= tile_chroma_row;
      chroma_row <= tile_chroma_row;
      chroma_word <= tile_chroma_byte[4:3];
      chroma_off <= tile_chroma_byte[2:0];
      chroma_first <= tile_chroma_first;
      chroma_count <= tile_chroma_count;
      chroma_lines <= tile_chroma_lines;
      chroma_split <= ({1'b0, tile_chroma_count} > tile_chroma_first);
      chroma_pass <= 1'b0;
      chroma_index <= 2'd0;
      chroma_part <= 1'b0;
    end else if (chroma_state == JOB_RUN) begin
      if (chroma_split && !chroma_part) begin
        chroma_part <= 1'b1;
      end else if (chroma_line_last) begin
        chroma_part <= 1'b0;
        chroma_pass <= 1'b1;
        chroma_index <= 2'd0;
        chroma_row <= chroma_origin;
      end else begin
        chroma_part <= 1'b0;
        chroma_index <= chroma_index + 2'd1;
        chroma_row <= rows_up ? chroma_row + 4'd1 : chroma_row - 4'd1;
      end
    end
  end

  // read ports
  logic luma_issue;
  logic chroma_issue;

  assign luma_issue = fill_active & !tile_step & (luma_state == JOB_RUN);
  assign chroma_issue = fill_active & !tile_step & (chroma_state == JOB_RUN);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      luma_valid <= 1'b0;
      bank_ce0 <= 1'b0;
      bank_ce1 <= 1'b0;
      chroma_re <= 1'b0;
    end else begin
      luma_valid <= luma_issue;
      bank_ce0 <= luma_issue & !fill_bank;
      bank_ce1 <= luma_issue & fill_bank;
      chroma_re <= chroma_issue;
    end
  end

  always_ff @(posedge core_clk) begin
    bank_addr_even <= {luma_op_word[0], luma_row, luma_op_word[2:1]};
    bank_addr_odd <= {!luma_op_word[0], luma_row, luma_op_word[2:1]};
    luma_bank <= fill_bank;
    luma_parity <= luma_op_word[0];
    luma_offset <= luma_off;
    luma_increasing <= bytes_up;
    luma_enable <= luma_op_enable;
    luma_slice <= fill_slice;
    luma_line <= luma_index;
    luma_last <= luma_op_last;
    chroma_addr <= {fill_bank, chroma_pass, chroma_row, chroma_op_word};
    chroma_plane <= chroma_pass;
    chroma_offset <= chroma_off;
    chroma_increasing <= bytes_up;
    chroma_enable <= chroma_op_enable;
    chroma_buffer <= fill_buffer;
    chroma_line <= chroma_index;
    chroma_last <= chroma_op_last;
  end

  // emission walk
  logic [1:0] emit_state;
  logic [2:0] emit_tx;
  logic [2:0] emit_ty;
  logic       emit_half;
  logic [1:0] emit_row;
  logic [2:0] emit_step;
  logic       emit_slice;
  logic       emit_buffer;
  logic [6:0] emit_wo;
  logic [6:0] emit_ho;
  logic [6:0] emit_cols_left;
  logic [6:0] emit_rows_left;
  logic [3:0] emit_cols;
  logic [3:0] emit_rows;
  logic [3:0] emit_rows_rest;
  logic [2:0] emit_half_rows;
  logic [3:0] emit_steps;
  logic       step_last;
  logic       row_last;
  logic       half_last;
  logic       col_last;
  logic       tile_row_last;
  logic       emit_go;

  assign emit_wo = block_desc[47:41];
  assign emit_ho = block_desc[54:48];
  assign emit_cols_left = emit_wo - {1'b0, emit_tx, 3'b000};
  assign emit_rows_left = emit_ho - {1'b0, emit_ty, 3'b000};
  assign emit_cols = (emit_cols_left > 7'd8) ? 4'd8 : emit_cols_left[3:0];
  assign emit_rows = (emit_rows_left > 7'd8) ? 4'd8 : emit_rows_left[3:0];
  assign emit_rows_rest = emit_half ? emit_rows - 4'd4 : emit_rows;
  assign emit_half_rows = (emit_rows_rest > 4'd4) ? 3'd4 : emit_rows_rest[2:0];
  assign emit_steps = (LANES == 2) ? {1'b0, emit_cols[3:1]} : emit_cols;
  assign step_last = ({1'b0, emit_step} == emit_steps - 4'd1);
  assign row_last = ({1'b0, emit_row} == emit_half_rows - 3'd1);
  assign half_last = emit_half | (emit_rows <= 4'd4);
  assign col_last = (emit_cols_left <= 7'd8);
  assign tile_row_last = (emit_rows_left <= 7'd8);
  assign emit_go = (emit_state == EMIT_RUN) & slice_full[emit_slice] & tile_full[emit_buffer];
  assign emit_take = (emit_state == EMIT_IDLE) & start_ready & bank_pending[emit_bank];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      emit_state <= EMIT_IDLE;
      emit_bank <= 1'b0;
      emit_tx <= 3'd0;
      emit_ty <= 3'd0;
      emit_half <= 1'b0;
      emit_row <= 2'd0;
      emit_step <= 3'd0;
      emit_slice <= 1'b0;
      emit_buffer <= 1'b0;
      block_start <= 1'b0;
    end else begin
      block_start <= emit_take;
      if (emit_take) begin
        emit_state <= EMIT_START;
      end else if ((emit_state == EMIT_START) && start_done) begin
        emit_state <= EMIT_RUN;
      end else if (emit_go && advance) begin
        if (!step_last) begin
          emit_step <= emit_step + 3'd1;
        end else begin
          emit_step <= 3'd0;
          if (!row_last) begin
            emit_row <= emit_row + 2'd1;
          end else begin
            emit_row <= 2'd0;
            emit_slice <= !emit_slice;
            if (!half_last) begin
              emit_half <= 1'b1;
            end else begin
              emit_half <= 1'b0;
              emit_buffer <= !emit_buffer;
              if (!col_last) begin
                emit_tx <= emit_tx + 3'd1;
              end else begin
                emit_tx <= 3'd0;
                if (!tile_row_last) begin
                  emit_ty <= emit_ty + 3'd1;
                end else begin
                  emit_ty <= 3'd0;
                  emit_state <= EMIT_IDLE;
                  emit_bank <= !emit_bank;
                end
              end
            end
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (emit_take)
      block_desc <= emit_bank ? bank_desc1 : bank_desc0;
  end

  // transfer record
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rec_valid <= 1'b0;
    end else if (advance) begin
      rec_valid <= emit_go;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      rec_slice <= emit_slice;
      rec_buffer <= emit_buffer;
      rec_row <= emit_row;
      rec_col <= (LANES == 2) ? {emit_step[1:0], 1'b0} : emit_step;
      rec_tile_col <= emit_tx;
      rec_tile_row <= emit_ty;
      rec_chroma_row <= {emit_half, emit_row[1]};
      rec_chroma_bottom <= emit_rows[2:1] - 2'd1;
      rec_beat_end <= step_last;
      rec_half_last <= step_last & row_last;
      rec_tile_last <= step_last & row_last & half_last;
      rec_row_end <= col_last;
      rec_bottom <= tile_row_last;
      rec_block_last <= step_last & row_last & half_last & col_last & tile_row_last;
    end
  end

endmodule
