// ----------------------------------------------------------------------------
// cmu_prefix_adder.sv : Kogge-Stone adder with carry in and out
// ----------------------------------------------------------------------------

module cmu_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] augend,
  input  logic [WIDTH-1:0] addend,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] generate_bits;
  logic [WIDTH-1:0] propagate_bits;

  // Generate and propagate over the bits up to i, carry in included
  always_comb begin
    half_sum          = augend ^ addend;
    generate_bits     = augend & addend;
    propagate_bits    = half_sum;
    generate_bits[0]  = generate_bits[0] | (half_sum[0] & carry_in);
    for (int span = 1; span < WIDTH; span = 2 * span) begin
      for (int i = WIDTH - 1; i >= span; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
      end
    end
    sum       = half_sum ^ {generate_bits[WIDTH-2:0], carry_in};
    carry_out = generate_bits[WIDTH-1];
  end

endmodule
