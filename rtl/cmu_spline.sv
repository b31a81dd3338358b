// ----------------------------------------------------------------------------
// cmu_spline.sv : B-spline weights and stencil weight products
// ----------------------------------------------------------------------------

module cmu_spline (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        atom_valid,
  input  logic [15:0] x_frac,
  input  logic [15:0] y_frac,
  input  logic [15:0] z_frac,
  input  logic [23:0] charge,
  output logic        beat_valid,
  output logic [1:0]  beat_index,
  output logic [23:0] beat_qw,
  output logic [63:0] beat_wyz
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
  // Exact division by 3
  // --------------------------------------------------------------------------

  // Residues modulo 3 are one-hot, bit r set for residue r
  function automatic logic [2:0] residue_add(input logic [2:0] a, input logic [2:0] b);
    residue_add[0] = (a[0] & b[0]) | (a[1] & b[2]) | (a[2] & b[1]);
    residue_add[1] = (a[0] & b[1]) | (a[1] & b[0]) | (a[2] & b[2]);
    residue_add[2] = (a[0] & b[2]) | (a[2] & b[0]) | (a[1] & b[1]);
  endfunction

  // Quotient bit i follows from the residue of dividend >> (i + 1), which a
  // prefix tree forms for every i in four levels. The first level weights the
  // upper bit by 2, and every later span is even, so it weights by 1.
  function automatic logic [15:0] divide_by_three(input logic [15:0] dividend);
    logic [15:0][2:0] residue;
    logic [15:0][2:0] merged;
    for (int i = 0; i < 16; i++) begin
      residue[i] = {1'b0, dividend[i], ~dividend[i]};
    end
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < 16; i++) begin
        if (i + (1 << level) > 15) begin
          merged[i] = residue[i];
        end else if (level == 0) begin
          merged[i] = residue_add(residue[i], {residue[i + 1][1], residue[i + 1][2], residue[i + 1][0]});
        end else begin
          merged[i] = residue_add(residue[i], residue[i + (1 << level)]);
        end
      end
      residue = merged;
    end
    divide_by_three[15] = 1'b0;
    for (int i = 0; i < 15; i++) begin
      divide_by_three[i] = residue[i + 1][2] | (residue[i + 1][1] & dividend[i]);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------

  logic       square_valid;
  logic       cube_valid;
  logic       beat_active;
  logic [1:0] beat_count;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      square_valid <= 1'b0;
      cube_valid   <= 1'b0;
    end else begin
      square_valid <= atom_valid;
      cube_valid   <= square_valid;
    end
  end

  // Beats 0 to 3 are computed in the four cycles after the weights load
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      beat_active <= 1'b0;
      beat_count  <= 2'd0;
    end else begin
      beat_active <= cube_valid | (beat_active & (beat_count != 2'd3));
      beat_count  <= beat_active ? beat_count + 2'd1 : 2'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: fraction squares
  // --------------------------------------------------------------------------

  // The square is a folded squarer of plain AND terms, because Booth
  // recoding in front of it was the longest path of the stage. The Booth
  // digits of each fraction are formed beside it for the cube in stage 2.
  logic [2:0][15:0] fraction;
  logic [2:0][8:0]  fraction_negate;
  logic [2:0][8:0]  fraction_single;
  logic [2:0][8:0]  fraction_double;
  logic [2:0][31:0] square;
  logic             square_clk;
  logic [2:0][15:0] fraction_q;
  logic [2:0][8:0]  fraction_negate_q;
  logic [2:0][8:0]  fraction_single_q;
  logic [2:0][8:0]  fraction_double_q;
  logic [2:0][31:0] square_q;
  logic [23:0]      charge_q;

  assign fraction[0] = x_frac;
  assign fraction[1] = y_frac;
  assign fraction[2] = z_frac;

  for (genvar d = 0; d < 3; d++) begin : g_square
    cmu_booth_encoder #(
      .WIDTH (16)
    ) u_encoder (
      .value  (fraction[d]),
      .negate (fraction_negate[d]),
      .single (fraction_single[d]),
      .double (fraction_double[d])
    );

    // Row i holds F[i] at bit 2i and F[i] & F[j] at bit i + j + 1 for j > i.
    // Row i + 9 starts above the end of row i, so the two share a row and
    // nine rows remain.
    logic [8:0][31:0] rows;

    always_comb begin
      rows = '0;
      for (int i = 0; i < 16; i++) begin
        rows[i % 9][2*i] = fraction[d][i];
        for (int j = i + 1; j < 16; j++) begin
          rows[i % 9][i+j+1] = fraction[d][i] & fraction[d][j];
        end
      end
    end

    // Carry-save rows 9, 6, 4, 3, 2
    logic [5:0][31:0] level1;
    logic [3:0][31:0] level2;
    logic [2:0][31:0] level3;
    logic [1:0][31:0] level4;

    always_comb begin
      for (int g = 0; g < 3; g++) begin
        level1[2*g]   = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
        level1[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
      end
      for (int g = 0; g < 2; g++) begin
        level2[2*g]   = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
        level2[2*g+1] = ((level1[3*g] & level1[3*g+1]) | (level1[3*g] & level1[3*g+2]) | (level1[3*g+1] & level1[3*g+2])) << 1;
      end
      level3[0] = level2[0] ^ level2[1] ^ level2[2];
      level3[1] = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
      level3[2] = level2[3];
      level4[0] = level3[0] ^ level3[1] ^ level3[2];
      level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
    end

    cmu_prefix_adder #(
      .WIDTH (32)
    ) u_adder (
      .augend    (level4[0]),
      .addend    (level4[1]),
      .carry_in  (1'b0),
      .sum       (square[d]),
      .carry_out ()
    );
  end

  cmu_clock_gate u_square_gate (
    .clk       (clk),
    .enable    (atom_valid),
    .scan_en   (scan_en),
    .gated_clk (square_clk)
  );

  always_ff @(posedge square_clk) begin
    fraction_q        <= fraction;
    fraction_negate_q <= fraction_negate;
    fraction_single_q <= fraction_single;
    fraction_double_q <= fraction_double;
    square_q          <= square;
    charge_q          <= charge;
  end

  // --------------------------------------------------------------------------
  // Stage 2: fraction cubes
  // --------------------------------------------------------------------------

  // Beside each cube, D = 2^48 + 3 * 2^32 * (1 - F) + 3 * 2^16 * S is formed
  // from F and S, so that stage 3 finds (2^16 - F)^3 plus the rounding offset
  // as D - C. D is a multiple of 2^16, and only its upper 33 bits are kept.
  logic [2:0][47:0] cube;
  logic [2:0][32:0] complement_terms;
  logic             cube_clk;
  logic [2:0][47:0] cube_q;
  logic [2:0][32:0] complement_terms_q;

  for (genvar d = 0; d < 3; d++) begin : g_cube
    logic [47:0] sum_row;
    logic [47:0] carry_row;
    logic [32:0] term_square;
    logic [32:0] term_double_square;
    logic [32:0] term_fraction;
    logic [32:0] term_double_fraction;
    logic [32:0] level1_sum;
    logic [32:0] level1_carry;
    logic [32:0] level2_sum;
    logic [32:0] level2_carry;
    logic [32:0] level3_sum;
    logic [32:0] level3_carry;

    cmu_multiplier #(
      .MULTIPLICAND_WIDTH  (32),
      .MULTIPLICAND_SIGNED (1'b0),
      .MULTIPLIER_WIDTH    (16),
      .PRODUCT_WIDTH       (48)
    ) u_multiplier (
      .multiplicand (square_q[d]),
      .negate       (fraction_negate_q[d]),
      .single       (fraction_single_q[d]),
      .double       (fraction_double_q[d]),
      .sum_row      (sum_row),
      .carry_row    (carry_row)
    );

    cmu_prefix_adder #(
      .WIDTH (48)
    ) u_adder (
      .augend    (sum_row),
      .addend    (carry_row),
      .carry_in  (1'b0),
      .sum       (cube[d]),
      .carry_out ()
    );

    // D / 2^16 = S + 2S - 2^16 F - 2^17 F + 2^32 + 3 * 2^16, with both
    // subtractions as inverted terms whose two ones join the constant
    assign term_square          = {1'b0, square_q[d]};
    assign term_double_square   = {square_q[d], 1'b0};
    assign term_fraction        = ~{1'b0, fraction_q[d], 16'h0000};
    assign term_double_fraction = ~{fraction_q[d], 17'h0_0000};

    assign level1_sum   = term_square ^ term_double_square ^ term_fraction;
    assign level1_carry = {(term_square[31:0] & term_double_square[31:0])
                         | (term_square[31:0] & term_fraction[31:0])
                         | (term_double_square[31:0] & term_fraction[31:0]), 1'b0};
    assign level2_sum   = level1_sum ^ level1_carry ^ term_double_fraction;
    assign level2_carry = {(level1_sum[31:0] & level1_carry[31:0])
                         | (level1_sum[31:0] & term_double_fraction[31:0])
                         | (level1_carry[31:0] & term_double_fraction[31:0]), 1'b0};
    assign level3_sum   = level2_sum ^ level2_carry ^ 33'h1_0003_0002;
    assign level3_carry = {(level2_sum[31:0] & level2_carry[31:0])
                         | (level2_sum[31:0] & 32'h0003_0002)
                         | (level2_carry[31:0] & 32'h0003_0002), 1'b0};

    cmu_prefix_adder #(
      .WIDTH (33)
    ) u_complement_adder (
      .augend    (level3_sum),
      .addend    (level3_carry),
      .carry_in  (1'b0),
      .sum       (complement_terms[d]),
      .carry_out ()
    );
  end

  cmu_clock_gate u_cube_gate (
    .clk       (clk),
    .enable    (square_valid),
    .scan_en   (scan_en),
    .gated_clk (cube_clk)
  );

  always_ff @(posedge cube_clk) begin
    cube_q             <= cube;
    complement_terms_q <= complement_terms;
  end

  // --------------------------------------------------------------------------
  // Stage 3: weight polynomials
  // --------------------------------------------------------------------------

  // Each weight is bits 48:33 of a sum that already holds the rounding offset,
  // and the end weights take a further exact division by 3. Weights 1 and 2
  // hold 2/3 and 1/6 as constants, so their division by 3 reduces to adding
  // floor(2^33 / 6) before the truncation. Stage 1 and 2 registers hold for
  // the eight cycles between atoms, so stage 3 reads F and S from stage 1.
  logic [2:0][3:0][15:0] weight;

  for (genvar d = 0; d < 3; d++) begin : g_weight
    logic [48:0] sum0;
    logic [48:0] sum1;
    logic [48:0] term1_square;
    logic [48:0] term1_cube;
    logic [48:0] sum2;
    logic [48:0] term2_square;
    logic [48:0] term2_fraction;
    logic [48:0] term2_cube;
    logic [48:0] partial2_sum;
    logic [48:0] partial2_carry;
    logic [16:0] sum3;

    // W0: D - C
    cmu_prefix_adder #(
      .WIDTH (49)
    ) u_adder0 (
      .augend    ({complement_terms_q[d], 16'h0000}),
      .addend    (~{1'b0, cube_q[d]}),
      .carry_in  (1'b1),
      .sum       (sum0),
      .carry_out ()
    );

    // W1: C - 2^17 S + 43691 * 2^33 + floor(2^33 / 6)
    assign term1_cube   = {1'b0, cube_q[d]};
    assign term1_square = ~{square_q[d], 17'h0_0000};

    cmu_prefix_adder #(
      .WIDTH (49)
    ) u_adder1 (
      .augend    (term1_cube ^ term1_square ^ 49'h1_5556_5555_5556),
      .addend    ({(term1_cube[47:0] & term1_square[47:0])
                 | (term1_cube[47:0] & 48'h5556_5555_5556)
                 | (term1_square[47:0] & 48'h5556_5555_5556), 1'b0}),
      .carry_in  (1'b0),
      .sum       (sum1),
      .carry_out ()
    );

    // W2: 2^32 F + 2^16 S - C + 10923 * 2^33 + floor(2^33 / 6)
    assign term2_fraction = {1'b0, fraction_q[d], 32'h0000_0000};
    assign term2_square   = {1'b0, square_q[d], 16'h0000};
    assign term2_cube     = ~{1'b0, cube_q[d]};
    assign partial2_sum   = term2_fraction ^ term2_square ^ term2_cube;
    assign partial2_carry = {(term2_fraction[47:0] & term2_square[47:0])
                           | (term2_fraction[47:0] & term2_cube[47:0])
                           | (term2_square[47:0] & term2_cube[47:0]), 1'b0};

    cmu_prefix_adder #(
      .WIDTH (49)
    ) u_adder2 (
      .augend    (partial2_sum ^ partial2_carry ^ 49'h0_5556_5555_5556),
      .addend    ({(partial2_sum[47:0] & partial2_carry[47:0])
                 | (partial2_sum[47:0] & 48'h5556_5555_5556)
                 | (partial2_carry[47:0] & 48'h5556_5555_5556), 1'b0}),
      .carry_in  (1'b0),
      .sum       (sum2),
      .carry_out ()
    );

    // W3: (C + 3 * 2^32) / 2^33, from the upper bits of C alone
    cmu_prefix_adder #(
      .WIDTH (17)
    ) u_adder3 (
      .augend    ({1'b0, cube_q[d][47:32]}),
      .addend    (17'd3),
      .carry_in  (1'b0),
      .sum       (sum3),
      .carry_out ()
    );

    assign weight[d][0] = divide_by_three(sum0[48:33]);
    assign weight[d][1] = sum1[48:33];
    assign weight[d][2] = sum2[48:33];
    assign weight[d][3] = divide_by_three(sum3[16:1]);
  end

  // --------------------------------------------------------------------------
  // Weight registers
  // --------------------------------------------------------------------------

  // The x and z weights shift down once per beat. Entry 0 feeds the
  // multipliers and is held as Booth digits, so that no recoding delays the
  // products. Entry 3 reloads the polynomial output, which stays stable until
  // the next atom reaches stage 1.
  logic [15:0]      x_next;
  logic [15:0]      z_next;
  logic [8:0]       x_negate;
  logic [8:0]       x_single;
  logic [8:0]       x_double;
  logic [8:0]       z_negate;
  logic [8:0]       z_single;
  logic [8:0]       z_double;
  logic             weight_load_clk;
  logic             weight_shift_clk;
  logic [3:1][15:0] weight_x_q;
  logic [3:0][15:0] weight_y_q;
  logic [3:1][15:0] weight_z_q;
  logic [8:0]       x_negate_q;
  logic [8:0]       x_single_q;
  logic [8:0]       x_double_q;
  logic [8:0]       z_negate_q;
  logic [8:0]       z_single_q;
  logic [8:0]       z_double_q;

  assign x_next = cube_valid ? weight[0][0] : weight_x_q[1];
  assign z_next = cube_valid ? weight[2][0] : weight_z_q[1];

  cmu_booth_encoder #(
    .WIDTH (16)
  ) u_x_encoder (
    .value  (x_next),
    .negate (x_negate),
    .single (x_single),
    .double (x_double)
  );

  cmu_booth_encoder #(
    .WIDTH (16)
  ) u_z_encoder (
    .value  (z_next),
    .negate (z_negate),
    .single (z_single),
    .double (z_double)
  );

  cmu_clock_gate u_weight_load_gate (
    .clk       (clk),
    .enable    (cube_valid),
    .scan_en   (scan_en),
    .gated_clk (weight_load_clk)
  );

  cmu_clock_gate u_weight_shift_gate (
    .clk       (clk),
    .enable    (cube_valid | beat_active),
    .scan_en   (scan_en),
    .gated_clk (weight_shift_clk)
  );

  always_ff @(posedge weight_load_clk) begin
    weight_y_q <= weight[1];
  end

  always_ff @(posedge weight_shift_clk) begin
    x_negate_q    <= x_negate;
    x_single_q    <= x_single;
    x_double_q    <= x_double;
    z_negate_q    <= z_negate;
    z_single_q    <= z_single;
    z_double_q    <= z_double;
    weight_x_q[1] <= cube_valid ? weight[0][1] : weight_x_q[2];
    weight_z_q[1] <= cube_valid ? weight[2][1] : weight_z_q[2];
    weight_x_q[2] <= cube_valid ? weight[0][2] : weight_x_q[3];
    weight_z_q[2] <= cube_valid ? weight[2][2] : weight_z_q[3];
    weight_x_q[3] <= weight[0][3];
    weight_z_q[3] <= weight[2][3];
  end

  // --------------------------------------------------------------------------
  // Beat products
  // --------------------------------------------------------------------------

  logic [39:0]      charge_sum_row;
  logic [39:0]      charge_carry_row;
  logic [39:0]      charge_biased;
  logic [23:0]      charge_rounded;
  logic [3:0][31:0] yz_biased;
  logic [3:0][15:0] yz_rounded;

  cmu_multiplier #(
    .MULTIPLICAND_WIDTH  (24),
    .MULTIPLICAND_SIGNED (1'b1),
    .MULTIPLIER_WIDTH    (16),
    .PRODUCT_WIDTH       (40),
    .ROUND_BIT           (15)
  ) u_charge_multiplier (
    .multiplicand (charge_q),
    .negate       (x_negate_q),
    .single       (x_single_q),
    .double       (x_double_q),
    .sum_row      (charge_sum_row),
    .carry_row    (charge_carry_row)
  );

  cmu_prefix_adder #(
    .WIDTH (40)
  ) u_charge_adder (
    .augend    (charge_sum_row),
    .addend    (charge_carry_row),
    .carry_in  (1'b0),
    .sum       (charge_biased),
    .carry_out ()
  );

  for (genvar j = 0; j < 4; j++) begin : g_yz
    logic [31:0] sum_row;
    logic [31:0] carry_row;

    cmu_multiplier #(
      .MULTIPLICAND_WIDTH  (16),
      .MULTIPLICAND_SIGNED (1'b0),
      .MULTIPLIER_WIDTH    (16),
      .PRODUCT_WIDTH       (32),
      .ROUND_BIT           (15)
    ) u_multiplier (
      .multiplicand (weight_y_q[j]),
      .negate       (z_negate_q),
      .single       (z_single_q),
      .double       (z_double_q),
      .sum_row      (sum_row),
      .carry_row    (carry_row)
    );

    cmu_prefix_adder #(
      .WIDTH (32)
    ) u_adder (
      .augend    (sum_row),
      .addend    (carry_row),
      .carry_in  (1'b0),
      .sum       (yz_biased[j]),
      .carry_out ()
    );
  end

  // Round to nearest even at bit 16
  always_comb begin
    charge_rounded = {charge_biased[39:17], charge_biased[16] & (charge_biased[15:0] != 16'h0000)};
    for (int j = 0; j < 4; j++) begin
      yz_rounded[j] = {yz_biased[j][31:17], yz_biased[j][16] & (yz_biased[j][15:0] != 16'h0000)};
    end
  end

  // --------------------------------------------------------------------------
  // Beat outputs
  // --------------------------------------------------------------------------

  logic beat_clk;

  cmu_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_active),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      beat_valid <= 1'b0;
      beat_index <= 2'd0;
    end else begin
      beat_valid <= beat_active;
      beat_index <= beat_count;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_qw  <= charge_rounded;
    beat_wyz <= yz_rounded;
  end

endmodule
