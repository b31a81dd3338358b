// ----------------------------------------------------------------------------
// cmu_tb_packing_pkg.sv : packet contents and queue order per destination
// ----------------------------------------------------------------------------

package cmu_tb_packing_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import cmu_tb_pkg::*;

  localparam int WRITE_OFFSET = 8;
  localparam int TRAVERSAL    = 16;
  localparam int GROUP_LANES  = 4;
  localparam int HOME_QUEUES  = 3;
  localparam int QUEUE_DEPTH  = 256;
  localparam int STATE_LIMIT  = 64;

  // ==========================================================================
  // Records
  // ==========================================================================

  class cmu_tb_spread;
    longint      accepted;
    int          segment;
    bit          dropped;
    logic [2:0]  destination [POINTS];
    logic [31:0] word [POINTS];
  endclass

  class cmu_tb_formed;
    logic [127:0] data;
    int           segment;
    longint       cycle;
  endclass

  // Two home packets formed in one cycle go to two queues, in an order that
  // the specification leaves open, so each of the two entries may hold either.
  class cmu_tb_home_entry;
    cmu_tb_formed packet [2];
    bit           pair;
    int           pair_id;
  endclass

  // One reading of which home queue each packet so far came from
  class cmu_tb_home_state;
    int     head [HOME_QUEUES];
    longint taken_at [HOME_QUEUES];
    int     first_taken [int];

    function cmu_tb_home_state copy();
      copy             = new();
      copy.head        = head;
      copy.taken_at    = taken_at;
      copy.first_taken = first_taken;
    endfunction

    function bit same(cmu_tb_home_state other);
      if (head != other.head || first_taken.size() != other.first_taken.size())
        return 0;
      foreach (first_taken[p])
        if (!other.first_taken.exists(p) || other.first_taken[p] != first_taken[p])
          return 0;
      return 1;
    endfunction
  endclass

  // ==========================================================================
  // Packing model
  // ==========================================================================

  // The lanes write the register file in a fixed order: traversal cycle t of
  // an atom accepted at edge E0 is written at E(8+t), group 0 before group 1,
  // and lane order within a group. Every destination fills its packets from
  // slot 0 in that order, so the words of each packet, their slots and the
  // order of the packets per destination follow from the acceptance edges
  // and the paddings alone. Neighbor packets leave in that order, and home
  // packets go round-robin over three queues, skipping a full one, and each
  // queue leaves in order.
  class cmu_tb_packing;

    // ========================================================================
    // State
    // ========================================================================

    cmu_tb_spread     in_group [2][$];
    int               next_group   = 0;
    logic [31:0]      open_word [DESTINATIONS][$];
    int               open_segment [DESTINATIONS];
    longint           pad_due [$];
    cmu_tb_formed     neighbor [longint];
    int               neighbor_head [DESTINATIONS];
    int               neighbor_tail [DESTINATIONS];
    cmu_tb_home_entry home [longint];
    int               home_size [HOME_QUEUES];
    int               home_next    = 0;
    cmu_tb_formed     home_due [$];
    longint           edge_now     = 0;
    int               pair_count   = 0;
    cmu_tb_home_state states [$];
    longint           last_accept  = -1;

    // Figures of the run
    int unsigned      packets_formed  = 0;
    int unsigned      packets_matched = 0;
    int unsigned      home_pairs      = 0;
    int unsigned      home_open       = 0;
    int unsigned      states_peak     = 1;
    int               home_peak [HOME_QUEUES];
    int unsigned      full_skips      = 0;
    int unsigned      full_meets      = 0;

    function new();
      for (int q = 0; q < HOME_QUEUES; q++)
        home_peak[q] = 0;
      clear();
    endfunction

    // A core reset empties the pipeline, the slices and the queues, and the
    // next atom takes group 0.
    function void clear();
      cmu_tb_home_state start;
      for (int g = 0; g < 2; g++)
        in_group[g].delete();
      for (int d = 0; d < DESTINATIONS; d++) begin
        open_word[d].delete();
        open_segment[d]  = -1;
        neighbor_head[d] = 0;
        neighbor_tail[d] = 0;
      end
      neighbor.delete();
      home.delete();
      home_due.delete();
      for (int q = 0; q < HOME_QUEUES; q++)
        home_size[q] = 0;
      pad_due.delete();
      next_group  = 0;
      home_next   = 0;
      last_accept = -1;
      start       = new();
      for (int q = 0; q < HOME_QUEUES; q++) begin
        start.head[q]     = 0;
        start.taken_at[q] = -1;
      end
      states.delete();
      states.push_back(start);
    endfunction

    // ========================================================================
    // Atoms and paddings
    // ========================================================================

    function void add_atom(logic [95:0] atom, longint cycle, int segment);
      cmu_tb_spread spread;
      spread          = new();
      spread.accepted = cycle;
      spread.segment  = segment;
      spread.dropped  = atom_contributions(atom, spread.destination, spread.word);
      in_group[next_group].push_back(spread);
      next_group  = 1 - next_group;
      last_accept = cycle;
    endfunction

    // The slices pad one cycle after the last write of the atoms before the padding.
    function void pad_at(longint cycle);
      if (pad_due.size() > 0 && pad_due[$] > cycle)
        cycle = pad_due[$];
      pad_due.push_back(cycle);
    endfunction

    function longint pad_after_last(longint now);
      longint cycle;
      cycle = now + 1;
      if (last_accept >= 0 && last_accept + WRITE_OFFSET + TRAVERSAL > cycle)
        cycle = last_accept + WRITE_OFFSET + TRAVERSAL;
      return cycle;
    endfunction

    // ========================================================================
    // Register-file writes
    // ========================================================================

    function void form(int destination, logic [31:0] slots [4], longint cycle,
                       ref cmu_tb_formed formed [$]);
      cmu_tb_formed packet;
      packet         = new();
      packet.segment = open_segment[destination];
      packet.cycle   = cycle;
      for (int s = 0; s < 4; s++)
        packet.data[32*s +: 32] = slots[s];
      formed.push_back(packet);
      packets_formed++;
    endfunction

    // The home and neighbor queues are kept in associative arrays under
    // (owner, index), because a queue of handles inside an unpacked array
    // lost entries in Verilator 5.046.
    function longint place(int owner, int index);
      return (longint'(owner) << 32) | longint'(index);
    endfunction

    // Packets in a home queue, from entering its write stage until its
    // read. A picked packet is read in the cycle before it is on its port,
    // which is two edges before the scoreboard samples it.
    function int home_level(cmu_tb_home_state state, int queue);
      return home_size[queue] - state.head[queue];
    endfunction

    function int queue_level(int queue);
      return home_level(states[0], queue);
    endfunction

    function bit home_full(int queue);
      bit full_any;
      bit full_all;
      full_any = 0;
      full_all = 1;
      foreach (states[n]) begin
        if (home_level(states[n], queue) > QUEUE_DEPTH)
          fail("packing", $sformatf("home queue %0d holds %0d packets", queue,
                                    home_level(states[n], queue)));
        if (home_level(states[n], queue) >= QUEUE_DEPTH)
          full_any = 1;
        else
          full_all = 0;
      end
      if (full_any && !full_all)
        fail("packing", $sformatf("home queue %0d is full in one reading of the queues and not in another",
                                  queue));
      return full_any;
    endfunction

    // The first queue from `start` in round-robin order that is not full
    function int open_queue(int start, int taken, longint cycle);
      int queue;
      for (int step = 0; step < HOME_QUEUES; step++) begin
        queue = (start + step) % HOME_QUEUES;
        if (queue == taken)
          continue;
        if (!home_full(queue))
          return queue;
        full_skips++;
      end
      fail("packing", $sformatf("no open home queue for a packet formed at edge %0d", cycle));
      return start;
    endfunction

    function void push_home(cmu_tb_home_entry entry, int queue, longint cycle);
      if (home_level(states[0], queue) == QUEUE_DEPTH - 1 && states[0].taken_at[queue] == cycle + 2)
        full_meets++;
      home[place(queue, home_size[queue])] = entry;
      home_size[queue]++;
      if (home_level(states[0], queue) > home_peak[queue])
        home_peak[queue] = home_level(states[0], queue);
      home_next = (queue + 1) % HOME_QUEUES;
    endfunction

    // Home selection places the packets formed at edge F in cycle F. A queue
    // then holds every packet placed before F less those sampled on a port up
    // to edge F + 2, so the packets of F are placed once edge F + 2 is seen.
    function void place_home(longint seen);
      cmu_tb_formed formed [$];
      while (home_due.size() > 0 && home_due[0].cycle + 2 <= seen) begin
        formed.delete();
        formed.push_back(home_due.pop_front());
        while (home_due.size() > 0 && home_due[0].cycle == formed[0].cycle)
          formed.push_back(home_due.pop_front());
        take_home(formed);
      end
    endfunction

    function void take_home(cmu_tb_formed formed [$]);
      cmu_tb_home_entry entry;
      int               first;
      int               second;
      if (formed.size() == 1) begin
        entry           = new();
        entry.packet[0] = formed[0];
        entry.pair      = 0;
        push_home(entry, open_queue(home_next, -1, formed[0].cycle), formed[0].cycle);
      end else if (formed.size() == 2) begin
        first  = open_queue(home_next, -1, formed[0].cycle);
        second = open_queue((first + 1) % HOME_QUEUES, first, formed[0].cycle);
        for (int n = 0; n < 2; n++) begin
          entry           = new();
          entry.packet    = '{formed[0], formed[1]};
          entry.pair      = 1;
          entry.pair_id   = pair_count;
          push_home(entry, (n == 0) ? first : second, formed[0].cycle);
        end
        pair_count++;
        home_pairs++;
      end else if (formed.size() > 2) begin
        fail("packing", $sformatf("%0d home packets formed in one cycle", formed.size()));
      end
    endfunction

    function void queue_formed(int destination, cmu_tb_formed formed [$]);
      if (destination == 0)
        foreach (formed[n])
          home_due.push_back(formed[n]);
      else
        foreach (formed[n]) begin
          neighbor[place(destination, neighbor_tail[destination])] = formed[n];
          neighbor_tail[destination]++;
        end
    endfunction

    function void write_word(int destination, logic [31:0] word, int segment);
      if (open_word[destination].size() == 0)
        open_segment[destination] = segment;
      else if (open_segment[destination] != segment)
        fail("packing", $sformatf("destination %0d packet mixes segments %0d and %0d", destination,
                                  open_segment[destination], segment));
      open_word[destination].push_back(word);
    endfunction

    // Home packets that the ports now allow to be placed, then the writes of
    // edge `cycle` and a padding due at it.
    function void tick(longint cycle);
      cmu_tb_formed formed [DESTINATIONS][$];
      cmu_tb_spread spread;
      logic [31:0]  slots [4];
      int           t;
      int           point;
      bit           pad;

      edge_now = cycle;
      place_home(cycle - 1);

      for (int g = 0; g < 2; g++) begin
        while (in_group[g].size() > 0
               && cycle > in_group[g][0].accepted + WRITE_OFFSET + TRAVERSAL - 1)
          void'(in_group[g].pop_front());
        if (in_group[g].size() == 0)
          continue;
        spread = in_group[g][0];
        t      = int'(cycle - spread.accepted - WRITE_OFFSET);
        if (t < 0 || spread.dropped)
          continue;
        for (int lane = 0; lane < GROUP_LANES; lane++) begin
          point = 16 * (t / 4) + 4 * lane + t % 4;
          write_word(int'(spread.destination[point]), spread.word[point], spread.segment);
        end
      end

      pad = 0;
      while (pad_due.size() > 0 && pad_due[0] <= cycle) begin
        void'(pad_due.pop_front());
        pad = 1;
      end

      for (int d = 0; d < DESTINATIONS; d++) begin
        while (open_word[d].size() >= 4) begin
          for (int s = 0; s < 4; s++)
            slots[s] = open_word[d].pop_front();
          form(d, slots, cycle, formed[d]);
        end
        if (pad && open_word[d].size() > 0) begin
          for (int s = 0; s < 4; s++)
            slots[s] = (open_word[d].size() > 0) ? open_word[d].pop_front() : '0;
          form(d, slots, cycle, formed[d]);
        end
        queue_formed(d, formed[d]);
      end
    endfunction

    // ========================================================================
    // Packets at the ports
    // ========================================================================

    function string show_home(cmu_tb_home_state state);
      string text;
      cmu_tb_home_entry entry;
      text = "";
      for (int q = 0; q < HOME_QUEUES; q++) begin
        if (state.head[q] >= home_size[q]) begin
          text = {text, $sformatf(" queue %0d empty;", q)};
          continue;
        end
        entry = home[place(q, state.head[q])];
        text  = {text, $sformatf(" queue %0d %032h", q, entry.packet[0].data)};
        if (entry.pair)
          text = {text, $sformatf(" or %032h", entry.packet[1].data)};
        text = {text, ";"};
      end
      return text;
    endfunction

    // The home packet must be the next packet of one home queue. Where equal
    // packets head two queues, every reading is kept until a later packet
    // rules it out.
    function bit match_home(logic [127:0] data, output int segment, output string message);
      cmu_tb_home_state next [$];
      cmu_tb_home_state state;
      cmu_tb_home_entry entry;
      bit               known;
      bit               found;
      segment = -1;
      foreach (states[n]) begin
        for (int q = 0; q < HOME_QUEUES; q++) begin
          if (states[n].head[q] >= home_size[q])
            continue;
          entry = home[place(q, states[n].head[q])];
          for (int side = 0; side < (entry.pair ? 2 : 1); side++) begin
            if (entry.packet[side].data != data)
              continue;
            known = entry.pair && states[n].first_taken.exists(entry.pair_id);
            if (known && states[n].first_taken[entry.pair_id] == side)
              continue;
            state = states[n].copy();
            state.head[q]++;
            state.taken_at[q] = edge_now;
            if (entry.pair && !known)
              state.first_taken[entry.pair_id] = side;
            else if (entry.pair)
              state.first_taken.delete(entry.pair_id);
            found = 0;
            foreach (next[m])
              if (next[m].same(state))
                found = 1;
            if (!found)
              next.push_back(state);
            if (segment < 0)
              segment = entry.packet[side].segment;
          end
        end
      end
      if (next.size() == 0) begin
        message = $sformatf("is not the next packet of any home queue:%s", show_home(states[0]));
        return 0;
      end
      if (next.size() > STATE_LIMIT) begin
        message = $sformatf("leaves %0d readings of the home queues", next.size());
        return 0;
      end
      if (next.size() > 1)
        home_open++;
      if (next.size() > states_peak)
        states_peak = next.size();
      states = next;
      message = "";
      return 1;
    endfunction

    // Returns the packet's segment, or 0 with the reason.
    function bit match(logic [2:0] destination, logic [127:0] data, output int segment,
                       output string message);
      cmu_tb_formed expected;
      segment = -1;
      message = "";
      if (destination == 0) begin
        if (!match_home(data, segment, message))
          return 0;
      end else begin
        if (neighbor_head[destination] == neighbor_tail[destination]) begin
          message = "arrives before the slices formed it";
          return 0;
        end
        expected = neighbor[place(destination, neighbor_head[destination])];
        neighbor.delete(place(destination, neighbor_head[destination]));
        neighbor_head[destination]++;
        segment  = expected.segment;
        if (expected.data != data) begin
          message = $sformatf("differs from the next packet formed, %032h (edge %0d)",
                              expected.data, expected.cycle);
          return 0;
        end
      end
      packets_matched++;
      return 1;
    endfunction

  endclass

endpackage
