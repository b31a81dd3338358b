// ----------------------------------------------------------------------------
// spline_tb.sv : spline weights and beat products testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module spline_tb;

  logic        clk;
  logic        reset;
  logic        scan_en;
  logic        atom_valid;
  logic [15:0] x_frac;
  logic [15:0] y_frac;
  logic [15:0] z_frac;
  logic [23:0] charge;
  logic        beat_valid;
  logic [1:0]  beat_index;
  logic [23:0] beat_qw;
  logic [63:0] beat_wyz;

  cmu_spline dut (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .atom_valid (atom_valid),
    .x_frac     (x_frac),
    .y_frac     (y_frac),
    .z_frac     (z_frac),
    .charge     (charge),
    .beat_valid (beat_valid),
    .beat_index (beat_index),
    .beat_qw    (beat_qw),
    .beat_wyz   (beat_wyz)
  );

  // --------------------------------------------------------------------------
  // Clock and watchdog
  // --------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever begin
      #0.472 clk = 1'b1;
      #0.471 clk = 1'b0;
    end
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------

  // Exact weight: floor((N + 3 * 2^32) / (6 * 2^32)), N = 6 * 2^48 * w(f)
  function automatic longint weight(input int offset, input longint fraction);
    longint numerator;
    case (offset)
      0:       numerator = (65536 - fraction) * (65536 - fraction) * (65536 - fraction);
      1:       numerator = 3 * fraction * fraction * fraction - 6 * 65536 * fraction * fraction + 4 * (64'sd1 <<< 48);
      2:       numerator = -3 * fraction * fraction * fraction + 3 * 65536 * fraction * fraction
                         + 3 * (64'sd1 <<< 32) * fraction + (64'sd1 <<< 48);
      default: numerator = fraction * fraction * fraction;
    endcase
    return (numerator + 3 * (64'sd1 <<< 32)) / (6 * (64'sd1 <<< 32));
  endfunction

  function automatic longint round_even(input longint product);
    longint quotient;
    longint remainder;
    quotient  = product >>> 16;
    remainder = product - (quotient <<< 16);
    if (remainder > 32768 || (remainder == 32768 && quotient[0])) begin
      quotient = quotient + 1;
    end
    return quotient;
  endfunction

  // Value of radix-4 Booth digits
  function automatic longint digits_value(input logic [8:0] negate, input logic [8:0] single, input logic [8:0] double);
    longint total;
    longint digit;
    total = 0;
    for (int i = 8; i >= 0; i--) begin
      digit = single[i] ? 1 : (double[i] ? 2 : 0);
      total = 4 * total + (negate[i] ? -digit : digit);
    end
    return total;
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  // Expected beats are kept by the cycle in which they must be visible.
  // Cycle n is the interval after rising edge n.
  logic [23:0] expected_qw  [longint];
  logic [63:0] expected_wyz [longint];
  logic [1:0]  expected_index [longint];
  longint      weight_check [longint];
  longint      weight_table [longint][3][4];

  longint      judged_cycle;
  longint      cycle;
  int          beats;
  int          expected_beats;
  int          qw_ties;
  int          wyz_ties;
  logic        reset_last;
  logic        unit_reset = 1'b1;
  int          weight_checks;
  int          errors;
  logic        seen_beat;
  logic [23:0] last_qw;
  logic [63:0] last_wyz;
  longint      held_weight [3][4];

  task automatic report(input string message);
    errors = errors + 1;
    if (errors <= 10) begin
      $display("cycle %0d: %s", judged_cycle, message);
    end
  endtask

  // The unit registers its reset once, so it is in reset in the cycle after
  // each cycle in which the port is high.
  always @(posedge clk)
    unit_reset <= reset;

  // The checker samples at the falling edge, and the stimulus changes just
  // after the rising edge, to keep clear of the gated clocks. Both count
  // cycles on their own.
  always @(negedge clk) begin
    if (expected_qw.exists(judged_cycle)) begin
      beats = beats + 1;
      if (beat_valid !== 1'b1) begin
        report("beat missing");
      end else if (beat_index !== expected_index[judged_cycle]) begin
        report($sformatf("beat index %0d, expected %0d", beat_index, expected_index[judged_cycle]));
      end else if (beat_qw !== expected_qw[judged_cycle]) begin
        report($sformatf("beat %0d qw %h, expected %h", beat_index, beat_qw, expected_qw[judged_cycle]));
      end else if (beat_wyz !== expected_wyz[judged_cycle]) begin
        report($sformatf("beat %0d wyz %h, expected %h", beat_index, beat_wyz, expected_wyz[judged_cycle]));
      end
      expected_qw.delete(judged_cycle);
      expected_wyz.delete(judged_cycle);
      expected_index.delete(judged_cycle);
    end else if (beat_valid !== 1'b0) begin
      report("unexpected beat");
    end else if (seen_beat && !reset_last && (beat_qw !== last_qw || beat_wyz !== last_wyz)) begin
      report("beat outputs changed without a beat");
    end

    // Weights are held in the weight registers in the cycle before beat 0,
    // entry 0 of x and z as Booth digits.
    if (weight_check.exists(judged_cycle)) begin
      held_weight[0][0] = digits_value(dut.x_negate_q, dut.x_single_q, dut.x_double_q);
      held_weight[2][0] = digits_value(dut.z_negate_q, dut.z_single_q, dut.z_double_q);
      held_weight[1][0] = longint'(dut.weight_y_q[0]);
      for (int k = 1; k < 4; k++) begin
        held_weight[0][k] = longint'(dut.weight_x_q[k]);
        held_weight[1][k] = longint'(dut.weight_y_q[k]);
        held_weight[2][k] = longint'(dut.weight_z_q[k]);
      end
      for (int k = 0; k < 4; k++) begin
        weight_checks = weight_checks + 1;
        if (held_weight[0][k] != weight_table[judged_cycle][0][k]
            || held_weight[1][k] != weight_table[judged_cycle][1][k]
            || held_weight[2][k] != weight_table[judged_cycle][2][k]) begin
          report($sformatf("weight %0d: x %0d y %0d z %0d, expected %0d %0d %0d", k,
                           held_weight[0][k], held_weight[1][k], held_weight[2][k],
                           weight_table[judged_cycle][0][k], weight_table[judged_cycle][1][k],
                           weight_table[judged_cycle][2][k]));
        end
      end
      weight_check.delete(judged_cycle);
      weight_table.delete(judged_cycle);
    end

    if (beat_valid === 1'b1) begin
      seen_beat = 1'b1;
    end
    last_qw      = beat_qw;
    last_wyz     = beat_wyz;
    reset_last   = unit_reset;
    judged_cycle = judged_cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // The strobe is driven in the current cycle, which is the cycle after the
  // acceptance edge E0. Beat b is visible in the cycle after edge E(4 + b).
  task automatic send(input logic [15:0] x, input logic [15:0] y, input logic [15:0] z, input logic [23:0] q);
    longint wx [4];
    longint wy [4];
    longint wz [4];
    longint strobe;
    logic [63:0] products;
    strobe = cycle;
    for (int k = 0; k < 4; k++) begin
      wx[k] = weight(k, longint'(x));
      wy[k] = weight(k, longint'(y));
      wz[k] = weight(k, longint'(z));
      weight_table[strobe + 3][0][k] = wx[k];
      weight_table[strobe + 3][1][k] = wy[k];
      weight_table[strobe + 3][2][k] = wz[k];
    end
    weight_check[strobe + 3] = 1;
    expected_beats = expected_beats + 4;
    for (int b = 0; b < 4; b++) begin
      for (int j = 0; j < 4; j++) begin
        products[16*j +: 16] = 16'(round_even(wy[j] * wz[b]));
        if (((wy[j] * wz[b]) & 65535) == 32768) begin
          wyz_ties = wyz_ties + 1;
        end
      end
      if (((longint'($signed(q)) * wx[b]) & 65535) == 32768) begin
        qw_ties = qw_ties + 1;
      end
      expected_qw[strobe + 4 + b]    = 24'(round_even(longint'($signed(q)) * wx[b]));
      expected_wyz[strobe + 4 + b]   = products;
      expected_index[strobe + 4 + b] = 2'(b);
    end
    atom_valid = 1'b1;
    x_frac     = x;
    y_frac     = y;
    z_frac     = z;
    charge     = q;
    @(posedge clk);
    #0.1;
    cycle = cycle + 1;
  endtask

  // Idle cycles scramble the fields, which the unit must not depend on.
  task automatic idle(input int cycles);
    repeat (cycles) begin
      atom_valid = 1'b0;
      x_frac     = 16'($urandom);
      y_frac     = 16'($urandom);
      z_frac     = 16'($urandom);
      charge     = 24'($urandom);
      @(posedge clk);
      #0.1;
      cycle = cycle + 1;
    end
  endtask

  task automatic forget_after(input longint first);
    longint keys [$];
    foreach (expected_qw[c]) begin
      if (c >= first) begin
        keys.push_back(c);
      end
    end
    expected_beats = expected_beats - keys.size();
    foreach (keys[i]) begin
      expected_qw.delete(keys[i]);
      expected_wyz.delete(keys[i]);
      expected_index.delete(keys[i]);
    end
    keys.delete();
    foreach (weight_check[c]) begin
      if (c >= first) begin
        keys.push_back(c);
      end
    end
    foreach (keys[i]) begin
      weight_check.delete(keys[i]);
      weight_table.delete(keys[i]);
    end
  endtask

  int          seed;
  logic [23:0] corner_charge [8];
  logic [15:0] corner_fraction [4];

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cycle          = 0;
    judged_cycle   = 1;
    expected_beats = 0;
    qw_ties        = 0;
    wyz_ties       = 0;
    reset_last     = 1'b1;
    beats          = 0;
    weight_checks  = 0;
    errors         = 0;
    seen_beat      = 1'b0;
    scan_en        = 1'b0;
    reset          = 1'b1;
    atom_valid     = 1'b0;
    x_frac         = '0;
    y_frac         = '0;
    z_frac         = '0;
    charge         = '0;
    idle(4);
    reset = 1'b0;
    idle(1);

    // Every fraction at the highest rate; a charge of 2^16 makes each qw
    // equal to its x weight.
    for (int f = 0; f < 65536; f++) begin
      send(16'(f), 16'(f * 40503 + 12345), 16'(f * 20011 + 777), 24'h010000);
      idle(7);
    end

    // Corner charges against corner fractions
    corner_charge   = '{24'h000000, 24'h000001, 24'hFFFFFF, 24'h800000, 24'h7FFFFF, 24'h010000, 24'hFF0000, 24'h000003};
    corner_fraction = '{16'h0000, 16'h0001, 16'h8000, 16'hFFFF};
    foreach (corner_charge[q]) begin
      foreach (corner_fraction[i]) begin
        foreach (corner_fraction[j]) begin
          foreach (corner_fraction[k]) begin
            send(corner_fraction[i], corner_fraction[j], corner_fraction[k], corner_charge[q]);
            idle(7);
          end
        end
      end
    end

    // Ties: odd multiples of 2^15 as charges, and y fractions whose weight 1
    // or 2 is exactly 2^15
    for (int i = 0; i < 2000; i++) begin
      send(16'($urandom), (i % 2) ? 16'd30551 : 16'd34984, 16'($urandom), {8'($urandom), 16'h8000});
      idle(7);
    end

    // Random atoms with random gaps
    for (int i = 0; i < 20000; i++) begin
      send(16'($urandom), 16'($urandom), 16'($urandom), 24'($urandom));
      idle(7 + $urandom % 5);
    end

    // Reset at every point of an atom's flight, then an atom in the first
    // cycle after reset. The unit's reset follows the port by a cycle.
    for (int point = 0; point < 10; point++) begin
      send(16'($urandom), 16'($urandom), 16'($urandom), 24'($urandom));
      idle(point);
      reset = 1'b1;
      forget_after(cycle + 2);
      idle(2);
      reset = 1'b0;
      idle(1);
      send(16'($urandom), 16'($urandom), 16'($urandom), 24'($urandom));
      idle(11);
    end

    idle(8);
    $display("spline: %0d of %0d beats, %0d weight checks, %0d qw ties, %0d wyz ties, %0d errors",
             beats, expected_beats, weight_checks, qw_ties, wyz_ties, errors);
    if (errors == 0 && beats == expected_beats && qw_ties > 0 && wyz_ties > 0 && expected_qw.num() == 0 && weight_check.num() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
