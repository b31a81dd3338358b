// ----------------------------------------------------------------------------
// cmu_tb_expected_pkg.sv : expected contributions per segment and destination
// ----------------------------------------------------------------------------

package cmu_tb_expected_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import cmu_tb_pkg::*;
  import cmu_tb_packing_pkg::*;

  // A segment holds the atoms between two pads (a box-end atom or a flush).
  // Its contributions to one destination form ceil(n/4) packets, the last one
  // padded with zero words. Keys: segment * 8 + destination, and {segment,
  // destination, word} for the words still expected.
  class cmu_tb_expected;

    // ========================================================================
    // State
    // ========================================================================

    int           current           = 0;
    int           oldest            = 0;
    bit           closed [int];
    bit           lossy [int];
    bit           retired [int];
    int           box_of [int];
    int           atoms_in [int];
    longint       first_accept [int];
    longint       last_packet [int];
    int           words_in [int];
    int           packets_due [int];
    int           packets_in [int];
    int           remaining_total [int];
    int           remaining [bit [63:0]];
    cmu_tb_packing packing          = new();
    longint       now               = 0;

    // Flush in a stream of atoms, placed where admission holds
    bit           flush_watch       = 0;
    longint       flush_request     = -1;
    longint       flush_covered     = -1;
    longint       flush_after       = -1;

    // Counters since the last core reset
    int unsigned  atoms_accepted    = 0;
    int unsigned  atoms_dropped     = 0;
    int unsigned  boxes_ended       = 0;
    int unsigned  packets_presented = 0;
    int unsigned  atoms_since_clear = 0;

    // Counters of the whole run
    int unsigned  boxes_total       = 0;
    int unsigned  packets_total     = 0;
    int unsigned  partial_packets   = 0;
    int unsigned  core_resets       = 0;
    int unsigned  words_lost        = 0;

    // Expected words taken from a reference file instead of the arithmetic
    bit           use_reference     = 0;
    int           reference_first [string];
    int           reference_count [string];
    logic [2:0]   reference_dest [$];
    logic [31:0]  reference_word [$];

    function new();
      open_segment();
    endfunction

    // ========================================================================
    // Segments
    // ========================================================================

    function int key(int segment, logic [2:0] destination);
      return segment * DESTINATIONS + int'(destination);
    endfunction

    function bit [63:0] word_key(int segment, logic [2:0] destination, logic [31:0] word);
      return {21'(segment), 8'(destination), 3'b0, word};
    endfunction

    function int ceil4(int n);
      return (n + 3) / 4;
    endfunction

    function void open_segment();
      closed[current]       = 0;
      lossy[current]        = 0;
      retired[current]      = 0;
      box_of[current]       = boxes_total;
      atoms_in[current]     = 0;
      first_accept[current] = -1;
      last_packet[current]  = -1;
      for (int d = 0; d < DESTINATIONS; d++) begin
        words_in[key(current, 3'(d))]        = 0;
        packets_due[key(current, 3'(d))]     = 0;
        packets_in[key(current, 3'(d))]      = 0;
        remaining_total[key(current, 3'(d))] = 0;
      end
    endfunction

    function void expect_word(int segment, logic [2:0] destination, logic [31:0] word);
      bit [63:0] entry;
      entry = word_key(segment, destination, word);
      remaining_total[key(segment, destination)]++;
      if (remaining.exists(entry))
        remaining[entry]++;
      else
        remaining[entry] = 1;
    endfunction

    // A segment is complete when every destination has all of its packets.
    function bit complete(int segment);
      if (!closed[segment] || lossy[segment])
        return 0;
      for (int d = 0; d < DESTINATIONS; d++)
        if (packets_in[key(segment, 3'(d))] != packets_due[key(segment, 3'(d))])
          return 0;
      return 1;
    endfunction

    function void advance_oldest();
      if (complete(oldest))
        retired[oldest] = 1;
      while (oldest < current && retired[oldest]) begin
        oldest++;
        if (complete(oldest))
          retired[oldest] = 1;
      end
    endfunction

    // Pad the partial packet of each destination. A pad inside a segment
    // serves a flush whose place among the atoms is not known exactly, which
    // the test allows only where every candidate place gives the same words.
    function void pad_inside();
      int slice;
      int open;
      for (int d = 0; d < DESTINATIONS; d++) begin
        slice = key(current, 3'(d));
        open  = words_in[slice] - 4 * packets_due[slice];
        if (open > 0) begin
          packets_due[slice] = packets_due[slice] + ceil4(open);
          if (open % 4 != 0 && !lossy[current])
            partial_packets++;
          repeat (4 * ceil4(open) - open)
            expect_word(current, 3'(d), '0);
          words_in[slice] = 4 * packets_due[slice];
        end
      end
    endfunction

    // Close the segment that takes atoms at a box-end or a flush.
    function void close_segment();
      pad_inside();
      packing.pad_at(packing.pad_after_last(now));
      closed[current] = 1;
      current++;
      open_segment();
      advance_oldest();
    endfunction

    // Every closed segment has all of its packets.
    function bit all_complete();
      for (int s = oldest; s < current; s++)
        if (!retired[s] && !lossy[s])
          return 0;
      return 1;
    endfunction

    function longint span(int segment);
      return last_packet[segment] - first_accept[segment];
    endfunction

    function void report_incomplete();
      for (int s = oldest; s <= current; s++) begin
        if (retired[s] || lossy[s])
          continue;
        if (!closed[s]) begin
          if (atoms_in[s] > 0)
            fail("scoreboard", $sformatf("segment %0d (box %0d) holds %0d atoms, never padded", s,
                                         box_of[s], atoms_in[s]));
          continue;
        end
        for (int d = 0; d < DESTINATIONS; d++)
          if (packets_in[key(s, 3'(d))] != packets_due[key(s, 3'(d))])
            fail("scoreboard", $sformatf(
                 "segment %0d (box %0d) destination %0d: %0d packets of %0d, %0d words missing",
                 s, box_of[s], d, packets_in[key(s, 3'(d))], packets_due[key(s, 3'(d))],
                 remaining_total[key(s, 3'(d))]));
      end
    endfunction

    // ========================================================================
    // Reference file
    // ========================================================================

    // An atom of the reference, with its words added next and none for a dropped atom.
    function void add_reference_atom(logic [95:0] atom);
      string name;
      name                  = $sformatf("%024h", atom);
      reference_first[name] = reference_dest.size();
      reference_count[name] = 0;
    endfunction

    function void add_reference(logic [95:0] atom, logic [2:0] destination, logic [31:0] word);
      string name;
      name = $sformatf("%024h", atom);
      reference_dest.push_back(destination);
      reference_word.push_back(word);
      reference_count[name]++;
    endfunction

    // Own contributions of one atom against the file's, as multisets.
    function int compare_atom(logic [95:0] atom, int listed [bit [34:0]]);
      logic [2:0]  destination [POINTS];
      logic [31:0] word [POINTS];
      bit [34:0]   entry;
      if (!atom_contributions(atom, destination, word)) begin
        for (int p = 0; p < POINTS; p++) begin
          entry = {destination[p], word[p]};
          if (listed.exists(entry) && listed[entry] > 0)
            listed[entry]--;
          else begin
            fail("reference", $sformatf(
                 "atom %024h: point %0d gives destination %0d index %0d value %0d, not in the file",
                 atom, p, destination[p], word[p][31:23], signed'(word[p][22:0])));
            return 1;
          end
        end
      end
      foreach (listed[e])
        if (listed[e] != 0) begin
          fail("reference", $sformatf(
               "atom %024h: the file holds destination %0d index %0d value %0d %0d more times",
               atom, e[34:32], e[31:23], signed'(e[22:0]), listed[e]));
          return 1;
        end
      return 0;
    endfunction

    // Read 'A <atom word>' lines, each followed by 'C <destination> <local
    // index> <value>' lines, check them against the arithmetic and keep them
    // as the expected words. Returns the atoms in file order, each once.
    function int load_reference(string path, ref logic [95:0] atoms [$]);
      int          file;
      int          line_number;
      int          fields;
      int          atoms_read;
      int          mismatches;
      int          destination;
      int          local_index;
      int          value;
      string       line;
      string       word;
      logic [95:0] atom;
      logic [95:0] plain;
      int          listed [bit [34:0]];
      bit          first_time;

      file = $fopen(path, "r");
      if (file == 0) begin
        fail("reference", $sformatf("cannot open %s", path));
        return 0;
      end
      line_number = 0;
      atoms_read  = 0;
      mismatches  = 0;
      first_time  = 0;
      while ($fgets(line, file) > 0) begin
        line_number++;
        if (line.len() > 0 && line.getc(line.len() - 1) == "\n")
          line = line.substr(0, line.len() - 2);
        if (line.len() == 0 || line.getc(0) == "#")
          continue;
        if (line.getc(0) == "A") begin
          if (atoms_read > 0)
            mismatches += compare_atom(atom, listed);
          if ($sscanf(line, "A %s", word) != 1 || !hex_word(word, atom)) begin
            fail("reference", $sformatf("%s line %0d unparsed: %s", path, line_number, line));
            continue;
          end
          listed.delete();
          atoms_read++;
          plain                 = atom;
          plain[ATOM_BOX_START] = 1'b0;
          plain[ATOM_BOX_END]   = 1'b0;
          first_time            = !reference_first.exists($sformatf("%024h", plain));
          if (first_time) begin
            atoms.push_back(plain);
            add_reference_atom(plain);
          end
        end else if (line.getc(0) == "C" && atoms_read > 0) begin
          fields = $sscanf(line, "C %d %d %d", destination, local_index, value);
          if (fields != 3 || destination < 0 || destination > 7 || local_index < 0
              || local_index > 511 || value < -(1 << 22) || value >= (1 << 22)) begin
            fail("reference", $sformatf("%s line %0d unparsed: %s", path, line_number, line));
            continue;
          end
          listed[{3'(destination), 9'(local_index), 23'(value)}]++;
          if (first_time)
            add_reference(plain, 3'(destination), {9'(local_index), 23'(value)});
        end else begin
          fail("reference", $sformatf("%s line %0d unparsed: %s", path, line_number, line));
        end
      end
      $fclose(file);
      if (atoms_read > 0)
        mismatches += compare_atom(atom, listed);
      $display("REFERENCE %0d atoms read from %s, %0d differ from the arithmetic", atoms_read,
               path, mismatches);
      if (atoms_read == 0)
        fail("reference", $sformatf("no atoms in %s", path));
      return atoms_read;
    endfunction

    // ========================================================================
    // Atoms
    // ========================================================================

    function void add_atom(logic [95:0] atom, longint cycle);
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
          for (int n = 0; n < reference_count[name]; n++) begin
            words_in[key(current, reference_dest[reference_first[name] + n])]++;
            expect_word(current, reference_dest[reference_first[name] + n],
                        reference_word[reference_first[name] + n]);
          end
      end else if (!dropped) begin
        void'(atom_contributions(atom, destination, word));
        for (int p = 0; p < POINTS; p++) begin
          words_in[key(current, destination[p])]++;
          expect_word(current, destination[p], word[p]);
        end
      end

      packing.add_atom(atom, cycle, current);
      if (flush_covered >= 0 && flush_after < 0) begin
        flush_after = cycle;
        if (cycle - flush_covered < 24)
          fail("scoreboard", $sformatf("atom taken %0d cycles after the last atom of a flush",
                                       cycle - flush_covered));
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

    // ========================================================================
    // Packets
    // ========================================================================

    // Take the packet's words from a segment's expected set, or leave the set as it was.
    function bit take_words(int segment, logic [2:0] destination, logic [127:0] data);
      bit [63:0]   taken [$];
      bit [63:0]   entry;
      logic [31:0] word;
      int          slice;
      for (int slot = 0; slot < 4; slot++) begin
        word = data[32*slot +: 32];
        if (lossy[segment] && word == '0)
          continue;
        entry = word_key(segment, destination, word);
        if (!remaining.exists(entry) || remaining[entry] == 0) begin
          foreach (taken[n])
            remaining[taken[n]]++;
          return 0;
        end
        remaining[entry]--;
        taken.push_back(entry);
      end
      foreach (taken[n])
        if (remaining.exists(taken[n]) && remaining[taken[n]] == 0)
          remaining.delete(taken[n]);
      slice = key(segment, destination);
      remaining_total[slice] = remaining_total[slice] - taken.size();
      return 1;
    endfunction

    function bit full(int segment, logic [2:0] destination);
      return closed[segment]
          && packets_in[key(segment, destination)] >= packets_due[key(segment, destination)];
    endfunction

    // Every packet is the next one that the packing model gives for its
    // destination, and its words are then taken from that packet's segment.
    function void receive(int port, logic [2:0] destination, logic [127:0] data, longint cycle);
      int    segment;
      string message;
      packets_presented++;
      packets_total++;
      if (!packing.match(destination, data, segment, message)) begin
        fail("scoreboard", $sformatf("port %0d packet %032h to destination %0d %s", port, data,
                                     destination, message));
        return;
      end
      if (segment < oldest || segment > current || retired[segment]) begin
        fail("scoreboard", $sformatf("port %0d packet %032h to destination %0d belongs to segment %0d, which is closed",
                                     port, data, destination, segment));
        return;
      end
      if (!lossy[segment] && full(segment, destination)) begin
        fail("scoreboard", $sformatf("port %0d packet %032h to destination %0d is one more than segment %0d (box %0d) holds",
                                     port, data, destination, segment, box_of[segment]));
        return;
      end
      if (!take_words(segment, destination, data)) begin
        fail("scoreboard", $sformatf("port %0d packet %032h to destination %0d: words not expected in segment %0d",
                                     port, data, destination, segment));
        return;
      end
      packets_in[key(segment, destination)]++;
      last_packet[segment] = cycle;
      advance_oldest();
    endfunction

    // ========================================================================
    // Edges
    // ========================================================================

    // Writes and paddings of this edge. A flush requested in a stream of atoms
    // is placed behind the last atom before the first spacing that admission
    // holds while the next atom waits on the port. The stream is chosen so
    // that nothing else holds it.
    function void tick(longint cycle, bit atom_valid, bit atom_ready);
      now = cycle;
      if (flush_watch && cycle > flush_request
          && cycle == packing.last_accept + 8 && atom_valid && !atom_ready) begin
        flush_watch   = 0;
        flush_covered = packing.last_accept;
        close_segment();
      end
      packing.tick(cycle);
    endfunction

    function void watch_flush();
      flush_watch   = 1;
      flush_request = now;
      flush_covered = -1;
      flush_after   = -1;
    endfunction

    // ========================================================================
    // Core reset
    // ========================================================================

    // A core reset alone empties the pipeline and the queues. Words of the
    // segments still open may be lost, but none may appear twice or altered.
    function void reset_started();
      for (int s = oldest; s <= current; s++)
        if (!retired[s])
          lossy[s] = 1;
    endfunction

    // Once the reset ends, no packet of the earlier segments can follow.
    function void reset_ended();
      core_resets++;
      for (int s = oldest; s <= current; s++) begin
        if (!retired[s])
          for (int d = 0; d < DESTINATIONS; d++)
            words_lost += remaining_total[key(s, 3'(d))];
        retired[s] = 1;
      end
      current++;
      oldest = current;
      open_segment();
      packing.clear();
      flush_watch = 0;
      atoms_accepted    = 0;
      atoms_dropped     = 0;
      boxes_ended       = 0;
      packets_presented = 0;
      atoms_since_clear = 0;
    endfunction

  endclass

endpackage
