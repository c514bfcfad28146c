module crossing_check (
  input wire       fabric_clk,
  input wire       core_clk,
  input wire       ahb_hresetn,
  input wire       core_rst_n,
  input wire       commit_write,
  input wire [7:0] commit_data,
  input wire       snap_take,
  input wire       fault_event
);

  parameter integer RATIO = 6;

  wire       commit_done;
  wire       hold_load;
  wire       req;
  wire       restart;
  wire       want;
  wire       ack;
  wire       snap_pending;
  wire       fault_req;
  wire       fault_ready;
  wire       fault_set;
  reg        fabric_rst_n;
  reg        commit_pending;
  reg  [7:0] committed;
  reg  [7:0] snap_data;

  // fabric side of the register block, reduced to the rules the crossing relies on:
  // a COMMIT is taken unless one is pending, and hold changes only on hold_load
  always @(posedge fabric_clk) begin
    fabric_rst_n <= ahb_hresetn;
    if (!fabric_rst_n) begin
      commit_pending <= 1'b0;
      committed <= 8'd0;
    end else begin
      commit_pending <= (commit_write && (!commit_pending || commit_done)) || (commit_pending && !commit_done);
      if (commit_write && (!commit_pending || commit_done)) begin
        committed <= commit_data;
      end
    end
    if (hold_load) begin
      snap_data <= committed;
    end
  end

  gce_snap_send u_send (
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .commit_pending (commit_pending),
    .commit_done    (commit_done),
    .hold_load      (hold_load),
    .req            (req),
    .restart        (restart),
    .want           (want),
    .ack            (ack),
    .fault_req      (fault_req),
    .fault_ready    (fault_ready),
    .fault_set      (fault_set)
  );

  gce_snap_core u_core (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .req          (req),
    .restart      (restart),
    .want         (want),
    .ack          (ack),
    .snap_pending (snap_pending),
    .snap_take    (snap_take),
    .fault_event  (fault_event),
    .fault_req    (fault_req),
    .fault_ready  (fault_ready)
  );

  // clock edges, seen at each solver step
  reg fabric_q = 1'b0;
  reg core_q = 1'b0;
  wire fabric_rise = fabric_clk && !fabric_q;
  wire core_rise = core_clk && !core_q;

  always @($global_clock) begin
    fabric_q <= fabric_clk;
    core_q <= core_clk;
  end

  // fabric_clk is at least core_clk / RATIO, and every step moves a clock
  reg [3:0] core_edges = 4'd0;

  always @($global_clock) begin
    if (fabric_rise) begin
      core_edges <= 4'd0;
    end else if (core_rise && core_edges != 4'd15) begin
      core_edges <= core_edges + 4'd1;
    end
  end

  always @* begin
    assume (core_edges <= RATIO);
    assume (fabric_clk != fabric_q || core_clk != core_q);
  end

  // resets: both at power-up, then each at any time for its minimum length
  reg [3:0] core_low = 4'd0;
  reg [3:0] fabric_low = 4'd0;
  reg       started = 1'b0;

  always @(posedge core_clk) begin
    core_low <= core_rst_n ? 4'd0 : (core_low == 4'd15 ? core_low : core_low + 4'd1);
  end

  always @(posedge fabric_clk) begin
    fabric_low <= ahb_hresetn ? 4'd0 : (fabric_low == 4'd15 ? fabric_low : fabric_low + 4'd1);
  end

  always @($global_clock) begin
    if (core_low >= 4'd4 && fabric_low >= 4'd2) begin
      started <= 1'b1;
    end
  end

  always @* begin
    if (!started) begin
      assume (!core_rst_n && !ahb_hresetn);
    end
    if (core_low != 4'd0 && core_low < 4'd4) begin
      assume (!core_rst_n);
    end
    if (fabric_low != 4'd0 && fabric_low < 4'd2) begin
      assume (!ahb_hresetn);
    end
  end

  // the snapshot the core reads
  reg              pending_q = 1'b0;
  reg              req_q = 1'b0;
  reg [7:0]        data_at_req;
  reg [7:0]        data_at_pending;

  always @($global_clock) begin
    pending_q <= snap_pending;
    req_q <= req;
    if (req && !req_q) begin
      data_at_req <= snap_data;
    end
    if (snap_pending && !pending_q) begin
      data_at_pending <= snap_data;
    end
  end

  always @* begin
    if (started && snap_pending) begin
      assert (req);
      if (req_q) begin
        assert (snap_data == data_at_req);
      end
      if (pending_q) begin
        assert (snap_data == data_at_pending);
      end
    end
  end

endmodule
