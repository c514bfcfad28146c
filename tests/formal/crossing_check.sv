module crossing_check (
  input wire        fabric_clk,
  input wire        core_clk,
  input wire        ahb_hresetn,
  input wire        ahb_hsel,
  input wire [11:0] ahb_haddr,
  input wire [1:0]  ahb_htrans,
  input wire        ahb_hwrite,
  input wire [2:0]  ahb_hsize,
  input wire [31:0] ahb_hwdata,
  input wire        core_rst_n,
  input wire        snap_take,
  input wire        fault_event
);

  localparam integer SNAP_W = 512;
  localparam integer RATIO = 6;

  wire              ahb_hreadyout;
  wire [31:0]       ahb_hrdata;
  wire              ahb_hresp;
  wire              irq;
  wire              fabric_rst_n;
  wire              commit_pending;
  wire              commit_done;
  wire              hold_load;
  wire [SNAP_W-1:0] snap_data;
  wire              fault_req;
  wire              fault_ack;
  wire              req;
  wire              restart;
  wire              want;
  wire              ack;
  wire              snap_pending;

  gce_ahb_regs u_ahb (
    .fabric_clk     (fabric_clk),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .fabric_rst_n   (fabric_rst_n),
    .commit_pending (commit_pending),
    .commit_done    (commit_done),
    .hold_load      (hold_load),
    .snapshot       (snap_data),
    .fault_req      (fault_req),
    .fault_ack      (fault_ack)
  );

  gce_snap_send u_send (
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .commit_pending (commit_pending),
    .commit_done    (commit_done),
    .hold_load      (hold_load),
    .req            (req),
    .restart        (restart),
    .want           (want),
    .ack            (ack)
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
    .fault_ack    (fault_ack)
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

  // fabric_clk is at least core_clk / RATIO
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
  end

  // resets: both at power-up, then each at any time for its minimum length
  reg [3:0] core_low = 4'd0;
  reg [3:0] fabric_low = 4'd0;
  reg       started = 1'b0;

  always @($global_clock) begin
    if (core_rise) begin
      core_low <= core_rst_n ? 4'd0 : (core_low == 4'd15 ? core_low : core_low + 4'd1);
    end
    if (fabric_rise) begin
      fabric_low <= ahb_hresetn ? 4'd0 : (fabric_low == 4'd15 ? fabric_low : fabric_low + 4'd1);
    end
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
  reg [SNAP_W-1:0] data_at_req;
  reg [SNAP_W-1:0] data_at_pending;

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
