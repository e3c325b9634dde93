// P0 arbiter. It picks a fill, a core writeback, a woken replay or a new request, in that order, and
// charges the response beats of the pick against the ten-beat response queue, counting beats still
// in flight. A new request is taken only while the free replay entries outnumber the requests in P1
// to P4 that could still replay, and the issue slot four cycles after a partial write stays empty
// for its merge write-back.
module llc_arbiter
  import llc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic enable,

  input  logic fill_ready_valid,
  input  logic fill_ready_entry,
  input  logic [2:0] fill_ready_id,
  input  logic [1:0] fill_ready_error,
  input  logic [30:0] fill_line,
  input  logic fill_beat,
  input  logic [1:0] fill_way,
  input  logic [1:0] fill_opcode,
  input  logic [1:0] fill_core,
  input  logic [1:0] fill_part,
  input  logic [5:0] fill_txn,
  output logic fill_issue,

  input  logic writeback_ready_valid,
  input  logic writeback_entry,
  input  logic [30:0] writeback_line,
  input  logic [1:0] writeback_core,
  input  logic [1:0] writeback_part,
  input  logic writeback_dirty,
  input  logic [3:0] writeback_reserve_allowed,
  output logic writeback_issue,

  input  logic replay_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  pipe_op_t replay_op,
  /* verilator lint_on UNUSEDSIGNAL */
  input  write_data_t replay_data,
  output logic replay_issue,

  input  logic request_valid,
  input  logic [1:0] request_opcode,
  input  beat_address_t request_address,
  input  logic [1:0] request_core,
  input  logic [1:0] request_part,
  input  logic [5:0] request_txn,
  input  write_data_t request_data,
  output logic request_issue,

  input  logic [3:0] replay_free,
  /* verilator lint_off UNUSEDSIGNAL */
  input  pipe_op_t op_p2,
  input  pipe_op_t op_p3,
  input  pipe_op_t op_p4,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [1:0] credit_release,
  input  logic response_pop,

  output pipe_op_t op_p0,
  output pipe_op_t op_p1,
  output write_data_t data_p1
);

  logic [3:0] credits;
  logic [3:0] partial_history;
  logic slot_open;
  logic [1:0] fill_charge;
  logic [1:0] replay_charge;
  logic [1:0] request_charge;
  logic [2:0] requests_in_flight;
  logic admit;
  pipe_op_t fill_op;
  pipe_op_t writeback_op;
  pipe_op_t request_op;
  write_data_t data_p0;

  function automatic logic [1:0] beats_of(logic [1:0] opcode);
    return (opcode == OP_RD_SHARED || opcode == OP_RD_UNIQUE) ? 2'd2 : 2'd1;
  endfunction

  assign slot_open = enable & ~partial_history[3];
  assign fill_charge = beats_of(fill_opcode);
  assign replay_charge = beats_of(replay_op.opcode);
  assign request_charge = beats_of(request_opcode);

  // requests that may still enter the replay queue
  assign requests_in_flight = 3'(op_p1.valid & (op_p1.kind == KIND_REQUEST)) + 3'(op_p2.valid & (op_p2.kind == KIND_REQUEST)) + 3'(op_p3.valid & (op_p3.kind == KIND_REQUEST)) + 3'(op_p4.valid & (op_p4.kind == KIND_REQUEST));
  assign admit = replay_free > {1'b0, requests_in_flight};

  // pick in priority order
  assign fill_issue = slot_open & fill_ready_valid & (credits >= {2'd0, fill_charge});
  assign writeback_issue = slot_open & ~fill_issue & writeback_ready_valid & writeback_reserve_allowed[writeback_part];
  assign replay_issue = slot_open & ~fill_issue & ~writeback_issue & replay_valid & (credits >= {2'd0, replay_charge});
  assign request_issue = slot_open & ~fill_issue & ~writeback_issue & ~replay_valid & request_valid & admit & (credits >= {2'd0, request_charge});

  always_comb begin
    fill_op = '0;
    fill_op.valid = 1'b1;
    fill_op.kind = KIND_FILL;
    fill_op.opcode = fill_opcode;
    fill_op.address = {fill_line, fill_beat};
    fill_op.core = fill_core;
    fill_op.part = fill_part;
    fill_op.txn = fill_txn;
    fill_op.charge = fill_charge;
    fill_op.mshr = fill_ready_id;
    fill_op.entry = fill_ready_entry;
    fill_op.fill_way = fill_way;
    fill_op.fill_error = fill_ready_error;

    writeback_op = '0;
    writeback_op.valid = 1'b1;
    writeback_op.kind = KIND_WRITEBACK;
    writeback_op.address = {writeback_line, 1'b0};
    writeback_op.core = writeback_core;
    writeback_op.part = writeback_part;
    writeback_op.entry = writeback_entry;
    writeback_op.writeback_dirty = writeback_dirty;

    request_op = '0;
    request_op.valid = 1'b1;
    request_op.kind = KIND_REQUEST;
    request_op.opcode = request_opcode;
    request_op.address = request_address;
    request_op.core = request_core;
    request_op.part = request_part;
    request_op.txn = request_txn;
    request_op.partial = (request_opcode == OP_WRITE) & strobe_partial(request_data.strobe);
    request_op.charge = request_charge;
  end

  always_comb begin
    op_p0 = '0;
    data_p0 = request_data;
    if (fill_issue) begin
      op_p0 = fill_op;
    end else if (writeback_issue) begin
      op_p0 = writeback_op;
    end else if (replay_issue) begin
      op_p0 = request_op;
      op_p0.opcode = replay_op.opcode;
      op_p0.address = replay_op.address;
      op_p0.core = replay_op.core;
      op_p0.part = replay_op.part;
      op_p0.txn = replay_op.txn;
      op_p0.partial = replay_op.partial;
      op_p0.charge = replay_charge;
      data_p0 = replay_data;
    end else if (request_issue) begin
      op_p0 = request_op;
    end
  end

  // P1 register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      op_p1 <= '0;
    end else begin
      op_p1 <= op_p0;
    end
  end

  always_ff @(posedge clk) begin
    data_p1 <= data_p0;
  end

  // response credits
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      credits <= 4'(RESPONSE_BEATS);
      partial_history <= 4'd0;
    end else begin
      credits <= credits - {2'd0, op_p0.charge} + {2'd0, credit_release} + 4'(response_pop);
      partial_history <= {partial_history[2:0], op_p0.partial};
    end
  end

endmodule
