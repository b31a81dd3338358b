// ----------------------------------------------------------------------------
// cmu_tb_monitor.sv : port rules around each reset
// ----------------------------------------------------------------------------

module cmu_tb_monitor
  import cmu_tb_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         atom_valid,
  input  logic [95:0]  atom_data,
  input  logic         atom_ready,
  input  logic         pkt0_valid,
  input  logic [2:0]   pkt0_dest,
  input  logic [127:0] pkt0_data,
  input  logic         pkt1_valid,
  input  logic [2:0]   pkt1_dest,
  input  logic [127:0] pkt1_data,
  input  logic         cfg_ack,
  output logic         core_reset
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Reset windows
  // ==========================================================================

  // The pins change half a cycle before a rising edge, so the first flop of
  // each two-flop synchronizer takes the new level at the next edge. The
  // clk_cfg side is then in reset from the second edge after its pin falls
  // until the second edge after it rises. Every core unit registers the
  // synchronized core reset once more, so the core is in reset from the
  // third edge after the pin falls until the third edge after it rises.
  bit     live           = 0;
  bit     core_stage [1:4];
  bit     cfg_stage [1:3];
  longint core_cycle     = 0;
  longint core_reset_end = -1;

  initial begin
    for (int n = 1; n <= 4; n++)
      core_stage[n] = 0;
    for (int n = 1; n <= 3; n++)
      cfg_stage[n] = 0;
  end

  assign core_reset = core_stage[3];

  function automatic bit core_in_reset();
    return core_stage[3];
  endfunction

  // Registered outputs are cleared from the second cycle in reset.
  function automatic bit core_cleared();
    return core_stage[3] && core_stage[4];
  endfunction

  function automatic bit cfg_cleared();
    return cfg_stage[2] && cfg_stage[3];
  endfunction

  always @(posedge clk_core) begin
    core_stage[4] <= core_stage[3];
    core_stage[3] <= core_stage[2];
    core_stage[2] <= core_stage[1];
    core_stage[1] <= !rst_core_n;
  end

  always @(posedge clk_cfg) begin
    cfg_stage[3] <= cfg_stage[2];
    cfg_stage[2] <= cfg_stage[1];
    cfg_stage[1] <= !rst_cfg_n;
  end

  // ==========================================================================
  // Port rules
  // ==========================================================================

  // An atom is taken no earlier than its fifth cycle on the port, at least 8
  // cycles after the last one, and at least 24 after a box-end atom.
  localparam int WAIT_CYCLES    = 4;
  localparam int SPACING        = 8;
  localparam int BOX_END_GAP    = 24;

  int     waiting        = 0;
  bit     last_box_end   = 0;
  longint last_transfer  = -1000;

  always @(posedge clk_core) begin
    core_cycle++;

    // Edge after which the core is out of reset, so that its first cycle
    // out of reset ends at the next edge
    if (core_stage[3] && !core_stage[2])
      core_reset_end = core_cycle;

    if (live) begin
      if (core_in_reset() && atom_ready)
        fail("monitor", atom_valid ? "atom taken while the core is in reset"
                                   : "atom_ready high while the core is in reset");
      if (core_cleared() && (pkt0_valid || pkt1_valid))
        fail("monitor", "packet presented while the core is in reset");
      if (!pkt0_valid && (pkt0_dest != '0 || pkt0_data != '0))
        fail("monitor", $sformatf("pkt0_valid low with pkt0_dest %0d, pkt0_data %032h%s",
                                  pkt0_dest, pkt0_data, core_stage[3] ? " in core reset" : ""));
      if (!pkt1_valid && (pkt1_dest != '0 || pkt1_data != '0))
        fail("monitor", $sformatf("pkt1_valid low with pkt1_dest %0d, pkt1_data %032h%s",
                                  pkt1_dest, pkt1_data, core_stage[3] ? " in core reset" : ""));
      if (atom_valid && atom_ready) begin
        if (waiting < WAIT_CYCLES)
          fail("monitor", $sformatf("atom taken after %0d cycles on the port", waiting + 1));
        if (core_cycle - last_transfer < SPACING)
          fail("monitor", $sformatf("atoms taken %0d cycles apart", core_cycle - last_transfer));
        if (last_box_end && core_cycle - last_transfer < BOX_END_GAP)
          fail("monitor", $sformatf("atom taken %0d cycles after a box-end atom",
                                    core_cycle - last_transfer));
        last_transfer = core_cycle;
        last_box_end  = atom_data[ATOM_BOX_END];
      end
    end

    // A core reset discards the atoms before it, and their spacing with them.
    if (core_stage[3])
      last_transfer = -1000;
    if (atom_valid && !atom_ready)
      waiting++;
    else
      waiting = 0;
  end

  always @(posedge clk_cfg) begin
    if (live && cfg_cleared() && cfg_ack)
      fail("monitor", "cfg_ack high while the configuration side is in reset");
  end

endmodule
