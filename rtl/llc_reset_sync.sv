module llc_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic release_n;

  llc_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_sync_release (
    .clk      (clk),
    .reset_n  (reset_n_in),
    .data_in  (1'b1),
    .data_out (release_n)
  );

  // scan drives the reset pin directly
  assign reset_n_out = test_mode ? reset_n_in : release_n;

endmodule
