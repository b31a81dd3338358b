// ----------------------------------------------------------------------------
// cmu_tb_monitor.sv : port rules around each reset
// ----------------------------------------------------------------------------

module cmu_tb_monitor
  import cmu_tb_pkg::*;
(
  input  logic clk_core,
  input  logic clk_cfg,
  input  logic rst_core_n,
  input  logic rst_cfg_n,
  input  logic atom_valid,
  input  logic atom_ready,
  input  logic pkt0_valid,
  input  logic pkt1_valid,
  input  logic cfg_ack
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Reset windows
  // ==========================================================================

  // The pins change half a cycle before a rising edge, so the first flop of
  // each two-flop synchronizer takes the new level at the next edge. The
  // domain is then in reset from the second edge after the pin falls until
  // the second edge after it rises.
  bit     live        = 0;
  bit     core_stage [1:3];
  bit     cfg_stage [1:3];
  longint core_cycle  = 0;

  initial begin
    for (int n = 1; n <= 3; n++) begin
      core_stage[n] = 0;
      cfg_stage[n]  = 0;
    end
  end

  function automatic bit core_in_reset();
    return core_stage[2];
  endfunction

  // Registered outputs are cleared from the second cycle in reset.
  function automatic bit core_cleared();
    return core_stage[2] && core_stage[3];
  endfunction

  function automatic bit cfg_cleared();
    return cfg_stage[2] && cfg_stage[3];
  endfunction

  always @(posedge clk_core) begin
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

  bit     offered_before = 0;
  bit     taken_before   = 0;
  longint last_transfer  = -1000;

  always @(posedge clk_core) begin
    core_cycle++;
    if (live) begin
      if (core_in_reset() && atom_ready)
        fail("monitor", atom_valid ? "atom taken while the core is in reset"
                                   : "atom_ready high while the core is in reset");
      if (core_cleared() && (pkt0_valid || pkt1_valid))
        fail("monitor", "packet presented while the core is in reset");
      if (atom_valid && atom_ready) begin
        if (!offered_before || taken_before)
          fail("monitor", "atom taken in the first cycle in which it was offered");
        if (core_cycle - last_transfer < 8)
          fail("monitor", $sformatf("atoms taken %0d cycles apart", core_cycle - last_transfer));
        last_transfer = core_cycle;
      end
    end
    // A core reset discards the atoms before it, and their spacing with them.
    if (core_stage[2])
      last_transfer = -1000;
    offered_before = atom_valid;
    taken_before   = atom_valid && atom_ready;
  end

  always @(posedge clk_cfg) begin
    if (live && cfg_cleared() && cfg_ack)
      fail("monitor", "cfg_ack high while the configuration side is in reset");
  end

endmodule
