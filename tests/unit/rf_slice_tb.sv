// ----------------------------------------------------------------------------
// rf_slice_tb.sv : register file slices against a packet queue model
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rf_slice_tb;

  logic         clk      = 1'b0;
  logic         reset    = 1'b1;
  logic         scan_en  = 1'b0;
  logic [7:0]   bc_valid = 8'd0;
  logic [23:0]  bc_dest  = 24'd0;
  logic [71:0]  bc_index = 72'd0;
  logic [183:0] bc_value = 184'd0;
  logic         pad      = 1'b0;
  logic [63:0]  bc_hit;

  logic [1:0]   home_valid;
  logic [255:0] home_data;
  logic [7:1]   neighbor_valid;
  logic [127:0] neighbor_data [8];

  always #0.4715 clk = ~clk;

  // The slices register the reset once, so they clear at the edge after the
  // one that samples the port.
  logic         unit_reset = 1'b1;

  always @(posedge clk)
    unit_reset <= reset;

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------

  // Per-destination hits, as the split registers them
  always_comb begin
    for (int d = 0; d < 8; d++)
      for (int l = 0; l < 8; l++)
        bc_hit[8*d + l] = bc_valid[l] & (bc_dest[3*l +: 3] == 3'(d));
  end

  cmu_rf_slice #(.DEST(3'd0)) home (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .bc_hit        (bc_hit[7:0]),
    .bc_index      (bc_index),
    .bc_value      (bc_value),
    .pad           (pad),
    .handoff_valid (home_valid),
    .handoff_data  (home_data)
  );

  for (genvar d = 1; d < 8; d++) begin : g_neighbor
    cmu_rf_slice #(.DEST(3'(d))) slice (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .bc_hit        (bc_hit[8*d +: 8]),
      .bc_index      (bc_index),
      .bc_value      (bc_value),
      .pad           (pad),
      .handoff_valid (neighbor_valid[d]),
      .handoff_data  (neighbor_data[d])
    );
  end

  // --------------------------------------------------------------------------
  // Queue model
  // --------------------------------------------------------------------------

  // Contributions per destination that are not yet in a packet, and the
  // packets expected on the handoff registers after the next edge. Packet m
  // of a destination since reset lands in home handoff register m mod 2. A
  // neighbor hands off one packet a cycle, and a second one completed in
  // the same cycle waits and goes first in the next cycle.
  logic [31:0]  open_words   [8][$];
  logic [127:0] waiting      [8][$];
  int           packet_count [8];
  logic [1:0]   expect_valid [8];
  logic [127:0] expect_data  [8][2];

  int errors          = 0;
  int packets         = 0;
  int padded          = 0;
  int eleven_cycles   = 0;
  int double_cycles   = 0;
  int waits           = 0;
  int spills          = 0;
  int pad_behind      = 0;
  int pad_after_wait  = 0;
  int neighbor_most   = 0;

  task automatic model_reset();
    for (int d = 0; d < 8; d++) begin
      open_words[d].delete();
      waiting[d].delete();
      packet_count[d] = 0;
      expect_valid[d] = 2'b00;
    end
  endtask

  task automatic model_step();
    int occupancy [8];
    int hits      [8];
    for (int d = 0; d < 8; d++)
      expect_valid[d] = 2'b00;
    if (unit_reset) begin
      model_reset();
      return;
    end

    // Waiting packet first
    for (int d = 1; d < 8; d++) begin
      if (waiting[d].size() > 0) begin
        expect_valid[d][0] = 1'b1;
        expect_data[d][0]  = waiting[d].pop_front();
        waits++;
      end
    end

    for (int d = 0; d < 8; d++) begin
      occupancy[d] = open_words[d].size();
      hits[d]      = 0;
    end
    for (int l = 0; l < 8; l++) begin
      if (bc_valid[l]) begin
        open_words[bc_dest[3*l +: 3]].push_back({bc_index[9*l +: 9], bc_value[23*l +: 23]});
        hits[bc_dest[3*l +: 3]]++;
      end
    end
    if (occupancy[0] + hits[0] == 11)
      eleven_cycles++;

    for (int d = 0; d < 8; d++) begin
      if (pad && open_words[d].size() % 4 != 0) begin
        while (open_words[d].size() % 4 != 0)
          open_words[d].push_back(32'd0);
        padded++;
        if (d != 0 && expect_valid[d][0])
          pad_behind++;
      end
      if (d != 0 && expect_valid[d][0] && occupancy[d] + hits[d] >= 4)
        spills++;
      if (d != 0 && pad && expect_valid[d][0] && occupancy[d] == 0)
        pad_after_wait++;
      while (open_words[d].size() >= 4) begin
        logic [127:0] packet;
        for (int s = 0; s < 4; s++)
          packet[32*s +: 32] = open_words[d].pop_front();
        packet_count[d]++;
        packets++;
        if (d == 0) begin
          int half;
          half = (packet_count[d] - 1) % 2;
          if (expect_valid[d][half]) begin
            $display("BENCH FAIL model: home completes a third packet in one cycle");
            errors++;
          end
          expect_valid[d][half] = 1'b1;
          expect_data[d][half]  = packet;
        end else if (!expect_valid[d][0]) begin
          expect_valid[d][0] = 1'b1;
          expect_data[d][0]  = packet;
        end else begin
          waiting[d].push_back(packet);
        end
      end
      if (d == 0 && expect_valid[0] == 2'b11)
        double_cycles++;

      // A neighbor slice holds eight slots and hands off one packet a cycle
      if (d != 0) begin
        int stored;
        stored = 4 * waiting[d].size() + open_words[d].size();
        if (stored > neighbor_most)
          neighbor_most = stored;
        if (waiting[d].size() > 1 || stored > 7) begin
          $display("BENCH FAIL model: destination %0d stores %0d contributions in %0d packets", d, stored, waiting[d].size());
          errors++;
        end
      end
    end
  endtask

  task automatic check_handoff();
    for (int d = 0; d < 8; d++) begin
      logic [1:0]   got_valid;
      logic [127:0] got_data [2];
      if (d == 0) begin
        got_valid   = home_valid;
        got_data[0] = home_data[127:0];
        got_data[1] = home_data[255:128];
      end else begin
        got_valid   = {1'b0, neighbor_valid[d]};
        got_data[0] = neighbor_data[d];
        got_data[1] = 128'd0;
      end
      if (got_valid !== expect_valid[d]) begin
        if (errors < 10)
          $display("BENCH FAIL %0t destination %0d valid %b, expected %b", $time, d, got_valid, expect_valid[d]);
        errors++;
      end
      for (int h = 0; h < 2; h++) begin
        if (expect_valid[d][h] && got_valid[h] === 1'b1 && got_data[h] !== expect_data[d][h]) begin
          if (errors < 10)
            $display("BENCH FAIL %0t destination %0d packet %0d data %h, expected %h",
                     $time, d, h, got_data[h], expect_data[d][h]);
          errors++;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task automatic drive_idle();
    bc_valid = 8'd0;
    pad      = 1'b0;
  endtask

  // A lane broadcast that admission allows: any number of home
  // contributions, and as many to a neighbor as its slice can take. With a
  // packet waiting, the open packet and the new ones must fit in seven.
  task automatic drive_lanes(input int mode);
    int load  [8];
    int limit [8];
    int target;
    target = 1 + $urandom % 7;
    for (int d = 0; d < 8; d++) begin
      load[d]  = 0;
      limit[d] = (d == 0) ? 8 : (waiting[d].size() > 0) ? 7 - open_words[d].size() : 8;
    end
    pad = 1'b0;
    for (int l = 0; l < 8; l++) begin
      logic [2:0] dest;
      logic       valid;
      case (mode)
        0: begin
          valid = ($urandom % 4) != 0;
          dest  = (($urandom % 2) == 0) ? 3'd0 : 3'($urandom % 8);
        end
        1: begin
          valid = 1'b1;
          dest  = 3'd0;
        end
        2: begin
          valid = (l % 4) != 3;
          dest  = 3'(1 + ($urandom % 7));
        end
        4: begin
          valid = ($urandom % 8) != 0;
          dest  = 3'(target);
        end
        default: begin
          valid = ($urandom % 2) == 0;
          dest  = 3'(l / 4);
        end
      endcase
      if (valid && load[dest] == limit[dest])
        valid = 1'b0;
      if (valid)
        load[dest]++;
      bc_valid[l]         = valid;
      bc_dest[3*l +: 3]   = dest;
      bc_index[9*l +: 9]  = 9'($urandom);
      bc_value[23*l +: 23] = 23'($urandom);
    end
  endtask

  // All eight lanes to one neighbor, the first count of them valid
  task automatic drive_neighbor(input int dest, input int count);
    pad = 1'b0;
    for (int l = 0; l < 8; l++) begin
      bc_valid[l]          = l < count;
      bc_dest[3*l +: 3]    = 3'(dest);
      bc_index[9*l +: 9]   = 9'($urandom);
      bc_value[23*l +: 23] = 23'($urandom);
    end
  endtask

  // One clock edge: the model takes the broadcast that the slices write at
  // this edge, then the handoff registers are compared with it.
  task automatic step();
    @(posedge clk);
    model_step();
    #0.1;
    check_handoff();
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    model_reset();

    repeat (4) step();
    reset = 1'b0;
    step();

    // Directed: three home items, then eight, which makes eleven
    for (int l = 0; l < 8; l++) begin
      bc_valid[l]          = l < 3;
      bc_dest[3*l +: 3]    = 3'd0;
      bc_index[9*l +: 9]   = 9'(l);
      bc_value[23*l +: 23] = 23'(100 + l);
    end
    step();
    drive_lanes(1);
    step();
    drive_idle();
    step();

    // Directed: a partial packet in each destination, then a pad
    drive_lanes(3);
    step();
    drive_lanes(2);
    step();
    drive_idle();
    pad = 1'b1;
    step();
    drive_lanes(1);
    step();
    pad = 1'b1;
    bc_valid = 8'd0;
    step();
    pad = 1'b1;
    step();
    drive_idle();
    step();

    // Directed: x takes 3, then 8, which hands off one packet and keeps one
    // waiting with 3 open, then 4 more with the waiting packet leaving first
    drive_neighbor(1, 3);
    step();
    drive_neighbor(1, 8);
    step();
    drive_neighbor(1, 4);
    step();
    drive_idle();
    step();

    // Directed: a pad behind a waiting packet with 3 open, then writes at
    // once while the padded packet waits
    drive_neighbor(2, 8);
    step();
    drive_neighbor(2, 3);
    step();
    drive_neighbor(2, 8);
    step();
    drive_idle();
    pad = 1'b1;
    step();
    drive_neighbor(2, 4);
    step();
    drive_idle();
    step();

    // Directed: a pad behind a waiting packet with nothing open
    drive_neighbor(4, 8);
    step();
    drive_idle();
    pad = 1'b1;
    step();
    drive_idle();
    pad = 1'b1;
    step();
    drive_idle();
    step();

    // Random traffic with pads and one reset in the middle
    for (int cycle = 0; cycle < 6000; cycle++) begin
      int choice;
      choice = $urandom % 100;
      if (cycle == 3000)
        reset = 1'b1;
      if (cycle == 3003)
        reset = 1'b0;
      if (choice < 3) begin
        drive_idle();
        pad = 1'b1;
      end else if (choice < 13) begin
        drive_idle();
      end else if (choice < 43) begin
        drive_lanes(1);
      end else if (choice < 53) begin
        drive_lanes(2);
      end else if (choice < 63) begin
        drive_lanes(3);
      end else if (choice < 75) begin
        drive_lanes(4);
      end else begin
        drive_lanes(0);
      end
      step();
    end

    // Close every open packet
    drive_idle();
    pad = 1'b1;
    step();
    drive_idle();
    step();
    step();
    for (int d = 0; d < 8; d++) begin
      if (open_words[d].size() != 0 || waiting[d].size() != 0) begin
        $display("BENCH FAIL destination %0d keeps %0d contributions after the last pad", d, open_words[d].size() + 4 * waiting[d].size());
        errors++;
      end
    end

    $display("packets %0d, padded packets %0d, cycles with eleven home items %0d, cycles with two home packets %0d",
             packets, padded, eleven_cycles, double_cycles);
    $display("waiting packets handed off %0d, spills into the freed half %0d, pads behind a waiting packet %0d and %0d, most stored in a neighbor %0d",
             waits, spills, pad_behind, pad_after_wait, neighbor_most);
    if (eleven_cycles == 0 || padded == 0 || double_cycles == 0 || waits == 0 || spills == 0 ||
        pad_behind == 0 || pad_after_wait == 0 || neighbor_most != 7) begin
      $display("BENCH FAIL a directed case did not occur");
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
