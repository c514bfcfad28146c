`timescale 1ps/1ps

module regs_tb;
  import gce_pkg::*;

  localparam int WORDS = 20;
  localparam int FABRIC_PERIOD = 2500;

  typedef logic [SNAP_W-1:0] snap_t;

  logic        fabric_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        ahb_hresetn = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic        core_rst_n = 1'b0;
  logic        block_rst_n;
  logic [5:0]  reset_path = '1;
  bit          through_path = 1'b0;
  logic        snap_pending;
  snap_t       snap_data;
  logic        snap_take = 1'b0;
  logic        fault_event = 1'b0;

  int          core_period = 889;
  int          core_phase = 0;
  int          errors = 0;
  string       test = "all";

  gce_regs dut (
    .fabric_clk    (fabric_clk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .core_clk      (core_clk),
    .core_rst_n    (block_rst_n),
    .snap_pending  (snap_pending),
    .snap_data     (snap_data),
    .snap_take     (snap_take),
    .fault_event   (fault_event)
  );

  // core reset path of the top: synchronizer, early stage, release stage and a
  // two-stage tree, six core_clk flops between the port and the block. It starts
  // released, so the block keeps its random state for the whole path delay.
  always @(posedge core_clk) begin
    reset_path <= {reset_path[4:0], core_rst_n};
  end

  assign block_rst_n = through_path ? reset_path[5] : core_rst_n;

  // clocks
  initial begin
    forever begin
      #(FABRIC_PERIOD / 2);
      fabric_clk = ~fabric_clk;
    end
  end

  initial begin
    void'($value$plusargs("core_period=%d", core_period));
    void'($value$plusargs("core_phase=%d", core_phase));
    #(core_phase);
    forever begin
      #(core_period / 2);
      core_clk = ~core_clk;
      #(core_period - core_period / 2);
      core_clk = ~core_clk;
    end
  end

  // register map model
  logic [31:0] mask [WORDS] = '{
    32'h0, 32'h0000_000F, 32'h0000_0F0F, 32'h07FF_07FF, 32'h1FFF_1FFF, 32'h00FF_FFFF,
    32'h07FF_FFFF, 32'h1FFF, 32'h1FFF, 32'h1FFF, 32'h1FFF, 32'h1FFF, 32'h1FFF, 32'h1FFF,
    32'h1FFF, 32'h1FFF, 32'h00FF_FFFF, 32'h0, 32'h0, 32'h1};
  logic [31:0] reset_value [WORDS] = '{
    32'h4743_4501, 32'h0, 32'h0, 32'h0100_0100, 32'h0100_0100, 32'h0,
    32'h0603_01F0, 32'h04A8, 32'h0000, 32'h0662, 32'h04A8, 32'h1E6F, 32'h1CC0,
    32'h04A8, 32'h0812, 32'h0000, 32'h0001_0000, 32'h0, 32'h0, 32'h0};
  logic [31:0] shadow [WORDS];

  function automatic snap_t snapshot_of(input logic [31:0] words [WORDS]);
    snap_t s;
    for (int i = 0; i < SNAP_WORDS; i++) begin
      s[32*i +: 32] = words[1 + i];
    end
    return s;
  endfunction

  // core side model
  // takes each pending snapshot after take_delay cycles and checks it against the legal set
  snap_t legal [$];
  snap_t applied;
  snap_t pending_data;
  int    applied_count = 0;
  int    take_delay = 3;
  int    wait_count = 0;
  logic  pending_seen = 1'b0;
  bit    block_reset_seen = 1'b0;

  function automatic bit is_legal(input snap_t s);
    foreach (legal[i]) begin
      if (legal[i] == s) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge core_clk) begin
    snap_take <= 1'b0;
    if (!block_rst_n) begin
      pending_seen <= 1'b0;
      wait_count <= 0;
      block_reset_seen <= 1'b1;
    end else if (snap_pending && !snap_take && block_reset_seen) begin
      if (!pending_seen) begin
        pending_seen <= 1'b1;
        pending_data <= snap_data;
        wait_count <= 0;
        if (!is_legal(snap_data)) begin
          $display("ERROR %0t: snapshot is not a committed one", $time);
          errors++;
        end
      end else begin
        if (snap_data != pending_data) begin
          $display("ERROR %0t: snap_data changed while pending", $time);
          errors++;
        end
        if (wait_count >= take_delay) begin
          snap_take <= 1'b1;
          applied <= snap_data;
          applied_count <= applied_count + 1;
          pending_seen <= 1'b0;
        end else begin
          wait_count <= wait_count + 1;
        end
      end
    end
  end

  // drive a quarter period after each edge, clear of the flops that sample
  task automatic fabric_tick();
    @(posedge fabric_clk);
    #(FABRIC_PERIOD / 4);
  endtask

  task automatic core_tick();
    @(posedge core_clk);
    #(core_period / 4);
  endtask

  // ahb master
  task automatic address_phase(input logic [11:0] address, input logic write, input logic [2:0] size);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= size;
  endtask

  task automatic idle_phase();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'b010);
    fabric_tick();
    address_phase(address, 1'b1, size);
    fabric_tick();
    idle_phase();
    ahb_hwdata <= data;
    fabric_tick();
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, input logic [2:0] size = 3'b010);
    fabric_tick();
    address_phase(address, 1'b0, size);
    fabric_tick();
    idle_phase();
    @(negedge fabric_clk);
    data = ahb_hrdata;
  endtask

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected) begin
      $display("ERROR %0t: %s read %h, expected %h", $time, what, got, expected);
      errors++;
    end
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    ahb_read(address, data);
    check($sformatf("offset %h", address), data, expected);
  endtask

  task automatic write_shadow(input int index, input logic [31:0] data);
    ahb_write(12'(4 * index), data);
    shadow[index] = data & mask[index];
  endtask

  task automatic check_all_registers();
    for (int i = 0; i < WORDS; i++) begin
      if (i != 18) begin
        read_check(12'(4 * i), (i == 0) ? reset_value[0] : shadow[i]);
      end
    end
  endtask

  task automatic fabric_cycles(input int n);
    repeat (n) fabric_tick();
  endtask

  task automatic core_cycles(input int n);
    repeat (n) core_tick();
  endtask

  task automatic fabric_reset(input int cycles = 2);
    fabric_tick();
    ahb_hresetn <= 1'b0;
    idle_phase();
    repeat (cycles) fabric_tick();
    ahb_hresetn <= 1'b1;
    shadow = reset_value;
  endtask

  task automatic core_reset(input int cycles = 4);
    core_tick();
    core_rst_n <= 1'b0;
    repeat (cycles) core_tick();
    core_rst_n <= 1'b1;
  endtask

  task automatic wait_commit_done(input int limit = 400);
    logic [31:0] status;
    int n = 0;
    do begin
      ahb_read(12'h048, status);
      n++;
    end while (status[0] && n < limit);
    if (status[0]) begin
      $display("ERROR %0t: COMMIT_PENDING never cleared", $time);
      errors++;
    end
  endtask

  task automatic wait_applied(input int count, input int limit = 2000);
    int n = 0;
    while (applied_count < count && n < limit) begin
      fabric_tick();
      n++;
    end
    if (applied_count < count) begin
      $display("ERROR %0t: no snapshot reached the core", $time);
      errors++;
    end
  endtask

  task automatic check_applied(input string what, input snap_t expected);
    if (applied !== expected) begin
      $display("ERROR %0t: %s, core holds another snapshot", $time, what);
      errors++;
    end
  endtask

  // fill the configuration registers with a pattern
  task automatic write_config(input int seed);
    for (int i = 1; i <= SNAP_WORDS; i++) begin
      write_shadow(i, 32'(seed * 32'h9E37_79B9 + i * 32'h0101_0101));
    end
  endtask

  task automatic commit();
    ahb_write(12'h044, 32'h1);
    legal.push_back(snapshot_of(shadow));
  endtask

  task automatic commit_and_apply(input int seed);
    write_config(seed);
    commit();
    wait_commit_done(2000);
    check_applied("after commit", snapshot_of(shadow));
  endtask

  // tests
  task automatic test_reset_values();
    for (int i = 0; i < WORDS; i++) begin
      read_check(12'(4 * i), reset_value[i]);
    end
    read_check(12'h050, 32'h0);
    read_check(12'hFFC, 32'h0);
  endtask

  task automatic test_read_write();
    for (int i = 1; i < WORDS; i++) begin
      if (mask[i] != 32'h0) begin
        write_shadow(i, 32'hFFFF_FFFF);
        read_check(12'(4 * i), mask[i]);
        write_shadow(i, 32'h0);
        read_check(12'(4 * i), 32'h0);
        write_shadow(i, 32'hA5C3_5A3C);
        read_check(12'(4 * i), 32'hA5C3_5A3C & mask[i]);
      end
    end
    ahb_write(12'h000, 32'h0);
    read_check(12'h000, reset_value[0]);
    ahb_write(12'h048, 32'h1);
    read_check(12'h048, 32'h0);
    read_check(12'h044, 32'h0);
    check_all_registers();
  endtask

  task automatic test_sizes();
    logic [31:0] data;
    write_shadow(5, 32'h0012_3456);
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        ahb_write(12'h014, 32'h00AB_CDEF, 3'(size));
        ahb_write(12'h016, 32'h00AB_CDEF, 3'(size));
      end
    end
    read_check(12'h014, 32'h0012_3456);
    ahb_read(12'h014, data, 3'b000);
    check("byte read", data, 32'h0012_3456);
    ahb_read(12'h016, data, 3'b001);
    check("halfword read", data, 32'h0012_3456);
  endtask

  task automatic test_unmapped();
    logic [11:0] address [8] = '{12'h050, 12'h07C, 12'h080, 12'h084, 12'h0C4, 12'h444, 12'h800, 12'hFFC};
    foreach (address[i]) begin
      ahb_write(address[i], 32'hFFFF_FFFF);
      read_check(address[i], 32'h0);
    end
    check_all_registers();
    if (snap_pending) begin
      $display("ERROR: a write to an unmapped offset started a snapshot");
      errors++;
    end
  endtask

  task automatic test_commit();
    logic [31:0] status;
    int count;
    snap_t first;
    commit_and_apply(1);
    take_delay = 600;
    count = applied_count;
    write_config(2);
    commit();
    first = snapshot_of(shadow);
    wait (snap_pending);
    ahb_read(12'h048, status);
    check("status while pending", status, 32'h1);
    write_config(3);
    ahb_write(12'h044, 32'h1);
    wait_commit_done();
    wait_applied(count + 1);
    check_applied("commit while pending", first);
    fabric_cycles(200);
    if (applied_count != count + 1 || snap_pending) begin
      $display("ERROR: a COMMIT while pending was not ignored");
      errors++;
    end
    take_delay = 3;
    core_reset();
    wait_applied(count + 2);
    check_applied("core reset after an ignored commit", first);
    count = applied_count;
    commit();
    wait_commit_done();
    check_applied("commit after pending", snapshot_of(shadow));
    ahb_write(12'h044, 32'h0);
    fabric_cycles(100);
    if (applied_count != count + 1) begin
      $display("ERROR: writing 0 to COMMIT sent a snapshot");
      errors++;
    end
  endtask

  task automatic test_core_request();
    int count;
    snap_t committed_copy;
    commit_and_apply(4);
    committed_copy = snapshot_of(shadow);
    write_config(5);
    count = applied_count;
    core_reset();
    wait_applied(count + 1);
    check_applied("after core reset", committed_copy);
    fabric_cycles(100);
    if (applied_count != count + 1) begin
      $display("ERROR: core reset brought more than one snapshot");
      errors++;
    end
  endtask

  task automatic test_commit_during_request();
    snap_t old_snapshot;
    int count;
    commit_and_apply(6);
    old_snapshot = snapshot_of(shadow);
    take_delay = 600;
    core_reset();
    count = applied_count;
    wait (snap_pending);
    write_config(7);
    commit();
    wait_applied(count + 1);
    check_applied("commit during a core request", old_snapshot);
    take_delay = 3;
    wait_commit_done(2000);
    check_applied("commit after a core request", snapshot_of(shadow));
  endtask

  // a COMMIT written around the cycle in which the previous one completes
  task automatic test_commit_race();
    int hits = 0;
    for (int offset = 0; offset < 32; offset++) begin
      int done_cycle = -1;
      int write_cycle = -1;
      int cycle = 0;
      snap_t first;
      snap_t second;
      write_config(400 + offset);
      take_delay = offset % 5;
      fork
        begin
          commit();
          first = snapshot_of(shadow);
          write_shadow(5, 32'(offset));
          second = snapshot_of(shadow);
          legal.push_back(second);
          fabric_cycles(offset);
          ahb_write(12'h044, 32'h1);
        end
        begin
          repeat (60) begin
            @(negedge fabric_clk);
            if (dut.u_ahb.commit_done && done_cycle < 0) done_cycle = cycle;
            if (dut.u_ahb.commit_write) write_cycle = cycle;
            cycle++;
          end
        end
      join
      wait_commit_done(2000);
      if (write_cycle >= done_cycle) begin
        check_applied("commit written after the previous completed", second);
      end else begin
        check_applied("commit written while pending", first);
      end
      if (write_cycle == done_cycle) begin
        hits++;
      end
    end
    if (hits == 0) begin
      $display("ERROR: no COMMIT met the completion of the previous one");
      errors++;
    end
    take_delay = 3;
    $display("commit and completion met in %0d cycles", hits);
  endtask

  task automatic test_fabric_reset_sweep();
    snap_t old_snapshot;
    snap_t new_snapshot;
    for (int k = 0; k < 64; k++) begin
      take_delay = (k < 32) ? k % 7 : 1500;
      commit_and_apply(10 + k);
      old_snapshot = snapshot_of(shadow);
      legal = '{old_snapshot};
      write_config(50 + k);
      new_snapshot = snapshot_of(shadow);
      commit();
      fabric_cycles(k % 32);
      fabric_reset();
      fabric_cycles((k < 32) ? 300 : 20);
      if (applied !== old_snapshot && applied !== new_snapshot) begin
        $display("ERROR: fabric reset at cycle %0d left the core with a mixed snapshot", k);
        errors++;
      end
      read_check(12'h048, 32'h0);
      read_check(12'h004, reset_value[1]);
      legal.push_back(snapshot_of(reset_value));
      commit_and_apply(90 + k);
    end
    take_delay = 3;
  endtask

  task automatic test_core_reset_sweep();
    snap_t new_snapshot;
    int count;
    for (int k = 0; k < 72; k++) begin
      take_delay = k % 5;
      commit_and_apply(200 + k);
      legal = '{snapshot_of(shadow)};
      write_config(300 + k);
      new_snapshot = snapshot_of(shadow);
      commit();
      core_cycles(k);
      core_reset();
      count = applied_count;
      wait_commit_done();
      fabric_cycles(200);
      if (applied_count != count + 1) begin
        $display("ERROR: core reset at cycle %0d brought %0d snapshots", k, applied_count - count);
        errors++;
      end
      check_applied($sformatf("core reset at cycle %0d", k), new_snapshot);
      if (snap_pending) begin
        $display("ERROR: core reset at cycle %0d left a snapshot pending", k);
        errors++;
      end
    end
    take_delay = 3;
  endtask

  task automatic test_resets_together();
    int count = applied_count;
    legal.push_back(snapshot_of(reset_value));
    fork
      fabric_reset(4);
      core_reset(8);
    join
    wait_applied(count + 1);
    check_applied("after both resets", snapshot_of(reset_value));
    check_all_registers();
  endtask

  task automatic pulse_fault();
    core_tick();
    fault_event <= 1'b1;
    core_tick();
    fault_event <= 1'b0;
  endtask

  task automatic test_fault();
    logic [31:0] status;
    pulse_fault();
    fabric_cycles(10);
    read_check(12'h048, 32'h2);
    if (irq) begin
      $display("ERROR: irq raised while IRQ_ENABLE is 0");
      errors++;
    end
    ahb_write(12'h04C, 32'h1);
    @(negedge fabric_clk);
    if (!irq) begin
      $display("ERROR: irq low with ORDER_FAULT and IRQ_ENABLE set");
      errors++;
    end
    ahb_write(12'h048, 32'h1);
    read_check(12'h048, 32'h2);
    ahb_write(12'h048, 32'h2);
    read_check(12'h048, 32'h0);
    @(negedge fabric_clk);
    if (irq) begin
      $display("ERROR: irq stayed high after W1C");
      errors++;
    end
    pulse_fault();
    pulse_fault();
    core_cycles(3);
    pulse_fault();
    fabric_cycles(10);
    read_check(12'h048, 32'h2);
    ahb_write(12'h04C, 32'h0);
    @(negedge fabric_clk);
    if (irq) begin
      $display("ERROR: irq stayed high after IRQ_ENABLE cleared");
      errors++;
    end
    ahb_write(12'h048, 32'h2);
    ahb_write(12'h04C, 32'h1);
  endtask

  // a fault raised as the fabric reset ends waits until the crossing opens
  task automatic test_fault_after_reset();
    int first_set = -1;
    fabric_tick();
    ahb_hresetn <= 1'b0;
    idle_phase();
    fabric_tick();
    fork
      begin
        fabric_tick();
        ahb_hresetn <= 1'b1;
        address_phase(12'h048, 1'b0, 3'b010);
        for (int i = 0; i < 30; i++) begin
          @(negedge fabric_clk);
          if (i > 0 && ahb_hrdata[1] && first_set < 0) begin
            first_set = i;
          end
          fabric_tick();
        end
        idle_phase();
      end
      begin
        core_cycles(2);
        pulse_fault();
      end
    join
    shadow = reset_value;
    if (first_set < 0) begin
      $display("ERROR: a fault raised as the fabric reset ended was lost");
      errors++;
    end else if (first_set <= 6) begin
      $display("ERROR: ORDER_FAULT read 1 in read %0d after the fabric reset", first_set);
      errors++;
    end else begin
      $display("fault raised as the fabric reset ended read in read %0d after it", first_set);
    end
    ahb_write(12'h048, 32'h2);
    read_check(12'h048, 32'h0);
  endtask

  // w1c of ORDER_FAULT against a fault set at every offset
  task automatic test_fault_w1c_race();
    int hits = 0;
    for (int offset = 0; offset < 40; offset++) begin
      int set_cycle = -1;
      int clear_cycle = -1;
      int cycle = 0;
      logic [31:0] status;
      fork
        begin
          core_cycles(offset);
          pulse_fault();
        end
        begin
          fabric_cycles(8);
          ahb_write(12'h048, 32'h2);
        end
        begin
          repeat (30) begin
            @(negedge fabric_clk);
            if (dut.u_ahb.fault_set) set_cycle = cycle;
            if (dut.u_ahb.fault_clear) clear_cycle = cycle;
            cycle++;
          end
        end
      join
      ahb_read(12'h048, status);
      if (set_cycle >= 0 && set_cycle >= clear_cycle) begin
        check("fault set at or after W1C", status, 32'h2);
      end else begin
        check("fault set before W1C", status, 32'h0);
      end
      if (set_cycle == clear_cycle) begin
        hits++;
      end
      ahb_write(12'h048, 32'h2);
    end
    if (hits == 0) begin
      $display("ERROR: no fault set met a W1C in the same cycle");
      errors++;
    end
    $display("fault set and W1C met in %0d cycles", hits);
  endtask

  // write then read in the first cycles after ahb_hresetn rises
  task automatic test_first_access();
    logic [31:0] data;
    fabric_tick();
    ahb_hresetn <= 1'b0;
    idle_phase();
    fabric_cycles(2);
    ahb_hresetn <= 1'b1;
    address_phase(12'h014, 1'b1, 3'b010);
    fabric_tick();
    address_phase(12'h014, 1'b0, 3'b010);
    ahb_hwdata <= 32'h0077_8899;
    fabric_tick();
    idle_phase();
    @(negedge fabric_clk);
    check("read after first write", ahb_hrdata, 32'h0077_8899);
    shadow = reset_value;
    shadow[5] = 32'h0077_8899;
    fabric_tick();
    ahb_hresetn <= 1'b0;
    fabric_cycles(2);
    ahb_hresetn <= 1'b1;
    address_phase(12'h014, 1'b0, 3'b010);
    fabric_tick();
    idle_phase();
    @(negedge fabric_clk);
    check("first read after reset", ahb_hrdata, 32'h0);
    shadow = reset_value;
  endtask

  // both resets at their minimum lengths together, from the random start that the
  // simulator gives every flop; the core side of the block leaves its random state
  // only when the reset has passed the top's reset path
  task automatic test_powerup();
    int irq_high = 0;
    fork
      begin
        repeat (4) core_tick();
        core_rst_n <= 1'b1;
      end
      begin
        repeat (2) fabric_tick();
        ahb_hresetn <= 1'b1;
        address_phase(12'h048, 1'b0, 3'b010);
        for (int i = 0; i < 48; i++) begin
          @(negedge fabric_clk);
          if (i > 0 && ahb_hrdata !== 32'h0) begin
            $display("ERROR %0t: STATUS read %h in read %0d after both resets", $time, ahb_hrdata, i);
            errors++;
          end
          if (irq !== 1'b0) begin
            irq_high++;
          end
          fabric_tick();
        end
        idle_phase();
      end
    join
    if (irq_high != 0) begin
      $display("ERROR: irq high in %0d cycles after both resets", irq_high);
      errors++;
    end
    wait_applied(1);
    check_applied("after both resets", snapshot_of(reset_value));
    pulse_fault();
    fabric_cycles(12);
    read_check(12'h048, 32'h2);
    ahb_write(12'h048, 32'h2);
    read_check(12'h048, 32'h0);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    shadow = reset_value;
    legal.push_back(snapshot_of(reset_value));
    if (test == "powerup") begin
      through_path = 1'b1;
      test_powerup();
      finish();
    end
    core_rst_n <= 1'b0;
    ahb_hresetn <= 1'b0;
    fabric_cycles(4);
    core_rst_n <= 1'b1;
    ahb_hresetn <= 1'b1;
    wait_applied(1);
    check_applied("after power-up", snapshot_of(reset_value));
    if (test == "all" || test == "registers") begin
      test_reset_values();
      test_read_write();
      test_sizes();
      test_unmapped();
      test_first_access();
    end
    if (test == "all" || test == "commit") begin
      test_commit();
      test_core_request();
      test_commit_during_request();
      test_commit_race();
    end
    if (test == "all" || test == "fault") begin
      test_fault();
      test_fault_after_reset();
      test_fault_w1c_race();
    end
    if (test == "all" || test == "resets") begin
      test_fabric_reset_sweep();
      test_core_reset_sweep();
      test_resets_together();
    end
    finish();
  end

  task automatic finish();
    fabric_cycles(20);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  initial begin
    #(2_000_000_000);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
