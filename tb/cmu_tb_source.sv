// ----------------------------------------------------------------------------
// cmu_tb_source.sv : atom source with valid and ready
// ----------------------------------------------------------------------------

module cmu_tb_source
  import cmu_tb_pkg::*;
(
  input  logic        clk,
  input  logic        atom_ready,
  output logic        atom_valid,
  output logic [95:0] atom_data
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // State
  // ==========================================================================

  logic [95:0]  backlog [$];
  int unsigned  gap_percent = 0;
  int unsigned  spacing     = 0;
  int unsigned  held_off    = 0;
  bit           paused      = 0;
  bit           taken       = 0;
  cmu_tb_random rng         = new(1);

  initial begin
    atom_valid = 1'b0;
    atom_data  = '0;
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  task automatic push(logic [95:0] atom);
    backlog.push_back(atom);
  endtask

  // Atoms of one box, with the box flags set on its first and last atom.
  task automatic push_box(logic [95:0] atoms [$]);
    logic [95:0] atom;
    foreach (atoms[n]) begin
      atom                 = atoms[n];
      atom[ATOM_BOX_START] = (n == 0);
      atom[ATOM_BOX_END]   = (n == atoms.size() - 1);
      backlog.push_back(atom);
    end
  endtask

  function automatic bit idle();
    return backlog.size() == 0 && !atom_valid;
  endfunction

  task automatic wait_idle();
    while (!idle())
      @(negedge clk);
  endtask

  // Stop after the atom on the port is taken, so that no atom is offered.
  task automatic pause();
    paused = 1;
    while (atom_valid)
      @(negedge clk);
  endtask

  task automatic resume();
    paused = 0;
  endtask

  // ==========================================================================
  // Port
  // ==========================================================================

  always @(posedge clk)
    taken <= atom_valid && atom_ready;

  // Drive between edges; the atom on the port stays until it is taken.
  always @(negedge clk) begin
    if (taken) begin
      void'(backlog.pop_front());
      atom_valid = 1'b0;
      held_off   = spacing;
    end
    if (!atom_valid) begin
      if (held_off > 0) begin
        held_off--;
        atom_data = {rng.next(), rng.next(), rng.next()};
      end else if (backlog.size() > 0 && !paused && !rng.chance(gap_percent)) begin
        atom_valid = 1'b1;
        atom_data  = backlog[0];
      end else begin
        atom_data  = {rng.next(), rng.next(), rng.next()};
      end
    end
  end

endmodule
