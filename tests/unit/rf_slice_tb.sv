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

  logic [1:0]   home_valid;
  logic [255:0] home_data;
  logic [7:1]   neighbor_valid;
  logic [127:0] neighbor_data [8];

  always #0.4715 clk = ~clk;

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------

  cmu_rf_slice #(.DEST(3'd0)) home (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .bc_valid      (bc_valid),
    .bc_dest       (bc_dest),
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
      .bc_valid      (bc_valid),
      .bc_dest       (bc_dest),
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
  // of a destination since reset lands in home handoff register m mod 2.
  logic [31:0]  open_words   [8][$];
  int           packet_count [8];
  logic [1:0]   expect_valid [8];
  logic [127:0] expect_data  [8][2];

  int errors        = 0;
  int packets       = 0;
  int padded        = 0;
  int eleven_cycles = 0;
  int double_cycles = 0;

  task automatic model_reset();
    for (int d = 0; d < 8; d++) begin
      open_words[d].delete();
      packet_count[d] = 0;
      expect_valid[d] = 2'b00;
    end
  endtask

  task automatic model_step();
    int occupancy;
    int hits;
    for (int d = 0; d < 8; d++)
      expect_valid[d] = 2'b00;
    if (reset) begin
      model_reset();
      return;
    end
    occupancy = open_words[0].size();
    hits = 0;
    for (int l = 0; l < 8; l++) begin
      if (bc_valid[l]) begin
        open_words[bc_dest[3*l +: 3]].push_back({bc_index[9*l +: 9], bc_value[23*l +: 23]});
        if (bc_dest[3*l +: 3] == 3'd0)
          hits++;
      end
    end
    if (occupancy + hits == 11)
      eleven_cycles++;
    for (int d = 0; d < 8; d++) begin
      if (pad && open_words[d].size() % 4 != 0) begin
        while (open_words[d].size() % 4 != 0)
          open_words[d].push_back(32'd0);
        padded++;
      end
      while (open_words[d].size() >= 4) begin
        int half;
        logic [127:0] packet;
        for (int s = 0; s < 4; s++)
          packet[32*s +: 32] = open_words[d].pop_front();
        half = (d == 0) ? packet_count[d] % 2 : 0;
        if (expect_valid[d][half]) begin
          $display("BENCH FAIL model: destination %0d completes a third packet in one cycle", d);
          errors++;
        end
        expect_valid[d][half] = 1'b1;
        expect_data[d][half]  = packet;
        packet_count[d]++;
        packets++;
      end
      if (d == 0 && expect_valid[0] == 2'b11)
        double_cycles++;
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

  // A lane broadcast that the admission rule allows: any number of home
  // contributions and at most four to each neighbor.
  task automatic drive_lanes(input int mode);
    int load [8];
    for (int d = 0; d < 8; d++)
      load[d] = 0;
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
        default: begin
          valid = ($urandom % 2) == 0;
          dest  = 3'(l / 4);
        end
      endcase
      if (valid && dest != 3'd0 && load[dest] == 4)
        valid = 1'b0;
      if (valid)
        load[dest]++;
      bc_valid[l]         = valid;
      bc_dest[3*l +: 3]   = dest;
      bc_index[9*l +: 9]  = 9'($urandom);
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
      if (open_words[d].size() != 0) begin
        $display("BENCH FAIL destination %0d keeps %0d contributions after the last pad", d, open_words[d].size());
        errors++;
      end
    end

    $display("packets %0d, padded packets %0d, cycles with eleven home items %0d, cycles with two home packets %0d",
             packets, padded, eleven_cycles, double_cycles);
    if (eleven_cycles == 0 || padded == 0 || double_cycles == 0) begin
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
