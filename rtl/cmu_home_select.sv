// ----------------------------------------------------------------------------
// cmu_home_select.sv : round-robin placement of home packets
// ----------------------------------------------------------------------------

module cmu_home_select (
  input  logic         clk,
  input  logic         reset,

  input  logic [1:0]   handoff_valid,
  input  logic [255:0] handoff_data,
  input  logic [2:0]   queue_full,

  output logic [2:0]   write_valid,
  output logic [383:0] write_data
);

  // Reset copy
  // Registered once here, so that the reset wire along the strip ends in a
  // flop. The unit uses only this copy.
  logic unit_reset;

  always_ff @(posedge clk) begin
    unit_reset <= reset;
  end

  logic [1:0] pointer;
  logic [1:0] next_pointer;
  logic [2:0] from_handoff1;

  // Targets, computed twice
  // The data selects drive 128 multiplexers each and are buffered along the
  // unit's column. The write valids cross the strip to the drain and gate the
  // queues' write clocks, so they come from a copy of their own and not from
  // the end of the select buffering. Synthesis maps the copy as a unit, so
  // the two are not merged.
  cmu_home_target u_valid_target (
    .pointer       (pointer),
    .handoff_valid (handoff_valid),
    .queue_full    (queue_full),
    .write_valid   (write_valid),
    .from_handoff1 (),
    .next_pointer  (next_pointer)
  );

  cmu_home_target u_data_target (
    .pointer       (pointer),
    .handoff_valid (handoff_valid),
    .queue_full    (queue_full),
    .write_valid   (),
    .from_handoff1 (from_handoff1),
    .next_pointer  ()
  );

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      write_data[128*q +: 128] = from_handoff1[q] ? handoff_data[255:128] : handoff_data[127:0];
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      pointer <= '0;
    end else if (|handoff_valid) begin
      pointer <= next_pointer;
    end
  end

endmodule
