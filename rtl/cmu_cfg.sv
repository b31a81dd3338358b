// ----------------------------------------------------------------------------
// cmu_cfg.sv : register port, crossing and register map
// ----------------------------------------------------------------------------

module cmu_cfg (
  input  logic        clk_cfg,
  input  logic        reset_cfg,
  input  logic        clk_core,
  input  logic        reset_core,
  input  logic        reset_both,
  input  logic        scan_en,

  // Register port
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [9:0]  cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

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

  logic        request;
  logic        hold_we;
  logic [7:0]  hold_addr;
  logic [9:0]  hold_wdata;
  logic        acknowledge;
  logic [31:0] acknowledge_rdata;

  cmu_cfg_port u_port (
    .clk               (clk_cfg),
    .reset             (reset_cfg),
    .scan_en           (scan_en),
    .cfg_req           (cfg_req),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .request           (request),
    .hold_we           (hold_we),
    .hold_addr         (hold_addr),
    .hold_wdata        (hold_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata)
  );

  cmu_cfg_regs u_regs (
    .clk               (clk_core),
    .reset             (reset_core),
    .reset_both        (reset_both),
    .scan_en           (scan_en),
    .request           (request),
    .hold_we           (hold_we),
    .hold_addr         (hold_addr),
    .hold_wdata        (hold_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata),
    .atom_accepted     (atom_accepted),
    .atom_dropped      (atom_dropped),
    .box_end_accepted  (box_end_accepted),
    .latency_valid     (latency_valid),
    .latency           (latency),
    .busy              (busy),
    .pad_pending       (pad_pending),
    .queues_empty      (queues_empty),
    .packet_valid      (packet_valid),
    .credit_error      (credit_error),
    .flush_request     (flush_request),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata)
  );

endmodule
