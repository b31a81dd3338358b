// ----------------------------------------------------------------------------
// fakeram_256x128.sv : behavioral model of the queue SRAM macro
// ----------------------------------------------------------------------------

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];

  // A write replaces the word. The output is unknown after a write, an idle
  // cycle or an unknown control, so that only requested reads carry data.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end

    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      for (int i = 0; i < 256; i++) begin
        mem[i] <= 'x;
      end
    end
  end

endmodule
