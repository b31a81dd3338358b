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
  logic         level_full;
  logic         chip_enable;

  // Write stage
  // A packet is registered beside the SRAM and written in the next cycle,
  // because the handoff registers sit far along the strip. The level and flags
  // count it on arrival, so home placement sees it at once.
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
  // The level counts a packet until its read select has passed, so the
  // cycle after the pick of the last packet is left out of the chip enable,
  // and the SRAM never reads an empty queue.
  assign read_last    = read_select[0] | read_select[1];
  assign read_address = read_pointer + {7'd0, read_last};
  assign chip_enable  = written | ~empty & ~(read_last & level_one);

  cmu_sram u_sram (
    .clk          (clk),
    .chip_enable  (chip_enable),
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
  // A read counts a cycle after the pick, from the read select, so that the
  // pick across the bank ends in the read select register alone. Writes count
  // on arrival. An arriving packet and a counted read can meet in one cycle,
  // and then the level and the full register hold. This happens at 256 too,
  // because the full output lets home selection write a queue whose oldest
  // packet is in the read select.
  assign level_one         = (level == 9'd1);
  assign level_almost_full = (level == 9'd255);

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      level <= '0;
    end else if (write_valid & ~read_last) begin
      level <= level + 9'd1;
    end else if (read_last & ~write_valid) begin
      level <= level - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      empty <= 1'b1;
    end else if (write_valid) begin
      empty <= 1'b0;
    end else if (read_last) begin
      empty <= level_one;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      level_full <= 1'b0;
    end else if (write_valid & ~read_last) begin
      level_full <= level_almost_full;
    end else if (read_last & ~write_valid) begin
      level_full <= 1'b0;
    end
  end

  // Full output
  // A queue at 256 whose oldest packet is in the read bus stage holds 255 in
  // the SRAM and can take the next write, so that packet is left out here.
  assign full = level_full & ~read_last;

endmodule
