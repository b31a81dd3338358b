// ----------------------------------------------------------------------------
// cmu_tb_pkg.sv : testbench constants, arithmetic and random source
// ----------------------------------------------------------------------------

package cmu_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0]  ADDR_ID                 = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL            = 8'h01;
  localparam logic [7:0]  ADDR_STATUS             = 8'h02;
  localparam logic [7:0]  ADDR_LATENCY_MAX        = 8'h03;
  localparam logic [7:0]  ADDR_ATOM_COUNT         = 8'h04;
  localparam logic [7:0]  ADDR_DROP_COUNT         = 8'h05;
  localparam logic [7:0]  ADDR_BOX_COUNT          = 8'h06;
  localparam logic [7:0]  ADDR_PACKET_COUNT       = 8'h07;
  localparam logic [7:0]  ADDR_CREDIT_LIMIT       = 8'h08;
  localparam logic [7:0]  ADDR_CREDIT_OUTSTANDING = 8'h10;
  localparam logic [7:0]  ADDR_QUEUE_LEVEL        = 8'h18;
  localparam logic [7:0]  ADDR_CREDIT_ERRORS      = 8'h22;

  localparam logic [31:0] ID_VALUE                = 32'h434D_5501;
  localparam int          LATENCY_LIMIT           = 24;
  localparam int          LATENCY_CYCLES          = 23;
  localparam real         THROUGHPUT_MIN_PCT      = 95.0;
  localparam int          CREDIT_MAX              = 1023;
  localparam int          QUEUES                  = 10;
  localparam int          DESTINATIONS            = 8;
  localparam int          POINTS                  = 64;

  // STATUS bits
  localparam int          STATUS_IN_FLIGHT        = 0;
  localparam int          STATUS_QUEUES_EMPTY     = 2;
  localparam int          STATUS_PORTS_IDLE       = 3;

  // Atom word fields
  localparam int          ATOM_BOX_START          = 84;
  localparam int          ATOM_BOX_END            = 85;
  localparam int          DROP_FLOOR              = 13;

  // ==========================================================================
  // Error accounting
  // ==========================================================================

  localparam int ERROR_LIMIT = 20;

  int unsigned   error_count = 0;

  // Stop at the error limit, since later errors mostly follow from the first.
  function automatic void fail(string where, string message);
    error_count++;
    $display("ERROR %t %s: %s", $realtime, where, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL (stopped at %0d errors)", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string where, string message);
    $display("NOTE  %t %s: %s", $realtime, where, message);
  endfunction

  // ==========================================================================
  // Atom word
  // ==========================================================================

  // Position in mesh units, 4 integer and 16 fraction bits.
  function automatic logic [19:0] mesh(real position);
    return 20'($rtoi(position * 65536.0));
  endfunction

  // Box flags clear; the source sets them on the first and last atom of a box.
  function automatic logic [95:0] make_atom(logic [19:0] x, logic [19:0] y, logic [19:0] z,
                                            logic [23:0] charge);
    logic [95:0] atom;
    atom        = '0;
    atom[19:0]  = x;
    atom[39:20] = y;
    atom[59:40] = z;
    atom[83:60] = charge;
    return atom;
  endfunction

  function automatic logic [19:0] atom_position(logic [95:0] atom, int dimension);
    return atom[20*dimension +: 20];
  endfunction

  // A 96-bit word written as 1 to 24 hex digits, and nothing else. Checked
  // here because $sscanf's %h reads x and z digits as zero in Verilator.
  function automatic bit hex_word(string text, output logic [95:0] value);
    byte digit;
    value = '0;
    if (text.len() == 0 || text.len() > 24)
      return 0;
    for (int n = 0; n < text.len(); n++) begin
      digit = text.getc(n);
      if (digit inside {["0":"9"]})
        value = {value[91:0], 4'(digit - "0")};
      else if (digit inside {["a":"f"]})
        value = {value[91:0], 4'(digit - "a" + 10)};
      else if (digit inside {["A":"F"]})
        value = {value[91:0], 4'(digit - "A" + 10)};
      else
        return 0;
    end
    return 1;
  endfunction

  function automatic bit atom_dropped(logic [95:0] atom);
    for (int d = 0; d < 3; d++)
      if (atom_position(atom, d)[19:16] >= DROP_FLOOR)
        return 1;
    return 0;
  endfunction

  // ==========================================================================
  // Spline arithmetic
  // ==========================================================================

  // Round value / 2^shift to nearest, ties to even.
  function automatic longint rne(longint value, int shift);
    longint floor_value;
    longint remainder;
    longint half;
    floor_value = value >>> shift;
    remainder   = value - (floor_value <<< shift);
    half        = 64'sd1 <<< (shift - 1);
    if (remainder > half || (remainder == half && floor_value[0]))
      return floor_value + 1;
    return floor_value;
  endfunction

  function automatic longint sat23(longint value);
    if (value > 64'sd4194303)
      return 64'sd4194303;
    if (value < -64'sd4194304)
      return -64'sd4194304;
    return value;
  endfunction

  // Weight of offset 0..3 for fraction F, from the exact integer numerator 6 * 2^48 * w.
  // Rounded to nearest with ties up by adding half of the divisor 6 * 2^32.
  function automatic longint spline_numerator(int unsigned fraction, int offset);
    longint f;
    f = longint'(fraction);
    case (offset)
      0:       return (65536 - f) * (65536 - f) * (65536 - f);
      1:       return 3 * f * f * f - 6 * 65536 * f * f + (64'sd4 <<< 48);
      2:       return -3 * f * f * f + 3 * 65536 * f * f + 3 * (64'sd1 <<< 32) * f
                      + (64'sd1 <<< 48);
      default: return f * f * f;
    endcase
  endfunction

  function automatic longint spline_weight(int unsigned fraction, int offset);
    return (spline_numerator(fraction, offset) + 3 * (64'sd1 <<< 32)) / (6 * (64'sd1 <<< 32));
  endfunction

  // Fractions whose weight lies closest above and below a rounding step, for
  // each of the four weights. A fault in a low bit of the weight arithmetic
  // shows only at fractions like these.
  function automatic void near_steps(ref int unsigned fractions [$], input int per_side);
    localparam longint STEP = 6 * (64'sd1 <<< 32);
    longint      above;
    longint      distance;
    longint      best [2][$];
    int unsigned chosen [2][$];
    int          place;
    fractions.delete();
    for (int offset = 0; offset < 4; offset++) begin
      for (int side = 0; side < 2; side++) begin
        best[side].delete();
        chosen[side].delete();
      end
      for (int f = 0; f < 65536; f++) begin
        above = spline_numerator(f, offset) + STEP / 2 - spline_weight(f, offset) * STEP;
        for (int side = 0; side < 2; side++) begin
          distance = (side == 0) ? above : STEP - 1 - above;
          place    = best[side].size();
          while (place > 0 && best[side][place - 1] > distance)
            place--;
          if (place < per_side) begin
            best[side].insert(place, distance);
            chosen[side].insert(place, f);
            if (best[side].size() > per_side) begin
              void'(best[side].pop_back());
              void'(chosen[side].pop_back());
            end
          end
        end
      end
      for (int side = 0; side < 2; side++)
        fractions = {fractions, chosen[side]};
    end
  endfunction

  // Contribution word {local index, value} and destination of every stencil
  // point, or 1 for a dropped atom. Point p = 16i + 4j + k for offsets (i, j,
  // k) in (x, y, z). The function is kept out of line because its unrolled
  // loops would otherwise be compiled again at each call.
  function automatic bit atom_contributions(input logic [95:0] atom,
                                            output logic [2:0]  destination [POINTS],
                                            output logic [31:0] word [POINTS]);
    // verilator no_inline_task
    longint         weight [3][4];
    int             base [3];
    longint         charge;
    longint         charge_weight;
    longint         weight_yz;
    longint         value;
    int             index [3];
    logic [2:0]     code;
    logic [8:0]     local_index;

    for (int p = 0; p < POINTS; p++) begin
      destination[p] = '0;
      word[p]        = '0;
    end
    if (atom_dropped(atom))
      return 1;

    for (int d = 0; d < 3; d++) begin
      base[d] = int'(atom_position(atom, d)[19:16]);
      for (int o = 0; o < 4; o++)
        weight[d][o] = spline_weight(int'(atom_position(atom, d)[15:0]), o);
    end
    charge = longint'(signed'(atom[83:60]));

    for (int i = 0; i < 4; i++) begin
      charge_weight = rne(charge * weight[0][i], 16);
      for (int j = 0; j < 4; j++) begin
        for (int k = 0; k < 4; k++) begin
          weight_yz = rne(weight[1][j] * weight[2][k], 16);
          value     = sat23(rne(charge_weight * weight_yz, 16));
          index[0]  = base[0] + i;
          index[1]  = base[1] + j;
          index[2]  = base[2] + k;
          code      = '0;
          for (int d = 0; d < 3; d++) begin
            if (index[d] >= 8) begin
              code[d]  = 1'b1;
              index[d] = index[d] - 8;
            end
          end
          local_index                 = 9'(index[0] + 8 * index[1] + 64 * index[2]);
          destination[16*i + 4*j + k] = code;
          word[16*i + 4*j + k]        = {local_index, value[22:0]};
        end
      end
    end
    return 0;
  endfunction

  // ==========================================================================
  // Random source
  // ==========================================================================

  // xorshift64* generator, so that a run depends only on its seed.
  class cmu_tb_random;
    local bit [63:0] state;

    function new(longint unsigned seed = 1);
      reseed(seed);
    endfunction

    function void reseed(longint unsigned seed);
      state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == '0)
        state = 64'd1;
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state   = state ^ (state >> 12);
      state   = state ^ (state << 25);
      state   = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int unsigned below(int unsigned limit);
      return (limit == 0) ? 0 : next() % limit;
    endfunction

    function int range(int low, int high);
      return low + int'(below(int'(high - low + 1)));
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function logic [23:0] charge();
      case (below(16))
        0:       return 24'h7F_FFFF;
        1:       return 24'h80_0000;
        2:       return 24'(range(-8, 8));
        default: return 24'(next());
      endcase
    endfunction

    // Position with its integer part in [low, high).
    function logic [19:0] position(int low, int high);
      return 20'((low << 16) + int'(below(int'((high - low) << 16))));
    endfunction

    // Reserved bits carry noise, which the block ignores.
    function logic [95:0] atom(int low, int high);
      logic [95:0] word;
      word        = make_atom(position(low, high), position(low, high), position(low, high),
                              charge());
      word[95:86] = 10'(next());
      return word;
    endfunction

    // Mixed positions: mostly in range, some on the ownership and drop edges.
    // Floors 5 to 7 split the stencil between owners in uneven counts, which
    // leaves partial packets for the pads to close.
    function logic [95:0] mixed_atom();
      logic [19:0] position_of [3];
      logic [95:0] word;
      for (int d = 0; d < 3; d++) begin
        case (below(20))
          0:       position_of[d] = 20'h0_0000;
          1:       position_of[d] = mesh(7.99);
          2:       position_of[d] = 20'h8_0000;
          3:       position_of[d] = mesh(12.99);
          4:       position_of[d] = position(13, 16);
          5, 6, 7,
          8, 9, 10: position_of[d] = position(5, 8);
          default: position_of[d] = position(0, 13);
        endcase
      end
      word        = make_atom(position_of[0], position_of[1], position_of[2], charge());
      word[95:86] = 10'(next());
      return word;
    endfunction
  endclass

endpackage
