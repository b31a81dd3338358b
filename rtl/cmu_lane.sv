// ----------------------------------------------------------------------------
// cmu_lane.sv : stencil lane product, rounding and saturation
// ----------------------------------------------------------------------------

module cmu_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [23:0] qw,
  input  logic [15:0] wyz,
  output logic [22:0] value
);

  // --------------------------------------------------------------------------
  // Product with the rounding bias
  // --------------------------------------------------------------------------

  logic [8:0]  negate;
  logic [8:0]  single;
  logic [8:0]  double;
  logic [39:0] sum_row;
  logic [39:0] carry_row;
  logic [15:0] low_sum;
  logic        low_carry;

  cmu_booth_encoder #(
    .WIDTH (16)
  ) u_encoder (
    .value  (wyz),
    .negate (negate),
    .single (single),
    .double (double)
  );

  cmu_multiplier #(
    .MULTIPLICAND_WIDTH  (24),
    .MULTIPLICAND_SIGNED (1'b1),
    .MULTIPLIER_WIDTH    (16),
    .PRODUCT_WIDTH       (40),
    .ROUND_BIT           (15)
  ) u_multiplier (
    .multiplicand (qw),
    .negate       (negate),
    .single       (single),
    .double       (double),
    .sum_row      (sum_row),
    .carry_row    (carry_row)
  );

  // Below the rounding point only the carry and the tie are kept
  cmu_prefix_adder #(
    .WIDTH (16)
  ) u_low_adder (
    .augend    (sum_row[15:0]),
    .addend    (carry_row[15:0]),
    .carry_in  (1'b0),
    .sum       (low_sum),
    .carry_out (low_carry)
  );

  // --------------------------------------------------------------------------
  // Product register
  // --------------------------------------------------------------------------

  // The upper product stays in carry-save form, and its final addition
  // follows the register to keep the multiply within one cycle.
  logic        product_clk;
  logic [23:0] high_sum_q;
  logic [23:0] high_carry_q;
  logic        low_carry_q;
  logic        tie_q;

  cmu_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    high_sum_q   <= sum_row[39:16];
    high_carry_q <= carry_row[39:16];
    low_carry_q  <= low_carry;
    tie_q        <= low_sum == 16'h0000;
  end

  // --------------------------------------------------------------------------
  // Round to nearest even and saturate
  // --------------------------------------------------------------------------

  logic [23:0] biased;
  logic [23:0] rounded;

  cmu_prefix_adder #(
    .WIDTH (24)
  ) u_high_adder (
    .augend    (high_sum_q),
    .addend    (high_carry_q),
    .carry_in  (low_carry_q),
    .sum       (biased),
    .carry_out ()
  );

  assign rounded = {biased[23:1], biased[0] & ~tie_q};

  always_comb begin
    if (rounded[23] == rounded[22]) begin
      value = rounded[22:0];
    end else if (rounded[23]) begin
      value = 23'h40_0000;
    end else begin
      value = 23'h3F_FFFF;
    end
  end

endmodule
