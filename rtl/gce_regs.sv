module gce_regs
  import gce_pkg::*;
(
  input  logic              fabric_clk,
  input  logic              ahb_hresetn,
  input  logic              ahb_hsel,
  input  logic [11:0]       ahb_haddr,
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [2:0]        ahb_hburst,
  input  logic [3:0]        ahb_hprot,
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  output logic              ahb_hreadyout,
  output logic [31:0]       ahb_hrdata,
  output logic              ahb_hresp,
  output logic              irq,
  input  logic              core_clk,
  input  logic              core_rst_n,
  output logic              snap_pending,
  output logic [SNAP_W-1:0] snap_data,
  input  logic              snap_take,
  input  logic              fault_event
);

  logic fabric_rst_n;
  logic commit_pending;
  logic commit_done;
  logic hold_load;
  logic req;
  logic restart;
  logic want;
  logic ack;
  logic fault_req;
  logic fault_ready;
  logic fault_set;

  gce_ahb_regs u_ahb (
    .fabric_clk     (fabric_clk),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .fabric_rst_n   (fabric_rst_n),
    .commit_pending (commit_pending),
    .commit_done    (commit_done),
    .hold_load      (hold_load),
    .snapshot       (snap_data),
    .fault_set      (fault_set)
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

endmodule
