// Writeback buffer occupancy, in total and per partition, counting entries reserved by core
// writebacks from P0 and entries taken by dirty victims at P3. A core writeback that lands in its
// line returns its reservation at P3, and every drained entry returns one.
module llc_writeback_quota
  import llc_pkg::*;
#(
  parameter int WB_DEPTH = 4
) (
  input  logic clk,
  input  logic reset_n,

  input  logic [15:0] writeback_quota,

  input  logic reserve,
  input  logic [1:0] reserve_part,
  /* verilator lint_off UNUSEDSIGNAL */
  input  pipe_op_t op_p3,
  input  decision_t decision,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic drain_done,
  input  logic [1:0] drain_partition,

  output logic [3:0] reserve_allowed,
  output logic writeback_available,
  output logic [3:0] writeback_quota_full
);

  localparam int COUNT_BITS = $clog2(WB_DEPTH + 1);

  logic [COUNT_BITS-1:0] total;
  logic [COUNT_BITS-1:0] total_next;
  logic [COUNT_BITS-1:0] total_base;
  logic [3:0][COUNT_BITS-1:0] count_base;
  logic [3:0][COUNT_BITS-1:0] count;
  logic [3:0][COUNT_BITS-1:0] count_next;
  logic [3:0][COUNT_BITS-1:0] limit;
  logic victim_take;
  logic request_in_p3;

  assign victim_take = decision.allocate_writeback & ~decision.writeback_own;
  assign request_in_p3 = op_p3.valid & (op_p3.kind == KIND_REQUEST);

  // quota above the depth acts as the depth
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (writeback_quota[4*p +: 4] > 4'(WB_DEPTH)) begin
        limit[p] = COUNT_BITS'(WB_DEPTH);
      end else begin
        limit[p] = COUNT_BITS'(writeback_quota[4*p +: 4]);
      end
    end
  end

  // Reservations and drains are known early; the victim take and the reservation return come
  // late from the state loop and only pick among precomputed counts.
  always_comb begin
    total_base = total + COUNT_BITS'(reserve) - COUNT_BITS'(drain_done);
    if (victim_take) begin
      total_next = total_base + 1'b1;
    end else if (decision.reservation_release) begin
      total_next = total_base - 1'b1;
    end else begin
      total_next = total_base;
    end
    for (int p = 0; p < 4; p++) begin
      count_base[p] = count[p] + COUNT_BITS'(reserve & (reserve_part == 2'(p))) - COUNT_BITS'(drain_done & (drain_partition == 2'(p)));
      if (victim_take & (op_p3.part == 2'(p))) begin
        count_next[p] = count_base[p] + 1'b1;
      end else if (decision.reservation_release & (op_p3.part == 2'(p))) begin
        count_next[p] = count_base[p] - 1'b1;
      end else begin
        count_next[p] = count_base[p];
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      total <= '0;
      count <= '0;
    end else begin
      total <= total_next;
      count <= count_next;
    end
  end

  // P3 victims use the current counts
  assign writeback_available = total < COUNT_BITS'(WB_DEPTH);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      writeback_quota_full[p] = count[p] >= limit[p];
    end
  end

  // A reservation at P0 leaves room for a victim taken at P3 in the same cycle.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      reserve_allowed[p] = ({1'b0, total} + COUNT_BITS'(request_in_p3) < (COUNT_BITS + 1)'(WB_DEPTH)) & ({1'b0, count[p]} + COUNT_BITS'(request_in_p3 & (op_p3.part == 2'(p))) < {1'b0, limit[p]});
    end
  end

endmodule
