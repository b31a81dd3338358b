// ----------------------------------------------------------------------------
// cmu_booth_encoder.sv : radix-4 Booth recoding of an unsigned operand
// ----------------------------------------------------------------------------

module cmu_booth_encoder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH/2:0] negate,
  output logic [WIDTH/2:0] single,
  output logic [WIDTH/2:0] double
);

  // The operand is unsigned, so it is padded with zeros up to the top digit.
  localparam int DIGITS = WIDTH / 2 + 1;

  logic [2*DIGITS:0] padded;

  assign padded = {{(2 * DIGITS - WIDTH){1'b0}}, value, 1'b0};

  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      negate[i] = padded[2*i+2];
      single[i] = padded[2*i+1] ^ padded[2*i];
      double[i] = (padded[2*i+2] & ~padded[2*i+1] & ~padded[2*i])
                | (~padded[2*i+2] & padded[2*i+1] & padded[2*i]);
    end
  end

endmodule
