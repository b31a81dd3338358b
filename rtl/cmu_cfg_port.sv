// ----------------------------------------------------------------------------
// cmu_cfg_port.sv : register port handshake on clk_cfg
// ----------------------------------------------------------------------------

module cmu_cfg_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Register port pins
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [9:0]  cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // Crossing to clk_core
  output logic        request,
  output logic        hold_we,
  output logic [7:0]  hold_addr,
  output logic [9:0]  hold_wdata,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_rdata
);

  logic        request_in;
  logic        we_in;
  logic [7:0]  addr_in;
  logic [9:0]  wdata_in;
  logic        acknowledge_sync;
  logic        start;
  logic        complete;
  logic        hold_clk;
  logic        rdata_clk;

  // Input registers
  always_ff @(posedge clk) begin
    if (reset) begin
      request_in <= 1'b0;
    end else begin
      request_in <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    we_in    <= cfg_we;
    addr_in  <= cfg_addr;
    wdata_in <= cfg_wdata;
  end

  // Acknowledge synchronizer
  cmu_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // Handshake to clk_core
  // A new request waits for the acknowledge of the previous one to fall, which
  // also covers a request that a configuration reset cut short.
  assign start    = request_in & ~request & ~cfg_ack & ~acknowledge_sync;
  assign complete = request & acknowledge_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (complete) begin
      request <= 1'b0;
    end
  end

  // Held request fields
  cmu_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_we    <= we_in;
    hold_addr  <= addr_in;
    hold_wdata <= wdata_in;
  end

  // Acknowledge and read data
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_ack <= 1'b0;
    end else if (complete) begin
      cfg_ack <= 1'b1;
    end else if (~request_in) begin
      cfg_ack <= 1'b0;
    end
  end

  cmu_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (complete),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    cfg_rdata <= acknowledge_rdata;
  end

endmodule
