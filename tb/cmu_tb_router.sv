// ----------------------------------------------------------------------------
// cmu_tb_router.sv : router model with credits per destination
// ----------------------------------------------------------------------------

module cmu_tb_router
  import cmu_tb_pkg::*;
(
  input  logic       clk,
  input  logic       rst_cfg_n,
  input  logic       core_reset,
  input  logic       pkt0_valid,
  input  logic [2:0] pkt0_dest,
  input  logic       pkt1_valid,
  input  logic [2:0] pkt1_dest,
  output logic       crd0_valid,
  output logic [2:0] crd0_dest,
  output logic       crd1_valid,
  output logic [2:0] crd1_dest
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // State
  // ==========================================================================

  int           grant [DESTINATIONS];
  int           outstanding [DESTINATIONS];
  int           outstanding_peak [DESTINATIONS];
  longint       due [DESTINATIONS][$];
  int unsigned  delay_min      = 2;
  int unsigned  delay_max      = 8;
  bit [7:0]     withheld       = '0;
  bit           live           = 0;
  bit           return_at_once = 0;
  int unsigned  extra_pending [$];
  int unsigned  extra_after_reset [$];
  bit           core_reset_last = 0;
  longint       cycle          = 0;
  cmu_tb_random rng            = new(2);

  initial begin
    for (int d = 0; d < DESTINATIONS; d++) begin
      grant[d]            = 0;
      outstanding[d]      = 0;
      outstanding_peak[d] = 0;
    end
    crd0_valid = 1'b0;
    crd0_dest  = '0;
    crd1_valid = 1'b0;
    crd1_dest  = '0;
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  task automatic set_grant(int destination, int credits);
    grant[destination] = credits;
  endtask

  // A reset of both domains clears the block's credit counters, and the router with it.
  task automatic clear();
    for (int d = 0; d < DESTINATIONS; d++) begin
      grant[d]       = 0;
      outstanding[d] = 0;
      due[d].delete();
    end
    extra_pending.delete();
    extra_after_reset.delete();
  endtask

  // A return that no packet is owed for; the block must ignore and count it.
  task automatic return_extra(int destination);
    extra_pending.push_back(destination);
  endtask

  // A return that no packet is owed for, held until the first cycle after
  // the core's reset ends.
  task automatic return_after_reset(int destination);
    extra_after_reset.push_back(destination);
  endtask

  // One owed credit of a withheld destination, sent on the next free channel.
  task automatic release_one(int destination);
    if (due[destination].size() == 0)
      fail("router", $sformatf("no credit owed to destination %0d to release", destination));
    else begin
      void'(due[destination].pop_front());
      extra_pending.push_back(destination);
    end
  endtask

  function automatic int total_outstanding();
    int total = 0;
    for (int d = 0; d < DESTINATIONS; d++)
      total += outstanding[d];
    return total;
  endfunction

  // ==========================================================================
  // Packets in, credits sampled
  // ==========================================================================

  // A packet counts against the grant before a return sampled at the same edge.
  task automatic receive(logic [2:0] destination);
    if (outstanding[destination] >= grant[destination])
      fail("router", $sformatf("packet to destination %0d with %0d outstanding, grant %0d",
                               destination, outstanding[destination], grant[destination]));
    outstanding[destination]++;
    if (outstanding[destination] > outstanding_peak[destination])
      outstanding_peak[destination] = outstanding[destination];
    due[destination].push_back(cycle + longint'(rng.range(int'(delay_min), int'(delay_max))));
  endtask

  always @(posedge clk) begin
    cycle++;
    if (live) begin
      if (pkt0_valid)
        receive(pkt0_dest);
      if (pkt1_valid)
        receive(pkt1_dest);
    end
    if (crd0_valid && outstanding[crd0_dest] > 0)
      outstanding[crd0_dest]--;
    if (crd1_valid && outstanding[crd1_dest] > 0)
      outstanding[crd1_dest]--;
  end

  // ==========================================================================
  // Credit returns
  // ==========================================================================

  // The first cycle after either reset ends carries a return whenever one is
  // owed. The end of a core reset is taken from the monitor's model of the
  // core, which registers the synchronized reset in every unit.
  always @(posedge rst_cfg_n)
    return_at_once = 1;

  function automatic int pick_return();
    int start;
    int d;
    start = int'(rng.below(DESTINATIONS));
    for (int n = 0; n < DESTINATIONS; n++) begin
      d = (start + n) % DESTINATIONS;
      if (due[d].size() > 0 && !withheld[d] && (return_at_once || due[d][0] <= cycle))
        return d;
    end
    return -1;
  endfunction

  always @(negedge clk) begin
    int destination;
    crd0_valid = 1'b0;
    crd1_valid = 1'b0;
    crd0_dest  = 3'(rng.next());
    crd1_dest  = 3'(rng.next());
    if (core_reset_last && !core_reset) begin
      return_at_once = 1;
      while (extra_after_reset.size() > 0)
        extra_pending.push_back(extra_after_reset.pop_front());
    end
    core_reset_last = core_reset;

    // Unowed returns go out alone or in pairs, on either channel.
    if (extra_pending.size() > 0) begin
      if (extra_pending.size() > 1 || rng.chance(50)) begin
        crd0_valid = 1'b1;
        crd0_dest  = 3'(extra_pending.pop_front());
      end
      if (extra_pending.size() > 0) begin
        crd1_valid = 1'b1;
        crd1_dest  = 3'(extra_pending.pop_front());
      end
    end else begin
      destination = pick_return();
      if (destination >= 0) begin
        void'(due[destination].pop_front());
        crd0_valid = 1'b1;
        crd0_dest  = 3'(destination);
      end
      destination = pick_return();
      if (destination >= 0) begin
        void'(due[destination].pop_front());
        crd1_valid = 1'b1;
        crd1_dest  = 3'(destination);
      end
    end
    return_at_once = 0;
  end

endmodule
