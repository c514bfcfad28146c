`timescale 1ps/1ps

module wrappers_tb;

  localparam int PERIOD = 1000;

  logic        clk = 1'b0;
  int          errors = 0;

  initial begin
    forever begin
      #(PERIOD / 2);
      clk = ~clk;
    end
  end

  task automatic tick();
    @(posedge clk);
    #(PERIOD / 4);
  endtask

  task automatic fail(input string what);
    $display("ERROR %0t: %s", $time, what);
    errors++;
  endtask

  // memories
  logic        ce_big = 1'b0;
  logic        we_big = 1'b0;
  logic [7:0]  addr_big = '0;
  logic [63:0] wdata_big = '0;
  logic [63:0] rdata_big;
  logic        ce_small = 1'b0;
  logic        we_small = 1'b0;
  logic [6:0]  addr_small = '0;
  logic [63:0] wdata_small = '0;
  logic [63:0] rdata_small;

  gce_sram_256x64 u_big (
    .clk   (clk),
    .ce    (ce_big),
    .we    (we_big),
    .addr  (addr_big),
    .wdata (wdata_big),
    .rdata (rdata_big)
  );

  gce_sram_128x64 u_small (
    .clk   (clk),
    .ce    (ce_small),
    .we    (we_small),
    .addr  (addr_small),
    .wdata (wdata_small),
    .rdata (rdata_small)
  );

  logic [63:0] model_big [256];
  logic [63:0] model_small [128];

  task automatic big_access(input logic write, input logic [7:0] address, input logic [63:0] data);
    logic [63:0] previous;
    previous = rdata_big;
    ce_big = 1'b1;
    we_big = write;
    addr_big = address;
    wdata_big = data;
    tick();
    ce_big = 1'b0;
    we_big = 1'b0;
    wdata_big = ~data;
    if (write) begin
      model_big[address] = data;
      if (rdata_big !== previous) fail("256x64 read data moved on a write");
    end else if (rdata_big !== model_big[address]) begin
      fail($sformatf("256x64 read %h at %0d, expected %h", rdata_big, address, model_big[address]));
    end
    previous = rdata_big;
    tick();
    if (rdata_big !== previous) fail("256x64 read data not held while idle");
  endtask

  task automatic small_access(input logic write, input logic [6:0] address, input logic [63:0] data);
    logic [63:0] previous;
    previous = rdata_small;
    ce_small = 1'b1;
    we_small = write;
    addr_small = address;
    wdata_small = data;
    tick();
    ce_small = 1'b0;
    we_small = 1'b0;
    wdata_small = ~data;
    if (write) begin
      model_small[address] = data;
      if (rdata_small !== previous) fail("128x64 read data moved on a write");
    end else if (rdata_small !== model_small[address]) begin
      fail($sformatf("128x64 read %h at %0d, expected %h", rdata_small, address, model_small[address]));
    end
    previous = rdata_small;
    tick();
    if (rdata_small !== previous) fail("128x64 read data not held while idle");
  endtask

  task automatic test_memories();
    for (int i = 0; i < 256; i++) begin
      big_access(1'b1, 8'(i), {32'(i), ~32'(i)});
    end
    for (int i = 0; i < 128; i++) begin
      small_access(1'b1, 7'(i), {~32'(i), 32'(i)});
    end
    for (int i = 0; i < 256; i++) begin
      big_access(1'b0, 8'(i), '0);
    end
    for (int i = 0; i < 128; i++) begin
      small_access(1'b0, 7'(i), '0);
    end
    big_access(1'b1, 8'd17, 64'hFFFF_0000_FFFF_0000);
    big_access(1'b1, 8'd17, 64'h0000_FFFF_0000_FFFF);
    big_access(1'b0, 8'd17, '0);
    small_access(1'b1, 7'd99, 64'hF0F0_F0F0_F0F0_F0F0);
    small_access(1'b1, 7'd99, 64'h0F0F_0F0F_0F0F_0F0F);
    small_access(1'b0, 7'd99, '0);
    for (int i = 0; i < 2000; i++) begin
      big_access(1'($urandom), 8'($urandom), {$urandom, $urandom});
      small_access(1'($urandom), 7'($urandom), {$urandom, $urandom});
    end
  endtask

  // reset synchronizer
  logic core_rst_n_raw = 1'b1;
  logic rst_n;
  logic port_enable;

  gce_reset u_reset (
    .core_clk       (clk),
    .core_rst_n_raw (core_rst_n_raw),
    .rst_n          (rst_n),
    .port_enable    (port_enable)
  );

  logic rst_history [$];
  logic enable_history [$];

  always @(negedge clk) begin
    rst_history.push_back(rst_n);
    enable_history.push_back(port_enable);
  end

  task automatic test_reset();
    int fall;
    int rise;
    for (int length = 4; length < 8; length++) begin
      for (int skew = 50; skew < PERIOD; skew += 300) begin
        repeat (10) tick();
        rst_history.delete();
        enable_history.delete();
        #(skew);
        core_rst_n_raw = 1'b0;
        #(length * PERIOD);
        core_rst_n_raw = 1'b1;
        repeat (10) tick();
        fall = -1;
        rise = -1;
        foreach (rst_history[i]) begin
          if (i > 0 && rst_history[i - 1] && !rst_history[i]) fall = i;
          if (i > 0 && !rst_history[i - 1] && rst_history[i]) rise = i;
        end
        if (fall < 0 || rise < 0) begin
          fail("rst_n did not follow core_rst_n_raw");
        end else begin
          if (rise - fall < length - 1) fail("rst_n shorter than the raw reset");
          for (int i = 0; i < rst_history.size(); i++) begin
            logic expected = (i < fall - 1) || (i > rise);
            if (enable_history[i] !== expected) fail($sformatf("port_enable wrong %0d cycles after rst_n fell", i - fall));
          end
        end
      end
    end
  endtask

  // synchronizer
  logic [3:0] sync_d = '0;
  logic [3:0] sync_q;
  logic [3:0] sync_past [3];

  gce_sync #(.STAGES(3), .WIDTH(4)) u_sync (
    .clk (clk),
    .d   (sync_d),
    .q   (sync_q)
  );

  task automatic test_sync();
    for (int i = 0; i < 200; i++) begin
      sync_d = 4'($urandom);
      tick();
      sync_past[2] = sync_past[1];
      sync_past[1] = sync_past[0];
      sync_past[0] = sync_d;
      if (i >= 3 && sync_q !== sync_past[2]) fail("gce_sync is not three flops");
    end
  endtask

  // clock gate on the kit's cell
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gclk;
  int   gated_edges = 0;

  gce_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  always @(posedge gclk) begin
    gated_edges++;
  end

  always @(negedge gclk) begin
    if (clk) fail("gclk fell while clk was high");
  end

  task automatic test_clock_gate();
    int count;
    tick();
    count = gated_edges;
    repeat (10) tick();
    if (gated_edges != count) fail("gclk ran while disabled");
    enable = 1'b1;
    count = gated_edges;
    repeat (10) tick();
    if (gated_edges != count + 10) fail("gclk did not run while enabled");
    enable = 1'b0;
    tick();
    count = gated_edges;
    enable = 1'b1;
    #(PERIOD / 8);
    enable = 1'b0;
    repeat (10) tick();
    if (gated_edges != count) fail("an enable pulse while clk was high made an edge");
    test_enable = 1'b1;
    count = gated_edges;
    repeat (10) tick();
    if (gated_edges != count + 10) fail("gclk did not run with test_enable");
    test_enable = 1'b0;
  endtask

  initial begin
    test_memories();
    test_sync();
    test_clock_gate();
    test_reset();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
