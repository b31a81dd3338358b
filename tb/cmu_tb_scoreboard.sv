// ----------------------------------------------------------------------------
// cmu_tb_scoreboard.sv : expected contributions and packet checks
// ----------------------------------------------------------------------------

module cmu_tb_scoreboard
  import cmu_tb_pkg::*;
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

  // ==========================================================================
  // Segments
  // ==========================================================================

  // A segment holds the atoms between two pad events (a box-end atom or a
  // flush). Its contributions to one destination form ceil(n/4) packets, the
  // last one padded with zero words. Keys: segment * 8 + destination, and
  // {segment, destination, word} for the words still expected.
  int           current = 0;
  int           oldest  = 0;
  bit           closed [int];
  bit           lossy [int];
  bit           retired [int];
  int           box_of [int];
  int           atoms_in [int];
  longint       first_accept [int];
  longint       last_packet [int];
  int           words_in [int];
  int           packets_in [int];
  int           remaining_total [int];
  int           remaining [bit [63:0]];

  // Counters since the last core reset
  bit           live                 = 0;
  longint       cycle                = 0;
  int unsigned  atoms_accepted       = 0;
  int unsigned  atoms_dropped        = 0;
  int unsigned  boxes_ended          = 0;
  int unsigned  packets_presented    = 0;
  int unsigned  atoms_since_clear    = 0;
  int unsigned  boxes_total          = 0;
  int unsigned  packets_total        = 0;
  int unsigned  partial_packets      = 0;

  // Expected words taken from a reference file instead of the arithmetic
  bit           use_reference        = 0;
  int           reference_first [string];
  int           reference_count [string];
  logic [2:0]   reference_dest [$];
  logic [31:0]  reference_word [$];

  initial open_segment();

  function automatic int key(int segment, logic [2:0] destination);
    return segment * DESTINATIONS + int'(destination);
  endfunction

  function automatic bit [63:0] word_key(int segment, logic [2:0] destination, logic [31:0] word);
    return {21'(segment), 8'(destination), 3'b0, word};
  endfunction

  function automatic int ceil4(int n);
    return (n + 3) / 4;
  endfunction

  function automatic void open_segment();
    closed[current]       = 0;
    lossy[current]        = 0;
    retired[current]      = 0;
    box_of[current]       = boxes_total;
    atoms_in[current]     = 0;
    first_accept[current] = -1;
    last_packet[current]  = -1;
    for (int d = 0; d < DESTINATIONS; d++) begin
      words_in[key(current, 3'(d))]        = 0;
      packets_in[key(current, 3'(d))]      = 0;
      remaining_total[key(current, 3'(d))] = 0;
    end
  endfunction

  function automatic void add_word(int segment, logic [2:0] destination, logic [31:0] word);
    bit [63:0] wk = word_key(segment, destination, word);
    words_in[key(segment, destination)]++;
    remaining_total[key(segment, destination)]++;
    if (remaining.exists(wk))
      remaining[wk]++;
    else
      remaining[wk] = 1;
  endfunction

  // A segment is complete when every destination has all of its packets.
  function automatic bit complete(int segment);
    if (!closed[segment] || lossy[segment])
      return 0;
    for (int d = 0; d < DESTINATIONS; d++)
      if (packets_in[key(segment, 3'(d))] != ceil4(words_in[key(segment, 3'(d))]))
        return 0;
    return 1;
  endfunction

  function automatic void advance_oldest();
    if (complete(oldest))
      retired[oldest] = 1;
    while (oldest < current && retired[oldest]) begin
      oldest++;
      if (complete(oldest))
        retired[oldest] = 1;
    end
  endfunction

  // Close the segment that takes atoms, adding the zero padding of each destination.
  function automatic void close_segment();
    int pad;
    closed[current] = 1;
    for (int d = 0; d < DESTINATIONS; d++) begin
      pad = 4 * ceil4(words_in[key(current, 3'(d))]) - words_in[key(current, 3'(d))];
      if (pad > 0 && !lossy[current])
        partial_packets++;
      repeat (pad) begin
        if (remaining.exists(word_key(current, 3'(d), '0)))
          remaining[word_key(current, 3'(d), '0)]++;
        else
          remaining[word_key(current, 3'(d), '0)] = 1;
        remaining_total[key(current, 3'(d))]++;
      end
    end
    current++;
    open_segment();
    advance_oldest();
  endfunction

  // ==========================================================================
  // Control from the test
  // ==========================================================================

  // Called before a flush command, with no atom on the port until it is acknowledged.
  function automatic void mark_flush();
    close_segment();
  endfunction

  function automatic void latency_cleared();
    atoms_since_clear = 0;
  endfunction

  // An atom of the reference, with its words added next and none for a dropped atom.
  function automatic void add_reference_atom(logic [95:0] atom);
    string name = $sformatf("%024h", atom);
    reference_first[name] = reference_dest.size();
    reference_count[name] = 0;
  endfunction

  function automatic void add_reference(logic [95:0] atom, logic [2:0] destination,
                                        logic [31:0] word);
    string name = $sformatf("%024h", atom);
    reference_dest.push_back(destination);
    reference_word.push_back(word);
    reference_count[name]++;
  endfunction

  // Every segment that has been closed has all of its packets.
  function automatic bit all_complete();
    for (int s = oldest; s < current; s++)
      if (!retired[s] && !lossy[s])
        return 0;
    return 1;
  endfunction

  function automatic longint span(int segment);
    return last_packet[segment] - first_accept[segment];
  endfunction

  function automatic void report_incomplete();
    for (int s = oldest; s <= current; s++) begin
      if (retired[s] || lossy[s])
        continue;
      if (!closed[s]) begin
        if (atoms_in[s] > 0)
          fail("scoreboard", $sformatf("segment %0d (box %0d) holds %0d atoms and was never padded",
                                       s, box_of[s], atoms_in[s]));
        continue;
      end
      for (int d = 0; d < DESTINATIONS; d++)
        if (packets_in[key(s, 3'(d))] != ceil4(words_in[key(s, 3'(d))]))
          fail("scoreboard", $sformatf(
               "segment %0d (box %0d) destination %0d: %0d packets of %0d, %0d words missing",
               s, box_of[s], d, packets_in[key(s, 3'(d))], ceil4(words_in[key(s, 3'(d))]),
               remaining_total[key(s, 3'(d))]));
    end
  endfunction

  // ==========================================================================
  // Atoms
  // ==========================================================================

  function automatic void add_atom(logic [95:0] atom);
    logic [2:0]  destination [POINTS];
    logic [31:0] word [POINTS];
    logic [95:0] plain;
    string       name;
    bit          dropped;

    if (atoms_in[current] == 0)
      first_accept[current] = cycle;
    atoms_in[current]++;
    atoms_accepted++;
    dropped = atom_dropped(atom);

    if (use_reference) begin
      plain                 = atom;
      plain[ATOM_BOX_START] = 1'b0;
      plain[ATOM_BOX_END]   = 1'b0;
      name                  = $sformatf("%024h", plain);
      if (!reference_first.exists(name))
        fail("scoreboard", $sformatf("atom %024h is not in the reference", atom));
      else
        for (int n = 0; n < reference_count[name]; n++)
          add_word(current, reference_dest[reference_first[name] + n],
                   reference_word[reference_first[name] + n]);
    end else begin
      void'(atom_contributions(atom, destination, word));
      if (!dropped)
        for (int p = 0; p < POINTS; p++)
          add_word(current, destination[p], word[p]);
    end

    if (dropped)
      atoms_dropped++;
    else
      atoms_since_clear++;
    if (atom[ATOM_BOX_END]) begin
      boxes_ended++;
      boxes_total++;
      close_segment();
    end
  endfunction

  // ==========================================================================
  // Packets
  // ==========================================================================

  // Take the packet's words from a segment's expected set, or leave the set as it was.
  function automatic bit take_words(int segment, logic [2:0] destination, logic [127:0] data);
    bit [63:0] taken [$];
    bit [63:0] wk;
    logic [31:0] word;
    for (int slot = 0; slot < 4; slot++) begin
      word = data[32*slot +: 32];
      if (lossy[segment] && word == '0)
        continue;
      wk = word_key(segment, destination, word);
      if (!remaining.exists(wk) || remaining[wk] == 0) begin
        foreach (taken[n])
          remaining[taken[n]]++;
        return 0;
      end
      remaining[wk]--;
      taken.push_back(wk);
    end
    foreach (taken[n])
      if (remaining.exists(taken[n]) && remaining[taken[n]] == 0)
        remaining.delete(taken[n]);
    remaining_total[key(segment, destination)] -= taken.size();
    return 1;
  endfunction

  function automatic bit full(int segment, logic [2:0] destination);
    return closed[segment]
        && packets_in[key(segment, destination)] >= ceil4(words_in[key(segment, destination)]);
  endfunction

  // Packets to a neighbor leave in order, so each one belongs to the oldest
  // segment that still lacks packets to it. Home packets may leave out of
  // order and are matched against every open segment, oldest first.
  function automatic void receive(int port, logic [2:0] destination, logic [127:0] data);
    packets_presented++;
    packets_total++;
    for (int s = oldest; s <= current; s++) begin
      if (retired[s])
        continue;
      if (!lossy[s] && full(s, destination))
        continue;
      if (take_words(s, destination, data)) begin
        packets_in[key(s, destination)]++;
        last_packet[s] = cycle;
        advance_oldest();
        return;
      end
      if (destination != 0 && !lossy[s]) begin
        fail("scoreboard", $sformatf(
             "port %0d packet %032h to destination %0d is not the next of segment %0d (box %0d)",
             port, data, destination, s, box_of[s]));
        return;
      end
    end
    fail("scoreboard", $sformatf("port %0d packet %032h to destination %0d matches no expected words",
                                 port, data, destination));
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (live) begin
      if (atom_valid && atom_ready)
        add_atom(atom_data);
      if (pkt0_valid && pkt1_valid && pkt0_dest == pkt1_dest && pkt0_dest != 3'd0)
        fail("scoreboard", $sformatf("two packets to neighbor %0d in one cycle", pkt0_dest));
      if (pkt0_valid)
        receive(0, pkt0_dest, pkt0_data);
      if (pkt1_valid)
        receive(1, pkt1_dest, pkt1_data);
    end
  end

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // A core reset alone empties the pipeline and the queues. Words of the
  // segments still open may be lost, but none may appear twice or altered.
  // Once the reset ends, no packet of those segments can follow.
  always @(negedge rst_core_n) begin
    if (live)
      for (int s = oldest; s <= current; s++)
        if (!retired[s])
          lossy[s] = 1;
  end

  always @(posedge rst_core_n) begin
    if (live) begin
      for (int s = oldest; s <= current; s++)
        retired[s] = 1;
      current++;
      oldest = current;
      open_segment();
      atoms_accepted    = 0;
      atoms_dropped     = 0;
      boxes_ended       = 0;
      packets_presented = 0;
      atoms_since_clear = 0;
    end
  end

endmodule
