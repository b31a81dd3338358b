// ----------------------------------------------------------------------------
// cmu_queue.sv : packet queue on one SRAM, with read bus stage
// ----------------------------------------------------------------------------

module cmu_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [127:0] write_data,

  input  logic [1:0]   read_port,
  input  logic [127:0] chain_in0,
  input  logic [127:0] chain_in1,
  output logic [127:0] chain_out0,
  output logic [127:0] chain_out1,

  output logic         written,
  output logic         empty,
  output logic         full,
  output logic [8:0]   level
);

  // Reset copy
  // Registered once here, so that the reset wire along the strip ends in a
  // flop. The unit uses only this copy.
  logic unit_reset;

  always_ff @(posedge clk) begin
    unit_reset <= reset;
  end

  logic         read_request;
  logic [1:0]   read_select;
  logic [127:0] read_data;
  logic [127:0] write_stage_data;
  logic         write_clk;
  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [7:0]   read_address;
  logic         read_last;
  logic         level_one;
  logic         level_almost_full;

  assign read_request = read_port[0] | read_port[1];

  // Write stage
  // A packet is registered beside the SRAM and written in the next cycle,
  // because the handoff registers sit far along the strip. The level and flags
  // count it on arrival, so home placement and admission see it at once.
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      written <= 1'b0;
    end else begin
      written <= write_valid;
    end
  end

  cmu_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_stage_data <= write_data;
  end

  // SRAM port
  // The SRAM reads the oldest packet in every cycle in which the queue holds
  // one and is not written, picked or not, so that chip enable and address
  // come from registers beside the SRAM and not from the pick across the
  // bank. Only a picked read passes the read bus stage. The drain never picks
  // a queue while its write stage is full.
  assign read_last    = read_select[0] | read_select[1];
  assign read_address = read_pointer + {7'd0, read_last};

  cmu_sram u_sram (
    .clk          (clk),
    .chip_enable  (written | ~empty),
    .write_enable (written),
    .address      (written ? write_pointer : read_address),
    .write_data   (write_stage_data),
    .read_data    (read_data)
  );

  // Read bus stage
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      read_select <= '0;
    end else begin
      read_select <= read_port;
    end
  end

  assign chain_out0 = chain_in0 | ({128{read_select[0]}} & read_data);
  assign chain_out1 = chain_in1 | ({128{read_select[1]}} & read_data);

  // Pointers
  // The read pointer advances a cycle after each read, from the read bus
  // stage, and the read address adds the read of the last cycle.
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      write_pointer <= '0;
    end else if (written) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      read_pointer <= '0;
    end else if (read_last) begin
      read_pointer <= read_pointer + 8'd1;
    end
  end

  // Level and flags
  // An arriving packet and a read of the stored ones can meet in one cycle,
  // and then the level holds.
  assign level_one         = (level == 9'd1);
  assign level_almost_full = (level == 9'd255);

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      level <= '0;
    end else if (write_valid & ~read_request) begin
      level <= level + 9'd1;
    end else if (read_request & ~write_valid) begin
      level <= level - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      empty <= 1'b1;
    end else if (write_valid) begin
      empty <= 1'b0;
    end else if (read_request) begin
      empty <= level_one;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      full <= 1'b0;
    end else if (write_valid & ~read_request) begin
      full <= level_almost_full;
    end else if (read_request) begin
      full <= 1'b0;
    end
  end

endmodule
