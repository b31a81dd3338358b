// ----------------------------------------------------------------------------
// cmu_drain.sv : queue arbiter, credits and packet ports
// ----------------------------------------------------------------------------

module cmu_drain (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_both,
  input  logic         scan_en,

  // Queue status and picks
  input  logic [9:0]   queue_empty,
  input  logic [9:0]   queue_write_valid,
  input  logic [89:0]  queue_level,
  output logic [9:0]   read_port0,
  output logic [9:0]   read_port1,
  output logic [9:0]   queue_read_valid,
  output logic         queues_empty,

  // Read buses from the queue chain
  input  logic [127:0] chain_end0,
  input  logic [127:0] chain_end1,

  // Packet ports
  output logic         pkt0_valid,
  output logic [2:0]   pkt0_dest,
  output logic [127:0] pkt0_data,
  output logic         pkt1_valid,
  output logic [2:0]   pkt1_dest,
  output logic [127:0] pkt1_data,

  // Credit returns
  input  logic         crd0_valid,
  input  logic [2:0]   crd0_dest,
  input  logic         crd1_valid,
  input  logic [2:0]   crd1_dest,
  output logic [1:0]   credit_error,

  // Register access
  input  logic         reg_write,
  input  logic [7:0]   reg_address,
  input  logic [9:0]   reg_wdata,
  output logic [9:0]   reg_rdata
);

  localparam logic [9:0] HOME_QUEUES = 10'b00_0000_0111;

  // Destination of each queue
  localparam logic [29:0] QUEUE_DEST = {3'd7, 3'd6, 3'd5, 3'd3, 3'd4, 3'd2, 3'd1, 3'd0, 3'd0, 3'd0};

  // Queue in round-robin order after the last pick, the first (second = 0)
  // or the second (second = 1) eligible one
  function automatic logic [9:0] rank_select(input logic [9:0] eligible_in, input logic [9:0] after,
                                             input logic second);
    logic [9:0] ahead;
    logic       one;
    logic       two;
    for (int q = 0; q < 10; q++) begin
      ahead = '0;
      for (int j = 0; j < 10; j++) begin
        if (after[q]) begin
          ahead[j] = eligible_in[j] & after[j] & (j < q);
        end else begin
          ahead[j] = eligible_in[j] & (after[j] | (j < q));
        end
      end
      one = 1'b0;
      two = 1'b0;
      for (int j = 0; j < 10; j++) begin
        two = two | (one & ahead[j]);
        one = one | ahead[j];
      end
      rank_select[q] = eligible_in[q] & (second ? (one & ~two) : ~one);
    end
  endfunction

  function automatic logic [9:0] above(input logic [9:0] onehot);
    logic seen;
    seen = 1'b0;
    for (int q = 0; q < 10; q++) begin
      above[q] = seen;
      seen     = seen | onehot[q];
    end
  endfunction

  function automatic logic [2:0] dest_of(input logic [9:0] onehot);
    dest_of = '0;
    for (int q = 0; q < 10; q++) begin
      dest_of = dest_of | ({3{onehot[q]}} & QUEUE_DEST[3*q +: 3]);
    end
  endfunction

  function automatic logic [9:0] dest_mask(input logic [2:0] d);
    for (int q = 0; q < 10; q++) begin
      dest_mask[q] = (QUEUE_DEST[3*q +: 3] == d);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Reset copy
  // --------------------------------------------------------------------------

  // Registered once here, so that the reset wire along the strip ends in a
  // flop. The unit uses only this copy.
  logic unit_reset;
  logic unit_reset_both;

  always_ff @(posedge clk) begin
    unit_reset      <= reset;
    unit_reset_both <= reset_both;
  end

  // --------------------------------------------------------------------------
  // Register write stage
  // --------------------------------------------------------------------------

  // The register port's write bus is registered once beside the drain,
  // because u_cfg stands at the other end of the strip. The limits, the pick
  // hold after a limit write and the read select take only these registers.
  // The strobe is cleared by the reset of both domains, as the limits are, so
  // that a write met by a one-cycle reset of both is not performed after it.
  logic       access_write;
  logic [7:0] access_address;
  logic [9:0] access_wdata;

  always_ff @(posedge clk) begin
    if (unit_reset_both) begin
      access_write <= 1'b0;
    end else begin
      access_write <= reg_write;
    end
  end

  always_ff @(posedge clk) begin
    access_address <= reg_address;
    access_wdata   <= reg_wdata;
  end

  // --------------------------------------------------------------------------
  // Credit returns
  // --------------------------------------------------------------------------

  logic       return0_valid;
  logic [2:0] return0_dest;
  logic       return1_valid;
  logic [2:0] return1_dest;

  always_ff @(posedge clk) begin
    if (unit_reset_both) begin
      return0_valid <= 1'b0;
      return1_valid <= 1'b0;
    end else begin
      return0_valid <= crd0_valid;
      return1_valid <= crd1_valid;
    end
  end

  always_ff @(posedge clk) begin
    return0_dest <= crd0_dest;
    return1_dest <= crd1_dest;
  end

  // --------------------------------------------------------------------------
  // Credit state per destination
  // --------------------------------------------------------------------------

  logic [9:0]       credit_limit [8];
  logic [7:0][9:0]  limit_next;
  logic [7:0][9:0]  outstanding;
  logic [7:0][9:0]  outstanding_next;
  logic [7:0]       limit_write;
  logic [7:0]       limit_clk;
  logic [7:0][1:0]  presented;
  logic [7:0][1:0]  picked;
  logic [7:0]       credit_one;
  logic             home_credit_two;
  logic             accept0;
  logic             accept1;
  logic [7:0]       outstanding_one;
  logic [7:0]       outstanding_two;
  logic [7:0]       returned0;
  logic [7:0]       returned1;
  logic [7:0]       accepted0;
  logic [7:0]       accepted1;
  logic [7:0]       limit_recent;
  logic [7:0][10:0] margin;
  logic [7:0][2:0]  committed;
  logic [7:0][7:0]  margin_above;
  logic [7:0][2:0]  credit_choice;
  logic [2:0]       home_choice;

  logic       stage0_valid;
  logic [2:0] stage0_dest;
  logic       stage1_valid;
  logic [2:0] stage1_dest;
  logic [9:0] pick0;
  logic [9:0] pick1;

  // Limit registers
  // Gated per destination. The both-domain reset also opens the gate.
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      limit_write[d] = access_write & (access_address == 8'h08 + 8'(d));
      limit_next[d]  = unit_reset_both ? 10'd0 : (limit_write[d] ? access_wdata : credit_limit[d]);
    end
  end

  for (genvar d = 0; d < 8; d++) begin : g_limit
    cmu_clock_gate u_limit_gate (
      .clk       (clk),
      .enable    (limit_write[d] | unit_reset_both),
      .scan_en   (scan_en),
      .gated_clk (limit_clk[d])
    );

    logic [9:0] limit;

    always_ff @(posedge limit_clk[d]) begin
      limit <= limit_next[d];
    end

    assign credit_limit[d] = limit;
  end

  // Returns accepted against the outstanding count
  // A return that would take the count below zero is dropped and reported.
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      outstanding_one[d] = outstanding[d] != 10'd0;
      outstanding_two[d] = outstanding[d] > 10'd1;
      returned0[d]       = return0_valid & (return0_dest == 3'(d));
      returned1[d]       = return1_valid & (return1_dest == 3'(d));
      accepted0[d]       = returned0[d] & outstanding_one[d];
      accepted1[d]       = returned1[d] & (returned0[d] ? outstanding_two[d] : outstanding_one[d]);
    end
  end

  assign accept0 = |accepted0;
  assign accept1 = |accepted1;

  always_ff @(posedge clk) begin
    if (unit_reset_both) begin
      credit_error <= '0;
    end else begin
      credit_error <= {return1_valid & ~accept1, return0_valid & ~accept0};
    end
  end

  // Packets presented at the end of this cycle, and picked in it
  // A core reset clears the stage, so its packets are never presented and
  // never count as outstanding.
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      presented[d] = 2'(stage0_valid & (stage0_dest == 3'(d))) + 2'(stage1_valid & (stage1_dest == 3'(d)));
      presented[d] = unit_reset ? 2'd0 : presented[d];
      picked[d]    = 2'(|(pick0 & dest_mask(3'(d)))) + 2'(|(pick1 & dest_mask(3'(d))));
    end
  end

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      outstanding_next[d] = outstanding[d] + 10'(presented[d])
                          - 10'(accepted0[d]) - 10'(accepted1[d]);
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset_both) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // Credit flags for the next cycle
  // The margin is a cycle old, so the flags leave out the returns of the last
  // two cycles and take off every packet that it does not count: those on the
  // ports, in the read stage and picked now. Only the pick count waits for
  // the pick. A limit write holds the destination's flags low for two cycles
  // until the margin has the new limit.
  always_ff @(posedge clk) begin
    for (int d = 0; d < 8; d++) begin
      margin[d] <= {1'b0, credit_limit[d]} - {1'b0, outstanding[d]};
    end
  end

  always_ff @(posedge clk) begin
    limit_recent <= limit_write;
  end

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      committed[d] = 3'(pkt0_valid & (pkt0_dest == 3'(d))) + 3'(pkt1_valid & (pkt1_dest == 3'(d)))
                   + 3'(stage0_valid & (stage0_dest == 3'(d))) + 3'(stage1_valid & (stage1_dest == 3'(d)));
      for (int j = 0; j < 8; j++) begin
        margin_above[d][j] = $signed(margin[d]) > $signed(11'(j));
      end
      for (int p = 0; p < 3; p++) begin
        credit_choice[d][p] = margin_above[d][committed[d] + 3'(p)] & ~limit_write[d] & ~limit_recent[d];
      end
    end
    for (int p = 0; p < 3; p++) begin
      home_choice[p] = margin_above[0][committed[0] + 3'(p) + 3'd1] & ~limit_write[0] & ~limit_recent[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 8; d++) begin
      credit_one[d] <= credit_choice[d][picked[d]];
    end
    home_credit_two <= home_choice[picked[0]];
  end

  // --------------------------------------------------------------------------
  // Pick
  // --------------------------------------------------------------------------

  logic [9:0] eligible;
  logic [9:0] after0;
  logic [9:0] after1;
  logic [9:0] first1;
  logic [9:0] second1;
  logic [9:0] first_other;
  logic [9:0] span01;
  logic [9:0] span10;
  logic       conflict;
  logic       port0_home;
  logic       home_blocked;

  // Write stages and stored packets
  // The drain keeps its own copy of each queue's write stage flag and its own
  // count of the packets in each SRAM. A pick then starts from registers
  // beside the drain and crosses the bank once, toward the SRAM it reads.
  // The queues' empty flags serve the status only.
  logic [9:0]      write_stage;
  logic [9:0][8:0] stored;
  logic [9:0]      stored_any;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      write_stage <= '0;
    end else begin
      write_stage <= queue_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 10; q++) begin
      if (unit_reset) begin
        stored[q]     <= '0;
        stored_any[q] <= 1'b0;
      end else if (write_stage[q]) begin
        stored[q]     <= stored[q] + 9'd1;
        stored_any[q] <= 1'b1;
      end else if (pick0[q] | pick1[q]) begin
        stored[q]     <= stored[q] - 9'd1;
        stored_any[q] <= (stored[q] != 9'd1);
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 10; q++) begin
      eligible[q] = stored_any[q] & ~write_stage[q] & credit_one[QUEUE_DEST[3*q +: 3]];
    end
  end

  // Port 0: first eligible queue after its last pick
  assign pick0 = rank_select(eligible, after0, 1'b0);

  // Port 1 is formed beside port 0. Its first candidate equals port 0's pick
  // exactly when one of the two round-robin spans between the last picks
  // holds no eligible queue, and port 0 picks home exactly when the first
  // eligible queue in its order is a home queue (home queues are the lowest).
  assign first1      = rank_select(eligible, after1, 1'b0);
  assign second1     = rank_select(eligible, after1, 1'b1);
  assign first_other = rank_select(eligible & ~HOME_QUEUES, after1, 1'b0);

  assign span01 = (|(after1 & ~after0)) ? (after0 | ~after1) : (after0 & ~after1);
  assign span10 = (|(after0 & ~after1)) ? (after1 | ~after0) : (after1 & ~after0);

  assign conflict   = ~|(eligible & span01) | ~|(eligible & span10);
  assign port0_home = (|(eligible & after0)) ? |(eligible & after0 & HOME_QUEUES) : |(eligible & HOME_QUEUES);

  // A second home packet in one cycle needs a second home credit.
  assign home_blocked = port0_home & ~home_credit_two;

  assign pick1 = home_blocked ? first_other : (conflict ? second1 : first1);

  assign read_port0 = pick0;
  assign read_port1 = pick1;

  // Queues after each port's last pick
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      after0 <= '0;
    end else if (|pick0) begin
      after0 <= above(pick0);
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      after1 <= '0;
    end else if (|pick1) begin
      after1 <= above(pick1);
    end
  end

  // --------------------------------------------------------------------------
  // Read stage and packet ports
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      stage0_valid     <= 1'b0;
      stage1_valid     <= 1'b0;
      queue_read_valid <= '0;
    end else begin
      stage0_valid     <= |pick0;
      stage1_valid     <= |pick1;
      queue_read_valid <= pick0 | pick1;
    end
  end

  always_ff @(posedge clk) begin
    stage0_dest <= dest_of(pick0);
    stage1_dest <= dest_of(pick1);
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      pkt0_valid <= 1'b0;
      pkt1_valid <= 1'b0;
    end else begin
      pkt0_valid <= stage0_valid;
      pkt1_valid <= stage1_valid;
    end
  end

  // Cleared in reset as well, so that a packet cut off by a core reset does
  // not stay on the port while its valid is low.
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      pkt0_dest <= '0;
      pkt1_dest <= '0;
      pkt0_data <= '0;
      pkt1_data <= '0;
    end else begin
      pkt0_dest <= stage0_dest;
      pkt1_dest <= stage1_dest;
      pkt0_data <= chain_end0;
      pkt1_data <= chain_end1;
    end
  end

  // --------------------------------------------------------------------------
  // Register read and status
  // --------------------------------------------------------------------------

  // The read select is registered a cycle ahead of the data, so the address
  // decode and the wide mux take a cycle each. With the address register
  // before them, the data is ready three cycles after the register port's
  // address, and the port holds a drain access for it.
  logic [7:0] read_limit;
  logic [7:0] read_outstanding;
  logic [9:0] read_level;
  logic [9:0] read_next;

  always_ff @(posedge clk) begin
    for (int d = 0; d < 8; d++) begin
      read_limit[d]       <= (access_address == 8'h08 + 8'(d));
      read_outstanding[d] <= (access_address == 8'h10 + 8'(d));
    end
    for (int q = 0; q < 10; q++) begin
      read_level[q] <= (access_address == 8'h18 + 8'(q));
    end
  end

  always_comb begin
    read_next = '0;
    for (int d = 0; d < 8; d++) begin
      read_next = read_next | ({10{read_limit[d]}} & credit_limit[d])
                            | ({10{read_outstanding[d]}} & outstanding[d]);
    end
    for (int q = 0; q < 10; q++) begin
      read_next = read_next | ({10{read_level[q]}} & {1'b0, queue_level[9*q +: 9]});
    end
  end

  always_ff @(posedge clk) begin
    reg_rdata <= read_next;
  end

  always_ff @(posedge clk) begin
    queues_empty <= &queue_empty;
  end

endmodule
