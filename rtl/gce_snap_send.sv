module gce_snap_send (
  input  logic fabric_clk,
  input  logic fabric_rst_n,
  input  logic commit_pending,
  output logic commit_done,
  output logic hold_load,
  output logic req,
  input  logic restart,
  input  logic want,
  input  logic ack,
  input  logic fault_req,
  output logic fault_ready,
  output logic fault_set
);

  localparam int SETTLE = 4;

  logic restart_seen;
  logic want_seen;
  logic ack_seen;
  logic launch;
  logic commit_sent;
  logic idle;
  logic fault_req_seen;
  logic [SETTLE-1:0] settle;

  gce_sync #(.STAGES(2), .WIDTH(1)) u_sync_restart (
    .clk (fabric_clk),
    .d   (restart),
    .q   (restart_seen)
  );

  gce_sync #(.STAGES(2), .WIDTH(1)) u_sync_want (
    .clk (fabric_clk),
    .d   (want),
    .q   (want_seen)
  );

  gce_sync #(.STAGES(2), .WIDTH(1)) u_sync_ack (
    .clk (fabric_clk),
    .d   (ack),
    .q   (ack_seen)
  );

  // start a transfer
  // hold is loaded one cycle ahead of req, and never while the core restarts
  assign idle = !req & !launch & !ack_seen & !restart_seen;
  assign hold_load = idle & fabric_rst_n & (want_seen | commit_pending);
  assign commit_done = req & ack_seen & commit_sent;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      launch <= 1'b0;
    end else begin
      launch <= hold_load;
    end
  end

  // handshake
  // req takes the core's restart as its reset and ignores the fabric reset, so a
  // transfer in flight completes: dropping req before the ack could let hold change
  // while the core reads it
  always_ff @(posedge fabric_clk) begin
    if (restart_seen) begin
      req <= 1'b0;
    end else if (launch) begin
      req <= 1'b1;
    end else if (ack_seen) begin
      req <= 1'b0;
    end
  end

  // a commit cut off by a core restart stays pending and is sent again
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n || restart_seen) begin
      commit_sent <= 1'b0;
    end else if (hold_load) begin
      commit_sent <= commit_pending;
    end else if (req && ack_seen) begin
      commit_sent <= 1'b0;
    end
  end

  // order fault receive
  gce_sync #(.STAGES(2), .WIDTH(1)) u_sync_fault (
    .clk (fabric_clk),
    .d   (fault_req),
    .q   (fault_req_seen)
  );

  // fault_ready is held low for SETTLE cycles after a fabric reset, so that its low
  // level reaches the core and fault_req returns idle before fault_req_seen is
  // trusted. This holds while a core_clk period is shorter than a fabric_clk period.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[SETTLE-2:0], 1'b1};
    end
  end

  // one fault per request: fault_ready falls with the request it takes and rises
  // again once the core has dropped it
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fault_ready <= 1'b0;
    end else begin
      fault_ready <= settle[SETTLE-1] & !fault_req_seen;
    end
  end

  assign fault_set = fault_ready & fault_req_seen;

endmodule
