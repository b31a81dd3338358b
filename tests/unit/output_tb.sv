// ----------------------------------------------------------------------------
// output_tb.sv : queues, home placement and drain unit testbench
// ----------------------------------------------------------------------------

module output_tb;

  localparam logic [29:0] QUEUE_DEST     = {3'd7, 3'd6, 3'd5, 3'd3, 3'd4, 3'd2, 3'd1, 3'd0, 3'd0, 3'd0};
  localparam logic [31:0] NEIGHBOR_QUEUE = {4'd9, 4'd8, 4'd7, 4'd5, 4'd6, 4'd4, 4'd3, 4'd0};

  // ==========================================================================
  // Clock and block under test
  // ==========================================================================

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic         reset      = 1'b1;
  logic         reset_both = 1'b1;

  // The units register their resets once, so they see them an edge after
  // their ports. unit_cleared is the copy of the cycle before, which cleared
  // the port registers at the last edge.
  logic         unit_reset   = 1'b1;
  logic         unit_cleared = 1'b1;

  always @(posedge clk) begin
    unit_reset   <= reset;
    unit_cleared <= unit_reset;
  end
  logic [1:0]   home_valid = '0;
  logic [255:0] home_data  = '0;
  logic [7:1]   neighbor_valid = '0;
  logic [127:0] neighbor_data [8];
  logic         crd0_valid = 1'b0;
  logic [2:0]   crd0_dest  = '0;
  logic         crd1_valid = 1'b0;
  logic [2:0]   crd1_dest  = '0;
  logic         reg_write  = 1'b0;
  logic [7:0]   reg_address = '0;
  logic [9:0]   reg_wdata  = '0;
  logic [9:0]   reg_rdata;

  logic [9:0]   queue_write_valid;
  logic [127:0] queue_write_data [10];
  logic [383:0] home_write_data;
  logic [9:0]   queue_written;
  logic [9:0]   queue_empty;
  logic [9:0]   queue_full;
  logic [89:0]  queue_level;
  logic [9:0]   read_port0;
  logic [9:0]   read_port1;
  logic [9:0]   queue_read_valid;
  logic         queues_empty;
  logic [127:0] chain0 [11];
  logic [127:0] chain1 [11];
  logic         pkt0_valid;
  logic [2:0]   pkt0_dest;
  logic [127:0] pkt0_data;
  logic         pkt1_valid;
  logic [2:0]   pkt1_dest;
  logic [127:0] pkt1_data;
  logic [1:0]   credit_error;

  cmu_home_select u_home_select (
    .clk           (clk),
    .reset         (reset),
    .handoff_valid (home_valid),
    .handoff_data  (home_data),
    .queue_full    (queue_full[2:0]),
    .write_valid   (queue_write_valid[2:0]),
    .write_data    (home_write_data)
  );

  for (genvar q = 0; q < 3; q++) begin : g_home_write
    assign queue_write_data[q] = home_write_data[128*q +: 128];
  end

  for (genvar d = 1; d < 8; d++) begin : g_neighbor_write
    assign queue_write_valid[NEIGHBOR_QUEUE[4*d +: 4]] = neighbor_valid[d];
    assign queue_write_data[NEIGHBOR_QUEUE[4*d +: 4]]  = neighbor_data[d];
  end

  assign chain0[0] = '0;
  assign chain1[0] = '0;

  for (genvar q = 0; q < 10; q++) begin : g_queue
    cmu_queue u_queue (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (1'b0),
      .write_valid (queue_write_valid[q]),
      .write_data  (queue_write_data[q]),
      .read_port   ({read_port1[q], read_port0[q]}),
      .chain_in0   (chain0[q]),
      .chain_in1   (chain1[q]),
      .chain_out0  (chain0[q+1]),
      .chain_out1  (chain1[q+1]),
      .written     (queue_written[q]),
      .empty       (queue_empty[q]),
      .full        (queue_full[q]),
      .level       (queue_level[9*q +: 9])
    );
  end

  cmu_drain u_drain (
    .clk               (clk),
    .reset             (reset),
    .reset_both        (reset_both),
    .scan_en           (1'b0),
    .queue_empty       (queue_empty),
    .queue_write_valid (queue_write_valid),
    .queue_level       (queue_level),
    .read_port0        (read_port0),
    .read_port1        (read_port1),
    .queue_read_valid  (queue_read_valid),
    .queues_empty      (queues_empty),
    .chain_end0        (chain0[10]),
    .chain_end1        (chain1[10]),
    .pkt0_valid        (pkt0_valid),
    .pkt0_dest         (pkt0_dest),
    .pkt0_data         (pkt0_data),
    .pkt1_valid        (pkt1_valid),
    .pkt1_dest         (pkt1_dest),
    .pkt1_data         (pkt1_data),
    .crd0_valid        (crd0_valid),
    .crd0_dest         (crd0_dest),
    .crd1_valid        (crd1_valid),
    .crd1_dest         (crd1_dest),
    .credit_error      (credit_error),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata)
  );

  // Read select and SRAM read of each queue
  logic [1:0] queue_read_select [10];
  logic [9:0] queue_sram_read;

  for (genvar q = 0; q < 10; q++) begin : g_probe
    assign queue_read_select[q] = g_queue[q].u_queue.read_select;
    assign queue_sram_read[q]   = g_queue[q].u_queue.u_sram.chip_enable & ~g_queue[q].u_queue.u_sram.write_enable;
  end

  // Standalone home placement, driven with any pattern of full queues
  logic [1:0]   select_valid = '0;
  logic [255:0] select_data  = '0;
  logic [2:0]   select_full  = '0;
  logic [2:0]   select_write;
  logic [383:0] select_write_data;

  cmu_home_select u_select_alone (
    .clk           (clk),
    .reset         (reset),
    .handoff_valid (select_valid),
    .handoff_data  (select_data),
    .queue_full    (select_full),
    .write_valid   (select_write),
    .write_data    (select_write_data)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int          errors   = 0;
  int          cycle    = 0;
  int unsigned seed     = 1;
  string       test     = "random";
  int unsigned serial   = 0;

  int          limit        [8];
  int          at_router    [8];
  int          at_router_peak [8];
  int          delay_max    = 6;
  int          due          [8][$];
  logic [127:0] expect_neighbor [8][$];
  bit          expect_home  [logic [127:0]];
  int          queue_count  [10];
  int          home_total   = 0;
  int          presented    = 0;
  int          credits_sent = 0;
  int          last0        = 9;
  int          last1        = 9;
  int          hold_returns = 0;
  int          home_picks_both = 0;
  bit          release_reset   = 0;
  int          neighbor_room   = 255;
  int          full_reads      = 0;
  bit          queue_checks    = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, what);
  endfunction

  function automatic int dest_of_queue(int q);
    return int'(QUEUE_DEST[3*q +: 3]);
  endfunction

  function automatic int onehot_index(logic [9:0] v);
    for (int q = 0; q < 10; q++)
      if (v[q])
        return q;
    return -1;
  endfunction

  function automatic logic [127:0] make_packet(int dest);
    serial++;
    return {3'(dest), 29'($urandom), 32'($urandom), 32'($urandom), serial};
  endfunction

  // ==========================================================================
  // Cycle engine
  // ==========================================================================

  // Writes requested for the next cycle
  int want_home     = 0;
  bit want_neighbor [8];

  task automatic write_registers(input logic [2:0] address, input int value);
    reg_write   = 1'b1;
    reg_address = 8'h08 + 8'(address);
    reg_wdata   = 10'(value);
  endtask

  // Returns up to two credits due in this cycle
  task automatic drive_returns();
    int sent = 0;
    crd0_valid = 1'b0;
    crd1_valid = 1'b0;
    if (hold_returns != 0)
      return;
    for (int d = 0; d < 8 && sent < 2; d++) begin
      while (sent < 2 && due[d].size() > 0 && due[d][0] <= cycle) begin
        void'(due[d].pop_front());
        at_router[d]--;
        credits_sent++;
        if (sent == 0) begin
          crd0_valid = 1'b1;
          crd0_dest  = 3'(d);
        end else begin
          crd1_valid = 1'b1;
          crd1_dest  = 3'(d);
        end
        sent++;
      end
    end
  endtask

  task automatic observe_port(input logic valid, input logic [2:0] dest, input logic [127:0] data, input int port);
    int d;
    if (!valid)
      return;
    d = int'(dest);
    presented++;
    if (data[127:125] != dest)
      fail($sformatf("port %0d: destination %0d carries a packet for %0d", port, d, data[127:125]));
    if (d == 0) begin
      if (!expect_home.exists(data))
        fail($sformatf("port %0d: home packet %0h was not written or left twice", port, data[31:0]));
      else
        expect_home.delete(data);
    end else begin
      if (expect_neighbor[d].size() == 0)
        fail($sformatf("port %0d: destination %0d packet %0h was not written", port, d, data[31:0]));
      else if (expect_neighbor[d][0] != data)
        fail($sformatf("port %0d: destination %0d packet %0h out of order, expected %0h", port, d, data[31:0],
                       expect_neighbor[d][0][31:0]));
      else
        void'(expect_neighbor[d].pop_front());
    end
    at_router[d]++;
    if (at_router[d] > at_router_peak[d])
      at_router_peak[d] = at_router[d];
    if (at_router[d] > limit[d])
      fail($sformatf("destination %0d has %0d packets at the router against a limit of %0d", d, at_router[d],
                     limit[d]));
    due[d].push_back(cycle + 1 + int'($urandom_range(delay_max)));
  endtask

  // Reference round-robin pick from the eligibility that the drain forms
  task automatic check_picks();
    logic [9:0] eligible;
    logic [9:0] eligible1;
    int         expect0;
    int         expect1;
    int         pick0;
    int         pick1;
    eligible = u_drain.eligible;
    expect0  = -1;
    for (int k = 1; k <= 10; k++)
      if (expect0 < 0 && eligible[(last0 + k) % 10])
        expect0 = (last0 + k) % 10;
    eligible1 = eligible;
    if (expect0 >= 0) begin
      eligible1[expect0] = 1'b0;
      if (expect0 < 3 && !u_drain.home_credit_two)
        eligible1[2:0] = '0;
    end
    expect1 = -1;
    for (int k = 1; k <= 10; k++)
      if (expect1 < 0 && eligible1[(last1 + k) % 10])
        expect1 = (last1 + k) % 10;
    pick0 = onehot_index(read_port0);
    pick1 = onehot_index(read_port1);
    if ($countones(read_port0) > 1 || $countones(read_port1) > 1)
      fail("a port picks two queues");
    if (pick0 != expect0 || pick1 != expect1)
      fail($sformatf("picks %0d %0d, expected %0d %0d (eligible %b, last %0d %0d)", pick0, pick1, expect0, expect1,
                     eligible, last0, last1));
    if (|((read_port0 | read_port1) & queue_written))
      fail("a queue SRAM is read and written in one cycle");
    if (|((read_port0 | read_port1) & queue_empty))
      fail("an empty queue is read");
    if (pick0 >= 0 && pick0 < 3 && pick1 >= 0 && pick1 < 3)
      home_picks_both++;
    if (!unit_reset) begin
      if (pick0 >= 0)
        last0 = pick0;
      if (pick1 >= 0)
        last1 = pick1;
    end
  endtask

  // Each queue against the drain's own count of the packets in its SRAM. A
  // packet counts in the level from its arrival at the write stage until its
  // read select has passed, and the full flag is that of the count without
  // the read select. The SRAM may read only while the drain counts a packet
  // in it.
  task automatic check_queues();
    int stored;
    int level;
    int selected;
    for (int q = 0; q < 10; q++) begin
      stored   = int'(u_drain.stored[q]);
      level    = int'(queue_level[9*q +: 9]);
      selected = $countones(queue_read_select[q]);
      if (level != stored + int'(queue_written[q]) + selected)
        fail($sformatf("queue %0d level %0d, expected %0d stored, %0d in the write stage and %0d in the read select", q,
                       level, stored, queue_written[q], selected));
      if (queue_sram_read[q] && stored == 0)
        fail($sformatf("queue %0d SRAM reads with no packet stored", q));
      if (queue_full[q] != (stored + int'(queue_written[q]) == 256))
        fail($sformatf("queue %0d full flag %0b with %0d stored and %0d in the write stage", q, queue_full[q], stored,
                       queue_written[q]));
      if (level == 256 && selected != 0)
        full_reads++;
    end
  endtask

  // The flags and chip enable come from registers alone, so every falling
  // edge may judge them, from the first one after the reset has acted.
  always @(negedge clk) begin
    if (queue_checks)
      check_queues();
  end

  // Packets written into the queues in this cycle
  task automatic drive_writes();
    home_valid     = '0;
    neighbor_valid = '0;
    for (int d = 1; d < 8; d++) begin
      int q;
      q = int'(NEIGHBOR_QUEUE[4*d +: 4]);
      if (want_neighbor[d] && queue_count[q] < neighbor_room) begin
        neighbor_valid[d] = 1'b1;
        neighbor_data[d]  = make_packet(d);
        expect_neighbor[d].push_back(neighbor_data[d]);
        queue_count[q]++;
      end
      want_neighbor[d] = 0;
    end
    for (int h = 0; h < want_home && home_total < 508; h++) begin
      home_valid[h]             = 1'b1;
      home_data[128*h +: 128]   = make_packet(0);
      expect_home[home_data[128*h +: 128]] = 1;
      home_total++;
    end
    want_home = 0;
  endtask

  // One clock cycle: inputs change after the falling edge, checks follow.
  task automatic step();
    @(negedge clk);
    cycle++;
    reg_write = 1'b0;
    if (release_reset) begin
      reset         = 1'b0;
      release_reset = 0;
    end
    if (!unit_cleared) begin
      observe_port(pkt0_valid, pkt0_dest, pkt0_data, 0);
      observe_port(pkt1_valid, pkt1_dest, pkt1_data, 1);
    end else if (pkt0_valid || pkt1_valid) begin
      fail("packet presented after the drain's first reset cycle");
    end
    for (int q = 0; q < 10; q++)
      if (queue_read_valid[q]) begin
        if (q < 3)
          home_total--;
        else
          queue_count[q]--;
      end
    drive_returns();
    drive_writes();
    #0.2;
    check_picks();
  endtask

  task automatic run(int cycles);
    repeat (cycles)
      step();
  endtask

  // A core reset alone removes every packet that has not reached a port. The
  // units see the reset an edge after the port, so the port is released at
  // the start of the last step here. A register write issued next meets the
  // units' last reset cycle, and the next step's inputs their first cycle out
  // of reset. A reset of both domains, where asked for, ends a cycle before
  // the core reset.
  task automatic core_reset(int cycles, bit both = 1'b0);
    reset      = 1'b1;
    reset_both = both;
    repeat (cycles)
      step();
    reset_both    = 1'b0;
    release_reset = 1;
    step();
    foreach (expect_neighbor[d])
      expect_neighbor[d].delete();
    expect_home.delete();
    for (int q = 0; q < 10; q++)
      queue_count[q] = 0;
    home_total = 0;
    last0      = 9;
    last1      = 9;
  endtask

  task automatic set_limits(int low, int high);
    for (int d = 0; d < 8; d++) begin
      limit[d] = int'($urandom_range(high, low));
      write_registers(3'(d), limit[d]);
      step();
    end
  endtask

  // The drain registers the address, then the read select, then the data.
  task automatic read_register(input logic [7:0] address, output int value);
    reg_address = address;
    repeat (3)
      step();
    value = int'(reg_rdata);
  endtask

  // Returns everything, then the drain must hold nothing outstanding.
  task automatic settle(string phase);
    int value;
    int waited = 0;
    hold_returns = 0;
    while (waited < 3000 && (home_total > 0 || !queues_empty || expect_home.size() > 0 || pending_neighbor() > 0 ||
                             pending_returns() > 0)) begin
      step();
      waited++;
    end
    run(8);
    if (waited >= 3000)
      fail($sformatf("%s: traffic stopped with %0d packets in the queues and %0d credits due", phase,
                     expect_home.size() + pending_neighbor(), pending_returns()));
    for (int d = 0; d < 8; d++) begin
      read_register(8'h10 + 8'(d), value);
      if (value != 0)
        fail($sformatf("%s: destination %0d has %0d outstanding after every credit returned", phase, d, value));
    end
    for (int q = 0; q < 10; q++) begin
      read_register(8'h18 + 8'(q), value);
      if (value != 0)
        fail($sformatf("%s: queue %0d level %0d when empty", phase, q, value));
    end
  endtask

  function automatic int pending_neighbor();
    int total = 0;
    for (int d = 1; d < 8; d++)
      total += expect_neighbor[d].size();
    return total;
  endfunction

  function automatic int pending_returns();
    int total = 0;
    for (int d = 0; d < 8; d++)
      total += due[d].size();
    return total;
  endfunction

  task automatic random_traffic(int cycles, int home_rate, int neighbor_rate);
    repeat (cycles) begin
      want_home = 0;
      for (int h = 0; h < 2; h++)
        if ($urandom_range(99) < home_rate)
          want_home++;
      for (int d = 1; d < 8; d++)
        want_neighbor[d] = ($urandom_range(99) < neighbor_rate);
      step();
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Random traffic under small credit limits
  task automatic test_random();
    set_limits(1, 6);
    random_traffic(3000, 55, 20);
    settle("random");
    set_limits(8, 40);
    delay_max = 20;
    random_traffic(3000, 60, 25);
    settle("random, wide limits");
    fill_neighbors();
  endtask

  // Every neighbor queue filled to 256 behind held credits, then drained while
  // it is refilled, so that packets arrive in the cycle after a full queue is
  // read
  task automatic fill_neighbors();
    int value;
    int q;
    set_limits(4, 8);
    delay_max     = 6;
    hold_returns  = 1;
    neighbor_room = 256;
    repeat (300) begin
      for (int d = 1; d < 8; d++)
        want_neighbor[d] = 1;
      step();
    end
    run(4);
    for (int d = 1; d < 8; d++) begin
      q = int'(NEIGHBOR_QUEUE[4*d +: 4]);
      if (!queue_full[q])
        fail($sformatf("fill: queue %0d not full after 300 cycles of writes", q));
      read_register(8'h18 + 8'(q), value);
      if (value != 256)
        fail($sformatf("fill: queue %0d level %0d, expected 256", q, value));
    end
    hold_returns = 0;
    repeat (600) begin
      for (int d = 1; d < 8; d++)
        want_neighbor[d] = 1;
      step();
    end
    neighbor_room = 255;
    settle("neighbor queues filled");
    if (full_reads == 0)
      fail("fill: no full queue was read");
  endtask

  // Both ports may not spend the last home credit (R2).
  task automatic test_last_credit();
    set_limits(1, 1);
    for (int d = 0; d < 8; d++) begin
      limit[d] = (d == 0) ? 3 : 1;
      write_registers(3'(d), limit[d]);
      step();
    end
    hold_returns = 1;
    want_home = 2;
    step();
    want_home = 2;
    step();
    want_home = 2;
    step();
    run(20);
    if (presented != 3)
      fail($sformatf("home limit 3: %0d packets presented with every credit held", presented));
    hold_returns = 0;
    run(20);
    hold_returns = 1;
    for (int k = 0; k < 200; k++) begin
      want_home = 2;
      step();
    end
    run(10);
    hold_returns = 0;
    settle("last credit");
    if (home_picks_both == 0)
      fail("both ports never picked home in one cycle");
  endtask

  // Core reset alone at every offset of a home burst, with returns running (R3)
  task automatic test_core_reset();
    set_limits(2, 5);
    delay_max = 12;
    for (int offset = 0; offset < 24; offset++) begin
      random_traffic(offset, 90, 30);
      core_reset(4);
      random_traffic(40, 90, 30);
      for (int d = 0; d < 8; d++)
        if (at_router[d] > limit[d])
          fail($sformatf("offset %0d: destination %0d over its limit", offset, d));
    end
    settle("core reset sweep");
    random_traffic(2000, 60, 25);
    settle("traffic after the resets");
    for (int d = 0; d < 8; d++)
      if (at_router_peak[d] != limit[d])
        fail($sformatf("destination %0d never used its whole limit of %0d (peak %0d)", d, limit[d],
                       at_router_peak[d]));
  endtask

  // Packets, returns and register accesses in the first cycle after a reset
  task automatic test_first_cycle();
    int value;
    set_limits(2, 2);
    hold_returns = 1;
    want_home = 2;
    want_neighbor[1] = 1;
    step();
    run(10);
    core_reset(4);
    hold_returns = 0;
    want_home = 2;
    want_neighbor[3] = 1;
    step();
    run(20);
    settle("first cycle after a core reset");

    // Both domains: limits and counts return to zero, then take a write at once.
    core_reset(4, 1'b1);
    for (int d = 0; d < 8; d++)
      at_router[d] = 0;
    foreach (due[d])
      due[d].delete();
    write_registers(3'd0, 1);
    limit[0] = 1;
    step();
    read_register(8'h09, value);
    if (value != 0)
      fail($sformatf("limit of destination 1 is %0d after a reset of both domains", value));
    read_register(8'h08, value);
    if (value != 1)
      fail($sformatf("limit written in the first cycle after reset reads %0d", value));
    for (int d = 1; d < 8; d++)
      limit[d] = 0;
    want_home = 2;
    want_neighbor[2] = 1;
    step();
    run(30);
    if (presented == 0 || expect_neighbor[2].size() != 1)
      fail("after a reset of both domains a destination without a limit sent packets, or home did not");
    for (int d = 1; d < 8; d++) begin
      limit[d] = 2;
      write_registers(3'(d), 2);
      step();
    end
    settle("first cycle after both resets");
  endtask

  // Home placement: open queues only, two writes never share a queue, round-robin order
  task automatic test_home_select();
    int pointer = 0;
    for (int k = 0; k < 4000; k++) begin
      @(negedge clk);
      cycle++;
      select_valid = 2'($urandom);
      select_full  = '0;
      if ($urandom_range(2) == 0)
        select_full[$urandom_range(2)] = 1'b1;
      select_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      #0.2;
      begin
        int expect_queue [2];
        int found = 0;
        int q;
        q = pointer;
        for (int n = 0; n < 3 && found < 2; n++) begin
          if (!select_full[q])
            expect_queue[found++] = q;
          q = (q + 1) % 3;
        end
        for (int q2 = 0; q2 < 3; q2++) begin
          bit          expect_write = 0;
          logic [127:0] expect_data;
          if (select_valid[0] && expect_queue[0] == q2) begin
            expect_write = 1;
            expect_data  = select_data[127:0];
          end
          if (select_valid[1] && expect_queue[select_valid[0] ? 1 : 0] == q2) begin
            expect_write = 1;
            expect_data  = select_data[255:128];
          end
          if (select_write[q2] != expect_write)
            fail($sformatf("home placement: queue %0d write %0b, expected %0b (valid %b full %b pointer %0d)", q2,
                           select_write[q2], expect_write, select_valid, select_full, pointer));
          else if (expect_write && select_write_data[128*q2 +: 128] != expect_data)
            fail($sformatf("home placement: queue %0d takes the wrong packet", q2));
        end
        if (select_valid[1])
          pointer = (expect_queue[select_valid[0] ? 1 : 0] + 1) % 3;
        else if (select_valid[0])
          pointer = (expect_queue[0] + 1) % 3;
      end
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    void'($urandom(seed));
    for (int d = 0; d < 8; d++) begin
      limit[d]          = 0;
      at_router[d]      = 0;
      at_router_peak[d] = 0;
      want_neighbor[d]  = 0;
      neighbor_data[d]  = '0;
    end
    for (int q = 0; q < 10; q++)
      queue_count[q] = 0;
    repeat (4)
      @(negedge clk);
    reset        = 1'b0;
    reset_both   = 1'b0;
    queue_checks = 1;
    @(negedge clk);
    case (test)
      "random":      test_random();
      "last_credit": test_last_credit();
      "core_reset":  test_core_reset();
      "first_cycle": test_first_cycle();
      "home_select": test_home_select();
      default:       fail($sformatf("unknown test %s", test));
    endcase
    $display("output: test %s seed %0d, %0d cycles, %0d packets, %0d credits returned, %0d errors", test, seed, cycle,
             presented, credits_sent, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #400000;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
