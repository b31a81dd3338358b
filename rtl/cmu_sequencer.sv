// ----------------------------------------------------------------------------
// cmu_sequencer.sv : atom admission, stencil order and lane operands
// ----------------------------------------------------------------------------

module cmu_sequencer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [3:0]   port_floor_x,
  input  logic [3:0]   port_floor_y,
  input  logic [3:0]   port_floor_z,
  input  logic         port_drop,
  input  logic         port_box_end,
  input  logic         accept,
  output logic         admit,

  input  logic [3:0]   floor_x,
  input  logic [3:0]   floor_y,
  input  logic [3:0]   floor_z,

  input  logic         beat_valid,
  input  logic [1:0]   beat_index,
  input  logic [23:0]  beat_qw,
  input  logic [63:0]  beat_wyz,

  output logic [7:0]   operand_enable,
  output logic [7:0]   product_enable,
  output logic [191:0] lane_qw,
  output logic [127:0] lane_wyz,

  output logic [1:0]   point_valid,
  output logic [3:0]   point_dx,
  output logic [3:0]   point_dz,
  output logic [7:0]   point_floor_x,
  output logic [7:0]   point_floor_y,
  output logic [7:0]   point_floor_z,
  output logic         pad,

  input  logic [9:0]   queue_read_valid,
  input  logic         flush_request,
  output logic         latency_valid,
  output logic [5:0]   latency,
  output logic         busy,
  output logic         pad_pending
);

  // --------------------------------------------------------------------------
  // Reset copy
  // --------------------------------------------------------------------------

  // Registered once here, so that the reset wire along the strip ends in a
  // flop. The unit uses only this copy.
  logic unit_reset;

  always_ff @(posedge clk) begin
    unit_reset <= reset;
  end

  // --------------------------------------------------------------------------
  // Stencil arithmetic
  // --------------------------------------------------------------------------

  // Offsets 0 to 3 from an integer position that stay below index 8
  function automatic logic [2:0] lower_points (input logic [3:0] base);
    if (base <= 4'd4)
      return 3'd4;
    else if (base >= 4'd8)
      return 3'd0;
    else
      return 3'(4'd8 - base);
  endfunction

  function automatic logic [6:0] contributions (
    input logic [2:0] lower_x,
    input logic [2:0] lower_y,
    input logic [2:0] lower_z,
    input logic [2:0] dest
  );
    logic [2:0] points_x;
    logic [2:0] points_y;
    logic [2:0] points_z;
    points_x = dest[0] ? 3'd4 - lower_x : lower_x;
    points_y = dest[1] ? 3'd4 - lower_y : lower_y;
    points_z = dest[2] ? 3'd4 - lower_z : lower_z;
    return 7'(points_x) * 7'(points_y) * 7'(points_z);
  endfunction

  // Excess added by a run of both-cycles, from its thermometer count and
  // the overlap per cycle, and the room that it leaves. Both are tables,
  // valid while the run is within the limit.
  function automatic logic [2:0] level_of (input logic [4:0] count, input logic [2:0] overlap);
    case (overlap)
      3'd0:    return 3'd0;
      3'd1:    return count[3] ? 3'd4 : count[2] ? 3'd3 : count[1] ? 3'd2 : count[0] ? 3'd1 : 3'd0;
      3'd2:    return count[1] ? 3'd4 : count[0] ? 3'd2 : 3'd0;
      3'd3:    return count[0] ? 3'd3 : 3'd0;
      default: return count[0] ? 3'd4 : 3'd0;
    endcase
  endfunction

  function automatic logic [2:0] room_of (input logic [4:0] count, input logic [2:0] overlap);
    case (overlap)
      3'd0:    return 3'd4;
      3'd1:    return count[3] ? 3'd0 : count[2] ? 3'd1 : count[1] ? 3'd2 : count[0] ? 3'd3 : 3'd4;
      3'd2:    return count[1] ? 3'd0 : count[0] ? 3'd2 : 3'd4;
      3'd3:    return count[0] ? 3'd1 : 3'd4;
      default: return count[0] ? 3'd0 : 3'd4;
    endcase
  endfunction

  function automatic logic over_limit (input logic [4:0] count, input logic [2:0] overlap);
    case (overlap)
      3'd0:    return 1'b0;
      3'd1:    return count[4];
      3'd2:    return count[2];
      default: return count[1];
    endcase
  endfunction

  // Queue of each neighbor destination
  function automatic int queue_of (input int dest);
    case (dest)
      1:       return 3;
      2:       return 4;
      4:       return 5;
      3:       return 6;
      5:       return 7;
      6:       return 8;
      default: return 9;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Acceptance history
  // --------------------------------------------------------------------------

  // Cycles since the last acceptance, held at 31 when nothing is in flight
  logic [4:0] age;
  logic       group;
  logic       taken;

  always_ff @(posedge clk) begin
    if (unit_reset)
      age <= 5'd31;
    else if (accept)
      age <= 5'd0;
    else if (age != 5'd31)
      age <= age + 5'd1;
  end

  // The accept strobe follows the port input delay, so state that nothing
  // reads within a cycle of an acceptance is updated one cycle late. The held
  // profile still describes the atom taken in that cycle, and the next
  // admission decision comes at least six cycles later.
  always_ff @(posedge clk) begin
    if (unit_reset)
      taken <= 1'b0;
    else
      taken <= accept;
  end

  always_ff @(posedge clk) begin
    if (unit_reset)
      group <= 1'b1;
    else if (taken)
      group <= ~group;
  end

  // --------------------------------------------------------------------------
  // Profile of the held atom
  // --------------------------------------------------------------------------

  // Registered every cycle from the port, first the counts of offsets below
  // index 8 and then the contributions per destination, so that neither step
  // follows the port input delay with a long path. At acceptance the second
  // step describes the atom taken, because an atom that is not taken stays
  // on the port.
  logic [2:0]      sample_lower_x;
  logic [2:0]      sample_lower_y;
  logic [2:0]      sample_lower_z;
  logic            sample_kept;
  logic [2:0]      held_lower_x;
  logic [2:0]      held_lower_y;
  logic [2:0]      held_lower_z;
  logic            held_kept;
  logic [7:0][6:0] held_count;

  always_ff @(posedge clk) begin
    sample_lower_x <= lower_points(port_floor_x);
    sample_lower_y <= lower_points(port_floor_y);
    sample_lower_z <= lower_points(port_floor_z);
    sample_kept    <= ~port_drop;
    held_lower_x   <= sample_lower_x;
    held_lower_y   <= sample_lower_y;
    held_lower_z   <= sample_lower_z;
    held_kept      <= sample_kept;
    for (int d = 0; d < 8; d++)
      held_count[d] <= sample_kept ? contributions(sample_lower_x, sample_lower_y, sample_lower_z, 3'(d)) : 7'd0;
  end

  // Offset i of a dimension is on the plus side when i reaches the count
  // below index 8
  logic [1:0] sample_cross_x;
  logic [3:0] sample_cross_z;
  logic [3:0] held_cross_x;
  logic [3:0] held_cross_z;
  logic [2:0] held_upper_y;

  always_comb begin
    for (int i = 0; i < 2; i++)
      sample_cross_x[i] = sample_lower_x <= 3'(i);
    for (int i = 0; i < 4; i++) begin
      sample_cross_z[i] = sample_lower_z <= 3'(i);
      held_cross_x[i]   = held_lower_x <= 3'(i);
      held_cross_z[i]   = held_lower_z <= 3'(i);
    end
    held_upper_y = 3'd4 - held_lower_y;
  end

  // Profile of the last atom accepted
  logic       last_kept;
  logic [1:0] last_cross_x;
  logic [3:0] last_cross_z;
  logic [2:0] last_upper_y;

  always_ff @(posedge clk) begin
    if (unit_reset)
      last_kept <= 1'b0;
    else if (taken)
      last_kept <= held_kept;
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      last_cross_x <= held_cross_x[3:2];
      last_cross_z <= held_cross_z;
      last_upper_y <= held_upper_y;
    end
  end

  // --------------------------------------------------------------------------
  // Neighbor slice excess
  // --------------------------------------------------------------------------

  // A neighbor slice holds one partial packet and may keep one completed
  // packet for a cycle. The excess of a slice is its stored count above
  // three. Admission keeps a bound on it through the first eight traversal
  // cycles of the waiting atom, which are the cycles that overlap the atom
  // in flight. Traversal cycle t of an atom accepted at shift s after the
  // last one meets cycle t + s of that atom.
  //
  // The decision for acceptance at edge n takes three registers. The window
  // stage at edge n-3 marks the cycles where both atoms or neither write,
  // the summary stage at edge n-2 reduces them to a bound on the excess
  // carried in, and ready at edge n-1 compares the bound with the excess.
  // Only the excess changes while an atom waits, and the shift moves on by
  // one each cycle, so every stage works for the shift of its own target
  // edge.
  logic [6:0] fit;

  for (genvar d = 1; d < 8; d++) begin : g_excess
    localparam bit PLUS_X = (d % 2) == 1;
    localparam bit PLUS_Y = ((d / 2) % 2) == 1;
    localparam bit PLUS_Z = d >= 4;

    // Contributions per traversal cycle when the x and z offsets match
    logic [2:0] new_rows;
    logic [2:0] old_rows;
    logic [3:0] rows_sum;

    assign new_rows = PLUS_Y ? 3'd4 - sample_lower_y : sample_lower_y;
    assign old_rows = PLUS_Y ? last_upper_y : 3'd4 - last_upper_y;
    assign rows_sum = {1'b0, new_rows} + {1'b0, old_rows};

    // Window stage, for the shift age + 4
    logic [7:0] next_both;
    logic [7:0] next_none;
    logic [2:0] next_overlap;

    always_comb begin
      next_overlap = (rows_sum > 4'd4) ? 3'(rows_sum - 4'd4) : 3'd0;
      for (int t = 0; t < 8; t++) begin
        logic [5:0] ahead;
        logic       new_write;
        logic       old_write;
        ahead        = {1'b0, age} + 6'(t) + 6'd4;
        new_write    = sample_kept & (new_rows != 3'd0) & (sample_cross_x[t / 4] == PLUS_X) & (sample_cross_z[t % 4] == PLUS_Z);
        old_write    = last_kept & (old_rows != 3'd0) & (ahead <= 6'd15) & (last_cross_x[ahead[2]] == PLUS_X) & (last_cross_z[ahead[1:0]] == PLUS_Z);
        next_both[t] = new_write & old_write;
        next_none[t] = ~new_write & ~old_write;
      end
    end

    logic [7:0] both;
    logic [7:0] none;
    logic [2:0] overlap;

    always_ff @(posedge clk) begin
      both    <= next_both;
      none    <= next_none;
      overlap <= next_overlap;
    end

    // Summary stage. A cycle where both atoms write adds the overlap, a
    // cycle where neither writes empties the slice, and a cycle with one
    // writer leaves the excess as it is. Both-cycles are counted per segment
    // between empty cycles in thermometer code, so that each cycle of the
    // window costs one gate level, and the overlap is applied at the end.
    logic [4:0] first;
    logic [4:0] later;
    logic [4:0] most;
    logic       next_emptied;

    always_comb begin
      first        = 5'd0;
      later        = 5'd0;
      most         = 5'd0;
      next_emptied = 1'b0;
      for (int t = 0; t < 8; t++) begin
        if (none[t]) begin
          next_emptied = 1'b1;
          later        = 5'd0;
        end else if (both[t] && !next_emptied) begin
          first = {first[3:0], 1'b1};
        end else if (both[t]) begin
          later = {later[3:0], 1'b1};
        end
        most = most | later;
      end
    end

    logic [2:0] next_allow;
    logic       next_blocked;
    logic [2:0] next_level;

    assign next_blocked = over_limit(first, overlap) | over_limit(most, overlap);
    assign next_allow   = room_of(first, overlap);
    assign next_level   = level_of(next_emptied ? later : first, overlap);

    logic [2:0] allow;
    logic       blocked;
    logic       emptied;
    logic [2:0] level;

    always_ff @(posedge clk) begin
      allow   <= next_allow;
      blocked <= next_blocked;
      emptied <= next_emptied;
      level   <= next_level;
    end

    // Decision stage. The candidate is kept for a cycle, so that the excess
    // takes it with the late acceptance. The drain step that it overwrites
    // is read by nothing.
    logic [2:0] excess;
    logic [2:0] candidate;
    logic [2:0] accepted_level;

    assign fit[d - 1] = ~blocked & (excess <= allow);

    always_ff @(posedge clk) begin
      candidate      <= emptied ? level : excess + level;
      accepted_level <= candidate;
    end

    // The register holds the excess bound for acceptance two edges ahead.
    // While nothing is accepted, the atom in flight drains it by its own
    // write at shift age + 2, one packet a cycle.
    logic [5:0] drain_at;
    logic       old_now;
    logic [3:0] drained;

    assign drain_at = {1'b0, age} + 6'd2;
    assign old_now  = last_kept & (old_rows != 3'd0) & (drain_at <= 6'd15) & (last_cross_x[drain_at[2]] == PLUS_X) & (last_cross_z[drain_at[1:0]] == PLUS_Z);
    assign drained  = {1'b0, excess} + (old_now ? {1'b0, old_rows} : 4'd0);

    always_ff @(posedge clk) begin
      if (unit_reset)
        excess <= 3'd0;
      else if (taken)
        excess <= accepted_level;
      else if (age >= 5'd6)
        excess <= (drained > 4'd4) ? 3'(drained - 4'd4) : 3'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Queue room
  // --------------------------------------------------------------------------

  // Committed contributions per destination. The limit keeps three places
  // for the zero padding of a flush.
  logic [7:0][10:0] committed;
  logic [7:0]       room;
  logic             pad_fire;

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      logic [11:0] headroom;
      headroom = ((d == 0) ? 12'd2041 : 12'd1021) - {1'b0, committed[d]};
      room[d]  = ~headroom[11] & (headroom[10:0] >= {4'd0, held_count[d]});
    end
  end

  // An acceptance is counted one cycle late. The pad command rounds the
  // count up to whole packets and never meets a counted acceptance.
  for (genvar d = 0; d < 8; d++) begin : g_committed
    logic [1:0]  reads;
    logic [10:0] drained;
    logic [10:0] counted;
    logic [10:0] rounded;

    if (d == 0) begin : g_home
      assign reads = {1'b0, queue_read_valid[0]} + {1'b0, queue_read_valid[1]} + {1'b0, queue_read_valid[2]};
    end else begin : g_neighbor
      assign reads = {1'b0, queue_read_valid[queue_of(d)]};
    end

    assign drained = committed[d] - {7'd0, reads, 2'b00};
    assign counted = drained + {4'd0, held_count[d]};
    assign rounded = {committed[d][10:2] + {8'd0, committed[d][1:0] != 2'd0} - {7'd0, reads}, 2'b00};

    always_ff @(posedge clk) begin
      if (unit_reset)
        committed[d] <= 11'd0;
      else if (pad_fire)
        committed[d] <= rounded;
      else if (taken)
        committed[d] <= counted;
      else
        committed[d] <= drained;
    end
  end

  // --------------------------------------------------------------------------
  // Admission
  // --------------------------------------------------------------------------

  assign admit = (age >= 5'd6) & ~pad_pending & ~flush_request & (&fit) & (~held_kept | (&room));

  // --------------------------------------------------------------------------
  // Padding
  // --------------------------------------------------------------------------

  // The pad command goes out once the last atom has made its last write. No
  // atom is admitted while it is pending, so the command covers every atom
  // accepted before the flush or the box end.
  assign pad_fire = pad_pending & (age >= 5'd22);

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      pad_pending <= 1'b0;
      pad         <= 1'b0;
      busy        <= 1'b0;
    end else begin
      pad_pending <= (pad_pending | flush_request) & ~pad_fire | accept & port_box_end;
      pad         <= pad_fire;
      busy        <= accept | (age <= 5'd21);
    end
  end

  // --------------------------------------------------------------------------
  // Lane groups
  // --------------------------------------------------------------------------

  logic [1:0] start;
  logic [1:0] lane_active;
  logic [3:0] lane_step  [2];
  logic [4:0] qw_select  [2];
  logic [4:0] wyz_select [2];
  logic [1:0] product_active;
  logic [3:0] product_step [2];
  logic [1:0] point_active;
  logic [3:0] point_step [2];
  logic [1:0] write_last;

  for (genvar g = 0; g < 2; g++) begin : g_group
    logic       next_active;
    logic [3:0] next_step;
    logic [4:0] next_qw_select;
    logic [4:0] next_wyz_select;

    assign start[g]    = (age == 5'd3) & (group == 1'(g)) & last_kept;
    assign next_active = start[g] | lane_active[g] & (lane_step[g] != 4'd15);
    assign next_step   = start[g] ? 4'd0 : lane_step[g] + 4'd1;

    // Traversal cycle t takes x offset t / 4 and z offset t % 4. Beat t is
    // used as it arrives in the first four cycles and from its hold register
    // after that. Select bit 0 is the arriving beat, bit b + 1 hold register b.
    always_comb begin
      next_qw_select     = 5'd0;
      next_wyz_select    = 5'd0;
      next_qw_select[0]  = next_active & (next_step == 4'd0);
      next_wyz_select[0] = next_active & (next_step[3:2] == 2'd0);
      for (int b = 0; b < 4; b++) begin
        next_qw_select[b + 1]  = next_active & (next_step[3:2] == 2'(b)) & (next_step != 4'd0);
        next_wyz_select[b + 1] = next_active & (next_step[3:2] != 2'd0) & (next_step[1:0] == 2'(b));
      end
    end

    always_ff @(posedge clk) begin
      if (unit_reset) begin
        lane_active[g] <= 1'b0;
        lane_step[g]   <= 4'd0;
        qw_select[g]   <= 5'd0;
        wyz_select[g]  <= 5'd0;
      end else begin
        lane_active[g] <= next_active;
        lane_step[g]   <= next_step;
        qw_select[g]   <= next_qw_select;
        wyz_select[g]  <= next_wyz_select;
      end
    end

    // Product, point and write stages
    always_ff @(posedge clk) begin
      if (unit_reset) begin
        product_active[g] <= 1'b0;
        product_step[g]   <= 4'd0;
        point_active[g]   <= 1'b0;
        point_step[g]     <= 4'd0;
        write_last[g]     <= 1'b0;
      end else begin
        product_active[g] <= lane_active[g];
        product_step[g]   <= lane_step[g];
        point_active[g]   <= product_active[g];
        point_step[g]     <= product_step[g];
        write_last[g]     <= point_active[g] & (point_step[g] == 4'd15);
      end
    end

    // Integer positions for the split, loaded as the point stage starts
    always_ff @(posedge clk) begin
      if (age == 5'd5 && group == 1'(g)) begin
        point_floor_x[4*g +: 4] <= floor_x;
        point_floor_y[4*g +: 4] <= floor_y;
        point_floor_z[4*g +: 4] <= floor_z;
      end
    end

    assign point_valid[g]      = point_active[g];
    assign point_dx[2*g +: 2]  = point_step[g][3:2];
    assign point_dz[2*g +: 2]  = point_step[g][1:0];
  end

  // --------------------------------------------------------------------------
  // Beat hold registers
  // --------------------------------------------------------------------------

  // Beats belong to the last accepted atom, because the next acceptance comes
  // at least eight cycles later.
  logic [23:0] hold_qw  [2][4];
  logic [63:0] hold_wyz [2][4];

  for (genvar g = 0; g < 2; g++) begin : g_hold_group
    for (genvar b = 0; b < 4; b++) begin : g_hold_beat
      logic        hold_clk;
      logic [23:0] qw;
      logic [63:0] wyz;

      cmu_clock_gate hold_gate (
        .clk       (clk),
        .enable    (beat_valid & (beat_index == 2'(b)) & (group == 1'(g))),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
      );

      always_ff @(posedge hold_clk) begin
        qw  <= beat_qw;
        wyz <= beat_wyz;
      end

      assign hold_qw[g][b]  = qw;
      assign hold_wyz[g][b] = wyz;
    end
  end

  // --------------------------------------------------------------------------
  // Lane operands
  // --------------------------------------------------------------------------

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      operand_enable[l]    = lane_active[l / 4];
      product_enable[l]    = product_active[l / 4];
      lane_qw[24*l +: 24]  = {24{qw_select[l / 4][0]}} & beat_qw;
      lane_wyz[16*l +: 16] = {16{wyz_select[l / 4][0]}} & beat_wyz[16*(l % 4) +: 16];
      for (int b = 0; b < 4; b++) begin
        lane_qw[24*l +: 24]  = lane_qw[24*l +: 24] | {24{qw_select[l / 4][b + 1]}} & hold_qw[l / 4][b];
        lane_wyz[16*l +: 16] = lane_wyz[16*l +: 16] | {16{wyz_select[l / 4][b + 1]}} & hold_wyz[l / 4][b][16*(l % 4) +: 16];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Latency
  // --------------------------------------------------------------------------

  // The time of acceptance travels with the atom to the write of its last
  // point, so any slip in the pipeline shows in the figure.
  logic [5:0]      now;
  logic [5:0]      stamp;
  logic [1:0][5:0] write_stamp;

  always_ff @(posedge clk) begin
    if (unit_reset)
      now <= 6'd0;
    else
      now <= now + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (accept)
      stamp <= now;
  end

  for (genvar g = 0; g < 2; g++) begin : g_stamp
    always_ff @(posedge clk) begin
      if (age == 5'd6 && group == 1'(g))
        write_stamp[g] <= stamp;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset)
      latency_valid <= 1'b0;
    else
      latency_valid <= |write_last;
  end

  always_ff @(posedge clk) begin
    if (|write_last)
      latency <= now - (write_last[1] ? write_stamp[1] : write_stamp[0]);
  end

endmodule
