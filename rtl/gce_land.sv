module gce_land
  import gce_pkg::*;
#(
  parameter int DEPTH = 3
) (
  input  logic                           clk,
  input  logic                           rst_n,

  // decoder heads, selected by the connection
  input  logic [1:0]                     source,
  input  logic                           push,
  input  logic [DECODERS*BEAT_W-1:0]     head_data,
  input  logic [DECODERS-1:0]            head_last,
  input  logic                           load_user,
  input  logic [DECODERS*BLK_USER_W-1:0] head_user,

  // one credit back for each beat taken by the slot
  output logic                           credit_return,

  // slot block input
  output logic                           blk_tvalid,
  input  logic                           blk_tready,
  output logic [BEAT_W-1:0]              blk_tdata,
  output logic                           blk_tlast,
  output logic [BLK_USER_W-1:0]          blk_tuser
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [BEAT_W-1:0]  entry_data [DEPTH];
  logic [DEPTH-1:0]   entry_last;
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [COUNT_W-1:0] count;
  logic               pop;

  assign pop = blk_tvalid && blk_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      blk_tvalid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_W'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX_W'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
      blk_tvalid <= (count + COUNT_W'(push) - COUNT_W'(pop)) != '0;
      credit_return <= pop;
    end
  end

  // entries, read only behind blk_tvalid
  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (push && (write_index == INDEX_W'(k))) begin
        entry_data[k] <= head_data[source*BEAT_W +: BEAT_W];
        entry_last[k] <= head_last[source];
      end
    end
  end

  assign blk_tdata = entry_data[read_index];
  assign blk_tlast = entry_last[read_index];

  // the descriptor is taken once a connection, in the cycle after its grant
  always_ff @(posedge clk) begin
    if (load_user) begin
      blk_tuser <= head_user[source*BLK_USER_W +: BLK_USER_W];
    end
  end

`ifndef SYNTHESIS
  // buffer bounds, and the descriptor held from a block's first beat to its last,
  // once a reset has acted
  bit                    reset_seen = 1'b0;
  logic                  check_inside;
  logic [BLK_USER_W-1:0] check_user;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      check_inside <= 1'b0;
    end else if (reset_seen) begin
      assert (count <= COUNT_W'(DEPTH))
        else $error("gce_land: %0d beats held, more than %0d", count, DEPTH);
      assert (!(push && (count == COUNT_W'(DEPTH)) && !pop))
        else $error("gce_land: beat pushed into a full buffer");
      if (pop) begin
        assert (!check_inside || (blk_tuser == check_user))
          else $error("gce_land: blk_tuser changed inside a block");
        check_user <= blk_tuser;
        check_inside <= !blk_tlast;
      end
    end
  end
`endif

endmodule
