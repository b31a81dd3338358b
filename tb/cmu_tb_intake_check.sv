// ----------------------------------------------------------------------------
// cmu_tb_intake_check.sv : intake wait rule, bound into cmu_intake
// ----------------------------------------------------------------------------

// The sequencer updates COMMITTED, the excess bounds and the last-atom profile
// one edge after acceptance, from the profile of the atom still held on the
// port. That holds only while the intake takes an atom no earlier than its
// fifth cycle on the port, so the intake's own acceptance is checked here.
module cmu_tb_intake_check (
  input  logic clk,
  input  logic reset,
  input  logic atom_valid,
  input  logic accept
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WAIT_CYCLES = 4;

  int unsigned waited = 0;

  always @(posedge clk) begin
    if (reset) begin
      waited <= 0;
    end else if (accept) begin
      assert (waited >= WAIT_CYCLES)
        else $error("intake took an atom in its cycle %0d on the port", waited + 1);
      waited <= 0;
    end else if (atom_valid) begin
      waited <= waited + 1;
    end else begin
      waited <= 0;
    end
  end

endmodule

// A netlist has no cmu_intake, so the bind finds no target there. The check
// takes the intake's own registered copy of the reset.
bind cmu_intake cmu_tb_intake_check u_intake_check (
  .clk        (clk),
  .reset      (unit_reset),
  .atom_valid (atom_valid),
  .accept     (accept)
);
