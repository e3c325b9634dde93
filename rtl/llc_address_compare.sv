// P1 line compares with open misses, recalls, the writeback buffer and the two operations ahead
module llc_address_compare
  import llc_pkg::*;
#(
  parameter int WB_DEPTH = 4
) (
  input  logic clk,
  input  logic reset_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  pipe_op_t op_p1,
  input  pipe_op_t op_p2,
  input  pipe_op_t op_p3,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [MSHR_ENTRIES-1:0] mshr_line_valid,
  input  logic [MSHR_ENTRIES-1:0][30:0] mshr_line,
  input  logic [MSHR_ENTRIES-1:0] mshr_recall_valid,
  input  logic [MSHR_ENTRIES-1:0][30:0] mshr_recall_line,
  input  logic [WB_DEPTH-1:0] writeback_valid,
  input  logic [WB_DEPTH-1:0][30:0] writeback_line,
  input  logic [SNOOP_ENTRIES-1:0] snoop_valid,
  input  logic [SNOOP_ENTRIES-1:0][30:0] snoop_line,

  output logic line_in_mshr,
  output logic line_in_recall,
  output logic line_in_writeback,
  output logic line_in_snoop,
  output logic same_line_1,
  output logic same_line_2
);

  logic [30:0] line;
  logic [MSHR_ENTRIES-1:0] mshr_hit;
  logic [MSHR_ENTRIES-1:0] recall_hit;
  logic [WB_DEPTH-1:0] writeback_hit;
  logic [SNOOP_ENTRIES-1:0] snoop_hit;
  logic line_in_snoop_p2;
  logic line_in_mshr_p2;
  logic line_in_recall_p2;
  logic line_in_writeback_p2;
  logic same_line_1_p2;
  logic same_line_2_p2;

  assign line = line_of(op_p1.address);

  always_comb begin
    for (int i = 0; i < MSHR_ENTRIES; i++) begin
      mshr_hit[i] = mshr_line_valid[i] & (mshr_line[i] == line);
      recall_hit[i] = mshr_recall_valid[i] & (mshr_recall_line[i] == line);
    end
    for (int i = 0; i < WB_DEPTH; i++) begin
      writeback_hit[i] = writeback_valid[i] & (writeback_line[i] == line);
    end
    for (int i = 0; i < SNOOP_ENTRIES; i++) begin
      snoop_hit[i] = snoop_valid[i] & (snoop_line[i] == line);
    end
  end

  // registered in P2 and carried to P3
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      line_in_mshr_p2 <= 1'b0;
      line_in_recall_p2 <= 1'b0;
      line_in_writeback_p2 <= 1'b0;
      line_in_snoop_p2 <= 1'b0;
      line_in_snoop <= 1'b0;
      same_line_1_p2 <= 1'b0;
      same_line_2_p2 <= 1'b0;
      line_in_mshr <= 1'b0;
      line_in_recall <= 1'b0;
      line_in_writeback <= 1'b0;
      same_line_1 <= 1'b0;
      same_line_2 <= 1'b0;
    end else begin
      line_in_mshr_p2 <= |mshr_hit;
      line_in_recall_p2 <= |recall_hit;
      line_in_writeback_p2 <= |writeback_hit;
      line_in_snoop_p2 <= |snoop_hit;
      line_in_snoop <= line_in_snoop_p2;
      same_line_1_p2 <= op_p2.valid & (line_of(op_p2.address) == line);
      same_line_2_p2 <= op_p3.valid & (line_of(op_p3.address) == line);
      line_in_mshr <= line_in_mshr_p2;
      line_in_recall <= line_in_recall_p2;
      line_in_writeback <= line_in_writeback_p2;
      same_line_1 <= same_line_1_p2;
      same_line_2 <= same_line_2_p2;
    end
  end

endmodule
