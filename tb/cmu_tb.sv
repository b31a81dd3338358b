// ----------------------------------------------------------------------------
// cmu_tb.sv : self-checking top-level testbench
// ----------------------------------------------------------------------------

module cmu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cmu_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk_cfg runs at 5.0 ns from an offset start, so its edges drift across
  // the clk_core cycle (5000/943 has no small common period).
  localparam real CFG_PERIOD_NS = 5.0;
  localparam real CFG_PHASE_NS  = 1.618;

  real  period_ns = 0.943;
  real  core_high_ns;
  logic clk_core  = 1'b0;
  logic clk_cfg   = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    core_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - core_high_ns) clk_core = 1'b1;
      #(core_high_ns)             clk_core = 1'b0;
    end
  end

  initial begin
    #(CFG_PHASE_NS);
    forever begin
      #(CFG_PERIOD_NS / 2.0) clk_cfg = 1'b1;
      #(CFG_PERIOD_NS / 2.0) clk_cfg = 1'b0;
    end
  end

  // ==========================================================================
  // Block under test
  // ==========================================================================

  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n  = 1'b0;
  logic         atom_valid;
  logic [95:0]  atom_data;
  logic         atom_ready;
  logic         pkt0_valid;
  logic [2:0]   pkt0_dest;
  logic [127:0] pkt0_data;
  logic         pkt1_valid;
  logic [2:0]   pkt1_dest;
  logic [127:0] pkt1_data;
  logic         crd0_valid;
  logic [2:0]   crd0_dest;
  logic         crd1_valid;
  logic [2:0]   crd1_dest;
  logic         cfg_req;
  logic         cfg_we;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en    = 1'b0;
  logic [15:0]  scan_in    = '0;
  logic [15:0]  scan_out;

  cmu dut (
    .clk_core   (clk_core),
    .clk_cfg    (clk_cfg),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
    .atom_valid (atom_valid),
    .atom_data  (atom_data),
    .atom_ready (atom_ready),
    .pkt0_valid (pkt0_valid),
    .pkt0_dest  (pkt0_dest),
    .pkt0_data  (pkt0_data),
    .pkt1_valid (pkt1_valid),
    .pkt1_dest  (pkt1_dest),
    .pkt1_data  (pkt1_data),
    .crd0_valid (crd0_valid),
    .crd0_dest  (crd0_dest),
    .crd1_valid (crd1_valid),
    .crd1_dest  (crd1_dest),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Testbench components
  // ==========================================================================

  cmu_tb_source u_source (
    .clk        (clk_core),
    .atom_ready (atom_ready),
    .atom_valid (atom_valid),
    .atom_data  (atom_data)
  );

  logic         core_reset_model;

  cmu_tb_router u_router (
    .clk        (clk_core),
    .rst_cfg_n  (rst_cfg_n),
    .core_reset (core_reset_model),
    .pkt0_valid (pkt0_valid),
    .pkt0_dest  (pkt0_dest),
    .pkt1_valid (pkt1_valid),
    .pkt1_dest  (pkt1_dest),
    .crd0_valid (crd0_valid),
    .crd0_dest  (crd0_dest),
    .crd1_valid (crd1_valid),
    .crd1_dest  (crd1_dest)
  );

  cmu_tb_cfg u_cfg (
    .clk        (clk_cfg),
    .rst_n      (rst_cfg_n),
    .rst_core_n (rst_core_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata)
  );

  cmu_tb_scoreboard u_scoreboard (
    .clk        (clk_core),
    .rst_core_n (rst_core_n),
    .atom_valid (atom_valid),
    .atom_ready (atom_ready),
    .atom_data  (atom_data),
    .pkt0_valid (pkt0_valid),
    .pkt0_dest  (pkt0_dest),
    .pkt0_data  (pkt0_data),
    .pkt1_valid (pkt1_valid),
    .pkt1_dest  (pkt1_dest),
    .pkt1_data  (pkt1_data)
  );

  cmu_tb_monitor u_monitor (
    .clk_core   (clk_core),
    .clk_cfg    (clk_cfg),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
    .atom_valid (atom_valid),
    .atom_data  (atom_data),
    .atom_ready (atom_ready),
    .pkt0_valid (pkt0_valid),
    .pkt0_dest  (pkt0_dest),
    .pkt0_data  (pkt0_data),
    .pkt1_valid (pkt1_valid),
    .pkt1_dest  (pkt1_dest),
    .pkt1_data  (pkt1_data),
    .cfg_ack    (cfg_ack),
    .core_reset (core_reset_model)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string        test_name      = "workload";
  int           seed           = 1;
  string        worked_file    = "tests/cases/worked_atoms.txt";
  string        schedule_file  = "tests/cases/admission_schedule.txt";
  int unsigned  watchdog_limit = 200_000;
  int unsigned  credit_errors  = 0;
  cmu_tb_random rng            = new(1);

  // Watchdog, counted in core cycles
  initial begin
    repeat (8) @(posedge clk_core);
    while (u_monitor.core_cycle < longint'(watchdog_limit))
      @(posedge clk_core);
    fail("watchdog", $sformatf("test %s still running after %0d core cycles", test_name,
                               watchdog_limit));
    $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

  // Acceptance cycles, while a test records them
  bit           record_accepts = 0;
  longint       accept_cycles [$];

  always @(posedge clk_core)
    if (record_accepts && atom_valid && atom_ready)
      accept_cycles.push_back(u_monitor.core_cycle);

  // Packets and credit returns by core edge, while a test records them. The
  // edges are counted as the scoreboard counts them.
  typedef struct {
    longint edge_number;
    int     port;
    int     destination;
  } port_event_t;

  bit           record_ports = 0;
  longint       core_edge    = 0;
  port_event_t  packet_log [$];
  port_event_t  return_log [$];
  longint       accept_log [$];

  always @(posedge clk_core) begin
    core_edge++;
    if (atom_valid && atom_ready)
      accept_log.push_back(core_edge);
    if (record_ports) begin
      if (pkt0_valid)
        packet_log.push_back('{core_edge, 0, int'(pkt0_dest)});
      if (pkt1_valid)
        packet_log.push_back('{core_edge, 1, int'(pkt1_dest)});
      if (crd0_valid)
        return_log.push_back('{core_edge, 0, int'(crd0_dest)});
      if (crd1_valid)
        return_log.push_back('{core_edge, 1, int'(crd1_dest)});
    end
  end

  task automatic start_recording();
    packet_log.delete();
    return_log.delete();
    record_ports = 1;
  endtask

  // Core edges at which the next register access's request and acknowledge are first seen.
  longint       request_edge = -1;
  longint       ack_edge     = -1;

  task automatic watch_access();
    request_edge = -1;
    ack_edge     = -1;
    fork
      begin
        wait (cfg_req);
        request_edge = core_edge;
        wait (cfg_ack);
        ack_edge = core_edge;
      end
    join_none
  endtask

  // A slower core clock for a test section. The port's access time is then
  // not held to the limit that the interface gives at the nominal clocks.
  task automatic set_core_period(real period);
    @(negedge clk_core);
    period_ns    = period;
    core_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    u_cfg.timed  = (period <= 1.0);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Reset pins change just after a falling edge of their clock, so that the
  // synchronizers see a clean level at the next rising edge. Both pins
  // together follow clk_core, whose reset window the monitor checks closest.
  task automatic core_reset(int cycles);
    @(negedge clk_core);
    #0.1 rst_core_n = 1'b0;
    repeat (cycles) @(negedge clk_core);
    #0.1 rst_core_n = 1'b1;
  endtask

  task automatic cfg_reset(int cycles);
    @(negedge clk_cfg);
    #0.1 rst_cfg_n = 1'b0;
    repeat (cycles) @(negedge clk_cfg);
    #0.1 rst_cfg_n = 1'b1;
  endtask

  // Both domains at once: the only reset that clears the credit counters.
  task automatic both_reset();
    @(negedge clk_core);
    #0.1;
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    u_router.clear();
    credit_errors = 0;
    repeat (8) @(negedge clk_cfg);
    @(negedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    u_monitor.live = 1;
  endtask

  // ==========================================================================
  // Credits and registers
  // ==========================================================================

  // Bits 31:10 of the write data carry noise, which every register ignores.
  // A lower limit binds the router model only once the write has reached the
  // core and the packets picked before it have reached the ports.
  task automatic set_credits(int destination, int credits);
    bit lower;
    lower = credits < u_router.grant[destination];
    if (!lower)
      u_router.set_grant(destination, credits);
    u_cfg.write(ADDR_CREDIT_LIMIT + 8'(destination), {22'(rng.next()), 10'(credits)});
    if (lower) begin
      repeat (8) @(negedge clk_core);
      u_router.set_grant(destination, credits);
    end
  endtask

  task automatic set_all_credits(int credits);
    for (int d = 0; d < DESTINATIONS; d++)
      set_credits(d, credits);
  endtask

  // A return with no packet behind it, sent while the block is quiet, and
  // at times a second one in the same cycle.
  task automatic extra_credit(int destination);
    u_router.return_extra(destination);
    credit_errors++;
    if (rng.chance(50)) begin
      u_router.return_extra(rng.chance(50) ? destination : int'(rng.below(DESTINATIONS)));
      credit_errors++;
    end
    repeat (4) @(negedge clk_core);
  endtask

  // LATENCY_MAX against the figure of the pipeline: every atom that is spread
  // takes exactly LATENCY_CYCLES from acceptance to its last register-file
  // write, and a dropped atom records none. Then cleared by a write.
  task automatic check_latency(string label);
    logic [31:0] latency;
    logic [31:0] expected;
    expected = (u_scoreboard.expected.atoms_since_clear > 0) ? LATENCY_CYCLES : 0;
    u_cfg.read(ADDR_LATENCY_MAX, latency);
    $display("LATENCY %-24s %0d cycles", label, latency);
    if (latency > LATENCY_LIMIT)
      fail("latency", $sformatf("%s: LATENCY_MAX %0d above %0d cycles", label, latency,
                                LATENCY_LIMIT));
    if (latency != expected)
      fail("latency", $sformatf("%s: LATENCY_MAX %0d, expected %0d after %0d atoms spread", label,
                                latency, expected, u_scoreboard.expected.atoms_since_clear));
    u_cfg.write(ADDR_LATENCY_MAX, '0);
    u_scoreboard.expected.atoms_since_clear = 0;
    u_cfg.expect_read(ADDR_LATENCY_MAX, '0);
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  function automatic void box_of_atoms(ref logic [95:0] atoms [$], input int count,
                                       input int low, input int high);
    atoms.delete();
    repeat (count)
      atoms.push_back(rng.atom(low, high));
  endfunction

  function automatic void box_of_mixed(ref logic [95:0] atoms [$], input int count);
    atoms.delete();
    repeat (count)
      atoms.push_back(rng.mixed_atom());
  endfunction

  task automatic wait_accepted(int unsigned count, int unsigned limit = 20_000);
    int unsigned waited = 0;
    while (u_scoreboard.expected.atoms_accepted < count && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (u_scoreboard.expected.atoms_accepted < count)
      fail("traffic", $sformatf("%0d atoms taken after %0d cycles, waiting for %0d",
                                u_scoreboard.expected.atoms_accepted, limit, count));
  endtask

  function automatic bit quiet();
    return u_source.idle() && u_scoreboard.expected.all_complete()
        && u_router.total_outstanding() == 0;
  endfunction

  // Wait for every padded segment to arrive and every credit to return.
  task automatic wait_quiet(string label, int unsigned limit = 20_000);
    int unsigned waited = 0;
    while (!quiet() && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (!quiet()) begin
      fail("traffic", $sformatf("%s: traffic stopped, %0d cycles without completion", label,
                                limit));
      if (!u_source.idle())
        fail("traffic", $sformatf("%s: %0d atoms never taken", label, u_source.backlog.size()));
      u_scoreboard.expected.report_incomplete();
      for (int d = 0; d < DESTINATIONS; d++)
        if (u_router.outstanding[d] > 0)
          note("traffic", $sformatf("destination %0d: %0d credits owed by the router", d,
                                    u_router.outstanding[d]));
    end
    repeat (4) @(negedge clk_core);
  endtask

  // Flush with no atom on the port, so that its place in the atom stream is known.
  task automatic flush();
    u_source.pause();
    u_scoreboard.expected.close_segment();
    u_cfg.write(ADDR_CONTROL, 32'h1);
    u_source.resume();
  endtask

  // Flush while atoms stream. Every atom that can meet the flush is a home
  // atom of 64 words, so that either side of it gives the same packets.
  task automatic flush_streaming(string label);
    logic [95:0] atoms [$];
    logic [95:0] home [$];
    logic [95:0] tail [$];
    int unsigned start;
    box_of_mixed(atoms, 10);
    box_of_atoms(home, 24, 0, 5);
    box_of_mixed(tail, 10);
    atoms = {atoms, home, tail};
    start = u_scoreboard.expected.atoms_accepted;
    u_source.push_box(atoms);
    wait_accepted(start + 11);
    u_scoreboard.expected.watch_flush();
    u_cfg.write(ADDR_CONTROL, 32'h1);
    if (u_scoreboard.expected.flush_watch) begin
      fail(label, "admission never held for the flush while its write was served");
      u_scoreboard.expected.flush_watch = 0;
    end
    if (u_scoreboard.expected.atoms_accepted > start + 34)
      fail(label, "an atom after the home run was taken before the flush was acknowledged");
  endtask

  // Counters read in traffic lie between the bench's counts before and after the access.
  task automatic read_in_traffic();
    logic [31:0] value;
    int unsigned low;
    int unsigned q;
    int unsigned d;

    low = u_scoreboard.expected.atoms_accepted;
    u_cfg.read(ADDR_ATOM_COUNT, value);
    if (value < low || value > u_scoreboard.expected.atoms_accepted)
      fail("traffic read", $sformatf("ATOM_COUNT %0d outside %0d to %0d", value, low,
                                     u_scoreboard.expected.atoms_accepted));
    low = u_scoreboard.expected.packets_presented;
    u_cfg.read(ADDR_PACKET_COUNT, value);
    if (value < low || value > u_scoreboard.expected.packets_presented)
      fail("traffic read", $sformatf("PACKET_COUNT %0d outside %0d to %0d", value, low,
                                     u_scoreboard.expected.packets_presented));
    low = u_scoreboard.expected.atoms_dropped;
    u_cfg.read(ADDR_DROP_COUNT, value);
    if (value < low || value > u_scoreboard.expected.atoms_dropped)
      fail("traffic read", $sformatf("DROP_COUNT %0d outside %0d to %0d", value, low,
                                     u_scoreboard.expected.atoms_dropped));
    q = rng.below(QUEUES);
    u_cfg.read(ADDR_QUEUE_LEVEL + 8'(q), value);
    if (value > 256)
      fail("traffic read", $sformatf("QUEUE_LEVEL[%0d] reads %0d", q, value));
    d = rng.below(DESTINATIONS);
    u_cfg.read(ADDR_CREDIT_OUTSTANDING + 8'(d), value);
    if (value > 32'(u_router.grant[d]))
      fail("traffic read", $sformatf("CREDIT_OUTSTANDING[%0d] reads %0d against a grant of %0d", d,
                                     value, u_router.grant[d]));
  endtask

  // ==========================================================================
  // End-of-run checks
  // ==========================================================================

  task automatic final_checks();
    logic [31:0] value;
    wait_quiet("end of run");
    u_scoreboard.expected.report_incomplete();

    u_cfg.read(ADDR_STATUS, value);
    if (value != 32'hC)
      fail("final", $sformatf("STATUS 0x%08h when quiet: expected queues empty and ports idle only",
                              value));
    for (int q = 0; q < QUEUES; q++)
      u_cfg.expect_read(ADDR_QUEUE_LEVEL + 8'(q), '0);
    u_cfg.expect_read(ADDR_ATOM_COUNT,   u_scoreboard.expected.atoms_accepted);
    u_cfg.expect_read(ADDR_DROP_COUNT,   u_scoreboard.expected.atoms_dropped);
    u_cfg.expect_read(ADDR_BOX_COUNT,    u_scoreboard.expected.boxes_ended);
    u_cfg.expect_read(ADDR_PACKET_COUNT, u_scoreboard.expected.packets_presented);
    for (int d = 0; d < DESTINATIONS; d++) begin
      u_cfg.expect_read(ADDR_CREDIT_LIMIT + 8'(d),       32'(u_router.grant[d]));
      u_cfg.expect_read(ADDR_CREDIT_OUTSTANDING + 8'(d), 32'(u_router.outstanding[d]));
    end
    u_cfg.expect_read(ADDR_CREDIT_ERRORS, credit_errors);
    check_latency("end of run");
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Uniform box of 2,048 atoms in [0, 8), source always valid, credits never limiting.
  task automatic test_workload();
    localparam int ATOMS = 2048;
    logic [95:0] atoms [$];
    int          segment;
    longint      cycles;
    real         throughput;

    set_all_credits(CREDIT_MAX);
    u_router.delay_min = 4;
    u_router.delay_max = 12;
    box_of_atoms(atoms, ATOMS, 0, 8);
    segment = u_scoreboard.expected.current;
    u_source.push_box(atoms);
    wait_quiet("workload", 40_000);

    cycles = u_scoreboard.expected.span(segment);
    $display("WORKLOAD %0d atoms, %0d cycles from first acceptance to last packet", ATOMS, cycles);
    if (cycles > 0) begin
      throughput = 100.0 * ATOMS * 8 / real'(cycles);
      $display("FIGURE throughput_pct %0.2f", throughput);
      if (throughput < THROUGHPUT_MIN_PCT)
        fail("workload", $sformatf("throughput %0.2f%% below %0.1f%%", throughput,
                                   THROUGHPUT_MIN_PCT));
    end else begin
      fail("workload", "no packet of the box was seen");
    end
  endtask

  // Three atoms in a row at floor 7 in one dimension, back-to-back boxes, and
  // flushes in traffic, each followed by a check of LATENCY_MAX.
  task automatic test_directed();
    logic [95:0] atoms [$];
    real         case_position [3][3] = '{'{7.9, 0.1, 2.5}, '{7.5, 2.25, 3.0}, '{7.2, 1.0, 4.5}};
    int          pad_floor [8][2][3] = '{'{'{7, 5, 7}, '{8, 4, 4}}, '{'{5, 5, 5}, '{7, 4, 4}},
                                         '{'{5, 5, 5}, '{4, 8, 4}}, '{'{5, 6, 5}, '{7, 8, 4}},
                                         '{'{5, 5, 5}, '{4, 4, 8}}, '{'{5, 5, 6}, '{7, 4, 8}},
                                         '{'{5, 5, 7}, '{4, 8, 8}}, '{'{5, 6, 7}, '{7, 8, 8}}};
    int          floor_of [3];
    int unsigned fractions [$];
    logic [19:0] position [3];
    logic [31:0] value;
    logic [1:0]  seen;

    // Reset values and the register map
    u_cfg.expect_read(ADDR_ID, ID_VALUE);
    u_cfg.expect_read(ADDR_STATUS, 32'hC);
    for (logic [7:0] address = ADDR_LATENCY_MAX; address <= ADDR_PACKET_COUNT; address++)
      u_cfg.expect_read(address, '0);
    for (int d = 0; d < DESTINATIONS; d++) begin
      u_cfg.expect_read(ADDR_CREDIT_LIMIT + 8'(d), '0);
      u_cfg.expect_read(ADDR_CREDIT_OUTSTANDING + 8'(d), '0);
    end
    for (int q = 0; q < QUEUES; q++)
      u_cfg.expect_read(ADDR_QUEUE_LEVEL + 8'(q), '0);
    u_cfg.expect_read(ADDR_CREDIT_ERRORS, '0);
    u_cfg.write(8'h23, 32'hFFFF_FFFF);
    u_cfg.write(8'hFF, 32'hA5A5_A5A5);
    u_cfg.write(ADDR_ID, 32'h0);
    u_cfg.expect_read(8'h23, '0);
    u_cfg.expect_read(8'h80, '0);
    u_cfg.expect_read(8'hFF, '0);
    u_cfg.expect_read(ADDR_ID, ID_VALUE);

    // Unowed credit returns on both channels in one cycle, then on each alone
    u_router.return_extra(3);
    u_router.return_extra(3);
    credit_errors += 2;
    repeat (3) @(negedge clk_core);
    u_router.return_extra(0);
    u_router.return_extra(7);
    credit_errors += 2;
    repeat (3) @(negedge clk_core);
    extra_credit(5);
    u_cfg.expect_read(ADDR_CREDIT_ERRORS, credit_errors);
    for (int d = 0; d < DESTINATIONS; d++)
      u_cfg.expect_read(ADDR_CREDIT_OUTSTANDING + 8'(d), '0);

    for (int d = 0; d < DESTINATIONS; d++)
      set_credits(d, 40 + 7 * d);
    for (int d = 0; d < DESTINATIONS; d++)
      u_cfg.expect_read(ADDR_CREDIT_LIMIT + 8'(d), 32'(40 + 7 * d));
    u_router.delay_min = 2;
    u_router.delay_max = 10;

    // Three atoms at floor 7 in x, then y, then z
    for (int dimension = 0; dimension < 3; dimension++) begin
      atoms.delete();
      for (int n = 0; n < 3; n++) begin
        for (int d = 0; d < 3; d++)
          position[(d + dimension) % 3] = mesh(case_position[n][d]);
        atoms.push_back(make_atom(position[0], position[1], position[2], rng.charge()));
      end
      u_source.push_box(atoms);
      wait_quiet("floor 7");
      check_latency($sformatf("floor 7 in %s", dimension == 0 ? "x" : dimension == 1 ? "y" : "z"));
    end

    // Pad behind a waiting packet, with the next box at once. The first case
    // is the design review's T2, in x. The others, printed by pad_cases.py,
    // leave a padded packet waiting in each neighbor slice in turn.
    for (int c = 0; c < 8; c++) begin
      for (int box = 0; box < 2; box++) begin
        atoms.delete();
        for (int n = 0; n < 2; n++) begin
          floor_of = pad_floor[c][box | n];
          atoms.push_back(make_atom(rng.position(floor_of[0], floor_of[0] + 1),
                                    rng.position(floor_of[1], floor_of[1] + 1),
                                    rng.position(floor_of[2], floor_of[2] + 1), rng.charge()));
        end
        u_source.push_box(atoms);
      end
    end
    wait_quiet("pad behind a waiting packet");
    check_latency("pad behind a waiting packet");

    // Fractions next to a rounding step of each weight, in every dimension
    near_steps(fractions, 4);
    atoms.delete();
    foreach (fractions[n])
      atoms.push_back(make_atom(20'((rng.below(13) << 16) | fractions[n]),
                                20'((rng.below(13) << 16) | fractions[n]),
                                20'((rng.below(13) << 16) | fractions[n]), rng.charge()));
    u_source.push_box(atoms);
    wait_quiet("weights next to a rounding step");

    // Back-to-back boxes with the source always valid
    for (int box = 0; box < 10; box++) begin
      box_of_mixed(atoms, 1 + int'(rng.below(6)));
      u_source.push_box(atoms);
    end
    wait_quiet("back-to-back boxes");
    check_latency("back-to-back boxes");

    // One-atom boxes back to back keep an atom in flight and a box-end
    // padding pending for all but a few cycles of each box, so a read in the
    // stream may fall in a gap, but not every one of eight.
    for (int box = 0; box < 60; box++) begin
      box_of_atoms(atoms, 1, 4, 9);
      u_source.push_box(atoms);
    end
    wait_accepted(u_scoreboard.expected.atoms_accepted + 4);
    seen = '0;
    repeat (8) begin
      u_cfg.read(ADDR_STATUS, value);
      seen = seen | value[1:0];
    end
    if (seen != 2'b11)
      fail("status", $sformatf("STATUS bits 1:0 seen as 0x%0h in eight reads among one-atom boxes",
                               seen));
    wait_quiet("one-atom boxes");

    // Flush in traffic, twice in one box, then a flush with nothing open
    box_of_atoms(atoms, 60, 4, 9);
    u_source.push_box(atoms);
    wait_accepted(u_scoreboard.expected.atoms_accepted + 5);
    u_cfg.read(ADDR_STATUS, value);
    if (!value[STATUS_IN_FLIGHT] || value[STATUS_QUEUES_EMPTY] && value[STATUS_PORTS_IDLE])
      fail("status", $sformatf("STATUS 0x%08h in a stream of atoms", value));
    wait_accepted(u_scoreboard.expected.atoms_accepted + 12);
    flush();
    wait_accepted(u_scoreboard.expected.atoms_accepted + 9);
    flush();
    wait_quiet("flush in traffic");
    flush();
    wait_quiet("idle flush");
    flush_streaming("flush while atoms stream");
    wait_quiet("flush while atoms stream");
    check_latency("flush in traffic");
    u_cfg.expect_read(ADDR_CONTROL, '0);

    flush_neighbor_stream("flush among neighbor atoms");
    wait_quiet("flush among neighbor atoms");
    control_flush();
    credit_timing();
    limit_write_hold();
    pick_order();
    check_latency("drain and credit timing");
  endtask

  // ==========================================================================
  // Flush, drain and credit timing
  // ==========================================================================

  // Atoms at floor 5 in every dimension send an odd count to every neighbor,
  // so that a flush among them pads a partial packet in every slice. Mixed
  // with home atoms they never meet the excess bound, and admission spaces
  // them by exactly 8 cycles except while a padding is pending.
  task automatic flush_neighbor_stream(string label);
    logic [95:0] atoms [$];
    logic [95:0] atom;
    longint      before_request;
    int unsigned start;

    atoms.delete();
    repeat (30) begin
      if (rng.chance(60))
        atom = make_atom(rng.position(5, 6), rng.position(5, 6), rng.position(5, 6), rng.charge());
      else
        atom = rng.atom(0, 5);
      atoms.push_back(atom);
    end
    start = u_scoreboard.expected.atoms_accepted;
    u_source.push_box(atoms);
    wait_accepted(start + 8);
    watch_access();
    u_scoreboard.expected.watch_flush();
    u_cfg.write(ADDR_CONTROL, 32'h1);
    if (u_scoreboard.expected.flush_watch) begin
      fail(label, "admission never held for the flush while its write was served");
      u_scoreboard.expected.flush_watch = 0;
      return;
    end

    // Covers every atom taken before the request rose and none taken after the acknowledge rose
    before_request = -1;
    foreach (accept_log[n])
      if (accept_log[n] <= request_edge)
        before_request = accept_log[n];
    if (u_scoreboard.expected.flush_covered < before_request)
      fail(label, $sformatf("flush covers atoms up to edge %0d, but an atom was taken at edge %0d before the request (edge %0d)",
                            u_scoreboard.expected.flush_covered, before_request, request_edge));
    if (u_scoreboard.expected.flush_covered > ack_edge)
      fail(label, $sformatf("flush covers an atom taken at edge %0d, after the acknowledge (edge %0d)",
                            u_scoreboard.expected.flush_covered, ack_edge));
    $display("FLUSH %s: request edge %0d, acknowledge edge %0d, last atom covered at edge %0d",
             label, request_edge, ack_edge, u_scoreboard.expected.flush_covered);
  endtask

  // CONTROL bit 0 reads 1 from the flush write until its padding is issued,
  // at E23 of the last atom. At the nominal clocks a read comes too late to
  // see it, so the core clock is slowed to 40 ns for this section. A write
  // with bit 0 clear requests nothing, which the packing model would see as
  // a padding in the open packets.
  task automatic control_flush();
    logic [95:0] atoms [$];
    logic [31:0] value;
    longint      pad_edge;
    bit          seen_pending;

    set_core_period(40.0);
    seen_pending = 0;
    for (int round = 0; round < 3; round++) begin
      u_source.push(make_atom(rng.position(5, 6), rng.position(5, 6), rng.position(5, 6),
                              rng.charge()));
      wait_accepted(u_scoreboard.expected.atoms_accepted + 1);
      u_cfg.write(ADDR_CONTROL, 32'hFFFF_FFFE);
      u_cfg.expect_read(ADDR_CONTROL, '0);
      wait_quiet("write of 0 to CONTROL bit 0");

      u_source.push(make_atom(rng.position(5, 6), rng.position(5, 6), rng.position(5, 6),
                              rng.charge()));
      wait_accepted(u_scoreboard.expected.atoms_accepted + 1);
      pad_edge = u_scoreboard.expected.packing.last_accept + 23;
      u_scoreboard.expected.close_segment();
      u_cfg.write(ADDR_CONTROL, 32'h1);
      watch_access();
      u_cfg.read(ADDR_CONTROL, value);
      $display("CONTROL read 0x%0h, request edge %0d, acknowledge edge %0d, padding issued at edge %0d",
               value, request_edge, ack_edge, pad_edge);
      if (ack_edge < pad_edge && value != 32'h1)
        fail("control", $sformatf("CONTROL 0x%08h read before the padding was issued", value));
      if (request_edge > pad_edge + 1 && value != 32'h0)
        fail("control", $sformatf("CONTROL 0x%08h read after the padding was issued", value));
      seen_pending = seen_pending | (value == 32'h1);
      wait_quiet("flush requested by CONTROL");
      u_cfg.expect_read(ADDR_CONTROL, '0);
    end
    if (!seen_pending)
      fail("control", "no read of CONTROL fell before its padding");
    set_core_period(0.943);
  endtask

  // Picks of the drain from `first` to `last`, with every queue holding
  // packets, every destination out of credit at `first`, and the returns in
  // return_log as the only new credits. A return at edge c can be used by a
  // pick at c + 4, whose packet is on its port at c + 6. pointer holds each
  // port's last pick.
  int unsigned  contested = 0;

  function automatic int check_picks(string label, longint first, longint last,
                                     ref int pointer [2]);
    int     queue_dest [QUEUES] = '{0, 0, 0, 1, 2, 4, 3, 5, 6, 7};
    int     picked [DESTINATIONS];
    int     returned [DESTINATIONS];
    int     pick [2];
    int     expected_dest [longint][2];
    int     seen_dest [longint][2];
    int     q;
    int     d;
    int     errors;

    for (int n = 0; n < DESTINATIONS; n++) begin
      picked[n]   = 0;
      returned[n] = 0;
    end
    contested = 0;
    for (longint edge_number = first; edge_number <= last; edge_number++) begin
      foreach (return_log[n])
        if (return_log[n].edge_number == edge_number - 4)
          returned[return_log[n].destination]++;
      d = 0;
      for (int n = 0; n < QUEUES; n++)
        d += (picked[queue_dest[n]] < returned[queue_dest[n]]) ? 1 : 0;
      contested += (d >= 3) ? 1 : 0;
      for (int port = 0; port < 2; port++) begin
        pick[port] = -1;
        for (int step = 1; step <= QUEUES; step++) begin
          q = (pointer[port] + step) % QUEUES;
          d = queue_dest[q];
          if (port == 1 && q == pick[0])
            continue;
          if (picked[d] + 1 <= returned[d]) begin
            pick[port] = q;
            picked[d]++;
            pointer[port] = q;
            break;
          end
        end
        expected_dest[edge_number + 2][port] = (pick[port] < 0) ? -1 : queue_dest[pick[port]];
        seen_dest[edge_number + 2][port]     = -1;
      end
    end

    errors = 0;
    foreach (packet_log[n])
      if (seen_dest.exists(packet_log[n].edge_number))
        seen_dest[packet_log[n].edge_number][packet_log[n].port] = packet_log[n].destination;
    foreach (expected_dest[e])
      for (int port = 0; port < 2; port++)
        if (expected_dest[e][port] != seen_dest[e][port]) begin
          if (errors < 4)
            fail(label, $sformatf("edge %0d port %0d: packet to %0d, expected %0d", e, port,
                                  seen_dest[e][port], expected_dest[e][port]));
          errors++;
        end
    return errors;
  endfunction

  // One destination alone in its queue: a return at c gives a packet at
  // c + 6, and a limit lowered below OUTSTANDING holds it until enough
  // credits have come back.
  function automatic int check_single(string label, int destination, int limit, int outstanding,
                                      longint first, longint last);
    int     picked;
    int     returned;
    longint expected [$];
    longint seen [$];
    int     errors;

    picked   = 0;
    returned = 0;
    for (longint edge_number = first; edge_number <= last; edge_number++) begin
      foreach (return_log[n])
        if (return_log[n].edge_number == edge_number - 4 && return_log[n].destination == destination)
          returned++;
      if (outstanding + picked - returned + 1 <= limit) begin
        picked++;
        expected.push_back(edge_number + 2);
      end
    end
    foreach (packet_log[n])
      if (packet_log[n].destination == destination && packet_log[n].edge_number >= first + 2
          && packet_log[n].edge_number <= last + 2)
        seen.push_back(packet_log[n].edge_number);
    errors = 0;
    if (seen != expected) begin
      errors++;
      fail(label, $sformatf("packets to %0d at edges %p, expected at %p (returns from edge %0d)",
                            destination, seen, expected, first - 4));
    end
    return errors;
  endfunction

  task automatic release_credits(int destination, int count);
    repeat (count)
      u_router.release_one(destination);
    repeat (2) @(negedge clk_core);
  endtask

  // x held at two credits with its queue full of packets, then credits
  // released one and two at a time, and the limit lowered to one below
  // what is outstanding.
  task automatic credit_timing();
    localparam int X = 1;
    logic [95:0] atoms [$];
    longint      first;

    u_router.withheld[X] = 1'b1;
    set_credits(X, 2);
    atoms.delete();
    repeat (4)
      atoms.push_back(make_atom(rng.position(7, 8), rng.position(0, 5), rng.position(0, 5),
                                rng.charge()));
    u_source.push_box(atoms);
    u_source.wait_idle();
    repeat (120) @(negedge clk_core);

    start_recording();
    first = core_edge;
    release_credits(X, 1);
    repeat (12) @(negedge clk_core);
    release_credits(X, 2);
    repeat (12) @(negedge clk_core);
    void'(check_single("credit return", X, 2, 2, first + 1, core_edge + 4));

    set_credits(X, 1);
    repeat (12) @(negedge clk_core);
    first = core_edge;
    for (int n = 0; n < 3; n++) begin
      release_credits(X, 1);
      repeat (10) @(negedge clk_core);
    end
    repeat (12) @(negedge clk_core);
    void'(check_single("lowered limit", X, 1, 2, first + 1, core_edge + 4));
    record_ports = 0;

    u_router.withheld[X] = 1'b0;
    set_credits(X, 47);
    wait_quiet("credit timing");
  endtask

  // A limit write holds picks to its destination for two cycles. With x the
  // only queue holding packets and its limit far above what is outstanding,
  // the write leaves a gap of exactly two cycles in an otherwise unbroken
  // stream of x packets, between the request and the acknowledge.
  task automatic limit_write_hold();
    localparam int X = 1;
    logic [95:0] atoms [$];
    longint      stream [$];
    longint      gaps [$];
    longint      write_request;
    longint      write_ack;

    u_router.withheld[X] = 1'b1;
    set_credits(X, 0);
    atoms.delete();
    repeat (21)
      atoms.push_back(make_atom(rng.position(7, 8), rng.position(0, 5), rng.position(0, 5),
                                rng.charge()));
    u_source.push_box(atoms);
    u_source.wait_idle();
    repeat (150) @(negedge clk_core);

    start_recording();
    u_router.set_grant(X, 1000);
    u_cfg.write(ADDR_CREDIT_LIMIT + 8'(X), 32'd1000);
    watch_access();
    u_cfg.write(ADDR_CREDIT_LIMIT + 8'(X), 32'd990);
    write_request = request_edge;
    write_ack     = ack_edge;
    repeat (200) @(negedge clk_core);
    record_ports = 0;

    foreach (packet_log[n])
      if (packet_log[n].destination == X)
        stream.push_back(packet_log[n].edge_number);
    for (int n = 1; n < stream.size(); n++)
      if (stream[n] != stream[n - 1] + 1)
        gaps.push_back(stream[n - 1]);
    $display("LIMIT stream of %0d x packets from edge %0d to %0d, gaps after %p, write between edges %0d and %0d",
             stream.size(), stream.size() ? stream[0] : 0, stream.size() ? stream[$] : 0, gaps,
             write_request, write_ack);
    if (stream.size() < 200)
      fail("limit write", $sformatf("%0d x packets in the stream", stream.size()));
    else if (gaps.size() != 1)
      fail("limit write", $sformatf("%0d gaps in the x stream, expected one", gaps.size()));
    else begin
      foreach (stream[n])
        if (stream[n] == gaps[0] && stream[n + 1] != gaps[0] + 3)
          fail("limit write", $sformatf("gap of %0d cycles after edge %0d, expected 2",
                                        stream[n + 1] - gaps[0] - 1, gaps[0]));
      if (gaps[0] - 2 <= write_request || gaps[0] - 2 > write_ack)
        fail("limit write", $sformatf("gap after edge %0d, outside the write (edges %0d to %0d)",
                                      gaps[0], write_request, write_ack));
    end

    u_router.withheld[X] = 1'b0;
    set_credits(X, 47);
    wait_quiet("limit write hold");
  endtask

  // Every queue holds packets and every destination is out of credit. Credits
  // released to x alone, then to x and y in one cycle, fix both ports' last
  // picks. Credits are then released two at a time to one destination after
  // another, so that several destinations hold credits at once and both
  // ports choose among three or more queues, and then at random. The picks
  // must follow the round-robin rule of each port exactly.
  task automatic pick_order();
    int          burst [DESTINATIONS] = '{6, 12, 6, 4, 4, 4, 4, 4};
    int          order [DESTINATIONS] = '{1, 2, 4, 3, 5, 6, 7, 0};
    logic [95:0] atoms [$];
    int          pointer [2];
    int          d;
    int          count;
    longint      first;

    u_router.withheld = '1;
    for (int n = 0; n < DESTINATIONS; n++)
      set_credits(n, burst[n]);
    atoms.delete();
    repeat (30)
      atoms.push_back(make_atom(rng.position(6, 7), rng.position(6, 7), rng.position(6, 7),
                                rng.charge()));
    u_source.push_box(atoms);
    u_source.wait_idle();
    repeat (200) @(negedge clk_core);

    start_recording();
    release_credits(1, 1);
    repeat (12) @(negedge clk_core);
    pointer = '{-1, -1};
    foreach (packet_log[n])
      if (packet_log[n].port == 0 && packet_log[n].destination == 1)
        pointer[0] = 3;
    if (packet_log.size() != 1 || pointer[0] != 3 || return_log.size() != 1
        || packet_log[0].edge_number != return_log[0].edge_number + 6)
      fail("pick order", $sformatf("%0d packets after one credit to x, not one on port 0 6 cycles later",
                                   packet_log.size()));

    packet_log.delete();
    return_log.delete();
    u_router.release_one(1);
    u_router.release_one(2);
    repeat (14) @(negedge clk_core);
    if (packet_log.size() != 2 || packet_log[0].edge_number != packet_log[1].edge_number
        || return_log.size() != 2
        || packet_log[0].edge_number != return_log[0].edge_number + 6)
      fail("pick order", "x and y released together do not leave together 6 cycles later");
    foreach (packet_log[n]) begin
      if (packet_log[n].port == 0 && packet_log[n].destination != 2)
        fail("pick order", "port 0 does not take y after x");
      if (packet_log[n].port == 1 && packet_log[n].destination != 1)
        fail("pick order", "port 1 does not take x when port 0 takes y");
    end
    pointer = '{4, 3};

    packet_log.delete();
    return_log.delete();
    first = core_edge + 1;
    count = 0;
    foreach (order[n]) begin
      d = order[n];
      repeat (burst[d] / 2) begin
        @(negedge clk_core);
        u_router.release_one(d);
        u_router.release_one(d);
        count += 2;
      end
    end
    repeat (40) begin
      @(negedge clk_core);
      for (int channel = 0; channel < 2; channel++) begin
        d = int'(rng.below(DESTINATIONS));
        if (rng.chance(55) && u_router.due[d].size() > 0) begin
          u_router.release_one(d);
          count++;
        end
      end
    end

    // Port 0 after a pick of yz or xyz (queue 8 or 9), with xz and yz then
    // eligible together: queue 7 comes first in its order.
    for (int last = 6; last <= 7; last++) begin
      repeat (12) @(negedge clk_core);
      u_router.release_one(last);
      repeat (12) @(negedge clk_core);
      u_router.release_one(5);
      u_router.release_one(6);
      count += 3;
    end
    repeat (16) @(negedge clk_core);
    record_ports = 0;
    if (check_picks("pick order", first, core_edge - 4, pointer) == 0)
      $display("PICKS %0d credits released, %0d packets in the order of the round-robin rule, %0d cycles with three or more queues to choose from",
               count, packet_log.size(), contested);
    if (contested < 10)
      fail("pick order", $sformatf("only %0d cycles with three or more queues to choose from",
                                   contested));

    u_router.withheld = '0;
    for (int n = 0; n < DESTINATIONS; n++)
      set_credits(n, 40 + 7 * n);
    wait_quiet("pick order");
  endtask

  // Router granting 1 to 3 credits per destination with random returns.
  task automatic test_credits();
    logic [95:0] atoms [$];
    int          destination;

    u_router.delay_min = 1;
    u_router.delay_max = 14;
    for (int d = 0; d < DESTINATIONS; d++)
      set_credits(d, rng.range(1, 3));
    set_credits(0, 1);
    box_of_atoms(atoms, 24, 0, 5);
    u_source.push_box(atoms);
    set_credits(0, 2);
    for (int box = 0; box < 4; box++) begin
      box_of_mixed(atoms, 16);
      u_source.push_box(atoms);
    end
    u_source.gap_percent = 10;
    box_of_mixed(atoms, 20);
    u_source.push_box(atoms);

    // Limits lowered to one and raised again while packets flow
    wait_accepted(20);
    repeat (6) begin
      destination = int'(rng.below(DESTINATIONS));
      set_credits(destination, 1);
      repeat (rng.range(20, 80)) @(negedge clk_core);
      set_credits(destination, rng.range(2, 3));
    end
    wait_quiet("credits", 60_000);
    for (int d = 0; d < DESTINATIONS; d++)
      $display("CREDITS destination %0d grant %0d peak outstanding %0d", d, u_router.grant[d],
               u_router.outstanding_peak[d]);
  endtask

  // Core reset alone at offsets across a home burst, credits returning through it.
  task automatic test_core_reset();
    int          offsets [] = '{0, 3, 6, 9, 13, 17, 22, 28, 35, 43, 52, 62, 73, 85, 98, 112};
    logic [95:0] atoms [$];
    int unsigned taken_before;

    u_router.delay_min = 3;
    u_router.delay_max = 24;
    set_credits(0, 6);
    for (int d = 1; d < DESTINATIONS; d++)
      set_credits(d, 4);
    foreach (offsets[n]) begin
      box_of_atoms(atoms, 10, 0, 5);
      taken_before = u_scoreboard.expected.atoms_accepted;
      u_source.push_box(atoms);
      wait_accepted(taken_before + 1);
      repeat (offsets[n]) @(negedge clk_core);
      core_reset(4 + int'(rng.below(4)));
      wait_quiet($sformatf("core reset at offset %0d", offsets[n]));
    end
    for (int d = 0; d < DESTINATIONS; d++)
      u_cfg.expect_read(ADDR_CREDIT_LIMIT + 8'(d), 32'(u_router.grant[d]));
    box_of_atoms(atoms, 12, 0, 5);
    u_source.push_box(atoms);
    box_of_mixed(atoms, 30);
    u_source.push_box(atoms);
  endtask

  // Box-end on dropped atoms, one-atom dropped boxes, and a control box at 12.99.
  task automatic test_box_end();
    logic [95:0] atoms [$];
    logic [95:0] atom;
    int unsigned expected_drops;

    set_all_credits(64);
    u_router.delay_min = 2;
    u_router.delay_max = 9;
    expected_drops = 0;

    for (int dimension = 0; dimension < 3; dimension++) begin
      box_of_atoms(atoms, 9, 5, 8);
      atom = rng.atom(0, 13);
      atom[20*dimension +: 20] = mesh(13.0);
      atoms.push_back(atom);
      u_source.push_box(atoms);
      wait_quiet("box-end at 13.0");
      expected_drops++;
      u_cfg.expect_read(ADDR_DROP_COUNT, expected_drops);
    end

    for (int dimension = 0; dimension < 3; dimension++) begin
      atoms.delete();
      atom = rng.atom(0, 13);
      atom[20*dimension +: 20] = mesh(15.99);
      atoms.push_back(atom);
      u_source.push_box(atoms);
      wait_quiet("one-atom box at 15.99");
      expected_drops++;
      u_cfg.expect_read(ADDR_DROP_COUNT, expected_drops);
    end

    box_of_atoms(atoms, 9, 5, 8);
    atoms.push_back(make_atom(mesh(12.99), mesh(12.99), mesh(12.99), rng.charge()));
    u_source.push_box(atoms);
    wait_quiet("control box at 12.99");
    u_cfg.expect_read(ADDR_DROP_COUNT, expected_drops);

    // A dropped atom inside a box
    box_of_atoms(atoms, 8, 5, 8);
    atom = rng.atom(0, 13);
    atom[39:20] = mesh(14.5);
    atoms.insert(4, atom);
    u_source.push_box(atoms);
    wait_quiet("dropped atom inside a box");
    expected_drops++;
    u_cfg.expect_read(ADDR_DROP_COUNT, expected_drops);
    u_cfg.expect_read(ADDR_BOX_COUNT, u_scoreboard.expected.boxes_ended);
  endtask

  // Core reset swept over a register read and over an atom transfer.
  task automatic test_reset_sweep();
    logic [95:0] atoms [$];
    logic [31:0] value;
    logic [7:0]  address;
    logic [31:0] sampled;
    int          kind;

    set_all_credits(32);
    set_credits(5, 32'h2A7);
    u_router.delay_min = 2;
    u_router.delay_max = 12;

    // An acknowledged read returns the value sampled before the reset, or
    // waits for the reset to end. CREDIT_LIMIT and ID are kept through it.
    for (int offset = 0; offset < 64; offset++) begin
      kind = offset % 3;
      if (kind == 2) begin
        box_of_atoms(atoms, 2 + int'(rng.below(3)), 4, 9);
        u_source.push_box(atoms);
        wait_quiet("atoms before a read");
      end
      address = (kind == 0) ? ADDR_CREDIT_LIMIT + 8'd5 : (kind == 1) ? ADDR_ID : ADDR_ATOM_COUNT;
      sampled = u_scoreboard.expected.atoms_accepted;
      fork
        u_cfg.read(address, value);
        begin
          wait (cfg_req);
          repeat (offset) @(negedge clk_core);
          core_reset(4 + offset % 4);
        end
      join
      case (kind)
        0: if (value != 32'h2A7)
             fail("reset sweep", $sformatf("offset %0d: CREDIT_LIMIT[5] read 0x%08h", offset,
                                           value));
        1: if (value != ID_VALUE)
             fail("reset sweep", $sformatf("offset %0d: ID read 0x%08h", offset, value));
        default:
          if (value != sampled && value != 0)
            fail("reset sweep", $sformatf("offset %0d: ATOM_COUNT read %0d, expected %0d or 0",
                                          offset, value, sampled));
      endcase
      wait_quiet("read sweep");
    end

    // Reset pin falling from three cycles before to nine after the atom is offered
    for (int offset = 0; offset < 13; offset++) begin
      box_of_atoms(atoms, 2, 5, 8);
      u_source.push_box(atoms);
      repeat (offset) @(negedge clk_core);
      core_reset(4 + offset % 3);
      wait_quiet("atom sweep");
    end
    box_of_mixed(atoms, 24);
    u_source.push_box(atoms);
  endtask

  // Each reset alone in mid-traffic, then an access on every port in the first cycle after it.
  task automatic test_reset_alone();
    logic [95:0] atoms [$];
    logic [31:0] unused;
    bit          completed;
    longint      first_return;

    set_all_credits(16);
    u_router.delay_min = 2;
    u_router.delay_max = 20;
    for (int box = 0; box < 3; box++) begin
      box_of_mixed(atoms, 40);
      u_source.push_box(atoms);
    end

    // Core reset alone
    wait_accepted(12);
    core_reset(6);
    u_cfg.expect_read(ADDR_ID, ID_VALUE);
    u_cfg.expect_read(ADDR_CREDIT_LIMIT, 32'd16);
    wait_accepted(15);

    // Configuration reset alone, with a read cut short
    fork
      u_cfg.access(0, ADDR_ATOM_COUNT, '0, unused, completed);
      begin
        repeat (2) @(posedge clk_cfg);
        cfg_reset(6);
      end
    join
    u_cfg.expect_read(ADDR_ID, ID_VALUE);
    for (int d = 0; d < DESTINATIONS; d++)
      u_cfg.expect_read(ADDR_CREDIT_LIMIT + 8'(d), 32'd16);
    wait_quiet("resets alone");
    u_cfg.expect_read(ADDR_ATOM_COUNT, u_scoreboard.expected.atoms_accepted);

    // Reset of both domains clears the credit counters and ignores returns.
    // A return in the first cycle after it counts against nothing outstanding.
    extra_credit(2);
    u_cfg.expect_read(ADDR_CREDIT_ERRORS, credit_errors);
    start_recording();
    fork
      both_reset();
      begin
        repeat (6) @(negedge clk_core);
        u_router.return_extra(4);
        u_router.return_after_reset(1);
      end
    join
    credit_errors = 1;
    repeat (6) @(negedge clk_core);
    record_ports = 0;
    first_return = -1;
    foreach (return_log[n])
      if (return_log[n].destination == 1 && first_return < 0)
        first_return = return_log[n].edge_number;
    if (first_return != u_monitor.core_reset_end + 1)
      fail("reset alone", $sformatf("return after the reset of both sampled at edge %0d, expected %0d (core out of reset from edge %0d)",
                                    first_return, u_monitor.core_reset_end + 1,
                                    u_monitor.core_reset_end));
    extra_credit(6);
    for (int d = 0; d < DESTINATIONS; d++) begin
      u_cfg.expect_read(ADDR_CREDIT_LIMIT + 8'(d), '0);
      u_cfg.expect_read(ADDR_CREDIT_OUTSTANDING + 8'(d), '0);
    end
    u_cfg.expect_read(ADDR_CREDIT_ERRORS, credit_errors);
    set_all_credits(8);
    box_of_mixed(atoms, 30);
    u_source.push_box(atoms);
  endtask

  // Queue exactly full at a pad: the neighbor (x or xyz) gets no credits back
  // until then. 21 atoms of 48 contributions to it, 7 of 4 and one of 1 make
  // 1,037 words, which pad to 260 packets: 4 on credit and 256 held in its queue.
  task automatic fill_queue(string label, bit end_box, int destination);
    localparam int CREDITS = 4;
    int          queue = (destination == 1) ? 3 : 9;
    int          far   = (destination == 1) ? 1 : 8;
    logic [95:0] atoms [$];
    logic [31:0] level;
    logic [31:0] status;
    int unsigned taken_before;
    int unsigned waited;

    set_credits(destination, CREDITS);
    u_router.withheld[destination] = 1'b1;
    atoms.delete();
    repeat (21)
      atoms.push_back(make_atom(rng.position(7, 8), rng.position(far, far + 4),
                                rng.position(far, far + 4), rng.charge()));
    if (destination == 1) begin
      repeat (7)
        atoms.push_back(make_atom(rng.position(5, 6), rng.position(7, 8), rng.position(4, 5),
                                  rng.charge()));
      atoms.push_back(make_atom(rng.position(5, 6), rng.position(7, 8), rng.position(7, 8),
                                rng.charge()));
    end else begin
      repeat (7)
        atoms.push_back(make_atom(rng.position(5, 6), rng.position(8, 13), rng.position(5, 6),
                                  rng.charge()));
      atoms.push_back(make_atom(rng.position(5, 6), rng.position(5, 6), rng.position(5, 6),
                                rng.charge()));
    end
    taken_before = u_scoreboard.expected.atoms_accepted;
    if (end_box)
      u_source.push_box(atoms);
    else begin
      atoms[0][ATOM_BOX_START] = 1'b1;
      foreach (atoms[n])
        u_source.push(atoms[n]);
    end

    // Every atom fits, the last one exactly
    waited = 0;
    while (u_scoreboard.expected.atoms_accepted < taken_before + 29 && waited < 4000) begin
      @(negedge clk_core);
      waited++;
    end
    if (u_scoreboard.expected.atoms_accepted < taken_before + 29) begin
      fail(label, $sformatf("%0d of 29 atoms taken with queue %0d held",
                            u_scoreboard.expected.atoms_accepted - taken_before, queue));
      u_router.withheld[destination] = 1'b0;
    end
    if (!end_box)
      flush();
    repeat (80) @(negedge clk_core);
    u_cfg.read(ADDR_QUEUE_LEVEL + 8'(queue), level);
    u_cfg.read(ADDR_STATUS, status);
    $display("QUEUE %s: queue %0d level %0d, STATUS 0x%0h, with %0d atoms taken", label, queue,
             level, status, u_scoreboard.expected.atoms_accepted - taken_before);
    if (u_scoreboard.expected.atoms_accepted == taken_before + 29 && level != 32'd256)
      fail(label, $sformatf("queue %0d level %0d at the pad, expected exactly 256", queue, level));
    if (status != 32'h8)
      fail(label, $sformatf("STATUS 0x%08h with only queue %0d held, expected ports idle only",
                            status, queue));
    u_router.withheld[destination] = 1'b0;
    wait_quiet(label);
  endtask

  // Every neighbor held at two credits and home at none: each queue level and
  // outstanding count settles to the packets formed less those sent, and the
  // home packets lie in queues 0, 1 and 2 in turn.
  task automatic hold_all_queues();
    localparam int HELD_CREDITS = 2;
    int          queue_of [DESTINATIONS] = '{0, 3, 4, 6, 5, 7, 8, 9};
    logic [95:0] atoms [$];
    logic [31:0] level;
    int          segment;
    int          due;
    int          held;
    int unsigned pairs;

    set_all_credits(HELD_CREDITS);
    set_credits(0, 0);
    u_router.withheld = '1;
    box_of_atoms(atoms, 14, 5, 8);
    segment = u_scoreboard.expected.current;
    u_source.push_box(atoms);
    u_source.wait_idle();
    repeat (120) @(negedge clk_core);

    for (int d = 0; d < DESTINATIONS; d++) begin
      due  = u_scoreboard.expected.packets_due[u_scoreboard.expected.key(segment, 3'(d))];
      held = (d == 0) ? 0 : HELD_CREDITS;
      if (d == 0) begin
        for (int q = 0; q < 3; q++) begin
          u_cfg.read(ADDR_QUEUE_LEVEL + 8'(q), level);
          if (int'(level) != (due + 2 - q) / 3)
            fail("held queues", $sformatf("home queue %0d: level %0d, expected %0d of %0d", q,
                                          level, (due + 2 - q) / 3, due));
        end
      end else begin
        u_cfg.read(ADDR_QUEUE_LEVEL + 8'(queue_of[d]), level);
        if (int'(level) != due - held)
          fail("held queues", $sformatf("destination %0d: queue level %0d, expected %0d of %0d",
                                        d, level, due - held, due));
      end
      u_cfg.expect_read(ADDR_CREDIT_OUTSTANDING + 8'(d), held);
    end
    u_cfg.read(ADDR_STATUS, level);
    if (level != 32'h8)
      fail("held queues", $sformatf("STATUS 0x%08h with every queue held", level));

    // Home alone eligible, from three queues of equal level: both ports take
    // home packets in every cycle but the last one or two.
    due   = u_scoreboard.expected.packets_due[u_scoreboard.expected.key(segment, 3'd0)];
    pairs = u_scoreboard.home_pairs;
    set_credits(0, 64);
    repeat (60) @(negedge clk_core);
    pairs = u_scoreboard.home_pairs - pairs;
    $display("HOME %0d cycles with two home packets, from %0d held home packets", pairs, due);
    if (int'(pairs) < due / 2 - 1)
      fail("held queues", $sformatf("%0d cycles with two home packets for %0d packets", pairs,
                                    due));
    u_router.withheld = '0;
    wait_quiet("held queues");
  endtask

  // ==========================================================================
  // Home queue full
  // ==========================================================================

  localparam int HOME_COMMIT_LIMIT     = 2041;
  localparam int NEIGHBOR_COMMIT_LIMIT = 1021;
  localparam int HOME_QUEUE_DEPTH      = 256;

  int          home_segment = 0;
  int unsigned home_steps   = 0;

  function automatic int words_to(logic [95:0] atom, int destination);
    logic [2:0]  code [POINTS];
    logic [31:0] word [POINTS];
    int          count;
    count = 0;
    if (!atom_contributions(atom, code, word))
      for (int p = 0; p < POINTS; p++)
        count += (code[p] == 3'(destination)) ? 1 : 0;
    return count;
  endfunction

  // Integer position `plus` in x (dimension 0) or y (dimension 1), the rest
  // of the stencil at home. A large charge keeps every packet distinct.
  function automatic logic [95:0] split_atom(int dimension, int plus);
    logic [19:0] position_of [3];
    logic [23:0] charge;
    for (int d = 0; d < 3; d++)
      position_of[d] = (d == dimension) ? rng.position(plus, plus + 1) : rng.position(0, 5);
    charge = 24'(rng.range(1 << 20, (1 << 22) - 1));
    if (rng.chance(50))
      charge = -charge;
    return make_atom(position_of[0], position_of[1], position_of[2], charge);
  endfunction

  // COMMITTED_D of the section's box while no pick is on its way to a port
  function automatic int committed(int destination);
    int slice;
    slice = u_scoreboard.expected.key(home_segment, 3'(destination));
    return u_scoreboard.expected.words_in[slice] - 4 * u_scoreboard.expected.packets_in[slice];
  endfunction

  // Queue room rule for an atom not yet taken; the first destination without room, or -1
  function automatic int no_room(logic [95:0] atom);
    int limit;
    for (int d = 0; d < DESTINATIONS; d++) begin
      limit = (d == 0) ? HOME_COMMIT_LIMIT : NEIGHBOR_COMMIT_LIMIT;
      if (committed(d) + words_to(atom, d) > limit)
        return d;
    end
    return -1;
  endfunction

  function automatic int home_level(int queue);
    return u_scoreboard.expected.packing.queue_level(queue);
  endfunction

  function automatic int neighbor_level(int destination);
    return u_scoreboard.expected.packing.neighbor_tail[destination]
         - u_scoreboard.expected.packing.neighbor_head[destination];
  endfunction

  task automatic take_atom(logic [95:0] atom);
    int unsigned count;
    count = u_scoreboard.expected.atoms_accepted;
    u_source.push(atom);
    wait_accepted(count + 1, 400);
  endtask

  // One read from each of home queues 0 and 1. A credit to x and one to y in
  // the same cycle leave the two ports' last picks on queues 3 and 4, so the
  // two home credits returned in the next cycle are taken from queue 0 by
  // port 0 and from queue 1 by port 1. Every other destination is empty.
  task automatic read_home_pair(int unsigned wait_cycles);
    u_router.release_one(1);
    u_router.release_one(2);
    @(negedge clk_core);
    u_router.release_one(0);
    u_router.release_one(0);
    repeat (wait_cycles) @(negedge clk_core);
    home_steps++;
  endtask

  // Home, x and y held at two, one and one credits, with the router
  // returning only what the test releases. Rounds of atoms split between
  // home and x or y, each followed by reads from queues 0 and 1 alone, bring
  // queue 2 to 256 packets. Home is then filled to the queue room limit, an
  // atom that does not fit must wait until reads make room, and reads of
  // queue 2 are timed into the home writes of later atoms.
  task automatic home_full();
    localparam int HOME   = 0;
    localparam int X      = 1;
    localparam int Y      = 2;
    localparam int ROUNDS = 40;
    localparam int BURSTS = 12;
    logic [95:0] atom;
    logic [31:0] value;
    int          blocked;
    int          expected_level;
    longint      first_cycle;
    longint      aim;
    int          load;
    int unsigned taken;

    first_cycle = u_monitor.core_cycle;
    u_router.withheld[HOME] = 1'b1;
    u_router.withheld[X]    = 1'b1;
    u_router.withheld[Y]    = 1'b1;
    set_credits(HOME, 2);
    set_credits(X, 1);
    set_credits(Y, 1);

    // One atom writes at a time, so that no two home packets form in one cycle
    u_source.spacing = 12;
    home_segment     = u_scoreboard.expected.current;
    home_steps       = 0;

    // Queue 2 to 256
    for (int round = 0; round < ROUNDS && home_level(2) < HOME_QUEUE_DEPTH; round++) begin
      for (int n = 0; n < 6; n++) begin
        atom = split_atom(n % 2, 6);
        atom[ATOM_BOX_START] = (round == 0 && n == 0);
        if (no_room(atom) >= 0)
          break;
        take_atom(atom);
      end
      repeat (40) @(negedge clk_core);
      for (int step = 0; step < 16 && home_level(2) < HOME_QUEUE_DEPTH; step++) begin
        if (home_level(0) == 0 || home_level(1) == 0 || neighbor_level(X) == 0
            || neighbor_level(Y) == 0)
          break;
        read_home_pair(10);
      end
    end
    $display("HOMEFULL after %0d reads of two: home levels %0d %0d %0d, x %0d, y %0d", home_steps,
             home_level(0), home_level(1), home_level(2), neighbor_level(X), neighbor_level(Y));
    if (home_level(2) != HOME_QUEUE_DEPTH)
      fail("home full", "home queue 2 never reached 256 packets");

    // Home to the room limit, then one atom more
    blocked = -1;
    while (blocked < 0) begin
      atom    = split_atom(int'(rng.below(2)), 5);
      blocked = no_room(atom);
      if (blocked < 0)
        take_atom(atom);
    end
    if (blocked != HOME)
      fail("home full", $sformatf("the atom that did not fit was held by destination %0d", blocked));
    taken = u_scoreboard.expected.atoms_accepted;
    u_source.push(atom);
    repeat (100) @(negedge clk_core);
    if (u_scoreboard.expected.atoms_accepted != taken)
      fail("home full", $sformatf("atom of %0d home words taken with COMMITTED_0 at %0d",
                                  words_to(atom, HOME), committed(HOME)));

    // Levels and status with queue 2 full
    for (int q = 0; q < QUEUES; q++) begin
      expected_level = (q < 3) ? home_level(q) : (q == 3) ? neighbor_level(X)
                     : (q == 4) ? neighbor_level(Y) : 0;
      u_cfg.read(ADDR_QUEUE_LEVEL + 8'(q), value);
      if (int'(value) != expected_level)
        fail("home full", $sformatf("QUEUE_LEVEL[%0d] reads %0d, expected %0d", q, value,
                                    expected_level));
    end
    u_cfg.read(ADDR_STATUS, value);
    if (value != 32'h8)
      fail("home full", $sformatf("STATUS 0x%08h with queues held, expected ports idle only", value));
    $display("HOMEFULL held: home levels %0d %0d %0d, COMMITTED_0 %0d, atom of %0d home words waiting",
             home_level(0), home_level(1), home_level(2), committed(HOME), words_to(atom, HOME));

    // Single reads until the waiting atom fits. Every atom of the section
    // has a multiple of 4 home words, so each read moves the sum by one step
    // of 4 across the limit.
    load = 0;
    for (int read = 0; read < 24 && u_scoreboard.expected.atoms_accepted == taken; read++) begin
      u_router.release_one(HOME);
      repeat (16) @(negedge clk_core);
      load = committed(HOME);
      if (u_scoreboard.expected.atoms_accepted == taken) begin
        load += words_to(atom, HOME);
        if (no_room(atom) < 0)
          fail("home full", $sformatf("atom held with COMMITTED_0 and its words at %0d, within %0d",
                                      load, HOME_COMMIT_LIMIT));
      end else if (load > HOME_COMMIT_LIMIT) begin
        fail("home full", $sformatf("atom taken with COMMITTED_0 and its words at %0d, above %0d",
                                    load, HOME_COMMIT_LIMIT));
      end
    end
    if (u_scoreboard.expected.atoms_accepted == taken)
      fail("home full", "the waiting atom was never taken");
    $display("HOMEFULL waiting atom taken at COMMITTED_0 %0d with its words", load);

    // Reads of the full queue timed into the home writes of an atom. With
    // queue 2 full, the writes alternate between queues 0 and 1, and in every
    // other cycle the round-robin turn is queue 2's. Reads from queues 0 and
    // 1 make room, and one more read leaves port 0's last pick on queue 1.
    // A return sampled at edge c gives a packet sampled at c + 6, whose read
    // meets the home write of edge c + 4, here write cycle 8 or 9 of the atom.
    for (int burst = 0; burst < BURSTS; burst++) begin
      atom = split_atom(burst % 2, 5);
      while (no_room(atom) >= 0 && home_level(0) > 0 && home_level(1) > 0
             && neighbor_level(X) > 0 && neighbor_level(Y) > 0)
        read_home_pair(10);
      u_router.release_one(HOME);
      repeat (10) @(negedge clk_core);
      taken = u_scoreboard.expected.atoms_accepted;
      u_source.push(atom);
      wait_accepted(taken + 1, 400);
      aim = accept_log[$] + 3 + 8 + burst % 2;
      if (core_edge >= aim)
        fail("home full", $sformatf("atom taken at edge %0d, too late to aim a read at it",
                                    accept_log[$]));
      while (core_edge < aim)
        @(posedge clk_core);
      #0.1;
      u_router.release_one(HOME);
      repeat (30) @(negedge clk_core);
    end

    // Box closed with every credit returning
    u_router.withheld = '0;
    set_credits(HOME, 512);
    set_credits(X, 512);
    set_credits(Y, 512);
    atom               = split_atom(0, 5);
    atom[ATOM_BOX_END] = 1'b1;
    take_atom(atom);
    wait_quiet("home full");
    u_source.spacing = 0;

    $display("HOMEFULL peaks %0d %0d %0d, %0d placements skipped a full queue, %0d placed in a full queue in the cycle of its read, %0d cycles",
             u_scoreboard.expected.packing.home_peak[0], u_scoreboard.expected.packing.home_peak[1],
             u_scoreboard.expected.packing.home_peak[2], u_scoreboard.expected.packing.full_skips,
             u_scoreboard.expected.packing.full_meets, u_monitor.core_cycle - first_cycle);
    if (u_scoreboard.expected.packing.full_meets == 0)
      fail("home full", "no home packet was placed in a full queue in the cycle of its read");
  endtask

  task automatic test_home_full();
    home_full();
  endtask

  task automatic test_queue_full();
    logic [95:0] atoms [$];
    hold_all_queues();
    set_all_credits(512);
    u_router.delay_min = 2;
    u_router.delay_max = 8;
    fill_queue("x full at box-end", 1, 1);
    set_credits(1, 512);
    fill_queue("x full at flush", 0, 1);
    set_credits(1, 512);
    fill_queue("xyz full at box-end", 1, 7);
    set_credits(7, 512);
    home_full();
    box_of_atoms(atoms, 10, 5, 8);
    atoms[$][ATOM_BOX_END] = 1'b1;
    foreach (atoms[n])
      u_source.push(atoms[n]);
  endtask

  // Credit-init written again after a configuration reset alone, and once in traffic.
  task automatic test_credit_reinit();
    localparam int CREDITS = 3;
    logic [95:0] atoms [$];

    set_all_credits(CREDITS);
    u_router.delay_min = 10;
    u_router.delay_max = 40;
    for (int box = 0; box < 3; box++) begin
      box_of_mixed(atoms, 30);
      u_source.push_box(atoms);
    end
    wait_accepted(10);
    cfg_reset(5);
    set_all_credits(CREDITS);
    for (int d = 0; d < DESTINATIONS; d++)
      u_cfg.expect_read(ADDR_CREDIT_LIMIT + 8'(d), CREDITS);
    wait_accepted(40);
    set_all_credits(CREDITS);
    wait_quiet("credit reinit", 40_000);
    for (int d = 0; d < DESTINATIONS; d++)
      $display("CREDITS destination %0d grant %0d peak outstanding %0d", d, u_router.grant[d],
               u_router.outstanding_peak[d]);
  endtask

  // Random boxes, flushes, gaps and credits, with counters read at quiet points.
  task automatic test_random();
    logic [95:0] atoms [$];

    u_router.delay_min = rng.range(1, 4);
    u_router.delay_max = u_router.delay_min + rng.range(0, 30);
    for (int d = 0; d < DESTINATIONS; d++)
      set_credits(d, rng.chance(20) ? CREDIT_MAX : rng.range(1, 12));
    for (int box = 0; box < 12; box++) begin
      u_source.gap_percent = rng.chance(50) ? 0 : rng.range(1, 40);
      box_of_mixed(atoms, rng.range(1, 40));
      u_source.push_box(atoms);
      if (rng.chance(30) && u_source.backlog.size() > 1) begin
        wait_accepted(u_scoreboard.expected.atoms_accepted
                      + rng.range(1, u_source.backlog.size() - 1));
        flush();
      end
      if (rng.chance(50))
        read_in_traffic();
      if (rng.chance(40)) begin
        wait_quiet("random box");
        u_cfg.expect_read(ADDR_ATOM_COUNT, u_scoreboard.expected.atoms_accepted);
        u_cfg.expect_read(ADDR_PACKET_COUNT, u_scoreboard.expected.packets_presented);
        if (rng.chance(50))
          extra_credit(int'(rng.below(DESTINATIONS)));
        set_credits(int'(rng.below(DESTINATIONS)), rng.range(1, 12));
      end
    end
  endtask

  // Read 'S <atom word> <edge>' lines: the atoms of one box and the edge at
  // which the reference model accepts each, counted from the first.
  function automatic int load_schedule(string path, ref logic [95:0] atoms [$],
                                       ref int edges [$]);
    int          file;
    int          line_number;
    int          edge_number;
    string       line;
    string       word;
    logic [95:0] atom;

    atoms.delete();
    edges.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail("schedule", $sformatf("cannot open %s", path));
      return 0;
    end
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line.len() > 0 && line.getc(line.len() - 1) == "\n")
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line.getc(0) == "#")
        continue;
      if ($sscanf(line, "S %s %d", word, edge_number) != 2 || !hex_word(word, atom)
          || edge_number < 0) begin
        fail("schedule", $sformatf("%s line %0d unparsed: %s", path, line_number, line));
        continue;
      end
      atoms.push_back(atom);
      edges.push_back(edge_number);
    end
    $fclose(file);
    if (atoms.size() == 0)
      fail("schedule", $sformatf("no atoms in %s", path));
    return atoms.size();
  endfunction

  // Atoms of the reference file as one box, checked against its contributions.
  // Then a box near the owner edges, taken at exactly the model's edges.
  task automatic test_worked();
    logic [95:0] atoms [$];
    int          edges [$];
    int          late;

    if (u_scoreboard.expected.load_reference(worked_file, atoms) == 0)
      return;
    set_all_credits(128);
    u_router.delay_min = 2;
    u_router.delay_max = 10;
    u_scoreboard.expected.use_reference = 1;
    u_source.push_box(atoms);
    wait_quiet("worked atoms");

    if (load_schedule(schedule_file, atoms, edges) == 0)
      return;
    set_all_credits(CREDIT_MAX);
    u_scoreboard.expected.use_reference = 0;
    accept_cycles.delete();
    record_accepts = 1;
    u_source.push_box(atoms);
    wait_quiet("admission schedule");
    record_accepts = 0;

    late = 0;
    foreach (edges[n]) begin
      if (n >= accept_cycles.size())
        break;
      if (accept_cycles[n] - accept_cycles[0] != longint'(edges[n])) begin
        if (late == 0)
          fail("schedule", $sformatf("atom %0d taken at edge %0d, the model takes it at %0d", n,
                                     accept_cycles[n] - accept_cycles[0], edges[n]));
        late++;
      end
    end
    if (accept_cycles.size() != edges.size())
      fail("schedule", $sformatf("%0d atoms of %0d taken", accept_cycles.size(), edges.size()));
    $display("SCHEDULE %0d atoms, %0d taken off the model's edge", edges.size(), late);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("worked=%s", worked_file));
    void'($value$plusargs("schedule=%s", schedule_file));
    rng.reseed(64'(seed));
    u_source.rng.reseed(64'(seed) * 7 + 1);
    u_router.rng.reseed(64'(seed) * 7 + 2);
    u_cfg.rng.reseed(64'(seed) * 7 + 3);
    case (test_name)
      "workload":      watchdog_limit = 60_000;
      "credits":       watchdog_limit = 80_000;
      default:         watchdog_limit = 50_000;
    endcase
    $display("RUN test=%s seed=%0d clk_core %0.3f ns clk_cfg %0.3f ns", test_name, seed, period_ns,
             CFG_PERIOD_NS);

    both_reset();
    @(negedge clk_core);
    u_router.live     = 1;
    u_scoreboard.live = 1;
    u_cfg.live        = 1;

    case (test_name)
      "workload":      test_workload();
      "directed":      test_directed();
      "credits":       test_credits();
      "core_reset":    test_core_reset();
      "box_end":       test_box_end();
      "reset_sweep":   test_reset_sweep();
      "reset_alone":   test_reset_alone();
      "queue_full":    test_queue_full();
      "home_full":     test_home_full();
      "credit_reinit": test_credit_reinit();
      "random":        test_random();
      "worked":        test_worked();
      default:         fail("bench", $sformatf("unknown test %s", test_name));
    endcase
    final_checks();

    $display("REGISTER slowest access %0d cycles of clk_cfg", u_cfg.slowest);
    $display("HOME %0d of %0d packets matched, %0d home pairs, %0d home packets left more than one reading (at most %0d)",
             u_scoreboard.expected.packing.packets_matched,
             u_scoreboard.expected.packing.packets_formed, u_scoreboard.expected.packing.home_pairs,
             u_scoreboard.expected.packing.home_open, u_scoreboard.expected.packing.states_peak);
    $display("END test=%s seed=%0d: %0d core cycles, %0d packets, %0d padded, %0d errors",
             test_name, seed, u_monitor.core_cycle, u_scoreboard.expected.packets_total,
             u_scoreboard.expected.partial_packets, error_count);
    $display("RESETS %0d core resets, %0d expected words lost to them",
             u_scoreboard.expected.core_resets, u_scoreboard.expected.words_lost);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule
