// ----------------------------------------------------------------------------
// cfg_tb.sv : register port, crossing and reset classes unit testbench
// ----------------------------------------------------------------------------

module cfg_tb;

  localparam logic [31:0] ID_VALUE = 32'h434D_5501;

  // ==========================================================================
  // Clocks, resets and block under test
  // ==========================================================================

  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;

  always #0.5 clk_core = ~clk_core;

  initial begin
    #1.618;
    forever #2.5 clk_cfg = ~clk_cfg;
  end

  logic rst_core_n = 1'b0;
  logic rst_cfg_n  = 1'b0;
  logic core_reset_n;
  logic cfg_reset_n;
  logic cfg_reset_core_n;
  logic reset_core;
  logic reset_cfg;
  logic reset_both;

  cmu_sync #(.WIDTH(1)) u_core_reset_sync (.clk(clk_core), .d(rst_core_n), .q(core_reset_n));
  cmu_sync #(.WIDTH(1)) u_cfg_reset_sync (.clk(clk_cfg), .d(rst_cfg_n), .q(cfg_reset_n));
  cmu_sync #(.WIDTH(1)) u_cfg_reset_core_sync (.clk(clk_core), .d(rst_cfg_n), .q(cfg_reset_core_n));

  // A test can also drive the unit's reset ports directly, for a reset of
  // both domains that lasts one cycle.
  logic force_core = 1'b0;
  logic force_both = 1'b0;
  logic force_cfg  = 1'b0;

  assign reset_core = ~core_reset_n | force_core;
  assign reset_cfg  = ~cfg_reset_n | force_cfg;
  assign reset_both = ~core_reset_n & ~cfg_reset_core_n | force_both;

  // The core side registers its resets once, so it sees them an edge after
  // its ports.
  logic unit_reset_core = 1'b1;

  always @(posedge clk_core)
    unit_reset_core <= reset_core;

  logic        cfg_req   = 1'b0;
  logic        cfg_we    = 1'b0;
  logic [7:0]  cfg_addr  = '0;
  logic [9:0]  cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  logic        atom_accepted    = 1'b0;
  logic        atom_dropped     = 1'b0;
  logic        box_end_accepted = 1'b0;
  logic        latency_valid    = 1'b0;
  logic [5:0]  latency          = '0;
  logic        busy             = 1'b0;
  logic        pad_pending      = 1'b0;
  logic        flush_request;

  logic [9:0]  queue_empty       = '1;
  logic [9:0]  queue_write_valid = '0;
  logic [89:0] queue_level;
  logic [9:0]  read_port0;
  logic [9:0]  read_port1;
  logic [9:0]  queue_read_valid;
  logic        queues_empty;
  logic        pkt0_valid;
  logic [2:0]  pkt0_dest;
  logic [127:0] pkt0_data;
  logic        pkt1_valid;
  logic [2:0]  pkt1_dest;
  logic [127:0] pkt1_data;
  logic        crd0_valid = 1'b0;
  logic [2:0]  crd0_dest  = '0;
  logic [1:0]  credit_error;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [9:0]  reg_wdata;
  logic [9:0]  reg_rdata;

  for (genvar q = 0; q < 10; q++) begin : g_level
    assign queue_level[9*q +: 9] = 9'(17 * q + 3);
  end

  cmu_cfg u_cfg (
    .clk_cfg          (clk_cfg),
    .reset_cfg        (reset_cfg),
    .clk_core         (clk_core),
    .reset_core       (reset_core),
    .reset_both       (reset_both),
    .scan_en          (1'b0),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .atom_accepted    (atom_accepted),
    .atom_dropped     (atom_dropped),
    .box_end_accepted (box_end_accepted),
    .latency_valid    (latency_valid),
    .latency          (latency),
    .busy             (busy),
    .pad_pending      (pad_pending),
    .queues_empty     (queues_empty),
    .packet_valid     ({pkt1_valid, pkt0_valid}),
    .credit_error     (credit_error),
    .flush_request    (flush_request),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata)
  );

  // The drain holds the credit registers. Its queues are stood in for by
  // their write-stage flags, which the drain counts, and by their empty
  // flags, which give the status.
  cmu_drain u_drain (
    .clk               (clk_core),
    .reset             (reset_core),
    .reset_both        (reset_both),
    .scan_en           (1'b0),
    .queue_empty       (queue_empty),
    .queue_write_valid (queue_write_valid),
    .queue_level       (queue_level),
    .read_port0        (read_port0),
    .read_port1        (read_port1),
    .queue_read_valid  (queue_read_valid),
    .queues_empty      (queues_empty),
    .chain_end0        (128'd0),
    .chain_end1        (128'd0),
    .pkt0_valid        (pkt0_valid),
    .pkt0_dest         (pkt0_dest),
    .pkt0_data         (pkt0_data),
    .pkt1_valid        (pkt1_valid),
    .pkt1_dest         (pkt1_dest),
    .pkt1_data         (pkt1_data),
    .crd0_valid        (crd0_valid),
    .crd0_dest         (crd0_dest),
    .crd1_valid        (1'b0),
    .crd1_dest         (3'd0),
    .credit_error      (credit_error),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int          errors    = 0;
  int unsigned seed      = 1;
  string       test      = "basic";
  int          presented [8];
  int          flushes   = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, what);
  endfunction

  // The held read data must not change while the acknowledge is high.
  logic        acknowledge_last = 1'b0;
  logic [31:0] held_last        = '0;

  always @(posedge clk_core) begin
    if (acknowledge_last && u_cfg.u_regs.acknowledge && u_cfg.u_regs.acknowledge_rdata !== held_last)
      fail($sformatf("held read data changed from %0h to %0h while the acknowledge was high", held_last,
                     u_cfg.u_regs.acknowledge_rdata));
    acknowledge_last = u_cfg.u_regs.acknowledge;
    held_last        = u_cfg.u_regs.acknowledge_rdata;
  end

  always @(posedge clk_core) begin
    if (pkt0_valid)
      presented[pkt0_dest]++;
    if (pkt1_valid)
      presented[pkt1_dest]++;
    if (flush_request) begin
      flushes++;
      pad_pending <= 1'b1;
    end
  end

  // Four-phase access from the clk_cfg side
  task automatic access(input bit write, input logic [7:0] address, input logic [9:0] data,
                        output logic [31:0] value);
    int waited = 0;
    @(negedge clk_cfg);
    cfg_req   = 1'b1;
    cfg_we    = write;
    cfg_addr  = address;
    cfg_wdata = data;
    while (!cfg_ack && waited < 400) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (!cfg_ack)
      fail($sformatf("no acknowledge for address %02h", address));
    value   = cfg_rdata;
    cfg_req = 1'b0;
    waited  = 0;
    while (cfg_ack && waited < 400) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (cfg_ack)
      fail($sformatf("acknowledge for address %02h never falls", address));
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    if (value !== expected)
      fail($sformatf("%s: address %02h reads %0h, expected %0h", what, address, value, expected));
  endtask

  task automatic write(input logic [7:0] address, input logic [9:0] data);
    logic [31:0] value;
    access(1'b1, address, data, value);
  endtask

  task automatic core_cycles(int cycles);
    repeat (cycles)
      @(negedge clk_core);
  endtask

  task automatic pulse(ref logic strobe, input int count);
    repeat (count) begin
      @(negedge clk_core);
      strobe = 1'b1;
      @(negedge clk_core);
      strobe = 1'b0;
    end
  endtask

  // Packets written into a queue, one a cycle
  task automatic store_packets(input int queue, input int count);
    repeat (count) begin
      @(negedge clk_core);
      queue_write_valid[queue] = 1'b1;
    end
    @(negedge clk_core);
    queue_write_valid[queue] = 1'b0;
  endtask

  task automatic return_credit(input logic [2:0] dest);
    @(negedge clk_core);
    crd0_valid = 1'b1;
    crd0_dest  = dest;
    @(negedge clk_core);
    crd0_valid = 1'b0;
  endtask

  task automatic hold_core_reset(int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_cycles(cycles);
    rst_core_n = 1'b1;
  endtask

  task automatic hold_cfg_reset(int cycles);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    repeat (cycles)
      @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
  endtask

  task automatic hold_both_resets();
    @(negedge clk_cfg);
    rst_cfg_n  = 1'b0;
    rst_core_n = 1'b0;
    repeat (5)
      @(negedge clk_cfg);
    rst_cfg_n  = 1'b1;
    rst_core_n = 1'b1;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Register map, counters and credit registers
  task automatic test_basic();
    logic [31:0] value;
    read_expect(8'h00, ID_VALUE, "identifier");
    for (int d = 0; d < 8; d++)
      write(8'h08 + 8'(d), 10'(d * 100 + 7));
    for (int d = 0; d < 8; d++)
      read_expect(8'h08 + 8'(d), 32'(d * 100 + 7), "credit limit");
    for (int q = 0; q < 10; q++)
      read_expect(8'h18 + 8'(q), 32'(17 * q + 3), "queue level");
    read_expect(8'h30, 32'd0, "unused address");
    write(8'h30, 10'h3FF);
    read_expect(8'h00, ID_VALUE, "identifier after a write");
    write(8'h00, 10'h3FF);
    read_expect(8'h00, ID_VALUE, "identifier is read only");

    pulse(atom_accepted, 5);
    pulse(atom_dropped, 2);
    pulse(box_end_accepted, 3);
    read_expect(8'h04, 32'd5, "atom count");
    read_expect(8'h05, 32'd2, "drop count");
    read_expect(8'h06, 32'd3, "box count");

    @(negedge clk_core);
    latency_valid = 1'b1;
    latency       = 6'd19;
    @(negedge clk_core);
    latency       = 6'd22;
    @(negedge clk_core);
    latency       = 6'd20;
    @(negedge clk_core);
    latency_valid = 1'b0;
    read_expect(8'h03, 32'd22, "latency maximum");
    write(8'h03, 10'd0);
    read_expect(8'h03, 32'd0, "latency maximum after a clear");

    // Packets and credits on destination 1 (queue 3)
    queue_empty[3] = 1'b0;
    store_packets(3, 110);
    core_cycles(150);
    if (presented[1] != 107)
      fail($sformatf("limit 107: %0d packets presented", presented[1]));
    read_expect(8'h11, 32'd107, "outstanding");
    read_expect(8'h07, 32'd107, "packet count");

    // Reads of the outstanding count while it falls every other cycle, so
    // that held read data loaded again would differ
    fork
      for (int k = 0; k < 107; k++)
        return_credit(3'd1);
      repeat (3) begin
        access(1'b0, 8'h11, '0, value);
        if (value > 32'd107)
          fail($sformatf("outstanding read %0d while credits return", value));
      end
    join
    core_cycles(10);
    if (presented[1] != 110)
      fail($sformatf("after the returns: %0d of 110 stored packets presented", presented[1]));
    queue_empty[3] = 1'b1;
    for (int k = 0; k < 3; k++)
      return_credit(3'd1);
    read_expect(8'h11, 32'd0, "outstanding after the returns");
    return_credit(3'd1);
    return_credit(3'd2);
    read_expect(8'h22, 32'd2, "credit errors");

    // Flush and status
    read_expect(8'h02, 32'b1100, "status when idle");
    write(8'h01, 10'd1);
    if (flushes != 1)
      fail($sformatf("a flush write gave %0d flush strobes", flushes));
    @(negedge clk_core);
    busy = 1'b1;
    read_expect(8'h01, 32'd1, "flush pending");
    read_expect(8'h02, 32'b1111, "status while padding");
    @(negedge clk_core);
    pad_pending = 1'b0;
    busy        = 1'b0;
    read_expect(8'h01, 32'd0, "flush done");
    write(8'h01, 10'd0);
    if (flushes != 1)
      fail("a control write without bit 0 flushed");
    access(1'b0, 8'h00, '0, value);
  endtask

  // A read acknowledged before a core reset returns the value sampled before it (R5).
  task automatic test_read_reset();
    int acknowledged_first = 0;
    int restarted          = 0;
    for (int offset = 0; offset < 48; offset++) begin
      logic [31:0] value;
      int          count;
      bit          acknowledged;
      pulse(atom_accepted, 3);
      count = 3;
      fork
        access(1'b0, 8'h04, '0, value);
        begin
          core_cycles(offset);
          @(negedge clk_core);
          rst_core_n = 1'b0;
          core_cycles(3);
          acknowledged = u_cfg.u_regs.acknowledge;
          core_cycles(3);
          rst_core_n = 1'b1;
        end
      join
      if (acknowledged) begin
        acknowledged_first++;
        if (value != 32'(count))
          fail($sformatf("offset %0d: read acknowledged before the reset returns %0d, not %0d", offset, value,
                         count));
      end else begin
        restarted++;
        if (value != 32'(count) && value != 0)
          fail($sformatf("offset %0d: read returns %0d, neither %0d nor 0", offset, value, count));
      end
      core_cycles(10);
    end
    if (acknowledged_first == 0 || restarted == 0)
      fail($sformatf("the sweep missed a case: %0d acknowledged first, %0d waited", acknowledged_first, restarted));
  endtask

  // A configuration reset alone keeps the credit state, so the credit-init
  // write that follows it changes nothing.
  task automatic test_credit_reinit();
    write(8'h09, 10'd3);
    queue_empty[3] = 1'b0;
    store_packets(3, 10);
    core_cycles(20);
    if (presented[1] != 3)
      fail($sformatf("limit 3: %0d packets presented", presented[1]));
    hold_cfg_reset(6);
    write(8'h09, 10'd3);
    core_cycles(30);
    if (presented[1] != 3)
      fail($sformatf("after a configuration reset and a repeated credit init, %0d packets presented", presented[1]));
    read_expect(8'h11, 32'd3, "outstanding after the configuration reset");
    read_expect(8'h09, 32'd3, "limit after the configuration reset");
    hold_core_reset(6);
    core_cycles(30);
    read_expect(8'h11, 32'd3, "outstanding after a core reset alone");
    read_expect(8'h09, 32'd3, "limit after a core reset alone");
    store_packets(3, 10);
    for (int k = 0; k < 3; k++)
      return_credit(3'd1);
    core_cycles(20);
    if (presented[1] != 6)
      fail($sformatf("after three returns, %0d packets presented in all", presented[1]));
    queue_empty[3] = 1'b1;
    for (int k = 0; k < 3; k++)
      return_credit(3'd1);
    hold_both_resets();
    read_expect(8'h09, 32'd0, "limit after a reset of both domains");
    read_expect(8'h11, 32'd0, "outstanding after a reset of both domains");
  endtask

  // Accesses in the first cycle after each reset ends, and during a core reset
  task automatic test_first_access();
    logic [31:0] value;
    write(8'h0A, 10'd5);
    pulse(atom_accepted, 4);

    // Configuration reset alone: the core keeps its registers.
    hold_cfg_reset(6);
    read_expect(8'h04, 32'd4, "first access after a configuration reset");
    read_expect(8'h0A, 32'd5, "limit after a configuration reset");

    // Core reset alone: an access raised in the first cycle after it, and an
    // event in the first core cycle out of reset.
    @(negedge clk_cfg);
    rst_core_n = 1'b0;
    repeat (2)
      @(negedge clk_cfg);
    rst_core_n = 1'b1;
    read_expect(8'h0A, 32'd5, "first access after a core reset");
    read_expect(8'h04, 32'd0, "atom count after a core reset");
    hold_core_reset(6);
    wait (unit_reset_core == 1'b0);
    @(negedge clk_core);
    atom_accepted = 1'b1;
    @(negedge clk_core);
    atom_accepted = 1'b0;
    read_expect(8'h04, 32'd1, "event in the first cycle after a core reset");

    // An access raised during a core reset waits for its end.
    fork
      access(1'b0, 8'h00, '0, value);
      begin
        @(negedge clk_core);
        rst_core_n = 1'b0;
        core_cycles(60);
        if (cfg_ack)
          fail("an access completed while the core was in reset");
        rst_core_n = 1'b1;
      end
    join
    if (value != ID_VALUE)
      fail($sformatf("access held over a core reset reads %0h", value));

    // Both domains: an access in the first cycle after the resets end.
    hold_both_resets();
    read_expect(8'h0A, 32'd0, "first access after a reset of both domains");
    read_expect(8'h04, 32'd0, "atom count after a reset of both domains");
  endtask

  // A reset of both domains that lasts one cycle and meets stage 1 of a
  // CREDIT_LIMIT write, with the request dropped. The unit's reset ports are
  // driven directly, because resets of legal length at the pins drop the
  // request in clk_cfg before the core can start it in such a cycle.
  task automatic test_write_reset_both();
    bit reached = 0;
    int waited  = 0;
    write(8'h0B, 10'd9);
    read_expect(8'h0B, 32'd9, "limit before the reset");

    @(negedge clk_cfg);
    cfg_req   = 1'b1;
    cfg_we    = 1'b1;
    cfg_addr  = 8'h0B;
    cfg_wdata = 10'd21;
    do begin
      @(negedge clk_core);
      waited++;
    end while (!u_cfg.u_regs.start && waited < 100);

    // Ports high from the start cycle, so that the registered copies are
    // high in stage 1. The reset of both lasts one cycle.
    force_core = 1'b1;
    force_both = 1'b1;
    force_cfg  = 1'b1;
    @(negedge clk_core);
    reached    = u_cfg.u_regs.stage1 && u_cfg.u_regs.write_strobe && u_cfg.u_regs.unit_reset_both;
    force_both = 1'b0;
    cfg_req    = 1'b0;
    repeat (3)
      @(negedge clk_cfg);
    force_cfg = 1'b0;
    core_cycles(4);
    force_core = 1'b0;
    core_cycles(4);
    if (!reached)
      fail("the one-cycle reset of both did not meet stage 1 of the limit write");
    read_expect(8'h0B, 32'd0, "limit after a one-cycle reset of both in stage 1 of its write");
    write(8'h0B, 10'd5);
    read_expect(8'h0B, 32'd5, "limit written after the reset");
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    void'($urandom(seed));
    for (int d = 0; d < 8; d++)
      presented[d] = 0;
    repeat (6)
      @(negedge clk_cfg);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    repeat (2)
      @(negedge clk_cfg);
    case (test)
      "basic":            test_basic();
      "read_reset":       test_read_reset();
      "credit_reinit":    test_credit_reinit();
      "first_access":     test_first_access();
      "write_reset_both": test_write_reset_both();
      default:            fail($sformatf("unknown test %s", test));
    endcase
    $display("cfg: test %s seed %0d, %0d errors", test, seed, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
