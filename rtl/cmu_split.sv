// ----------------------------------------------------------------------------
// cmu_split.sv : point ownership, local index and lane broadcast
// ----------------------------------------------------------------------------

module cmu_split (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic [1:0]    point_valid,
  input  logic [3:0]    point_dx,
  input  logic [3:0]    point_dz,
  input  logic [7:0]    point_floor_x,
  input  logic [7:0]    point_floor_y,
  input  logic [7:0]    point_floor_z,
  input  logic [183:0]  lane_value,

  output logic [63:0]   bc_hit,
  output logic [575:0]  bc_index,
  output logic [1471:0] bc_value
);

  // Reset copy
  // Registered once here, so that the reset wire along the strip ends in a
  // flop. The unit uses only this copy.
  logic unit_reset;

  always_ff @(posedge clk) begin
    unit_reset <= reset;
  end

  // Lane l of a group has y offset l % 4. An index of 8 or more belongs to
  // the plus-side neighbor, so bit 3 of each index is a destination bit and
  // the low three bits are the local index.
  logic [3:0] index_x [8];
  logic [3:0] index_y [8];
  logic [3:0] index_z [8];

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      index_x[l] = point_floor_x[4*(l / 4) +: 4] + {2'd0, point_dx[2*(l / 4) +: 2]};
      index_y[l] = point_floor_y[4*(l / 4) +: 4] + 4'(l % 4);
      index_z[l] = point_floor_z[4*(l / 4) +: 4] + {2'd0, point_dz[2*(l / 4) +: 2]};
    end
  end

  // Lane hits per destination
  // Bit 8d + l is set when lane l has a point for destination d. Each
  // destination's byte is decoded here, a cycle ahead of its slice, so that
  // the slice starts its rank from registers and not from a shared decode.
  logic [63:0] hit_next;

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      for (int l = 0; l < 8; l++)
        hit_next[8*d + l] = point_valid[l / 4] & ({index_z[l][3], index_y[l][3], index_x[l][3]} == 3'(d));
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset)
      bc_hit <= '0;
    else
      bc_hit <= hit_next;
  end

  // Broadcast copies
  // Each destination gets its own copy of the lane words, placed beside its
  // slice, because one shared register drove the slot muxes of all eight
  // slices along the strip through a long buffer tree. A copy loads only for
  // a group with a point for its destination, and a slice reads only the
  // lanes that hit it.
  for (genvar d = 0; d < 8; d++) begin : g_dest
    for (genvar g = 0; g < 2; g++) begin : g_group
      logic        group_clk;
      logic [35:0] index;
      logic [91:0] value;

      cmu_clock_gate broadcast_gate (
        .clk       (clk),
        .enable    (|hit_next[8*d + 4*g +: 4]),
        .scan_en   (scan_en),
        .gated_clk (group_clk)
      );

      always_ff @(posedge group_clk) begin
        for (int j = 0; j < 4; j++) begin
          index[9*j +: 9]   <= {index_z[4*g+j][2:0], index_y[4*g+j][2:0], index_x[4*g+j][2:0]};
          value[23*j +: 23] <= lane_value[23*(4*g+j) +: 23];
        end
      end

      assign bc_index[72*d + 36*g +: 36]  = index;
      assign bc_value[184*d + 92*g +: 92] = value;
    end
  end

endmodule
