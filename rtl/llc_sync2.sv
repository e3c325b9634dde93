module llc_sync2 #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  // The kit has no flop with an asynchronous set, so a synchroniser that leaves
  // reset at 1 keeps the inverted level in reset-to-0 flops. The inversions sit
  // outside the chain, and the first stage feeds only the second.
  logic stage_first;
  logic stage_last;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_first <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      stage_first <= data_in ^ RESET_VALUE;
      stage_last <= stage_first;
    end
  end

  assign data_out = stage_last ^ RESET_VALUE;

endmodule
