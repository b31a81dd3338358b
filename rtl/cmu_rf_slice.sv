// ----------------------------------------------------------------------------
// cmu_rf_slice.sv : packing register file slice for one destination
// ----------------------------------------------------------------------------

module cmu_rf_slice #(
  parameter  logic [2:0] DEST    = 3'd0,
  localparam int         PACKETS = (DEST == 3'd0) ? 2 : 1
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic [7:0]             bc_hit,
  input  logic [71:0]            bc_index,
  input  logic [183:0]           bc_value,
  input  logic                   pad,

  output logic [PACKETS-1:0]     handoff_valid,
  output logic [128*PACKETS-1:0] handoff_data
);

  // --------------------------------------------------------------------------
  // Reset copy
  // --------------------------------------------------------------------------

  // Registered once here, so that the reset wire along the strip ends in a
  // flop. The unit uses only this copy.
  logic unit_reset;

  always_ff @(posedge clk) begin
    unit_reset <= reset;
  end

  // --------------------------------------------------------------------------
  // Lanes for this destination
  // --------------------------------------------------------------------------

  logic [7:0]  hit;
  logic [31:0] word [8];

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      hit[l]  = bc_hit[l];
      word[l] = {bc_index[9*l +: 9], bc_value[23*l +: 23]};
    end
  end

  // Balanced adder tree, so that the rank of lane 7 is not a ripple of seven
  function automatic logic [3:0] ones (input logic [7:0] bits);
    logic [1:0] pair [4];
    logic [2:0] quad [2];
    for (int i = 0; i < 4; i++)
      pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    for (int i = 0; i < 2; i++)
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    return {1'b0, quad[0]} + {1'b0, quad[1]};
  endfunction

  // Odd-even merge sort of the hits, so that bit m is set when at least m + 1
  // lanes hit. The threshold is six gates deep where a count would be an
  // adder chain.
  function automatic logic [7:0] sorted (input logic [7:0] bits);
    logic [7:0] v;
    v = bits;
    for (int stage = 0; stage < 19; stage++) begin
      int a;
      int b;
      logic high;
      logic low;
      case (stage)
        0:       begin a = 0; b = 1; end
        1:       begin a = 2; b = 3; end
        2:       begin a = 4; b = 5; end
        3:       begin a = 6; b = 7; end
        4:       begin a = 0; b = 2; end
        5:       begin a = 1; b = 3; end
        6:       begin a = 4; b = 6; end
        7:       begin a = 5; b = 7; end
        8:       begin a = 1; b = 2; end
        9:       begin a = 5; b = 6; end
        10:      begin a = 0; b = 4; end
        11:      begin a = 1; b = 5; end
        12:      begin a = 2; b = 6; end
        13:      begin a = 3; b = 7; end
        14:      begin a = 2; b = 4; end
        15:      begin a = 3; b = 5; end
        16:      begin a = 1; b = 2; end
        17:      begin a = 3; b = 4; end
        default: begin a = 5; b = 6; end
      endcase
      high = v[a] | v[b];
      low  = v[a] & v[b];
      v[a] = high;
      v[b] = low;
    end
    return v;
  endfunction

  // Rank and count
  logic [3:0] below [8];
  logic [2:0] rank  [8];
  logic [7:0] at_least;
  logic [3:0] count;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      below[l] = ones(hit & ((8'd1 << l) - 8'd1));
      rank[l]  = below[l][2:0];
    end
    at_least = sorted(hit);
    count    = ones(hit);
  end

  // --------------------------------------------------------------------------
  // Tail and slot selection
  // --------------------------------------------------------------------------

  logic [2:0] tail;
  logic [1:0] occupancy;
  logic       waiting;
  logic       pad_close;

  assign occupancy = tail[1:0];

  // Slot p takes the lane whose rank is p - tail. The differences are kept in
  // registers of their own, loaded with the tail, so that only the rank
  // compare follows the broadcast.
  logic [2:0]      tail_next;
  logic [7:0][2:0] tail_offset;
  logic [7:0]      select    [8];
  logic [7:0]      slot_load;
  logic [31:0]     slot_next [8];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int l = 0; l < 8; l++)
        select[p][l] = hit[l] & (rank[l] == tail_offset[p]);
    end
  end

  // A slot loads when more lanes hit than its rank, which keeps the rank
  // adders out of the clock gate enable. A padded packet that has to wait
  // loads zero into its empty slots, because no lane hits in a pad cycle.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      slot_load[p] = at_least[tail_offset[p]] | waiting & pad_close & (1'(p / 4) == tail[2]) & (2'(p) >= occupancy);
      slot_next[p] = 32'd0;
      for (int l = 0; l < 8; l++)
        slot_next[p] = slot_next[p] | ({32{select[p][l]}} & word[l]);
    end
  end

  // Slot registers. The last slot of a home packet completes it and is handed
  // off in the same cycle, so home slots 3 and 7 hold nothing. A neighbor
  // slice keeps all eight for its waiting packet.
  logic [31:0] slot [8];

  for (genvar p = 0; p < 8; p++) begin : g_slot
    if (PACKETS == 2 && p % 4 == 3) begin : g_pass
      assign slot[p] = 32'd0;
    end else begin : g_store
      logic        slot_clk;
      logic [31:0] contents;

      cmu_clock_gate slot_gate (
        .clk       (clk),
        .enable    (slot_load[p]),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        contents <= slot_next[p];
      end

      assign slot[p] = contents;
    end
  end

  // --------------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------------

  logic       open_full;
  logic       next_full;
  logic       open_close;

  assign open_full  = at_least[3'd3 - {1'b0, occupancy}];
  assign next_full  = at_least[3'd7 - {1'b0, occupancy}];
  assign pad_close  = pad & (occupancy != 2'd0);
  assign open_close = open_full | pad_close;

  // Positions of the open packet below the tail hand off their old contents.
  // The lane selected there is the wrap of an eleven-item cycle and goes to
  // the slot only. The keep flags are registered from the next tail, because
  // a decode of the tail drove all 256 packet word muxes.
  logic [7:0]  keep_old;
  logic [31:0] packet_word [8];

  always_comb begin
    for (int p = 0; p < 8; p++)
      packet_word[p] = keep_old[p] ? slot[p] : slot_next[p];
  end

  logic [127:0] half_word [2];

  always_comb begin
    for (int h = 0; h < 2; h++)
      half_word[h] = {packet_word[4*h+3], packet_word[4*h+2], packet_word[4*h+1], packet_word[4*h]};
  end

  // Tail
  assign tail_next = pad_close ? {~tail[2], 2'b00} : tail + count[2:0];

  always_ff @(posedge clk) begin
    if (unit_reset)
      tail <= 3'd0;
    else
      tail <= tail_next;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (unit_reset)
        tail_offset[p] <= 3'(p);
      else
        tail_offset[p] <= 3'(p) - tail_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (unit_reset)
        keep_old[p] <= 1'b0;
      else
        keep_old[p] <= (1'(p / 4) == tail_next[2]) & (2'(p) < tail_next[1:0]);
    end
  end

  // --------------------------------------------------------------------------
  // Handoff registers
  // --------------------------------------------------------------------------

  // The handoff registers are read only with their valid flag, so they may
  // load in any cycle that could complete a packet. Their clock gates take
  // that wider condition straight from registers: a hit for this slice, the
  // pad command or a waiting packet. The gates sit a subtree ahead of the
  // registers they clock, and an enable through the rank logic missed setup
  // there by about 280 ps after the clock tree.
  logic handoff_enable;

  assign handoff_enable = (|hit) | pad | waiting;

  if (PACKETS == 2) begin : g_home
    // Handoff register h carries the packet of slots 4h to 4h+3
    logic [1:0] half_close;
    logic [1:0] handoff_clk;

    assign waiting       = 1'b0;
    assign half_close[0] = tail[2] ? next_full : open_close;
    assign half_close[1] = tail[2] ? open_close : next_full;

    always_ff @(posedge clk) begin
      if (unit_reset)
        handoff_valid <= 2'b00;
      else
        handoff_valid <= half_close;
    end

    for (genvar h = 0; h < 2; h++) begin : g_packet
      logic [127:0] packet;

      cmu_clock_gate handoff_gate (
        .clk       (clk),
        .enable    (handoff_enable),
        .scan_en   (scan_en),
        .gated_clk (handoff_clk[h])
      );

      always_ff @(posedge handoff_clk[h]) begin
        packet <= half_word[h];
      end

      assign handoff_data[128*h +: 128] = packet;
    end
  end else begin : g_neighbor
    // A neighbor hands off one packet a cycle. A second packet completed in
    // the same cycle waits in the half opposite the open packet, and leaves
    // first in the next cycle with its slots as stored. Admission keeps the
    // slice within eight slots.
    logic         handoff_load;
    logic         handoff_clk;
    logic         waiting_next;
    logic [3:0]   source;
    logic [127:0] half_slot [2];

    assign handoff_load = waiting | open_close;
    assign waiting_next = waiting ? open_close : next_full;
    assign half_slot[0] = {slot[3], slot[2], slot[1], slot[0]};
    assign half_slot[1] = {slot[7], slot[6], slot[5], slot[4]};

    always_ff @(posedge clk) begin
      if (unit_reset) begin
        waiting       <= 1'b0;
        handoff_valid <= 1'b0;
      end else begin
        waiting       <= waiting_next;
        handoff_valid <= handoff_load;
      end
    end

    // Handoff source, one-hot and registered from the next tail and wait
    // flag so that the 128-bit mux selects leave flops directly
    always_ff @(posedge clk) begin
      if (unit_reset) begin
        source <= 4'b0001;
      end else begin
        source[0] <= ~waiting_next & ~tail_next[2];
        source[1] <= ~waiting_next & tail_next[2];
        source[2] <= waiting_next & tail_next[2];
        source[3] <= waiting_next & ~tail_next[2];
      end
    end

    cmu_clock_gate handoff_gate (
      .clk       (clk),
      .enable    (handoff_enable),
      .scan_en   (scan_en),
      .gated_clk (handoff_clk)
    );

    always_ff @(posedge handoff_clk) begin
      handoff_data <= ({128{source[0]}} & half_word[0]) | ({128{source[1]}} & half_word[1])
                    | ({128{source[2]}} & half_slot[0]) | ({128{source[3]}} & half_slot[1]);
    end
  end

endmodule
