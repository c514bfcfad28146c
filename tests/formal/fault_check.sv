module fault_check (
  input wire fabric_clk,
  input wire core_clk,
  input wire ahb_hresetn,
  input wire core_port_rst_n,
  input wire snap_take,
  input wire fault_event
);

  wire       commit_done;
  wire       hold_load;
  wire       req;
  wire       restart;
  wire       want;
  wire       ack;
  wire       snap_pending;
  parameter integer REACH = 0;

  wire       fault_req;
  wire       fault_ready;
  wire       fault_set;
  reg        fabric_rst_n;
  reg  [5:0] reset_path;
  wire       core_rst_n;

  // fabric reset registered once, as in the register block
  always @(posedge fabric_clk) begin
    fabric_rst_n <= ahb_hresetn;
  end

  // core reset path of the top: six flops from the port, starting anywhere
  always @(posedge core_clk) begin
    reset_path <= {reset_path[4:0], core_port_rst_n};
  end

  assign core_rst_n = reset_path[5];

  gce_snap_send u_send (
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .commit_pending (1'b0),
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

  // clock edges, seen at each solver step; both clocks start low, so that no flop
  // of the design takes an edge in the first step
  reg first = 1'b1;
  reg fabric_q = 1'b0;
  reg core_q = 1'b0;
  wire fabric_rise = fabric_clk && !fabric_q;
  wire core_rise = core_clk && !core_q;

  always @($global_clock) begin
    first <= 1'b0;
    fabric_q <= fabric_clk;
    core_q <= core_clk;
  end

  // a core_clk period is shorter than a fabric_clk period: between two fabric
  // edges at least one core edge falls strictly inside
  reg fabric_seen = 1'b0;
  reg core_between = 1'b0;

  always @($global_clock) begin
    if (fabric_rise) begin
      fabric_seen <= 1'b1;
      core_between <= 1'b0;
    end else if (core_rise) begin
      core_between <= 1'b1;
    end
  end

  always @* begin
    if (first) begin
      assume (!fabric_clk && !core_clk);
    end else begin
      assume (fabric_clk != fabric_q || core_clk != core_q);
    end
    if (fabric_rise && fabric_seen) begin
      assume (core_between);
    end
  end

  // resets: both from power-up at their minimum lengths, then each at any time
  reg [3:0] core_low = 4'd0;
  reg [3:0] fabric_low = 4'd0;
  reg       started = 1'b0;

  always @(posedge core_clk) begin
    core_low <= core_port_rst_n ? 4'd0 : (core_low == 4'd15 ? core_low : core_low + 4'd1);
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
      assume (!core_port_rst_n && !ahb_hresetn);
    end
    if (core_low != 4'd0 && core_low < 4'd4) begin
      assume (!core_port_rst_n);
    end
    if (fabric_low != 4'd0 && fabric_low < 4'd2) begin
      assume (!ahb_hresetn);
    end
  end

  // fault events that the core took after its reset reached it, and faults that
  // STATUS took after the fabric reset; a flop takes the value that its input had
  // in the step before its clock edge
  reg       event_q = 1'b0;
  reg       core_rst_q = 1'b0;
  reg       fault_set_q = 1'b0;
  reg       fabric_rst_q = 1'b0;
  reg       core_was_reset = 1'b0;
  reg       fabric_was_reset = 1'b0;
  reg [1:0] owed = 2'd0;
  wire      taken = core_rise && core_rst_q && core_was_reset && event_q;
  wire      recorded = fabric_rise && fabric_rst_q && fabric_was_reset && fault_set_q;

  always @($global_clock) begin
    event_q <= fault_event;
    core_rst_q <= core_rst_n;
    fault_set_q <= fault_set;
    fabric_rst_q <= fabric_rst_n;
    if (core_rise && !core_rst_q) begin
      core_was_reset <= 1'b1;
    end
    if (fabric_rise && !fabric_rst_q) begin
      fabric_was_reset <= 1'b1;
    end
    if (recorded && !taken) begin
      owed <= owed - 2'd1;
    end else if (taken && !recorded) begin
      owed <= owed + 2'd1;
    end
  end

  always @* begin
    if (taken) begin
      assume (owed != 2'd3);
    end
  end

  // every fault that the fabric records answers an event taken after the core's reset
  always @* begin
    if (recorded) begin
      assert (owed != 2'd0);
    end
  end

  // with REACH set the claim is that no fault is ever recorded after both resets,
  // which must fail, to show that the assumptions leave the fault path open
  always @* begin
    if (REACH) begin
      assert (!(started && recorded));
    end
  end

endmodule
