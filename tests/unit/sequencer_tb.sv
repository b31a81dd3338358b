// ----------------------------------------------------------------------------
// sequencer_tb.sv : intake, sequencer, split and slices against a model
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sequencer_tb;

  logic clk   = 1'b0;
  logic reset = 1'b1;

  always #0.4715 clk = ~clk;

  // Every unit registers the reset once, so the units are in reset in the
  // cycle after each cycle in which the port is high. The model, the checks
  // and the stimulus follow the units.
  logic unit_reset = 1'b1;

  always @(posedge clk)
    unit_reset <= reset;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic         atom_valid = 1'b0;
  logic [95:0]  atom_data  = 96'd0;
  logic         atom_ready;
  logic [9:0]   queue_read_valid = 10'd0;
  logic         flush_request    = 1'b0;

  logic         beat_valid = 1'b0;
  logic [1:0]   beat_index = 2'd0;
  logic [23:0]  beat_qw    = 24'd0;
  logic [63:0]  beat_wyz   = 64'd0;

  logic         admit;
  logic         accept;
  logic [3:0]   port_floor_x;
  logic [3:0]   port_floor_y;
  logic [3:0]   port_floor_z;
  logic         port_drop;
  logic         port_box_end;
  logic [3:0]   floor_x;
  logic [3:0]   floor_y;
  logic [3:0]   floor_z;
  logic [15:0]  frac_x;
  logic [15:0]  frac_y;
  logic [15:0]  frac_z;
  logic [23:0]  charge;
  logic         spline_valid;
  logic         atom_accepted;
  logic         atom_dropped;
  logic         box_end_accepted;

  logic [7:0]   operand_enable;
  logic [7:0]   product_enable;
  logic [191:0] lane_qw;
  logic [127:0] lane_wyz;
  logic [183:0] lane_value;
  logic [1:0]   point_valid;
  logic [3:0]   point_dx;
  logic [3:0]   point_dz;
  logic [7:0]   point_floor_x;
  logic [7:0]   point_floor_y;
  logic [7:0]   point_floor_z;
  logic         pad;
  logic         latency_valid;
  logic [5:0]   latency;
  logic         busy;
  logic         pad_pending;

  logic [7:0]   bc_valid;
  logic [23:0]  bc_dest;
  logic [71:0]  bc_index;
  logic [183:0] bc_value;
  logic [63:0]  bc_hit;
  logic [575:0]  copy_index;
  logic [1471:0] copy_value;

  logic [1:0]   home_valid;
  logic [255:0] home_data;
  logic [7:1]   neighbor_valid;
  logic [127:0] neighbor_data [8];

  cmu_intake intake (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .atom_valid       (atom_valid),
    .atom_data        (atom_data),
    .atom_ready       (atom_ready),
    .admit            (admit),
    .accept           (accept),
    .port_floor_x     (port_floor_x),
    .port_floor_y     (port_floor_y),
    .port_floor_z     (port_floor_z),
    .port_drop        (port_drop),
    .port_box_end     (port_box_end),
    .floor_x          (floor_x),
    .floor_y          (floor_y),
    .floor_z          (floor_z),
    .frac_x           (frac_x),
    .frac_y           (frac_y),
    .frac_z           (frac_z),
    .charge           (charge),
    .spline_valid     (spline_valid),
    .atom_accepted    (atom_accepted),
    .atom_dropped     (atom_dropped),
    .box_end_accepted (box_end_accepted)
  );

  cmu_sequencer sequencer (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .port_floor_x     (port_floor_x),
    .port_floor_y     (port_floor_y),
    .port_floor_z     (port_floor_z),
    .port_drop        (port_drop),
    .port_box_end     (port_box_end),
    .accept           (accept),
    .admit            (admit),
    .floor_x          (floor_x),
    .floor_y          (floor_y),
    .floor_z          (floor_z),
    .beat_valid       (beat_valid),
    .beat_index       (beat_index),
    .beat_qw          (beat_qw),
    .beat_wyz         (beat_wyz),
    .operand_enable   (operand_enable),
    .product_enable   (product_enable),
    .lane_qw          (lane_qw),
    .lane_wyz         (lane_wyz),
    .point_valid      (point_valid),
    .point_dx         (point_dx),
    .point_dz         (point_dz),
    .point_floor_x    (point_floor_x),
    .point_floor_y    (point_floor_y),
    .point_floor_z    (point_floor_z),
    .pad              (pad),
    .queue_read_valid (queue_read_valid),
    .flush_request    (flush_request),
    .latency_valid    (latency_valid),
    .latency          (latency),
    .busy             (busy),
    .pad_pending      (pad_pending)
  );

  cmu_split split (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .point_valid   (point_valid),
    .point_dx      (point_dx),
    .point_dz      (point_dz),
    .point_floor_x (point_floor_x),
    .point_floor_y (point_floor_y),
    .point_floor_z (point_floor_z),
    .lane_value    (lane_value),
    .bc_hit        (bc_hit),
    .bc_index      (copy_index),
    .bc_value      (copy_value)
  );

  // Broadcast valid, destination and word per lane, read back from the hits
  // and from the copy of the lane's destination
  always_comb begin
    bc_valid = '0;
    bc_dest  = '0;
    bc_index = '0;
    bc_value = '0;
    for (int l = 0; l < 8; l++)
      for (int d = 0; d < 8; d++)
        if (bc_hit[8*d + l]) begin
          bc_valid[l]          = 1'b1;
          bc_dest[3*l +: 3]    = bc_dest[3*l +: 3] | 3'(d);
          bc_index[9*l +: 9]   = bc_index[9*l +: 9] | copy_index[72*d + 9*l +: 9];
          bc_value[23*l +: 23] = bc_value[23*l +: 23] | copy_value[184*d + 23*l +: 23];
        end
  end

  cmu_rf_slice #(.DEST(3'd0)) home (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .bc_hit        (bc_hit[7:0]),
    .bc_index      (copy_index[71:0]),
    .bc_value      (copy_value[183:0]),
    .pad           (pad),
    .handoff_valid (home_valid),
    .handoff_data  (home_data)
  );

  for (genvar d = 1; d < 8; d++) begin : g_neighbor
    cmu_rf_slice #(.DEST(3'(d))) slice (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (1'b0),
      .bc_hit        (bc_hit[8*d +: 8]),
      .bc_index      (copy_index[72*d +: 72]),
      .bc_value      (copy_value[184*d +: 184]),
      .pad           (pad),
      .handoff_valid (neighbor_valid[d]),
      .handoff_data  (neighbor_data[d])
    );
  end

  // --------------------------------------------------------------------------
  // Tagged lane model
  // --------------------------------------------------------------------------

  // Operands carry the atom number and the point offsets, and a lane returns
  // them as its value, so that every contribution names its own point.
  function automatic logic [23:0] tag_qw (input int id, input int i);
    return {12'(id), 10'd0, 2'(i)};
  endfunction

  function automatic logic [15:0] tag_wyz (input int id, input int j, input int k);
    return {5'(id), 7'd0, 2'(j), 2'(k)};
  endfunction

  function automatic logic [22:0] tag_value (input int id, input int i, input int j, input int k);
    return {12'(id), 2'(i), 2'(j), 2'(k), 5'(id)};
  endfunction

  logic [39:0] operand [8];
  logic [39:0] product [8];

  for (genvar l = 0; l < 8; l++) begin : g_lane
    always @(posedge clk) begin
      if (operand_enable[l])
        operand[l] <= {lane_qw[24*l +: 24], lane_wyz[16*l +: 16]};
      if (product_enable[l])
        product[l] <= operand[l];
    end

    assign lane_value[23*l +: 23] = {product[l][39:28], product[l][17:16], product[l][3:2], product[l][1:0], product[l][15:11]};
  end

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------

  typedef struct {
    int          id;
    int          accepted;
    int          group;
    int          fx;
    int          fy;
    int          fz;
    bit          kept;
    bit          box_end;
    logic [95:0] data;
    int          first_write;
    int          last_write;
    int          bound [8];
  } atom_t;

  atom_t flight [$];
  atom_t last_atom;
  bit    have_last;

  int cycle = 0;
  int errors = 0;
  int accepted_count = 0;
  int dropped_count = 0;
  int latency_events = 0;
  int pad_events = 0;
  int held_cycles = 0;
  int conflict_waits = 0;
  int crowded_cycles = 0;
  int room_waits = 0;
  int worst_latency = 0;
  int ready_resets = 0;

  int ref_age;
  int ref_group;
  bit ref_pending;
  bit ref_ready;
  bit ref_pad;
  bit ref_busy;
  bit ref_held;
  bit ref_settled;
  bit ref_profiled;
  int ref_committed [8];
  int ref_excess    [8];
  int ref_used      [8];
  int ref_candidate [8];
  int next_id;

  function automatic int dest_of (input int fx, input int fy, input int fz, input int i, input int j, input int k);
    return ((fz + k) >= 8 ? 4 : 0) + ((fy + j) >= 8 ? 2 : 0) + ((fx + i) >= 8 ? 1 : 0);
  endfunction

  function automatic int demand (input atom_t a, input int t, input int d);
    int n;
    n = 0;
    for (int j = 0; j < 4; j++)
      if (dest_of(a.fx, a.fy, a.fz, t / 4, j, t % 4) == d)
        n++;
    return n;
  endfunction

  function automatic int total (input atom_t a, input int d);
    int n;
    n = 0;
    for (int t = 0; t < 16; t++)
      n += demand(a, t, d);
    return n;
  endfunction

  function automatic atom_t decode (input logic [95:0] data);
    atom_t a;
    a.fx      = int'(data[19:16]);
    a.fy      = int'(data[39:36]);
    a.fz      = int'(data[59:56]);
    a.kept    = a.fx < 13 && a.fy < 13 && a.fz < 13;
    a.box_end = data[85];
    a.data    = data;
    return a;
  endfunction

  task automatic reference_reset();
    flight.delete();
    have_last   = 1'b0;
    ref_age     = 1000;
    ref_group   = 1;
    ref_pending = 1'b0;
    ref_ready   = 1'b0;
    ref_pad     = 1'b0;
    ref_busy    = 1'b0;
    ref_held    = 1'b0;
    ref_settled = 1'b0;
    ref_profiled = 1'b0;
    for (int d = 0; d < 8; d++) begin
      ref_committed[d] = 0;
      ref_excess[d]    = 0;
      ref_used[d]      = 0;
      ref_candidate[d] = 0;
    end
  endtask

  // Contributions of an atom in traversal cycle t, none for a dropped atom
  function automatic int writes (input atom_t a, input bit valid, input int t, input int d);
    if (!valid || !a.kept || t > 15)
      return 0;
    return demand(a, t, d);
  endfunction

  // Bound on a neighbor slice's excess (stored count above three) over the
  // first eight traversal cycles of the candidate, which are the cycles
  // that can overlap the last atom. A cycle where both atoms write adds the
  // two counts less four, a cycle where neither writes empties the slice,
  // and a cycle with one writer keeps the bound.
  function automatic bit excess_fits (input atom_t candidate, input int shift, input int d, input int excess, output int level);
    bit fits;
    fits  = 1'b1;
    level = excess;
    for (int t = 0; t < 8; t++) begin
      int now_new;
      int now_old;
      now_new = writes(candidate, 1'b1, t, d);
      now_old = writes(last_atom, have_last, t + shift, d);
      if (now_new > 0 && now_old > 0) begin
        if (now_new + now_old > 4)
          level += now_new + now_old - 4;
        if (level > 4)
          fits = 1'b0;
      end else if (now_new == 0 && now_old == 0) begin
        level = 0;
      end
    end
    if (level > 4)
      level = 4;
    return fits;
  endfunction

  // Admission as the specification states it, by enumeration of the points
  function automatic bit reference_admit (input atom_t candidate, output bit clash, output bit full);
    clash = 1'b0;
    full  = 1'b0;
    for (int d = 1; d < 8; d++) begin
      int level;
      if (!excess_fits(candidate, ref_age + 2, d, ref_excess[d], level))
        clash = 1'b1;
      ref_candidate[d] = level;
      ref_used[d]      = ref_excess[d];
    end
    if (candidate.kept) begin
      for (int d = 0; d < 8; d++)
        if (ref_committed[d] + total(candidate, d) + 3 > ((d == 0) ? 4 * 511 : 4 * 256))
          full = 1'b1;
    end
    return ref_age >= 6 && !ref_pending && !flush_request && !clash && !full;
  endfunction

  // --------------------------------------------------------------------------
  // Queue model
  // --------------------------------------------------------------------------

  logic [31:0]  open_words   [8][$];
  logic [127:0] waiting      [8][$];
  int           packet_count [8];
  logic [1:0]   expect_valid [8];
  logic [127:0] expect_data  [8][2];
  int           queue_level  [10];
  int           home_turn;
  int           packets = 0;
  int           most_home = 0;
  int           most_neighbor = 0;
  int           most_stored = 0;
  int           waiting_cycles = 0;

  function automatic int queue_of (input int d);
    case (d)
      1:       return 3;
      2:       return 4;
      4:       return 5;
      3:       return 6;
      5:       return 7;
      6:       return 8;
      default: return 9;
    endcase
  endfunction

  task automatic queue_reset();
    for (int d = 0; d < 8; d++) begin
      open_words[d].delete();
      waiting[d].delete();
      packet_count[d] = 0;
      expect_valid[d] = 2'b00;
    end
    for (int q = 0; q < 10; q++)
      queue_level[q] = 0;
    home_turn = 0;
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
      if (got_valid !== expect_valid[d] && cycle > 0) begin
        if (errors < 20)
          $display("BENCH FAIL cycle %0d destination %0d handoff valid %b, expected %b", cycle, d, got_valid, expect_valid[d]);
        errors++;
      end
      for (int h = 0; h < 2; h++) begin
        if (expect_valid[d][h] && got_valid[h] === 1'b1 && got_data[h] !== expect_data[d][h] && cycle > 0) begin
          if (errors < 20)
            $display("BENCH FAIL cycle %0d destination %0d packet %0d data %h, expected %h", cycle, d, h, got_data[h], expect_data[d][h]);
          errors++;
        end
        if (expect_valid[d][h]) begin
          int q;
          if (d == 0) begin
            q = home_turn;
            home_turn = (home_turn + 1) % 3;
          end else begin
            q = queue_of(d);
          end
          queue_level[q]++;
        end
      end
    end
    if (queue_level[0] + queue_level[1] + queue_level[2] > most_home)
      most_home = queue_level[0] + queue_level[1] + queue_level[2];
    for (int q = 3; q < 10; q++)
      if (queue_level[q] > most_neighbor)
        most_neighbor = queue_level[q];
    if (queue_level[0] + queue_level[1] + queue_level[2] > 511 || most_neighbor > 256) begin
      if (errors < 20)
        $display("BENCH FAIL cycle %0d queue over capacity", cycle);
      errors++;
    end
  endtask

  task automatic queue_step(input logic [7:0] valid, input logic [23:0] dest, input logic [71:0] index,
                            input logic [183:0] value, input bit pad_now);
    for (int d = 0; d < 8; d++)
      expect_valid[d] = 2'b00;

    // A neighbor hands off one packet a cycle, a waiting one first
    for (int d = 1; d < 8; d++) begin
      if (waiting[d].size() > 0) begin
        expect_valid[d][0] = 1'b1;
        expect_data[d][0]  = waiting[d].pop_front();
        waiting_cycles++;
      end
    end

    for (int l = 0; l < 8; l++)
      if (valid[l])
        open_words[dest[3*l +: 3]].push_back({index[9*l +: 9], value[23*l +: 23]});
    for (int d = 0; d < 8; d++) begin
      if (pad_now)
        while (open_words[d].size() % 4 != 0)
          open_words[d].push_back(32'd0);
      while (open_words[d].size() >= 4) begin
        logic [127:0] packet;
        for (int s = 0; s < 4; s++)
          packet[32*s +: 32] = open_words[d].pop_front();
        packet_count[d]++;
        packets++;
        if (d == 0) begin
          expect_valid[d][(packet_count[d] - 1) % 2] = 1'b1;
          expect_data[d][(packet_count[d] - 1) % 2]  = packet;
        end else if (!expect_valid[d][0]) begin
          expect_valid[d][0] = 1'b1;
          expect_data[d][0]  = packet;
        end else begin
          waiting[d].push_back(packet);
        end
      end

      // Eight slots, at most one packet waiting
      if (d != 0) begin
        int stored;
        stored = 4 * waiting[d].size() + open_words[d].size();
        if (stored > most_stored)
          most_stored = stored;
        check(waiting[d].size() <= 1 && stored <= 7,
              $sformatf("destination %0d slice stores %0d contributions with %0d packets waiting", d, stored, waiting[d].size()));
      end
    end
  endtask

  // Stored count of a neighbor slice above one partial packet
  function automatic int slice_excess (input int d);
    int stored;
    stored = 4 * waiting[d].size() + open_words[d].size();
    return (stored > 3) ? stored - 3 : 0;
  endfunction

  // --------------------------------------------------------------------------
  // Monitor, in the middle of every cycle
  // --------------------------------------------------------------------------

  bit   accepted_now;
  int   accept_log [$];
  bit   owed;
  int   owed_upto;
  bit   reads_on = 1'b1;
  int   read_percent = 60;
  int   beat_id [int];

  // The units load their reset registers at the first edge and are cleared
  // from the second, so the outputs of cycle 0 are not judged.
  task automatic check (input bit condition, input string text);
    if (!condition && cycle > 0) begin
      if (errors < 20)
        $display("BENCH FAIL cycle %0d %s", cycle, text);
      errors++;
    end
  endtask

  always @(negedge clk) begin
    logic [7:0]   want_valid;
    logic [23:0]  want_dest;
    logic [71:0]  want_index;
    logic [183:0] want_value;
    logic [7:0]   want_enable;
    logic [7:0]   want_product;
    logic         want_accepted;
    int           neighbor_load [8];
    bit           clash;
    bit           full;
    bit           admit_now;
    atom_t        candidate;

    // Port and status outputs
    check(atom_ready === (ref_ready & ~unit_reset), $sformatf("atom_ready %b, expected %b", atom_ready,
                                                             ref_ready & ~unit_reset));
    check(pad === ref_pad, $sformatf("pad %b, expected %b", pad, ref_pad));
    check(pad_pending === ref_pending, $sformatf("pad_pending %b, expected %b", pad_pending, ref_pending));
    check(busy === ref_busy, $sformatf("busy %b, expected %b", busy, ref_busy));
    if (unit_reset) begin
      check(atom_ready === 1'b0, "atom_ready high in a reset cycle");
      if (ref_ready)
        ready_resets++;
    end

    // Stage outputs of the atoms in flight
    want_valid  = 8'd0;
    want_enable = 8'd0;
    want_product = 8'd0;
    want_dest   = 24'd0;
    want_index  = 72'd0;
    want_value  = 184'd0;
    want_accepted = 1'b0;
    for (int a = 0; a < flight.size(); a++) begin
      int n;
      n = cycle - flight[a].accepted - 1;
      if (n == 0) begin
        want_accepted = 1'b1;
        check(atom_dropped === !flight[a].kept, "atom_dropped wrong");
        check(box_end_accepted === flight[a].box_end, "box_end_accepted wrong");
        check(spline_valid === flight[a].kept, "spline_valid wrong");
        check({charge, frac_z, frac_y, frac_x} === {flight[a].data[83:60], flight[a].data[55:40], flight[a].data[35:20], flight[a].data[15:0]},
              "intake register differs from the accepted atom");
        if (flight[a].kept)
          beat_id[cycle] = flight[a].id;
      end
      if (flight[a].kept && n >= 4 && n <= 19) begin
        int t;
        t = n - 4;
        for (int j = 0; j < 4; j++) begin
          int l;
          l = 4 * flight[a].group + j;
          want_enable[l] = 1'b1;
          check(lane_qw[24*l +: 24] === tag_qw(flight[a].id, t / 4), $sformatf("lane %0d qw %h for atom %0d step %0d", l, lane_qw[24*l +: 24], flight[a].id, t));
          check(lane_wyz[16*l +: 16] === tag_wyz(flight[a].id, j, t % 4), $sformatf("lane %0d wyz %h for atom %0d step %0d", l, lane_wyz[16*l +: 16], flight[a].id, t));
        end
      end
      if (flight[a].kept && n >= 5 && n <= 20)
        for (int j = 0; j < 4; j++)
          want_product[4 * flight[a].group + j] = 1'b1;
      if (flight[a].kept && n >= 7 && n <= 22) begin
        int t;
        t = n - 7;
        for (int j = 0; j < 4; j++) begin
          int l;
          int gx;
          int gy;
          int gz;
          l = 4 * flight[a].group + j;
          gx = flight[a].fx + t / 4;
          gy = flight[a].fy + j;
          gz = flight[a].fz + t % 4;
          want_valid[l]          = 1'b1;
          want_dest[3*l +: 3]    = 3'(dest_of(flight[a].fx, flight[a].fy, flight[a].fz, t / 4, j, t % 4));
          want_index[9*l +: 9]   = 9'((gx % 8) + 8 * (gy % 8) + 64 * (gz % 8));
          want_value[23*l +: 23] = tag_value(flight[a].id, t / 4, j, t % 4);
        end
        if (flight[a].first_write < 0)
          flight[a].first_write = cycle + 1;
        flight[a].last_write = cycle + 1;
      end
      if (flight[a].kept && n == 23) begin
        check(latency_valid === 1'b1 && latency === 6'd23, $sformatf("latency %b %0d for atom %0d", latency_valid, latency, flight[a].id));
        latency_events++;
        if (flight[a].last_write - flight[a].accepted - 1 > worst_latency)
          worst_latency = flight[a].last_write - flight[a].accepted - 1;
      end
    end
    check(atom_accepted === want_accepted, $sformatf("atom_accepted %b, expected %b", atom_accepted, want_accepted));
    check(operand_enable === want_enable, $sformatf("operand_enable %b, expected %b", operand_enable, want_enable));
    check(product_enable === want_product, $sformatf("product_enable %b, expected %b", product_enable, want_product));
    check(bc_valid === want_valid, $sformatf("broadcast valid %b, expected %b", bc_valid, want_valid));
    for (int l = 0; l < 8; l++) begin
      if (want_valid[l]) begin
        check(bc_dest[3*l +: 3] === want_dest[3*l +: 3], $sformatf("lane %0d destination %0d, expected %0d", l, bc_dest[3*l +: 3], want_dest[3*l +: 3]));
        check(bc_index[9*l +: 9] === want_index[9*l +: 9], $sformatf("lane %0d index %0d, expected %0d", l, bc_index[9*l +: 9], want_index[9*l +: 9]));
        check(bc_value[23*l +: 23] === want_value[23*l +: 23], $sformatf("lane %0d value %h, expected %h", l, bc_value[23*l +: 23], want_value[23*l +: 23]));
      end
    end
    if (latency_valid === 1'b1) begin
      bit known;
      known = 1'b0;
      for (int a = 0; a < flight.size(); a++)
        if (flight[a].kept && cycle - flight[a].accepted - 1 == 23)
          known = 1'b1;
      check(known, "latency event without an atom");
    end

    // Neighbor demand in the write cycle
    for (int d = 0; d < 8; d++)
      neighbor_load[d] = 0;
    for (int l = 0; l < 8; l++)
      if (bc_valid[l] === 1'b1)
        neighbor_load[bc_dest[3*l +: 3]]++;
    for (int d = 1; d < 8; d++)
      if (neighbor_load[d] > 4)
        crowded_cycles++;

    // The bound used at acceptance holds as the atom's first write arrives
    for (int a = 0; a < flight.size(); a++)
      if (cycle - flight[a].accepted == 8)
        for (int d = 1; d < 8; d++)
          check(slice_excess(d) <= flight[a].bound[d],
                $sformatf("destination %0d excess %0d above the bound %0d of atom %0d", d, slice_excess(d), flight[a].bound[d], flight[a].id));

    // Pad order: every atom that the pad covers has written, no later one has
    if (pad === 1'b1) begin
      pad_events++;
      check(owed, "pad without a flush or box end");
      for (int a = 0; a < flight.size(); a++) begin
        if (flight[a].accepted <= owed_upto)
          check(!flight[a].kept || flight[a].last_write >= 0 && flight[a].last_write <= cycle,
                $sformatf("pad before the last write of atom %0d", flight[a].id));
        else
          check(flight[a].first_write < 0 || flight[a].first_write > cycle + 2,
                $sformatf("atom %0d writes before the pad", flight[a].id));
      end
      owed = 1'b0;
    end

    // Packets
    check_handoff();
    if (unit_reset) begin
      queue_reset();
    end else begin
      queue_step(bc_valid, bc_dest, bc_index, bc_value, pad === 1'b1);
      for (int q = 0; q < 10; q++)
        if (queue_read_valid[q])
          queue_level[q]--;
    end

    // Reference step to the next edge
    accepted_now = atom_valid & atom_ready;
    if (unit_reset) begin
      reference_reset();
      owed = 1'b0;
    end else begin
      int used [8];
      int taken [8];
      used      = ref_used;
      taken     = ref_candidate;
      candidate = decode(atom_data);
      admit_now = reference_admit(candidate, clash, full);

      // Excess bound two edges ahead, drained by the last atom one packet a cycle
      for (int d = 1; d < 8; d++) begin
        if (accepted_now) begin
          ref_excess[d] = taken[d];
        end else if (ref_age + 2 >= 8) begin
          int drained;
          drained = ref_excess[d] + writes(last_atom, have_last, ref_age + 2, d) - 4;
          ref_excess[d] = (drained > 0) ? drained : 0;
        end
      end

      if (atom_valid && !accepted_now && ref_age >= 6 && !ref_pending && !flush_request) begin
        if (clash)
          conflict_waits++;
        if (full)
          room_waits++;
      end
      if (atom_valid && !accepted_now && !admit_now)
        held_cycles++;

      if (flush_request || accepted_now && candidate.box_end) begin
        owed      = 1'b1;
        owed_upto = cycle;
      end

      for (int d = 0; d < 8; d++) begin
        int reads;
        reads = 0;
        if (d == 0)
          reads = int'(queue_read_valid[0]) + int'(queue_read_valid[1]) + int'(queue_read_valid[2]);
        else
          reads = int'(queue_read_valid[queue_of(d)]);
        ref_committed[d] -= 4 * reads;
        if (accepted_now)
          ref_committed[d] += total(candidate, d);
        if (ref_pending && ref_age >= 22)
          ref_committed[d] = (ref_committed[d] + 3) / 4 * 4;
      end

      ref_pad     = ref_pending && ref_age >= 22;
      ref_pending = (ref_pending || flush_request) && !ref_pad || accepted_now && candidate.box_end;
      ref_busy    = accepted_now || ref_age <= 21;
      ref_ready    = ref_profiled && atom_valid && !accepted_now && admit_now;
      ref_profiled = ref_settled && atom_valid && !accepted_now;
      ref_settled  = ref_held && atom_valid && !accepted_now;
      ref_held    = atom_valid && !accepted_now;

      if (accepted_now) begin
        candidate.id          = next_id;
        candidate.accepted    = cycle;
        candidate.group       = 1 - ref_group;
        candidate.first_write = -1;
        candidate.last_write  = -1;
        candidate.bound       = used;
        accept_log.push_back(cycle);
        ref_group   = candidate.group;
        ref_age     = 0;
        last_atom   = candidate;
        have_last   = 1'b1;
        next_id++;
        accepted_count++;
        if (!candidate.kept)
          dropped_count++;
        flight.push_back(candidate);
      end else begin
        ref_age++;
      end
      while (flight.size() > 0 && cycle - flight[0].accepted > 40)
        void'(flight.pop_front());
    end
    cycle++;
  end

  // --------------------------------------------------------------------------
  // Spline beat model
  // --------------------------------------------------------------------------

  // Beat b of an atom is visible in cycle 4 + b after its acceptance edge.
  // The spline unit is cleared at an edge that ends a cycle of its reset.
  always @(posedge clk) begin
    int start;
    bit cleared;
    cleared = unit_reset;
    #0.05;
    beat_valid = 1'b0;
    for (int b = 0; b < 4; b++) begin
      start = cycle - 4 - b;
      if (!cleared && beat_id.exists(start)) begin
        beat_valid = 1'b1;
        beat_index = 2'(b);
        beat_qw    = tag_qw(beat_id[start], b);
        for (int j = 0; j < 4; j++)
          beat_wyz[16*j +: 16] = tag_wyz(beat_id[start], j, b);
      end
    end
    if (cleared)
      beat_id.delete();
  end

  // --------------------------------------------------------------------------
  // Atom source
  // --------------------------------------------------------------------------

  logic [95:0] source [$];
  int          gap_percent = 0;
  int          flush_percent = 0;

  function automatic logic [95:0] make_atom (input int x, input int y, input int z, input bit box_end);
    logic [95:0] data;
    data        = 96'd0;
    data[19:0]  = 20'(x);
    data[39:20] = 20'(y);
    data[59:40] = 20'(z);
    data[83:60] = 24'($urandom);
    data[85]    = box_end;
    return data;
  endfunction

  // Positions in units of 1/65536 of a mesh spacing
  function automatic int mesh (input real position);
    return int'(position * 65536.0);
  endfunction

  task automatic add_atom (input real x, input real y, input real z, input bit box_end);
    source.push_back(make_atom(mesh(x), mesh(y), mesh(z), box_end));
  endtask

  task automatic add_uniform (input int count, input int drop_percent, input int box_end_percent);
    for (int n = 0; n < count; n++) begin
      int x;
      int y;
      int z;
      x = $urandom % (8 << 16);
      y = $urandom % (8 << 16);
      z = $urandom % (8 << 16);
      if ($urandom % 100 < drop_percent)
        z = (13 << 16) + $urandom % (3 << 16);
      source.push_back(make_atom(x, y, z, $urandom % 100 < box_end_percent));
    end
  endtask

  // Drive after each edge
  always @(posedge clk) begin
    #0.1;
    if (accepted_now)
      void'(source.pop_front());
    if (atom_valid && !accepted_now) begin
      atom_valid = 1'b1;
    end else if (source.size() > 0 && $urandom % 100 >= gap_percent) begin
      atom_valid = 1'b1;
      atom_data  = source[0];
    end else begin
      atom_valid = 1'b0;
      atom_data  = 96'(~$urandom);
    end
    flush_request = !unit_reset && ($urandom % 1000 < flush_percent);
    queue_read_valid = 10'd0;
    if (reads_on && !unit_reset) begin
      int picks;
      picks = 0;
      for (int q = 0; q < 10; q++) begin
        int pick;
        pick = ($urandom % 10 + q) % 10;
        if (picks < 2 && queue_level[pick] > 0 && !queue_read_valid[pick] && $urandom % 100 < read_percent) begin
          queue_read_valid[pick] = 1'b1;
          picks++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------

  task automatic wait_idle ();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if (source.size() == 0 && !busy && !pad_pending && !atom_valid)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic close_and_wait ();
    wait_idle();
    @(posedge clk);
    #0.2;
    flush_request = 1'b1;
    @(posedge clk);
    wait_idle();
    for (int d = 0; d < 8; d++)
      check(open_words[d].size() == 0, $sformatf("destination %0d keeps %0d contributions", d, open_words[d].size()));
  endtask

  // --------------------------------------------------------------------------
  // Acceptance against the reference model's schedule
  // --------------------------------------------------------------------------

  // The model's atoms are driven with the source always valid, and every
  // acceptance edge, counted from the first, must equal the model's. The
  // cycles after the last acceptance are the model's own (tail).
  logic [95:0] schedule_atoms [8192];
  logic [31:0] schedule_edges [8192];

  task automatic run_schedule (input string prefix, input int count, input int tail);
    int first;
    int late;
    int early;
    int shown;
    int last;
    int model_last;
    real rtl_rate;
    real model_rate;
    $readmemh({prefix, ".atoms"}, schedule_atoms);
    $readmemh({prefix, ".accepts"}, schedule_edges);
    read_percent = 90;
    for (int n = 0; n < count; n++)
      source.push_back(schedule_atoms[n]);
    wait_idle();
    check(accept_log.size() == count, $sformatf("%0d of %0d atoms accepted", accept_log.size(), count));
    late  = 0;
    early = 0;
    shown = 0;
    first = accept_log[0];
    for (int n = 0; n < count && n < accept_log.size(); n++) begin
      int rtl_edge;
      rtl_edge = accept_log[n] - first;
      if (rtl_edge != int'(schedule_edges[n]) && shown < 5) begin
        $display("atom %0d accepted at edge %0d, the model at %0d", n, rtl_edge, schedule_edges[n]);
        shown++;
      end
      if (rtl_edge > int'(schedule_edges[n]))
        late++;
      if (rtl_edge < int'(schedule_edges[n]))
        early++;
    end
    last       = accept_log[accept_log.size() - 1] - first;
    model_last = schedule_edges[count - 1];
    rtl_rate   = 100.0 * 8 * count / real'(last + tail);
    model_rate = 100.0 * 8 * count / real'(model_last + tail);
    $display("schedule: %0d atoms, %0d accepted later and %0d earlier than the model", count, late, early);
    $display("throughput_pct rtl %0.2f model %0.2f", rtl_rate, model_rate);
    $display("most stored in a neighbor slice %0d, waiting packets %0d, cycles with more than four to a neighbor %0d",
             most_stored, waiting_cycles, crowded_cycles);
    check(late == 0, "atoms accepted later than the model");
    check(early == 0, "atoms accepted earlier than the model");
  endtask

  initial begin
    int seed;
    int mark;
    int stuck;
    string schedule;
    int schedule_count;
    int schedule_tail;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    reference_reset();
    queue_reset();
    next_id = 0;
    owed = 1'b0;

    repeat (5) @(posedge clk);
    #0.2;
    reset = 1'b0;
    repeat (3) @(posedge clk);

    if ($value$plusargs("schedule=%s", schedule)) begin
      if (!$value$plusargs("count=%d", schedule_count))
        schedule_count = 0;
      if (!$value$plusargs("tail=%d", schedule_tail))
        schedule_tail = 0;
      check(schedule_count > 0 && schedule_count <= 8192, "no atom count for the schedule");
      if (schedule_count > 0 && schedule_count <= 8192)
        run_schedule(schedule, schedule_count, schedule_tail);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors", errors);
      $finish;
    end

    // Three atoms at floor 7 in x, then in y, then in z
    mark = conflict_waits;
    add_atom(7.9, 0.1, 2.5, 1'b0);
    add_atom(7.5, 2.25, 3.0, 1'b0);
    add_atom(7.2, 1.0, 4.5, 1'b0);
    add_atom(0.1, 7.9, 2.5, 1'b0);
    add_atom(2.25, 7.5, 3.0, 1'b0);
    add_atom(1.0, 7.2, 4.5, 1'b0);
    add_atom(2.5, 0.1, 7.9, 1'b0);
    add_atom(3.0, 2.25, 7.5, 1'b0);
    add_atom(4.5, 1.0, 7.2, 1'b1);
    wait_idle();
    check(conflict_waits > mark, "the floor-7 atoms never waited for the neighbor rule");
    $display("floor-7 atoms: %0d cycles held by the neighbor rule", conflict_waits - mark);

    // Box end, at once followed by the next box, and a box end on a dropped atom
    add_atom(3.5, 3.5, 3.5, 1'b0);
    add_atom(6.5, 6.5, 6.5, 1'b1);
    add_atom(1.5, 6.5, 7.5, 1'b0);
    add_atom(7.5, 7.5, 7.5, 1'b0);
    add_atom(2.0, 2.0, 13.0, 1'b1);
    add_atom(5.5, 5.5, 5.5, 1'b0);
    add_atom(15.99, 15.99, 15.99, 1'b1);
    add_atom(12.99, 12.99, 12.99, 1'b1);
    wait_idle();

    // Flush in traffic
    flush_percent = 20;
    add_uniform(150, 2, 1);
    wait_idle();
    flush_percent = 0;
    close_and_wait();

    // Full queue with no reads, then reads again
    reads_on = 1'b0;
    mark = accepted_count;
    for (int n = 0; n < 40; n++)
      add_atom(7.5, 1.5, 1.5, 1'b0);
    stuck = 0;
    while (stuck < 300) begin
      int count;
      count = accepted_count;
      @(posedge clk);
      if (accepted_count == count)
        stuck++;
      else
        stuck = 0;
    end
    $display("full queue: %0d atoms accepted before the x queue filled, %0d left waiting", accepted_count - mark, source.size());
    check(source.size() > 0, "the x queue never filled");
    check(most_neighbor <= 256, "the x queue overflowed");
    reads_on = 1'b1;
    wait_idle();
    close_and_wait();

    // Reset in a cycle where ready is high, then an atom at once after it.
    // The port rises in the ready cycle, so that the units' first reset
    // cycle is the next one.
    add_uniform(12, 0, 0);
    for (int n = 0; n < 3; n++) begin
      @(negedge clk);
      #0.05;
      while (!ref_ready) begin
        @(negedge clk);
        #0.05;
      end
      reset = 1'b1;
      repeat (4) @(posedge clk);
      #0.2;
      reset = 1'b0;
    end
    wait_idle();
    close_and_wait();

    // Random traffic with gaps, drops, box ends, flushes and a reset
    gap_percent = 20;
    flush_percent = 3;
    read_percent = 45;
    add_uniform(400, 3, 2);
    repeat (1500) @(posedge clk);
    #0.2;
    reset = 1'b1;
    repeat (4) @(posedge clk);
    #0.2;
    reset = 1'b0;
    wait_idle();
    gap_percent = 0;
    flush_percent = 0;
    read_percent = 90;
    add_uniform(300, 0, 0);
    close_and_wait();

    $display("atoms %0d, dropped %0d, latency events %0d, worst latency %0d, pads %0d, packets %0d",
             accepted_count, dropped_count, latency_events, worst_latency, pad_events, packets);
    $display("held cycles %0d, neighbor rule %0d, queue room %0d, fullest home %0d, fullest neighbor %0d",
             held_cycles, conflict_waits, room_waits, most_home, most_neighbor);
    $display("most stored in a neighbor slice %0d, waiting packets %0d, cycles with more than four to a neighbor %0d",
             most_stored, waiting_cycles, crowded_cycles);
    check(waiting_cycles > 0, "no neighbor packet waited");
    check(crowded_cycles > 0, "no cycle sent more than four contributions to a neighbor");
    check(worst_latency == 23, "worst latency is not 23");
    check(room_waits > 0, "queue room never held an atom");
    check(ready_resets >= 3, "no reset met a cycle with ready high");
    $display("resets in a cycle with ready high %0d", ready_resets);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #60000;
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
