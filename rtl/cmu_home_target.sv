// ----------------------------------------------------------------------------
// cmu_home_target.sv : home queue targets of the two handoff packets
// ----------------------------------------------------------------------------

module cmu_home_target (
  input  logic [1:0] pointer,
  input  logic [1:0] handoff_valid,
  input  logic [2:0] queue_full,

  output logic [2:0] write_valid,
  output logic [2:0] from_handoff1,
  output logic [1:0] next_pointer
);

  logic [1:0] order_open;
  logic [1:0] first_offset;
  logic [1:0] second_offset;
  logic [1:0] first_queue;
  logic [1:0] second_queue;
  logic [1:0] target0;
  logic [1:0] target1;
  logic [1:0] last_queue;

  function automatic logic [1:0] step(input logic [1:0] base, input logic [1:0] offset);
    logic [2:0] sum;
    sum  = {1'b0, base} + {1'b0, offset};
    step = (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // Open flags of the first two queues in round-robin order
  always_comb begin
    case (pointer)
      2'd1:    order_open = {~queue_full[2], ~queue_full[1]};
      2'd2:    order_open = {~queue_full[0], ~queue_full[2]};
      default: order_open = {~queue_full[1], ~queue_full[0]};
    endcase
  end

  // First and second open queue
  // Admission keeps at most one home queue full, so two queues are always open.
  always_comb begin
    if (order_open[0]) begin
      first_offset  = 2'd0;
      second_offset = order_open[1] ? 2'd1 : 2'd2;
    end else begin
      first_offset  = 2'd1;
      second_offset = 2'd2;
    end
  end

  assign first_queue  = step(pointer, first_offset);
  assign second_queue = step(pointer, second_offset);

  // Handoff 0 takes the first open queue, handoff 1 the next one
  assign target0 = first_queue;
  assign target1 = handoff_valid[0] ? second_queue : first_queue;

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      from_handoff1[q] = handoff_valid[1] & (target1 == q[1:0]);
      write_valid[q]   = (handoff_valid[0] & (target0 == q[1:0])) | from_handoff1[q];
    end
  end

  // Pointer moves past the last queue written
  assign last_queue   = handoff_valid[1] ? target1 : target0;
  assign next_pointer = step(last_queue, 2'd1);

endmodule
