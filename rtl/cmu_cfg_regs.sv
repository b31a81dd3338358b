// ----------------------------------------------------------------------------
// cmu_cfg_regs.sv : register map, counters and core side of the crossing
// ----------------------------------------------------------------------------

module cmu_cfg_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_both,
  input  logic        scan_en,

  // Crossing from clk_cfg
  input  logic        request,
  input  logic        hold_we,
  input  logic [7:0]  hold_addr,
  input  logic [9:0]  hold_wdata,
  output logic        acknowledge,
  output logic [31:0] acknowledge_rdata,

  // Events and status
  input  logic        atom_accepted,
  input  logic        atom_dropped,
  input  logic        box_end_accepted,
  input  logic        latency_valid,
  input  logic [5:0]  latency,
  input  logic        busy,
  input  logic        pad_pending,
  input  logic        queues_empty,
  input  logic [1:0]  packet_valid,
  input  logic [1:0]  credit_error,
  output logic        flush_request,

  // Drain registers
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [9:0]  reg_wdata,
  input  logic [9:0]  reg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h434D_5501;

  logic        request_sync;
  logic        start;
  logic        access_clk;
  logic        access_we;
  logic [9:0]  access_wdata;
  logic        stage1;
  logic        stage2;
  logic        stage3;
  logic        stage4;
  logic        complete;
  logic        write_strobe;
  logic        local_clk;
  logic [31:0] local_rdata;
  logic [31:0] local_next;
  logic        drain_range;
  logic        held_clk;

  logic        flush_pending;
  logic [5:0]  latency_max;
  logic [5:0]  latency_base;
  logic [31:0] atom_count;
  logic [31:0] drop_count;
  logic [31:0] box_count;
  logic [31:0] packet_count;
  logic [31:0] credit_errors;
  logic [1:0]  packet_seen;
  logic [1:0]  credit_error_seen;

  // --------------------------------------------------------------------------
  // Reset copy
  // --------------------------------------------------------------------------

  // Registered once here, so that the reset wire along the strip ends in a
  // flop. The unit uses only this copy.
  logic unit_reset;
  logic unit_reset_both;

  always_ff @(posedge clk) begin
    unit_reset      <= reset;
    unit_reset_both <= reset_both;
  end

  // --------------------------------------------------------------------------
  // Crossing
  // --------------------------------------------------------------------------

  cmu_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign start = request_sync & ~acknowledge & ~stage1 & ~stage2 & ~stage3 & ~stage4;

  cmu_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_we    <= hold_we;
    reg_address  <= hold_addr;
    access_wdata <= hold_wdata;
  end

  assign drain_range = (reg_address >= 8'h08) & (reg_address < 8'h22);

  // A core reset clears the access stages, so an access waits until it ends.
  // A local register completes in stage 3. A drain register completes in
  // stage 4, because the drain registers the address before its read select
  // and read data. No access starts while any stage is busy.
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      stage3 <= 1'b0;
      stage4 <= 1'b0;
    end else begin
      stage1 <= start;
      stage2 <= stage1;
      stage3 <= stage2;
      stage4 <= stage3 & drain_range;
    end
  end

  assign complete = (stage3 & ~drain_range) | stage4;

  // The acknowledge and the held read data stay through a core reset, so a
  // read acknowledged before it returns the value sampled before it.
  always_ff @(posedge clk) begin
    if (unit_reset_both) begin
      acknowledge <= 1'b0;
    end else if (complete) begin
      acknowledge <= 1'b1;
    end else if (~request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  cmu_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (complete),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    acknowledge_rdata <= drain_range ? {22'd0, reg_rdata} : local_rdata;
  end

  // --------------------------------------------------------------------------
  // Writes
  // --------------------------------------------------------------------------

  assign write_strobe = stage1 & access_we;
  assign reg_write    = write_strobe;
  assign reg_wdata    = access_wdata;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      flush_request <= 1'b0;
    end else begin
      flush_request <= write_strobe & (reg_address == 8'h01) & access_wdata[0];
    end
  end

  // Flush pending until the padding that it asked for is done
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      flush_pending <= 1'b0;
    end else if (flush_request) begin
      flush_pending <= 1'b1;
    end else if (~pad_pending) begin
      flush_pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // Drain events
  // The packet valids and credit errors come from the far end of the strip,
  // so they are registered here before they are counted. Each copy is
  // cleared with the counter that it feeds.
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      packet_seen <= '0;
    end else begin
      packet_seen <= packet_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset_both) begin
      credit_error_seen <= '0;
    end else begin
      credit_error_seen <= credit_error;
    end
  end

  assign latency_base = (write_strobe & (reg_address == 8'h03)) ? 6'd0 : latency_max;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      latency_max <= '0;
    end else if (latency_valid & (latency > latency_base)) begin
      latency_max <= latency;
    end else begin
      latency_max <= latency_base;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      atom_count   <= '0;
      drop_count   <= '0;
      box_count    <= '0;
      packet_count <= '0;
    end else begin
      atom_count   <= atom_count + 32'(atom_accepted);
      drop_count   <= drop_count + 32'(atom_dropped);
      box_count    <= box_count + 32'(box_end_accepted);
      packet_count <= packet_count + 32'(packet_seen[0]) + 32'(packet_seen[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset_both) begin
      credit_errors <= '0;
    end else begin
      credit_errors <= credit_errors + 32'(credit_error_seen[0]) + 32'(credit_error_seen[1]);
    end
  end

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------

  always_comb begin
    case (reg_address)
      8'h00:   local_next = ID_VALUE;
      8'h01:   local_next = {31'd0, flush_pending};
      8'h02:   local_next = {28'd0, ~packet_seen[0] & ~packet_seen[1], queues_empty, pad_pending, busy};
      8'h03:   local_next = {26'd0, latency_max};
      8'h04:   local_next = atom_count;
      8'h05:   local_next = drop_count;
      8'h06:   local_next = box_count;
      8'h07:   local_next = packet_count;
      8'h22:   local_next = credit_errors;
      default: local_next = '0;
    endcase
  end

  cmu_clock_gate u_local_gate (
    .clk       (clk),
    .enable    (stage1),
    .scan_en   (scan_en),
    .gated_clk (local_clk)
  );

  always_ff @(posedge local_clk) begin
    local_rdata <= local_next;
  end

endmodule
