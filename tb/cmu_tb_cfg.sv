// ----------------------------------------------------------------------------
// cmu_tb_cfg.sv : register port master, four-phase handshake
// ----------------------------------------------------------------------------

module cmu_tb_cfg
  import cmu_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_core_n,
  output logic        cfg_req,
  output logic        cfg_we,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  // An access to a core register may wait out a core reset.
  localparam int ACK_TIMEOUT  = 600;
  localparam int ACCESS_LIMIT = 16;

  bit           live       = 0;
  bit           timed      = 1;
  int unsigned  slowest    = 0;
  cmu_tb_random rng        = new(3);

  initial begin
    cfg_req   = 1'b0;
    cfg_we    = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
  end

  // ==========================================================================
  // Requests
  // ==========================================================================

  // Callers post a request and wait for its ticket, so that the handshake
  // itself lives in one process below.
  bit           pending       = 0;
  bit           request_write = 0;
  logic [7:0]   request_addr  = '0;
  logic [31:0]  request_wdata = '0;
  logic [31:0]  reply_rdata   = '0;
  bit           reply_done    = 0;
  int unsigned  posted        = 0;
  int unsigned  served        = 0;

  // Returns 0 in completed when a configuration reset cuts the access short.
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit completed);
    int unsigned ticket;
    while (pending)
      @(negedge clk);
    request_write = write;
    request_addr  = address;
    request_wdata = wdata;
    pending       = 1;
    ticket        = ++posted;
    wait (served == ticket);
    rdata     = reply_rdata;
    completed = reply_done;
  endtask

  task automatic write(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit          completed;
    access(1, address, data, unused, completed);
    if (!completed)
      fail("cfg", $sformatf("write of 0x%02h cut short by a configuration reset", address));
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    bit completed;
    access(0, address, '0, data, completed);
    if (!completed)
      fail("cfg", $sformatf("read of 0x%02h cut short by a configuration reset", address));
  endtask

  task automatic expect_read(logic [7:0] address, logic [31:0] expected);
    logic [31:0] data;
    read(address, data);
    if (data !== expected)
      fail("cfg", $sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", address, data,
                            expected));
  endtask

  // ==========================================================================
  // Handshake
  // ==========================================================================

  bit core_reset = 0;

  always @(negedge rst_core_n)
    core_reset = 1;

  initial begin
    int waited;
    int cycles;
    forever begin
      wait (pending);
      @(negedge clk);
      reply_done  = 0;
      reply_rdata = '0;

      // Request, once the acknowledge of the last access is low
      waited = 0;
      while (cfg_ack && rst_n && waited < ACK_TIMEOUT) begin
        @(negedge clk);
        waited++;
      end
      if (rst_n) begin
        cfg_we     = request_write;
        cfg_addr   = request_addr;
        cfg_wdata  = request_write ? request_wdata : rng.next();
        cfg_req    = 1'b1;
        core_reset = !rst_core_n;

        // Acknowledge
        waited = 0;
        do begin
          @(posedge clk);
          waited++;
        end while (!cfg_ack && rst_n && waited < ACK_TIMEOUT);
        reply_rdata = cfg_rdata;
        @(negedge clk);
        if (waited >= ACK_TIMEOUT)
          fail("cfg", $sformatf("no acknowledge for %s of 0x%02h", request_write ? "write" : "read",
                                request_addr));
        cfg_req  = 1'b0;
        cfg_we   = 1'(rng.next());
        cfg_addr = 8'(rng.next());

        // Release
        if (rst_n) begin
          cycles = waited;
          waited = 0;
          do begin
            @(posedge clk);
            waited++;
          end while (cfg_ack && rst_n && waited < ACK_TIMEOUT);
          if (waited >= ACK_TIMEOUT)
            fail("cfg", $sformatf("acknowledge held after the request of 0x%02h dropped",
                                  request_addr));
          @(negedge clk);

          // Response time of both phases, unless a core reset met the access
          cycles += waited;
          if (!core_reset && rst_n && timed) begin
            if (cycles > slowest)
              slowest = cycles;
            if (cycles > ACCESS_LIMIT)
              fail("cfg", $sformatf("access to 0x%02h took %0d cycles of clk_cfg", request_addr,
                                    cycles));
          end
          reply_done = rst_n;
        end
      end

      pending = 0;
      served++;
    end
  end

  // ==========================================================================
  // Handshake rules
  // ==========================================================================

  // The acknowledge rises only to a request and holds its read data while the request holds.
  bit          ack_seen   = 0;
  bit          request_up = 0;
  logic [31:0] held_rdata = '0;

  always @(posedge clk) begin
    if (live && rst_n) begin
      if (cfg_ack && !ack_seen && !request_up)
        fail("cfg", "acknowledge raised without a request");
      if (cfg_ack && ack_seen && request_up && !cfg_we && cfg_rdata !== held_rdata)
        fail("cfg", "read data changed while the acknowledge was held");
    end
    ack_seen   = cfg_ack;
    request_up = cfg_req;
    held_rdata = cfg_rdata;
  end

endmodule
