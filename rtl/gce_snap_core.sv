module gce_snap_core #(
  parameter int RESTART_W = 5
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic req,
  output logic restart,
  output logic want,
  output logic ack,
  output logic snap_pending,
  input  logic snap_take,
  input  logic fault_event,
  output logic fault_req,
  input  logic fault_ready
);

  logic                 req_seen;
  logic                 fault_ready_seen;
  logic [RESTART_W-1:0] restart_count;
  logic                 read;
  logic                 fault_waiting;
  logic                 fault_start;

  gce_sync #(.STAGES(2), .WIDTH(1)) u_sync_req (
    .clk (core_clk),
    .d   (req),
    .q   (req_seen)
  );

  gce_sync #(.STAGES(2), .WIDTH(1)) u_sync_fault_ready (
    .clk (core_clk),
    .d   (fault_ready),
    .q   (fault_ready_seen)
  );

  // restart window
  // after a core reset the crossing ignores req for 2**RESTART_W more cycles, longer
  // than the fabric needs to see restart and drop a req that was in flight, as long
  // as a fabric_clk period is under about eight core_clk periods
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      restart <= 1'b1;
      restart_count <= '0;
    end else if (restart) begin
      restart_count <= restart_count + 1'b1;
      if (&restart_count) begin
        restart <= 1'b0;
      end
    end
  end

  // snapshot receive
  assign read = !restart & req_seen & !ack & !snap_pending;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      want <= 1'b1;
      snap_pending <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (read) begin
        want <= 1'b0;
        snap_pending <= 1'b1;
      end else if (snap_take) begin
        snap_pending <= 1'b0;
      end
      if (snap_pending && snap_take) begin
        ack <= 1'b1;
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // fault event send
  // fault_req is raised only while the fabric shows fault_ready and falls as soon
  // as fault_ready is seen low, so a fabric reset alone returns the request to idle
  assign fault_start = fault_waiting & fault_ready_seen & !fault_req;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fault_waiting <= 1'b0;
      fault_req <= 1'b0;
    end else begin
      if (fault_event) begin
        fault_waiting <= 1'b1;
      end else if (fault_start) begin
        fault_waiting <= 1'b0;
      end
      if (!fault_ready_seen) begin
        fault_req <= 1'b0;
      end else if (fault_start) begin
        fault_req <= 1'b1;
      end
    end
  end

endmodule
