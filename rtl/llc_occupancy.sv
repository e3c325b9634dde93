// Valid lines owned by each partition and the registered comparison with the occupancy quotas
module llc_occupancy
  import llc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic [43:0] occupancy_quota,
  /* verilator lint_off UNUSEDSIGNAL */
  input  pipe_op_t op_p4,
  input  decision_t decision_p4,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [43:0] occupancy_count,
  output logic [3:0] over_quota
);

  logic [3:0][10:0] count;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      count <= '0;
      over_quota <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        count[p] <= count[p] + 11'(decision_p4.install & (op_p4.part == 2'(p))) - 11'(decision_p4.evict & (decision_p4.evict_owner == 2'(p)));
        over_quota[p] <= count[p] >= occupancy_quota[11*p +: 11];
      end
    end
  end

  assign occupancy_count = count;

endmodule
