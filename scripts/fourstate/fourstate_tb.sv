`timescale 1ps / 1ps

module fourstate_tb;

  localparam int CORE_HALF = 444;
  localparam int FABRIC_HALF = 1250;
  parameter int CORE_RESET_CYCLES = 4;
  parameter int FABRIC_RESET_CYCLES = 2;
  localparam int SETTLE_CYCLES = 10;
  localparam int STALL_CYCLES = 150;
  localparam int RUN_CYCLES = 300;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ahb_hresetn = 1'b0;

  logic [3:0]   dec_tvalid = '0;
  logic [3:0]   dec_tlast = '0;
  logic [127:0] dec_tdata = '0;
  logic [20:0]  dec_tuser = '0;
  wire  [3:0]   dec_tready;

  logic [1:0]   rgba_tready = '0;
  wire  [1:0]   rgba_tvalid;
  wire  [1:0]   rgba_tlast;
  wire  [255:0] rgba0_tdata;
  wire  [255:0] rgba1_tdata;
  wire  [31:0]  rgba0_tkeep;
  wire  [31:0]  rgba1_tkeep;
  wire  [2:0]   rgba0_tid;
  wire  [2:0]   rgba1_tid;
  wire  [27:0]  rgba0_tuser;
  wire  [27:0]  rgba1_tuser;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [2:0]   ahb_hburst = 3'b000;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  wire          irq;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [9:0]   scan_in = '0;
  wire  [9:0]   scan_out;

  gce_top dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .dec0_tvalid   (dec_tvalid[0]),
    .dec0_tready   (dec_tready[0]),
    .dec0_tdata    (dec_tdata),
    .dec0_tuser    (dec_tuser),
    .dec0_tlast    (dec_tlast[0]),
    .dec1_tvalid   (dec_tvalid[1]),
    .dec1_tready   (dec_tready[1]),
    .dec1_tdata    (dec_tdata),
    .dec1_tuser    (dec_tuser),
    .dec1_tlast    (dec_tlast[1]),
    .dec2_tvalid   (dec_tvalid[2]),
    .dec2_tready   (dec_tready[2]),
    .dec2_tdata    (dec_tdata),
    .dec2_tuser    (dec_tuser),
    .dec2_tlast    (dec_tlast[2]),
    .dec3_tvalid   (dec_tvalid[3]),
    .dec3_tready   (dec_tready[3]),
    .dec3_tdata    (dec_tdata),
    .dec3_tuser    (dec_tuser),
    .dec3_tlast    (dec_tlast[3]),
    .rgba0_tvalid  (rgba_tvalid[0]),
    .rgba0_tready  (rgba_tready[0]),
    .rgba0_tdata   (rgba0_tdata),
    .rgba0_tkeep   (rgba0_tkeep),
    .rgba0_tid     (rgba0_tid),
    .rgba0_tuser   (rgba0_tuser),
    .rgba0_tlast   (rgba_tlast[0]),
    .rgba1_tvalid  (rgba_tvalid[1]),
    .rgba1_tready  (rgba_tready[1]),
    .rgba1_tdata   (rgba1_tdata),
    .rgba1_tkeep   (rgba1_tkeep),
    .rgba1_tid     (rgba1_tid),
    .rgba1_tuser   (rgba1_tuser),
    .rgba1_tlast   (rgba_tlast[1]),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // slot ports, inside the top
  wire [7:0] slot_blk_tready;
  wire [7:0] slot_pix_tvalid;
  wire [7:0] slot_done;
  wire [7:0] slot_seam_out_valid;
  wire [7:0] slot_seam_in_ready;

  `include "fourstate_probes.svh"

  always #(CORE_HALF) core_clk = !core_clk;

  initial begin
    #(300);
    forever #(FABRIC_HALF) fabric_clk = !fabric_clk;
  end

  // control outputs, judged
  localparam int CHECKS = 21;
  wire [CHECKS-1:0] unknown;
  string names [CHECKS] = '{
    "dec0_tready", "dec1_tready", "dec2_tready", "dec3_tready",
    "rgba0_tvalid", "rgba1_tvalid", "rgba0_tlast", "rgba1_tlast",
    "rgba0_tkeep", "rgba1_tkeep", "rgba0_tid", "rgba1_tid",
    "ahb_hreadyout", "ahb_hresp", "irq", "scan_out",
    "u_slot*.blk_tready", "u_slot*.pix_tvalid", "u_slot*.done",
    "u_slot*.seam_out_valid", "u_slot*.seam_in_ready"
  };

  assign unknown[0] = $isunknown(dec_tready[0]);
  assign unknown[1] = $isunknown(dec_tready[1]);
  assign unknown[2] = $isunknown(dec_tready[2]);
  assign unknown[3] = $isunknown(dec_tready[3]);
  assign unknown[4] = $isunknown(rgba_tvalid[0]);
  assign unknown[5] = $isunknown(rgba_tvalid[1]);
  assign unknown[6] = $isunknown(rgba_tlast[0]);
  assign unknown[7] = $isunknown(rgba_tlast[1]);
  assign unknown[8] = $isunknown(rgba0_tkeep);
  assign unknown[9] = $isunknown(rgba1_tkeep);
  assign unknown[10] = $isunknown(rgba0_tid);
  assign unknown[11] = $isunknown(rgba1_tid);
  assign unknown[12] = $isunknown(ahb_hreadyout);
  assign unknown[13] = $isunknown(ahb_hresp);
  assign unknown[14] = $isunknown(irq);
  assign unknown[15] = $isunknown(scan_out);
  assign unknown[16] = $isunknown(slot_blk_tready);
  assign unknown[17] = $isunknown(slot_pix_tvalid);
  assign unknown[18] = $isunknown(slot_done);
  assign unknown[19] = $isunknown(slot_seam_out_valid);
  assign unknown[20] = $isunknown(slot_seam_in_ready);

  int unsigned errors = 0;
  int unsigned core_cycle = 0;
  bit          judging = 1'b0;
  bit [CHECKS-1:0] reported = '0;
  longint      first_known = -1;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // sampled between edges, where every output has settled
  task automatic judge(input string clock);
    for (int i = 0; i < CHECKS; i++) begin
      if (unknown[i] && !reported[i]) begin
        $display("fourstate: %s unknown at %0t ps (%s sample, core cycle %0d)", names[i], $time, clock, core_cycle);
        reported[i] = 1'b1;
        errors++;
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (first_known < 0 && unknown == '0) begin
      first_known = $time;
    end
    if (judging) begin
      judge("core_clk");
    end
  end

  always @(negedge fabric_clk) begin
    if (judging) begin
      judge("fabric_clk");
    end
  end

  // core reset, asynchronous, held for its minimum length
  longint core_release;
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(100);
    core_rst_n = 1'b1;
    core_release = $time;
    $display("fourstate: core_rst_n released at %0t ps after %0d core_clk cycles", $time, CORE_RESET_CYCLES);
  end

  // ahb reset, synchronous, then reads of every register from the first cycle after it
  int unsigned hrdata_unknown = 0;
  int unsigned reads = 0;
  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
    #(100);
    ahb_hresetn = 1'b1;
    $display("fourstate: ahb_hresetn released at %0t ps after %0d fabric_clk cycles", $time, FABRIC_RESET_CYCLES);
    for (int offset = 0; offset <= 'h4c; offset += 4) begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = 12'(offset);
      @(posedge fabric_clk);
      #(100);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      @(negedge fabric_clk);
      reads++;
      if ($isunknown(ahb_hrdata)) begin
        $display("fourstate: ahb_hrdata unknown in the data phase of a read at 0x%03h: %h", 12'(offset), ahb_hrdata);
        hrdata_unknown++;
        errors++;
      end
      @(posedge fabric_clk);
      #(100);
    end
  end

  // main sequence
  longint tready_first = -1;
  always @(negedge core_clk) begin
    if (tready_first < 0 && dec_tready === 4'hf) begin
      tready_first = $time;
    end
  end

  initial begin
    wait (core_rst_n === 1'b1);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    judging = 1'b1;
    $display("fourstate: judging from %0t ps, %0d core_clk cycles after core_rst_n rose", $time, SETTLE_CYCLES);
    repeat (STALL_CYCLES - SETTLE_CYCLES) @(posedge core_clk);
    #(100);
    rgba_tready = 2'b11;
    $display("fourstate: rgba tready raised at %0t ps", $time);
    repeat (RUN_CYCLES - STALL_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    judging = 1'b0;

    // data outputs are reported, not judged
    $display("fourstate: unknown data bits at the end: rgba0_tdata %0d, rgba1_tdata %0d, rgba0_tuser %0d, rgba1_tuser %0d, ahb_hrdata (idle) %0d",
             count_unknown(rgba0_tdata), count_unknown(rgba1_tdata),
             count_unknown({228'd0, rgba0_tuser}), count_unknown({228'd0, rgba1_tuser}),
             count_unknown({224'd0, ahb_hrdata}));
    $display("fourstate: %0d register reads, %0d with unknown read data", reads, hrdata_unknown);
    if (first_known >= 0) begin
      $display("fourstate: every control output known from %0t ps", first_known);
    end
    if (tready_first >= 0) begin
      $display("fourstate: decoder tready high from %0t ps, %0d ps after core_rst_n rose", tready_first, tready_first - core_release);
    end else begin
      $display("fourstate: decoder tready not yet high at the end (not judged)");
    end
    if (reads == 0) begin
      $display("fourstate: no register read completed");
      errors++;
    end
    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL (%0d unknown outputs)", errors);
    end
    $finish;
  end

  function automatic int count_unknown(input logic [255:0] value);
    int total = 0;
    for (int i = 0; i < 256; i++) begin
      if ($isunknown(value[i])) begin
        total++;
      end
    end
    return total;
  endfunction

endmodule
