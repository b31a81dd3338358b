// ----------------------------------------------------------------------------
// cmu_intake.sv : atom input register, range check and ready
// ----------------------------------------------------------------------------

module cmu_intake (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        atom_valid,
  input  logic [95:0] atom_data,
  output logic        atom_ready,

  input  logic        admit,
  output logic        accept,
  output logic [3:0]  port_floor_x,
  output logic [3:0]  port_floor_y,
  output logic [3:0]  port_floor_z,
  output logic        port_drop,
  output logic        port_box_end,

  output logic [3:0]  floor_x,
  output logic [3:0]  floor_y,
  output logic [3:0]  floor_z,
  output logic [15:0] frac_x,
  output logic [15:0] frac_y,
  output logic [15:0] frac_z,
  output logic [23:0] charge,
  output logic        spline_valid,

  output logic        atom_accepted,
  output logic        atom_dropped,
  output logic        box_end_accepted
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
  // Atom on the port
  // --------------------------------------------------------------------------

  assign port_floor_x = atom_data[19:16];
  assign port_floor_y = atom_data[39:36];
  assign port_floor_z = atom_data[59:56];
  assign port_box_end = atom_data[85];

  // An integer position of 13 or more would reach mesh index 16
  assign port_drop = (port_floor_x >= 4'd13) | (port_floor_y >= 4'd13) | (port_floor_z >= 4'd13);

  // --------------------------------------------------------------------------
  // Held atom
  // --------------------------------------------------------------------------

  // An atom that is valid and not taken must stay on the port. The sequencer
  // decides admission from the port through three registers, which describe
  // the held atom once it has waited three cycles.
  logic held;
  logic settled;
  logic profiled;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      held     <= 1'b0;
      settled  <= 1'b0;
      profiled <= 1'b0;
    end else begin
      held     <= atom_valid & ~accept;
      settled  <= held & atom_valid & ~accept;
      profiled <= settled & atom_valid & ~accept;
    end
  end

  // --------------------------------------------------------------------------
  // Ready and acceptance
  // --------------------------------------------------------------------------

  // Ready is decided a cycle ahead, so an atom is taken no earlier than its
  // fifth cycle on the port. The reset copy also gates the output, so that
  // no atom is taken in the first reset cycle.
  logic ready;

  always_ff @(posedge clk) begin
    if (unit_reset)
      ready <= 1'b0;
    else
      ready <= profiled & atom_valid & ~accept & admit;
  end

  assign atom_ready = ready & ~unit_reset;
  assign accept     = atom_valid & atom_ready;

  // --------------------------------------------------------------------------
  // Intake register
  // --------------------------------------------------------------------------

  logic        intake_clk;
  logic [83:0] atom;

  cmu_clock_gate intake_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    atom <= atom_data[83:0];
  end

  assign frac_x  = atom[15:0];
  assign floor_x = atom[19:16];
  assign frac_y  = atom[35:20];
  assign floor_y = atom[39:36];
  assign frac_z  = atom[55:40];
  assign floor_z = atom[59:56];
  assign charge  = atom[83:60];

  // Event strobes
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      atom_accepted    <= 1'b0;
      atom_dropped     <= 1'b0;
      box_end_accepted <= 1'b0;
    end else begin
      atom_accepted    <= accept;
      atom_dropped     <= accept & port_drop;
      box_end_accepted <= accept & port_box_end;
    end
  end

  assign spline_valid = atom_accepted & ~atom_dropped;

endmodule
