// ----------------------------------------------------------------------------
// cmu_multiplier.sv : Booth radix-4 partial products and carry-save tree
// ----------------------------------------------------------------------------

module cmu_multiplier #(
  parameter int MULTIPLICAND_WIDTH  = 24,
  parameter bit MULTIPLICAND_SIGNED = 1'b1,
  parameter int MULTIPLIER_WIDTH    = 16,
  parameter int PRODUCT_WIDTH       = 40,
  parameter int ROUND_BIT           = -1
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [MULTIPLIER_WIDTH/2:0]   negate,
  input  logic [MULTIPLIER_WIDTH/2:0]   single,
  input  logic [MULTIPLIER_WIDTH/2:0]   double,
  output logic [PRODUCT_WIDTH-1:0]      sum_row,
  output logic [PRODUCT_WIDTH-1:0]      carry_row
);

  // The multiplier arrives as Booth digits of an unsigned operand, so its top
  // digit never subtracts and leaves no negate bit over. ROUND_BIT adds
  // 2^ROUND_BIT in a free place of the last row, which holds for bit 15 with a
  // 16-bit multiplier. The product is sum_row + carry_row modulo 2^PRODUCT_WIDTH.
  localparam int DIGITS   = MULTIPLIER_WIDTH / 2 + 1;
  localparam int EXTENDED = MULTIPLICAND_WIDTH + (MULTIPLICAND_SIGNED ? 0 : 1);
  localparam int SIGN     = EXTENDED;

  // --------------------------------------------------------------------------
  // Tree sizes
  // --------------------------------------------------------------------------

  function automatic int rows_after(input int levels);
    int rows;
    rows = DIGITS;
    for (int l = 0; l < levels; l++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  logic [EXTENDED:0]             single_multiple;
  logic [EXTENDED:0]             double_multiple;
  logic [DIGITS-1:0][EXTENDED:0] partial;
  logic [DIGITS-1:0][PRODUCT_WIDTH-1:0] rows;

  always_comb begin
    if (MULTIPLICAND_SIGNED) begin
      single_multiple = {{(EXTENDED + 1 - MULTIPLICAND_WIDTH){multiplicand[MULTIPLICAND_WIDTH-1]}}, multiplicand};
    end else begin
      single_multiple = {{(EXTENDED + 1 - MULTIPLICAND_WIDTH){1'b0}}, multiplicand};
    end
    double_multiple = {single_multiple[EXTENDED-1:0], 1'b0};
  end

  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      partial[i] = ({(EXTENDED + 1){single[i]}} & single_multiple)
                 | ({(EXTENDED + 1){double[i]}} & double_multiple);
      partial[i] = partial[i] ^ {(EXTENDED + 1){negate[i]}};
    end
  end

  // Each row keeps its sign inverted with a constant one above it, which
  // replaces sign extension. Row 0 carries the extra weight of the constant.
  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      rows[i] = '0;
      for (int k = 0; k < SIGN; k++) begin
        if (2 * i + k < PRODUCT_WIDTH) begin
          rows[i][2*i+k] = partial[i][k];
        end
      end
      if (i == 0) begin
        rows[i][SIGN]   = partial[i][SIGN];
        rows[i][SIGN+1] = partial[i][SIGN];
        rows[i][SIGN+2] = ~partial[i][SIGN];
      end else begin
        if (2 * i + SIGN < PRODUCT_WIDTH) begin
          rows[i][2*i+SIGN] = ~partial[i][SIGN];
        end
        if (2 * i + SIGN + 1 < PRODUCT_WIDTH) begin
          rows[i][2*i+SIGN+1] = 1'b1;
        end
        rows[i][2*i-2] = negate[i-1];
      end
    end
    if (ROUND_BIT >= 0) begin
      rows[DIGITS-1][ROUND_BIT < 0 ? 0 : ROUND_BIT] = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Carry-save tree
  // --------------------------------------------------------------------------

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int ROWS   = rows_after(l);
    localparam int GROUPS = ROWS / 3;
    logic [ROWS-1:0][PRODUCT_WIDTH-1:0]            current;
    logic [rows_after(l + 1)-1:0][PRODUCT_WIDTH-1:0] reduced;
    if (l == 0) begin : g_first
      assign current = rows;
    end else begin : g_next
      assign current = g_level[l-1].reduced;
    end
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign reduced[2*g]   = current[3*g] ^ current[3*g+1] ^ current[3*g+2];
      assign reduced[2*g+1] = ((current[3*g] & current[3*g+1])
                            | (current[3*g] & current[3*g+2])
                            | (current[3*g+1] & current[3*g+2])) << 1;
    end
    for (genvar r = 0; r < ROWS % 3; r++) begin : g_pass
      assign reduced[2*GROUPS+r] = current[3*GROUPS+r];
    end
  end

  assign sum_row   = g_level[LEVELS-1].reduced[0];
  assign carry_row = g_level[LEVELS-1].reduced[1];

endmodule
