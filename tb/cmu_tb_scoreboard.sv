// ----------------------------------------------------------------------------
// cmu_tb_scoreboard.sv : atom and packet monitor for the expected words
// ----------------------------------------------------------------------------

module cmu_tb_scoreboard
  import cmu_tb_pkg::*;
  import cmu_tb_expected_pkg::*;
(
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         atom_valid,
  input  logic         atom_ready,
  input  logic [95:0]  atom_data,
  input  logic         pkt0_valid,
  input  logic [2:0]   pkt0_dest,
  input  logic [127:0] pkt0_data,
  input  logic         pkt1_valid,
  input  logic [2:0]   pkt1_dest,
  input  logic [127:0] pkt1_data
);

  timeunit 1ns;
  timeprecision 1ps;

  bit             live       = 0;
  longint         cycle      = 0;
  int unsigned    home_pairs = 0;
  cmu_tb_expected expected   = new();

  // Transfers and packets, as the block and the router see them at the edge
  always @(posedge clk) begin
    cycle++;
    if (live) begin
      expected.tick(cycle, atom_valid, atom_ready);
      if (atom_valid && atom_ready)
        expected.add_atom(atom_data, cycle);
      if (pkt0_valid && pkt1_valid && pkt0_dest == pkt1_dest && pkt0_dest != 3'd0)
        fail("scoreboard", $sformatf("two packets to neighbor %0d in one cycle", pkt0_dest));
      if (pkt0_valid && pkt1_valid && pkt0_dest == 3'd0 && pkt1_dest == 3'd0)
        home_pairs++;
      if (pkt0_valid)
        expected.receive(0, pkt0_dest, pkt0_data, cycle);
      if (pkt1_valid)
        expected.receive(1, pkt1_dest, pkt1_data, cycle);
    end
  end

  always @(negedge rst_core_n)
    if (live)
      expected.reset_started();

  always @(posedge rst_core_n)
    if (live)
      expected.reset_ended();

endmodule
