module gce_request
  import gce_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  cfg_ready,

  // head of the decoder stream
  input  logic                  head_valid,
  input  logic                  head_fire,
  input  logic                  head_last,

  // shared mapping pipeline
  output logic                  want,
  input  logic                  map_valid,
  input  logic [1:0]            map_decoder,
  input  logic [BLK_USER_W-1:0] map_user,
  input  logic [IMAGE_NUMBER_W-1:0] map_image,
  input  logic                  map_discard,
  input  logic                  map_up_same,
  input  logic                  map_left_same,
  input  logic                  map_right_same,

  // scoreboard
  output logic                  req_valid,
  output logic [BLK_USER_W-1:0] req_user,
  output logic [IMAGE_NUMBER_W-1:0] req_image,
  output logic                  req_up_same,
  output logic                  req_left_same,
  output logic                  req_right_same,
  input  logic                  grant,
  input  logic                  image_ready,
  input  logic                  config_settled,

  // crossbar still holds a beat of this decoder, or its credit
  input  logic                  connected,

  // whole block dropped
  output logic                  drop
);

  typedef enum logic [2:0] {
    IDLE,
    MAPPING,
    REQUEST,
    STREAM,
    FLUSH,
    DISCARD,
    DROP
  } state_t;

  // binary-coded as written: synthesis keeps the encoding (no FSM recoding), so that
  // the state register keeps its RTL name and bits for the equivalence check
  (* fsm_encoding = "none" *) state_t state;
  logic   mine;
  logic   load;
  logic   desc_clk;

  assign mine = map_valid && (map_decoder == 2'(INDEX));
  assign load = (state == MAPPING) && mine;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (head_valid && cfg_ready) begin
            state <= MAPPING;
          end
        end
        MAPPING: begin
          if (!cfg_ready) begin
            state <= IDLE;
          end else if (mine && map_discard) begin
            state <= DISCARD;
          end else if (mine) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (grant) begin
            state <= STREAM;
          end else if (!cfg_ready) begin
            state <= IDLE;
          end
        end
        // a block outside the canvas is held while a snapshot waits, because
        // applying it may move the canvas. it never opens its image, since the
        // image can close before its last outside blocks arrive
        DISCARD: begin
          if (!cfg_ready) begin
            state <= IDLE;
          end else if (image_ready || config_settled) begin
            state <= DROP;
          end
        end
        STREAM: begin
          if (head_fire && head_last) begin
            state <= FLUSH;
          end
        end
        // held until the block has left the landing buffer and its credits are home
        FLUSH: begin
          if (!connected) begin
            state <= IDLE;
          end
        end
        DROP: begin
          if (head_fire && head_last) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign want = (state == MAPPING);
  assign req_valid = (state == REQUEST);
  assign drop = (state == DROP);

  // descriptor, written once a block
  gce_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    req_user <= map_user;
    req_image <= map_image;
    req_up_same <= map_up_same;
    req_left_same <= map_left_same;
    req_right_same <= map_right_same;
  end

endmodule
